r04: first pass through the clock tree, routing and GDS
=======================================================

r04 takes the RTL of commit f532afc through every stage of the flow: synthesis, floorplan, power grid, scan swap, placement, scan stitching, clock trees, global and detailed routing, the final stage and GDS, and then the whole sign-off run. The pass was run to give every check a figure, not to close timing, and it is dirty in the ways listed below. The stages up to global routing ran with ``make grt`` at 8 threads. Detailed routing was stopped in its second pass at first, and later ran to the end on the same globally routed database with the detailed route stage of commit 14383f3 (filler cells placed before routing, 10 threads).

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

The first attempt at detailed routing did not finish. Its first pass over the die took 47 minutes on 12 threads and left 72,357 violations, and the router's memory reached 47.8 GB, the whole of the machine's 48 GB, so the second pass ran on swap. We stopped it 10 minutes into the second pass.

The second attempt placed the filler cells first (1,026,615 of them, in all three threshold voltages) and routed on 10 threads. The router's memory grows with the routed wire rather than with the threads: it reached 46 GB halfway through the first pass, and the process held up to 20 GB of swap from then on, which slowed each of the first three passes to about 70 minutes. After the third pass the violations fell quickly, and the thirteenth ended with none. Detailed routing took 3 hours 46 minutes (14,484 s with the fill and the report), and ``check_antennas`` found no violation.

.. code-block:: text

   pass               0       1       2      3     4     5    6    7 to 12   13
   violations    72,280  16,431  14,324  1,010   213   108   44   26 to 6     0
   [INFO DRT-0267] cpu time = 32:10:52, elapsed time = 03:45:34, memory = 43184.04 (MB), peak = 47658.12 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. image:: r04_route.png

The routed wire is 1.43 m long, most of it on M3 (0.41 m) and M4 (0.36 m), with 1.84 million vias.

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

Sign-off run s02
----------------

Once detailed routing had ended, we ran the final stage and the GDS on ``9_route.odb`` (about two minutes together) and the whole sign-off again, ``signoff run signoff/tonlesap_mmu.toml -j 12 --record``, on commit d83275b. The database was the one that r04's stages wrote, so the stages were run by hand with the commands of ``flow/final.mk``: ``make final`` would have rebuilt the flow from placement, since the stamps of the scripts that changed since (report procedures only, and the scan ports' constraints) no longer matched. The GDS check found the 21 vias of the DEF in the GDS, with a clean log.

The run was stopped after about 2 hours, at the end of this session's work, while its last timing corner (func at SS), its routing check and its IR analysis were still running. What it had reached:

.. list-table::
   :header-rows: 1

   * - check
     - result in s02
   * - lock, design, bench, size, structure, coverage
     - pass (bench 17 of 17)
   * - placement, equiv, gatesim, grid, macros
     - pass; gatesim runs the bench and the memory BIST on the routed netlist
   * - mutants
     - pass, 29 of 30 over all modules and 18 of 20 in control logic
   * - drc
     - pass, 3 of 3, with the routed wires
   * - lvs
     - pass (the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins); the n-wells without a tap of s01 are gone with the fill placed before routing
   * - power
     - pass at the peak workload (activity without cell delays, SRAM power from Liberty only)
   * - rtl
     - open, as in s01 (82 minutes)
   * - timing (8 of 9 mode and corner reports written)
     - setup WNS -460 ps at SS in BIST mode (5,168 endpoints, TNS -574 ns); hold WNS -336 ps at FF in func (4,870 endpoints, TNS -186 ns) and -397 ps at SS, the worst on scan paths into ``u_miss_unit.fill_flip``; shift mode meets setup with 7.3 ns to spare and misses output hold at ``scan_out[23]`` by 237 ps
   * - crossings
     - 14 of 15: the listed crossing from the hclk chain's last flop to ``scan_out`` matched nothing, since the constraints now time ``scan_out[23]`` against hclk, its own clock. The entry is removed from ``signoff/tonlesap_mmu.toml``; the check has not been run again
   * - routing, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, ir, goals
     - not ended when the run was stopped; the routing check was re-checking one tile with spacing markers on M2 and M3

The timing figures are read from the reports that s02 wrote under its ``timing`` folder, not from a verdict of the check.

The own scripts on the same database: the layout check passes with its one listed miss (140,707 logic cells; 51.6% of the core, SLVT 6.4%, no routed wire below M4 in the keep-out), ``make scan-shift`` passes on all 24 chains, and the four-state check finds the ``scan_out`` of 18 chains unknown, which is now the only miss there (the AHB outputs of the earlier run came from a race in the check, fixed in commit 3a9715d).

Sign-off run s03
----------------

s03 ran the whole sign-off again on the same final database and GDS, ``signoff run signoff/tonlesap_mmu.toml -j 10 --record --out build/signoff/s03``, starting from commit f2e7423, which had dropped the stale crossing entry. Later commits of the same session changed the constraints while it ran (the shootdown space's two-cycle path, commit 09fe42c, sourced in func and BIST mode), so the checks that read the constraints after that point (noted below) saw them. Its timing sessions, the first to run, read the constraints of f2e7423.

.. list-table::
   :header-rows: 1

   * - check
     - result in s03
   * - lock, design, size, structure, bench, coverage, equiv, placement, gatesim, mutants, grid
     - pass (bench 17 of 17, gatesim 24 of 24 with the memory BIST on the routed netlist)
   * - drc, lvs, macros
     - pass (drc 3 of 3 with the routed wires, 46 minutes; lvs traced metal and vias to the cells' pins)
   * - crossings
     - pass, 14 of 14, now that the stale entry is gone
   * - power
     - pass at the peak workload
   * - corners, parasitics
     - every item passes; the checks fail only on their rows in ``signoff/pending``, which are now removed
   * - rtl
     - open, as in s02 (77 minutes): r04 was synthesized before synthesis kept the state encoding and kept flops out of memory read ports
   * - slack
     - open, 54 of 72: setup -460 ps at SS in func and BIST (5,176 endpoints, TNS -575 ns), -47 ps at TT, met at FF; hold -397 ps at SS, -336 ps at FF (4,870 endpoints); output hold at ``scan_out[23]`` -237 ps in shift
   * - electrical
     - open, 9 of 19: 261 pins over the slew limit at SS, the worst at the leaf clock buffers beside the SRAMs of banks 2 and 3 (755 ps against 320 ps); 13 scan ports without a port buffer
   * - ir
     - VDD analysed: worst static drop 2.02% at the peak workload (12.7 mV of 630 mV, 0.109 W), against 2.4%; the VSS analysis had not run when the run was stopped, so the check has no verdict
   * - routing
     - no verdict: the check re-checked one tile (49 corner-spacing markers on M2 in its first pass) and its second pass was still queued when the run was stopped
   * - sdc, constrained, exceptions, clocks, goals
     - no verdict: the constraint audits of func and shift mode ended (about 70 minutes each, one at a time), and the BIST one was still running when the run was stopped, after about 5 h 40 min; the BIST audit read the constraints of commit 09fe42c

The early run on run r07's placement with the current constraints passes lock, placement, exceptions, constrained and sdc.

What failed or went unchecked
-----------------------------

- Timing repair after the clock tree, and with it the timing checks of s02 (above). Run r05 fixes the SRAM clock hookup and the scan ports' clock, and stitches by clock branch, but its timing repair did not end in time either (``runs/r05_clock_branches.rst``).
- The hand-off views (``make views``) were not built from this database.
- The check ``rtl`` on the AHB slave's data phase, which synthesis recoded. r05 keeps the state encoding, which leaves four unnamed bank flops to match.
- The four-state check on the final netlist: the ``scan_out`` of 18 chains (r05 adds an output gate for each chain).
- The layout check's reading of ``signoff/pending`` was seen to fail once, on a row for a target that did not miss (the SLVT share); that case is not yet a make target.
