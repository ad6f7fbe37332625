Views check on r18
==================

The report of ``make views-check`` on the hand-off views of run r18 (RTL bdbab49), written by the check's run into ``build/views_check/report.txt`` and kept here as it was written.

::

   Liberty models against flat timing, run r18
   ===========================================
   
   The hand-off of tonlesap_mmu carries one Liberty model per corner (ss, tt,
   ff), written by write_timing_model from the routed block in functional mode.
   The model check times the block twice at each corner with the functional
   constraints as the model was written (constraints/func.sdc without its input
   drivers): flat, on the final netlist with the corner's libraries and the
   extracted parasitics, and as a single instance of the corner's model in a
   wrapper that has the block's ports. For every port it takes the worst setup
   and hold slack, split by the clock inside the block (the capturing clock for
   inputs, the launching clock for outputs), and compares the two. A port that is
   timed on one side only, a slack that differs by more than the tolerance, or
   anything that cannot be read fails the check.
   
   On run r18 the check fails at all three corners. The models agree with flat
   timing only where the model is built without derates, and even then not for
   output hold. The causes are given below. The views as they stand hide hold
   misses, so they are not fit for hand-off.
   
   
   Method
   ------
   
   The functional constraints count every port delay from the clock arrival at a
   reference register inside the block. The model holds that register, so its
   arrival is folded into the port delays of the wrapper: the early arrival for
   the -min delays and the late arrival for the -max delays, as the flat timing
   uses them. The arrivals (ps) are:
   
     clock  ss min/max      tt min/max      ff min/max
     mclk   370.9 / 426.7   283.0 / 326.0   235.5 / 267.2
     hclk    67.3 /  80.2    52.6 /  62.0    44.1 /  51.6
     tck    125.4 / 143.2    95.1 / 108.4    77.8 /  88.5
   
   The reference register is chosen per corner by the constraints, so it differs
   between corners. Exceptions and case values on internal pins (the multicycle
   path of the shootdown space, the crossing bounds and the BIST select) are left
   out of the wrapper's constraints, because they were in force when the model
   was written. The clock ports and 96 other ports have no timed path in
   functional mode on either side (the unused address and data bits, scan_en and
   the 24 scan outputs), so 4362 port slacks are compared at each corner.
   
   The tolerance is 3 ps. We measured the model's own error with the derates
   removed on both sides (VIEWS_CHECK_DERATES=0): every input constraint then
   matches flat timing within 0.01 ps, apart from the two reset inputs. The
   output arcs are interpolated at the 4 fF load between the table points at
   2.88 and 5.76 fF, where the delay is almost linear (for eng0_rsp_valid at ss
   the slope goes from 2.72 to 2.58 ps/fF between neighbouring intervals), so the
   interpolation adds less than 0.1 ps. The 3 ps cover the rounding of the written
   tables and leave the check sensitive to a real change of an arc.
   
   
   Results
   -------
   
   Differences are model slack minus flat slack in ps, so a positive difference
   means the model is optimistic. "over" counts the slacks outside the tolerance.
   The largest input setup difference at every corner is hresetn, whose bound
   the model loses (cause 3).
   
   ss
     dir check  count over worst flat worst model  model-flat from .. to
     in  setup   1367 1367      -65.2       -46.1  +7.9 .. +1498.2 (+42.8 without the resets)
     in  hold    1365 1365       10.0        31.0  +8.1 .. +41.6
     out setup    815  815      -31.7       -43.3 -13.7 .. -9.6
     out hold     815  815      104.9       160.2 +19.2 .. +393.9
   
   tt
     dir check  count over worst flat worst model  model-flat from .. to
     in  setup   1367 1367       74.3        88.8  +5.8 .. +1482.0 (+31.0 without the resets)
     in  hold    1365 1365        0.8        18.8  +6.0 .. +30.6
     out setup    815  815       87.7        79.4  -8.7 .. -6.8
     out hold     815  815       65.7       116.4 +13.2 .. +262.1
   
   ff
     dir check  count over worst flat worst model  model-flat from .. to
     in  setup   1367 1367      158.3       168.9  +4.8 .. +1472.7 (+24.5 without the resets)
     in  hold    1365 1365       -8.7         6.6  +4.8 .. +24.3
     out setup    815  815      156.5       150.4  -6.2 .. -5.1
     out hold     815  815       41.4        88.4  +9.8 .. +190.4
   
   At ff, 15 inputs miss hold in flat timing (eng15_req_data[20] the worst at
   -8.7 ps, eng7_req_data[40] at -5.5 ps) and all 15 meet hold in the model. At
   ss, 2 of the 5 inputs that miss setup flat meet it in the model. Note that
   the flat timing here has no input driver, so these are not the sign-off
   slacks.
   
   With the derates removed on both sides the same check gives:
   
     corner  in setup    in hold    out setup        out hold
     ss      0.0 (*)     0.0        -13.0 .. -9.1    +20.2 .. +414.6
     tt      0.0 (*)     0.0         -8.3 .. -6.5    +13.9 .. +275.9
     ff      0.0 (*)     0.0         -5.9 .. -4.9    +10.4 .. +200.4
   
     (*) apart from mrst_n (+233 to +389 ps) and hresetn (+1472 to +1498 ps)
   
   
   Causes
   ------
   
   1. The model is written without derates. write_timing_model builds its arcs
      with the derates of the constraints removed, while flat timing carries
      them (0.95 early, 1.05 late, 0.90 and 1.10 on the SRAM). In the wrapper
      the derates reach the model's delay arcs but not its setup and hold
      constraints, so every input check is optimistic by 5 to 43 ps, most at ss.
      Without derates the input constraints agree to 0.01 ps.
   
   2. Each output has a single clock-to-output arc, taken from the late path.
      Hold at the outputs is then timed with the slowest path, and the model is
      optimistic by 10 to 415 ps without derates and by up to 394 ps with them.
      The largest differences are on ahb_hrdata.
   
   3. The reset inputs lose their bound. mrst_n and hresetn are bounded by
      set_max_delay -ignore_clock_latency to the synchronizers' first stages,
      and their hold check is dropped. The model turns the bound into an
      ordinary setup constraint against mclk and hclk, so both are timed against
      a full clock period (hresetn against the 2.5 ns of hclk).
   
   4. Output setup is 5 to 14 ps pessimistic at every output, with or without
      derates. This is the safe direction. It is far larger than the table
      interpolation, and its cause was not traced.
   
   Causes 1 to 3 lie in how the views are written (flow/views_timing.tcl and
   write_timing_model), not in the check.
   
   
   Failing case
   ------------
   
   tests/cases/views_model_shifted_arc.py copies the tt model and moves the
   setup constraint of eng5_req_valid to mclk 50 ps later. The check rejects it,
   and the port's setup slack in the model moves by exactly -50.0 ps:
   
     model            eng5_req_valid setup  flat   model  model-flat
     tt as written                          181.2  199.3  +18.0
     tt shifted                             181.2  149.3  -32.0
     tt, no derates                         214.8  214.8    0.0
     tt, no derates, shifted                214.8  164.8  -50.0
   
   Without derates the shifted arc is the only input outside the tolerance
   apart from the two reset inputs.
   
   
   Run time and memory
   -------------------
   
   Each corner runs one OpenROAD session for the flat timing (2 threads) and one
   OpenSTA session for the model. The flat session spends most of its time on
   one path search from each input port.
   
     corner  flat                    model               flat without derates
     ss      456 s, 2.60 GB peak     4.6 s, 56 MB        367 s, 2.58 GB
     tt      475 s, 2.62 GB          6.9 s, 56 MB        365 s, 2.60 GB
     ff      503 s, 2.63 GB          3.7 s, 57 MB        415 s, 2.61 GB
   
   make views-check ran the three corners one after another in 1450 s, beside the
   same check without derates. Writing the layout views took 76 s and 1.16 GB,
   and each model 102 to 103 s and 2.6 GB.
   
   
   Not checked
   -----------
   
   Only the functional mode is compared. The shift and BIST modes have no model.
   The input drivers are left out on both sides, as in the model. The SRAM has a
   typical view only, which both sides use at every corner, so the check cannot
   see an error in it. Detailed per-port figures are in compare.txt, and every
   failing slack is listed in faults.txt, in each corner's folder.
