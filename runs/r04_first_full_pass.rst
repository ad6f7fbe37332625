r04: first pass through the clock tree, routing and GDS
=======================================================

r04 takes the RTL of commit f532afc through every stage of the flow: synthesis, floorplan, power grid, scan swap, placement, scan stitching, clock trees, global and detailed routing, the final stage and GDS, and then the whole sign-off run. The pass was run to give every check a figure, not to close timing, and it is dirty in the ways listed below. It reached global routing; detailed routing did not finish. All stages ran with ``make route`` at 8 threads, detailed routing at 12.

.. image:: r04_grt.png

The picture shows the globally routed die, without the supply nets. The band south of the row's western SRAMs carries the most wire.

What changed before the run
---------------------------

The four-state X check (``make xcheck-netlist``) on the previous synthesized netlist found ``ahb_hreadyout`` and ``ahb_hresp`` unknown from 7.5 ns on. The AHB slave's data-phase flops had no reset by design, and the RTL's case default settled them in simulation, but synthesis recoded the phase into five one-hot flops, which stayed unknown. Forcing two of the unknown codes showed that they do not recover. The data-phase flops now take the synchronized hclk reset, except in the cycle after an address phase, so that the first transfer after ``hresetn`` rises is still answered as the interface states (commit f532afc). The bench passes 17 of 17 on it, and the X check passes on the new synthesized netlist.

Scan stitching
--------------

``flow/scan_stitch.tcl`` made 24 chains: 23 of 842 to 844 mclk flops and one of 162 hclk flops. The first run stopped because it looked for a synchronizer's second stage by name, and synthesis names the second stage after its output net:

.. code-block:: text

   Error: scan_stitch.tcl, 62 synchronizer u_reset_ctrl.u_reset_sync.first_stage$_DFF_P_ has no second stage

The second stage is now found by connectivity, as the flop whose D the first stage drives. ``make stitch-check`` traces all 24 chains, and ``make scan-shift`` flushes a pattern through every chain of the stitched netlist (24 of 24 pass).

Clock trees
-----------

The tree builder put the 20 clock gates on a tree of their own, as it does with macros, and balanced the register tree against it with five delay buffers at the root. At SS alone the mclk latencies spread from 482 to 679 ps, a skew of 197 ps, and latency is about twice the 300 ps that a register tree of this size should take. Placement had closed at -44.5 ps with ideal clocks, so the skew turned 4,350 endpoints into setup misses and 6,951 into hold misses (worst -355 ps, on a scan path). ``repair_timing`` made no progress on either within 10 to 15 minutes, so the pass was run without timing repair after the tree; only electrical repair ran.

.. code-block:: text

   cts_timing.rpt (SS and FF together, before routing)
   wns max -654.1
   tns max -109853.1
   worst slack min -378.0
   tns min -154898.8
   clkbuf_leaf_440_mclk_regs/A    max slew 320.00  793.71  -473.71 (VIOLATED)

The worst setup path is ``scan_in[23]`` into the first flop of the hclk chain. The func SDC times every ``scan_in`` against mclk, so this path has half a nanosecond from an mclk edge to the next hclk edge; in func it carries no data. The slew miss is on the net where banks 2 and 3 take their SRAM clocks: each SRAM was hung on the input net of the nearest leaf buffer, and for these the nearest was 25 to 34 um away.

Routing
-------

Global routing ended with no overflow after 18 extra iterations (16 minutes), using 42% of M2, 37% of M3 and 35% of M4. The channel mouths, which the plan split the bank selectors for, show no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1379500        579383           42.00%             0 /  0 /  0
   M3             1859125        688689           37.04%             0 /  0 /  0
   M4             1443388        501363           34.74%             0 /  0 /  0
   M5             1510654        295327           19.55%             0 /  0 /  0
   M6             1108431        333973           30.13%             0 /  0 /  0
   M7             1121960         63024            5.62%             0 /  0 /  0
   Total          8423058       2461759           29.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1716512 um

Detailed routing did not finish. Its first pass over the die took 47 minutes on 12 threads and left 72,357 violations, and the router's memory reached 47.8 GB, the whole of the machine's 48 GB, so the second pass ran on swap. We stopped it 10 minutes into the second pass, at 20% of the die with no fewer violations, since it could not end in time for a sign-off run in this session. The next pass must route with fewer threads and a lower memory peak. From the first pass's pace we expect detailed routing alone to take about three hours at this size.

.. code-block:: text

   Completing 100% with 56318 violations.
   [INFO DRT-0199]   Number of violations = 72357.
   [INFO DRT-0267] cpu time = 08:32:52, elapsed time = 00:46:44, memory = 45247.11 (MB), peak = 47787.58 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 72357 violations.

Sign-off run s01
----------------

With no detailed routing, we ran the final stage on the globally routed database (``make final FINAL_INPUT=build/flow/8_grt.odb``, one minute) and the whole sign-off on it, ``signoff run signoff/tonlesap_mmu.toml -j 12 --record``, so that every check that does not need routed wires has a figure. The run took 69 minutes, 63 of them in the check ``rtl``. It ended SIGNOFF FAIL only because nine checks passed under rows of ``signoff/pending`` that still called them open; with those rows removed, what is left is open:

.. list-table::
   :header-rows: 1

   * - check
     - result in s01
   * - lock, design, bench, size, coverage
     - pass (bench 17 of 17, coverage 3 of 3)
   * - gatesim
     - pass, all twelve runs on the synthesized and the final netlist from three random starts and from all ones, memory BIST included
   * - equiv
     - pass, final netlist against the synthesized one, with scan_en at 0
   * - rtl
     - open: 32 outputs (``ahb_hrdata``) and 64 registers differ, 12,813 registers unmatched; every differing register is in the AHB slave's data phase, which synthesis recoded one-hot. The same netlist passes gate simulation and ``equiv``, so we suspect the check cannot match the recoded phase, which is not yet shown
   * - structure, crossings
     - pass (71 unread inputs listed, 15 crossings judged)
   * - placement, macros, grid, antenna
     - pass (the kit has no antenna rules)
   * - drc
     - pass on 141 of the die's 703 windows, without signal wires
   * - mutants
     - 24 of 30 over all modules (bar 26); the control draw passes
   * - routing
     - 143,357 of 143,429 signal nets open
   * - lvs
     - the same opens, and 36,398 n-wells that reach no tap, since filler cells are placed only after detailed routing
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir
     - cannot run: extraction finds no routed net

Each check that failed stands in ``signoff/pending`` with its figure. Those that passed had their rows removed, so they now count at every run. The early run on the placed database (``make early``) passes all its checks.

What failed or went unchecked
-----------------------------

- Detailed routing, and with it every figure that needs extracted parasitics: timing at every corner, clock and electrical checks, power and IR drop at the peak workload.
- Timing repair after the clock tree. The tree builder's separate tree for the clock gates and its balancing leave about 200 ps of skew, which is the first thing to fix.
- The SRAM clock hookup: the nearest leaf buffer was too far for banks 2 and 3, which breaks the clock slew limit.
- The scan stitching orders flops by place only, so a chain's neighbours can sit on different branches of the tree; the worst hold miss is on such a scan path.
- The func SDC times ``scan_in[23]`` against mclk, though its chain runs on hclk.
- The hand-off views (``make views``) were not built from this database.
- The own scripts on the final netlist of this database: ``make scan-shift`` passes on all 24 chains (1,140 shift cycles), but ``make xcheck-netlist`` fails with 20 outputs unknown. Eighteen are ``scan_out`` bits, whose chains end on data flops without reset, so they stay unknown with ``scan_en`` low; the other two are ``ahb_hreadyout`` and ``ahb_hresp`` on the first hclk edge only, before the synchronized reset is asserted, because the new ``transfer_taken`` flop has no reset. The synthesized netlist passes. Both stand in ``signoff/pending`` as ``xcheck_netlist``.
- The check ``rtl`` on the AHB slave's data phase (above).
- ``runs/signoff.csv`` is written by this run's ``--record``, so its wire length of 0 belongs to the unrouted database; the next whole run records again.
- The layout check's reading of ``signoff/pending`` was seen to fail once, on a row for a target that did not miss (the SLVT share); that case is not yet a make target.
