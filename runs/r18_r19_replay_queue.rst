r18 and r19: the restructured replay queue, judged at global route
==================================================================

The replay queue was a third of the logic, and its registers that feed every slot started most of the routed setup misses of r08 and of the retimed runs r12 to r15. It was restructured (commit bdbab49): a read, decide and write stage for every read on its SRAM port, state and both links of a slot reached only through a decoder of a registered slot number, doubly linked lists instead of the search for a predecessor, and a two-entry response queue in the miss unit that sends on a credit registered at both ends. r18 is the first run of that RTL. Its figures named four causes, which commit bc18bf1 took on, and r19 ran that RTL with the clock tree of run r16 and the reset placement of run r17. Both are judged at global route. All figures are the flow's own, at SS and FF together unless a line says SS alone.

Cells
-----

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - instances after synthesis
     - registers
     - logic cells after stitching
     - die (um)
   * - r15
     - fa177d5
     - 142,556
     - about 20,000
     - 141,932
     - 371.52 x 185.76
   * - r18
     - bdbab49
     - 137,391
     - 21,838
     - 135,480
     - 369.36 x 184.68
   * - r19
     - bc18bf1
     - 137,165
     - 21,925
     - 135,311
     - 369.36 x 184.68

The restructure removed the predecessor search (256 comparators of 8 bits and eight copies of the scan index) but added the second link table (2,048 registers), so the count fell by only 3.6%. ``make unit-count`` puts the replay queue at 36,103 of 144,522 cells with the hierarchy kept, a quarter, and the banks at 35% (the specification's Floorplan and sizes section has the table).

r18
---

Placement with ideal clocks came to -5.6 ps, the worst path a port's ``lookup_valid`` into the request selector of a bank's south mouth. After the tree, -108.2 ps and TNS -2.97 ns; at global route, -95.1 ps and TNS -9.4 ns with hold at +5.9 ps, no overflow and 1.63 m of wire (r15: -244.4 ps, -206.7 ns, 1.84 m). r18 placed its reset copies with an early state of the reset placement step, and its tree came from the tree stage of commit 7aed822.

At SS alone 338 endpoints failed at global route, against 2,382 in r15::

    --- start groups (count worst)
       150    -86.7 u_reset_ctrl.reset[]
       114    -44.6 u_replay_queue.decide_slot[]
        13    -31.9 gen_port[].u_port.read_pointer[]
        13    -95.1 u_miss_unit.fill_vpn[]
         9    -37.1 u_replay_queue.queued_any[]
         9    -30.8 u_miss_unit.fill_flip[]
         1    -83.3 eng8_req_valid

Each group had one cause:

- The reset copies fed other units through valids gated by reset (``miss_rsp_valid``, ``fill_valid``, ``replay_valid`` and the banks' ``bank_accept``), so a copy at its own unit started paths across the die into the ports' credit logic. Every mclk unit is reset in the same cycles and the register that takes such a valid is cleared at the same edge, so the gating does nothing and was removed.
- ``decide_slot`` went through its 8-to-256 decoder, the state multiplexer and the miss unit's fill check into the response queue. The slot is now also registered as its two predecoded halves, which takes two gates off the path.
- ``fill_vpn`` crossed the die from the miss unit and then selected a bank's valid bits (256 to 1) in the same cycle. Each bank now has its own copy of the fill's set, placed beside it.
- ``fill_flip`` crossed the die and then went through the SEC-DED encoder into the bank's ``fill_word``. The codeword is now formed in the miss unit's install register, and the bank's register takes the wire directly.
- The engine inputs end at the port's clock gate, whose clock arrives about 290 ps before the port's flops, so its enable check leaves little of the 500 ps budget. That depends on the tree.

r18 routed
----------

r18's globally routed database was routed in detail with the flow as it now stands: no fill in the router's database and 12 threads. The router ended with no violation after 8 passes in 1 h 28 min 54 s, against 4 h 7 min for r08 with fill and 10 threads::

    Start 0th optimization iteration.     71,439 violations   23 min 40 s   peak 46,336 MB
    Start 1st optimization iteration.     14,272              32 min 30 s
    Start 2nd optimization iteration.     12,369              20 min 14 s
    Start 3rd optimization iteration.        721               9 min 54 s
    Start 4th optimization iteration.         28               1 min 36 s
    ... 7th stubborn tiles iteration.          0

The antenna check found no violation, and 1.35 m of wire and 1.83 million vias were routed, nothing on M1, M8 or M9. The final stage then filled the rows (219,659 fill and decap cells, 48 s) and wrote a GDS that passes the via check. Its memory stayed at the level of r04's first pass (46.7 GB at its peak), so leaving the fill out made routing faster but not smaller. r18's RTL is bdbab49, not the frozen bc18bf1, so its sign-off run (s05) takes only the physical checks.

.. image:: r18_route.png
   :alt: Routed r18

Sign-off group s05 on the routed r18
------------------------------------

``signoff run --only`` with the physical checks, 15 cores, on r18's final database (``build/signoff/s05``). The RTL checks (bench, mutants, equivalence, the RTL comparison, gate simulation) were left out, because r18's netlist is of bdbab49 and the checkout's RTL is bc18bf1.

.. code-block:: text

    PASS  placement    4 of 4 items passed, 49 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  macros       7 of 7 items passed, 586 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  power        5 of 5 items passed, 914 s
    PASS  parasitics   3 of 3 items passed, 1001 s
    OPEN  electrical   10 of 19 items passed, 1001 s
    OPEN  slack        65 of 72 items passed, 1004 s
    PASS  corners      14 of 14 items passed, 1004 s
    fail setup/func/SS: -0.12258 ns, u_reset_ctrl.reset[21]$_SDFFE_PP1P_/QN to gen_port[5].u_port.miss_rsp_credit$_SDFF_PP1_/D; 400 of 44845 endpoints miss, by 16.08 ns in all
    fail output_setup/func/SS: -0.031675 ns, gen_port[7].u_port.read_pointer[1]$_SDFF_PP0_/QN to eng7_rsp_data[38]; 10 of 815 endpoints miss
    fail hold/func/FF: -0.008535 ns, eng15_req_data[20] to gen_port[15].u_port.buffer[1][20]$_DFFE_PP_/D; 26 of 44822 endpoints miss
    fail slew/func/SS: 113 pins over; worst gen_port[9].u_port.replay_held[50]$_DFFE_PN_/SI 0.4648 ns (at most 0.32)

Against sign-off's STA on the routed r08 (s04), setup went from -285.4 ps and 4,023 failing endpoints (TNS -194.9 ns) to -122.6 ps and 400 (TNS -16.1 ns), and hold at FF from -53.5 ps to -8.5 ps. Shift mode has no setup miss. The worst setup path is the miss unit's reset copy through ``miss_rsp_valid``, which was gated by reset and crossed the die into a port's credit. Commit bc18bf1 removed that gating, so this path is gone from the frozen RTL. The output miss is a port's response queue read out by its binary read pointer, and the hold misses are engine inputs into their port's request buffer. The worst slew misses are chain links into the scan inputs of a port's registers (up to 465 ps at SS), which global route's electrical repair had already seen with ``scan_en`` free. Why they stay slow after detailed routing was not traced. DRC passes with the fill placed after routing. The later checks of the group added these::

    OPEN  ir           1 of 2 items passed, 2685 s
    fail drop/VSS: 3.3768 % (at most 2.4), 21.3 mV at clkbuf_leaf_3_mclk (211.41, 48.6)
    OPEN  clocks       24 of 33 items passed, 2702 s
    fail port_skew/func/SS/mclk: 0.11934 ns (at most 0.05), u_reset_ctrl.reset[6]$_SDFFE_PP1P_/CLK at 0.5595, mean 0.4402; 510 of 5516 port registers over
    fail slew/func/TT: 100.58 ps (at most 60), gen_port[12].u_port.replay_slot_held[3]$_DFFE_PN_/CLK; 1 of 21838 pins over
    FAIL  sdc          31 of 32 items passed, 2706 s
    fail pending/*: nothing fails under the pending row tonlesap_mmu:sdc: remove the row

The static drop is 2.11% on VDD (13.3 mV) but 3.38% on VSS, under the south edge of the SRAM row, so the grid misses the limit on VSS. The port registers are up to 119 ps from the mean (510 of 5,516 over the 50 ps bound at SS), worst the reset copies, which run r20's tree step addresses for the registers on port paths. The three constraint audits (sdc, constrained, exceptions) ran side by side in about 45 minutes and pass everything but their pending rows, which are removed. They had never reported before, because they ran one after another.

The routing check had not reported when this work ended. Its re-checks of one strip (its tile 17) found markers that the router had not reported, 38 and then 55, mostly end-of-line keep-out, spacing and minimum width on M2 and M3, in the west part of the die (for example at x = 8.1, 16.6 and 35.4 um, y = 106.0 and 132.0 um), as on r08, where they lay on the line x = 250.9 um.


r19
---

r19 ran the RTL of bc18bf1 with the reset placement of r17 and the tree stage of r16 (SLVT clock buffers, leaves of up to 24 flops, the delay chain ahead of the free tree trimmed). Placement with ideal clocks came to -5.4 ps. After the tree it was the best run so far: -14.7 ps, TNS -0.11 ns and hold +1.5 ps over SS and FF, with only the engine inputs into the ports' clock gates, a bank's miss count into the miss unit and one replay-queue state into the response queue failing. The free tree clocked its flops between 374 and 525 ps at SS (mean 432 ps over all mclk flops).

Global route then gave -88.2 ps and TNS -12.6 ns before repair, with hold at -89.1 ps (TNS -18.5 ns) at FF, no overflow and 1.65 m of wire. The hold repair did not end well. It fixed most of the 1,421 endpoints but spent about 1,500 rounds on one input register at the west edge::

     1600 |       0 |      36 |            0 |    +0.5% | -67.213 | -1294.873 | u_shootdown_seq.ack_sample[2]$_SDFF_PP0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    ... Assertion '__n < this->size()' failed.   (sta::TableBlock<sta::Edge>)

``ack_sample`` takes ``inv_ack`` straight from its pins, and its clock arrives about 100 ps after the mean arrival that the port budgets count from, so the input's hold (its ``-min`` delay of 0 from the mean) misses by the skew less the pin-to-register delay. The first timing update after the repair stopped on an internal assertion of the timer. A second attempt buffered the hold paths from input ports before the repair; the repair then stalled on ``ack_sample[13]`` (-57.8 ps) and the session stopped in the same place. Two more sessions read the repaired database, routed it again and stopped at the first parasitic estimate from the global routes, with and without a repair buffer that drove nothing (``place25535``, the only such buffer); one probe session that deleted that buffer before routing did read timing, at -200.7 ps, TNS -55.2 ns and hold -141.7 ps, so the repair had also traded setup away. The flow's stage is therefore left as it was, and r19 has no database after global route.

The cause to take on is the skew of the registers on port paths against the mean, which is also what sign-off's clocks check holds them to (5% of the period at every corner for ASAP7). The tree of r16 pulled the mean down to 432 ps without pulling the west edge's input registers with it.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree: WNS, TNS, hold
     - global route: WNS, TNS, hold
     - overflow, wire
   * - r15
     - -68.4 ps, -8.0 ns, +6.3 ps
     - -244.4 ps, -206.7 ns, +9.9 ps
     - 0, 1.84 m
   * - r18
     - -108.2 ps, -2.97 ns, -3.2 ps
     - -95.1 ps, -9.4 ns, +5.9 ps
     - 0, 1.63 m
   * - r19
     - -14.7 ps, -0.11 ns, +1.5 ps
     - before repair -88.2 ps, -12.6 ns, -89.1 ps; the stage did not finish
     - 0, 1.65 m

What was not run
----------------

r19 is not routed and has no finished global route. A first attempt of r19 with the earlier tree stage stopped in the tree stage because its script was replaced while it ran; it is not counted. Placement and the tree stage of r18 used an earlier state of the reset placement step, whose final form r19 used.
