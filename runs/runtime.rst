Run time and memory
===================

tonlesap_mmu takes about 3 h 45 min from synthesis to GDS on the project's machine (15 cores, 48 GiB, and a swap file of 16 GB, which the detailed router needs), with the ECO stage, and the two detailed routes are two thirds of that (run r33). A whole sign-off run on the final database takes about 2 h more (r33: 7,257 s).

Run r33
-------

r33 (``runs/r33_whole_run.rst``) ran synthesis to the final GDS in 3 h 43 min on 12 threads from an empty build folder: synthesis 262 s (0.8 GB), floorplan, grid and scan swap 174 s (2.7 GB), placement 897 s (4.1 GB), stitching 10 s, clock tree 867 s (3.8 GB), global route 506 s (5.2 GB), the route stage's single router pass 1,985 s (48.9 GB, with swap in use), the ECO stage 1,016 + 7,157 + 425 s (8.2, 48.9 and 6.2 GB; its routing run 9 passes, 7,088 s), final stage and GDS 50 + 21 s (3.0 GB). The final database is 352 MB. Sign-off started as soon as the GDS was written, with the views and then the own scripts beside it, and took 7,257 s.

Runs r30 to r32
---------------

r30 (``runs/r30_eco_feed_wire_kept.rst``) ran the ECO stage on a copy of r28's stage databases: 859 + 6,531 + 294 s (6.3, 48.9 and 4.4 GB; the routing run 7 passes, 6,476 s, up to 12 GB in swap), final stage and GDS 66 + 25 s; its sign-off was stopped after 31 minutes. r31 (``runs/r31_tree_far_pins_port_groups.rst``) ran the tree stage and global route on r28's stitched database on 4 threads each, 1,132 s (3.8 GB) and 646 s (5.2 GB), beside r30's ECO repair and then its sign-off. r32 (``runs/r32_eco_fanout_64.rst``) ran the ECO stage's repair session on 4 threads beside r30's sign-off, then its routing and figures sessions on 12 threads with nothing beside them.

The route stage now ends after the router's first pass (commit 8f36228). On r28 that pass took 31 of the stage's 73 minutes and the second 36, so a whole run to GDS should take about 3 h 35 min, and with sign-off about 5 h 40 min; no run has measured it yet.

Run r29
-------

r29 (``runs/r29_eco_clock_rail_ends.rst``) ran only the ECO stage and what follows it, on a copy of r28's stage databases: the ECO stage 885 + 7,023 + 258 s (6.3, 48.8 and 4.4 GB; its routing run routed the whole block in 6 passes, 6,966 s, with up to 12 GB in swap), final stage and GDS 61 + 23 s, and the views 1,207 s beside sign-off. The final database is 350 MB. Sign-off on it took 7,621 s, with the own checks beside it.

Run r28
-------

r28 (``runs/r28_eco_capped_die.rst``) ran synthesis to the final GDS in 4 h 10 min on 12 threads with nothing beside it: synthesis 298 s, floorplan, grid and scan swap 178 s, placement 982 s, stitching 11 s, clock tree 813 s, global route 520 s, the route stage's two detailed routing passes 4,394 s (48.9 GB), the ECO stage 773 + 6,418 + 259 s (6.2, 48.9 and 4.4 GB; its routing run routed the whole block in 18 passes, 6,367 s), final stage and GDS 57 + 23 s. The route stage now stops after two passes, since the ECO stage routes the whole block again: that saves about 45 minutes against r27's eight passes. The views took 1,182 s beside sign-off, which started as soon as the GDS was written. The final database is 347 MB.  Sign-off on it took 7,174 s: the constraint audits reported at 6,189 to 6,193 s and the routing check at 7,174 s, with the own checks beside it.

Run r27
-------

r27 (``runs/r27_mended_rtl.rst``) ran synthesis to the routed database in 2 h 32 min on 12 threads (detailed route 6,744 s, 48.8 GB, with the bench and mutants beside it), then took the final stage on the routed database with no ECO stage (56 s), the views (1,096 s) and a whole sign-off run. The final database, without guides or ECO cells, is 267 MB, and sign-off ran the constraint audits, the exceptions audit and the routing check side by side and ended with its verdict after 4,236 s (1 h 11 min): constrained, clocks, exceptions and sdc at 3,451 to 3,456 s, routing at 4,236 s. Synthesis to the verdict took 4 h 8 min. With the ECO stage's 2 h 0 min (r25), the whole run would take about 6 h 10 min.

Run r25
-------

r25 is the first run whose every stage, from synthesis to sign-off, ran from an empty build folder in one clone (``runs/r25_whole_run.rst``). On 12 threads, each stage's wall time and peak from its ``.time`` file: synthesis 214 s (0.8 GB), floorplan, grid and scan swap 129 s (2.6 GB), placement 746 s (4.0 GB), stitching 11 s, clock tree 1,038 s (3.8 GB), global route 380 s (5.1 GB), detailed route 5,956 s (49.0 GB, with swap), ECO stage 520 + 6,448 + 245 s (6.0, 49.0 and 4.2 GB), final stage and GDS 72 s (2.9 GB). Synthesis to the routed database took 2 h 20 min and the ECO stage 2 h 0 min. The two detailed routes are 3 h 27 min of the 4 h 21 min to the final database.

Databases of r25 (MB of 10\ :sup:`6` bytes): ``8_grt.odb`` 148.4, ``9_route.odb`` 253.3 (with the guides of every net), ``10_eco.odb`` 364.0 (no guide, but the repair run's extraction of 149,433 nets; 288.2 without it), ``final.odb`` 337.2 with fill and decap and without the stale extraction (413 MB with it). By sign-off's estimate below, 337 MB allows two OpenROAD sessions side by side and 413 MB one.

Sign-off on r25's final database, times from the run's start: size 45 s, structure 65 s, bench 98 s, placement 128 s, design 130 s, equiv 177 s, coverage 198 s, gatesim 521 s, lvs 783 s, mutants 802 s, drc 806 s, rtl 1,074 s, grid 1,078 s, crossings 1,208 s, power 1,310 s, macros 1,312 s, parasitics 1,517 s, electrical 1,518 s, ir, corners and slack 1,526 s. The constraint audits ran one session a mode: func and BIST side by side from about 08:18 to 08:48 UTC, then shift to about 09:17. Then constrained, clocks and sdc reported at 5,008 to 5,011 s. The routing check began only after that, and the run was stopped at 5,700 s (1 h 35 min), before exceptions, routing and the verdict.

Flow stages
-----------

r04 and r08 are the last runs routed in detail. Their databases are gone, so their figures come from their records ("r04: first pass through the clock tree, routing and GDS" and "r08 routed, r09 to r11: early clocks and repair at the tree"). r13 (``build/flow``, identical to ``build/r13_8_grt.odb``) and r15 (``build/flow_r15``) ran the current flow up to global routing, and each stage left a ``.time`` file with wall time and peak resident memory. Threads are those that the records name. r15 ran beside r14 with six threads each. r13's count is not recorded, and the flow's default is 8.

.. list-table::
   :header-rows: 1

   * - stage
     - r04
     - r08
     - r13
     - r15
   * - synthesis
     - 8 threads, time not recorded
     - r07's (not recorded)
     - 6.6 min, 0.90 GB
     - 7.7 min, 0.91 GB
   * - floorplan, grid, scan swap
     - 8 threads, time not recorded
     - r07's (not recorded)
     - 0.1, 2.9 and 0.2 min, 2.75 GB at most
     - 0.2, 4.1 and 0.2 min, 2.75 GB at most
   * - placement
     - 8 threads, time not recorded
     - r07's (not recorded)
     - 24.5 min, 4.14 GB
     - 23.9 min, 4.13 GB
   * - stitching
     - 8 threads, time not recorded
     - not recorded
     - 0.3 min, 1.01 GB
     - 0.3 min, 1.01 GB
   * - clock tree
     - 8 threads, time not recorded
     - 26 min, threads not recorded
     - 16.6 min, 3.90 GB
     - 16.2 min, 3.85 GB
   * - global route
     - 8 threads, 16 min of routing, stage time not recorded
     - 47 min, 5.4 GB (10 min of routing), threads not recorded
     - 30.5 min, 5.68 GB
     - 47.7 min, 5.59 GB
   * - detailed route
     - first try without fill, 12 threads: first pass 47 min at 47.8 GB, stopped in the second pass on swap; second try with fill, 10 threads: 3 h 46 min, 47.66 GB resident and up to 20 GB of swap
     - 10 threads with fill: 4 h 7 min of routing, 4 h 18 min for the stage, 48.2 GB, partly from swap with other runs beside it
     - not run
     - not run
   * - final stage and GDS
     - about 2 min
     - 3 min
     - not run
     - not run

Databases
---------

Sizes of the saved databases under ``build/`` (MB of 10\ :sup:`6` bytes). The routed and final databases of r04 and r08 no longer exist, so their sizes are not known.

.. list-table::
   :header-rows: 1

   * - database
     - r13
     - r15
   * - ``2_floorplan.odb``
     - 71.3
     - 71.1
   * - ``3_pdn.odb``
     - 78.7
     - 78.5
   * - ``4_scan.odb``
     - 80.6
     - 80.4
   * - ``5_place.odb``
     - 80.4
     - 80.1
   * - ``6_stitch.odb``
     - 80.4
     - 80.1
   * - ``7_cts.odb``
     - 84.3
     - 84.3
   * - ``8_grt.odb``
     - 153.2
     - 156.0

``build/r12_8_grt.odb`` is 154.4 MB. Global routing doubles the database, since it adds the routing guides of every net.

Sign-off checks
---------------

The check times below are those that a record or a report gave before r23; r23's and r25's are in their records and above.

.. list-table::
   :header-rows: 1

   * - check
     - time
     - from
   * - whole run on r04's global route database
     - 69 min with ``-j 12``, 63 of them in ``rtl``
     - s01
   * - whole run on r04's routed database
     - stopped after about 2 h (``-j 12``)
     - s02
   * - whole run on r04's routed database
     - stopped after 5 h 40 min (``-j 10``)
     - s03
   * - ``rtl``
     - 82 min (s02), 77 min (s03), 37 min (s04 on r08)
     - s02 to s04
   * - ``drc``
     - 46 min
     - s03
   * - constraint audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``)
     - about 70 min for each mode, func and shift one after the other, BIST not ended
     - s03
   * - ``sdc``, ``constrained``, ``exceptions`` (early run, side by side)
     - 743, 739 and 737 s
     - early run on r15's placement
   * - ``placement`` (taps only, early run)
     - 26 s
     - early run on r15's placement
   * - ``bench`` (with ``lock`` and ``design``)
     - 79 s and 7 s
     - ``build/signoff/bench``
   * - ``coverage``
     - 123 s
     - ``build/signoff/coverage``
   * - ``mutants``
     - 910 s
     - ``build/signoff/mutants``
   * - ``size``
     - 46 s
     - ``build/signoff/logic_r15``

No time was recorded for routing, lvs, macros, grid, antenna, placement on a routed database, equiv, structure, crossings, gatesim, corners, parasitics, slack, electrical, power or ir. s04 ran its groups side by side with ``--only`` and recorded only ``rtl``.

Sign-off lets OpenROAD sessions on the database run side by side only while their estimate fits, which its help does not describe. Its scheduler reserves 60 times the database file for its own process and 22 times the file for each session, against 80% of the machine's memory (40.5 GB here), and one session may always run. By this estimate the final databases of r04 and r08, with about a million filler cells on top of the routed wire, allowed one session at a time, and s03's audits ran one after another.

Fill after routing
------------------

Filler cells used to go in before detailed routing, FILLER and FILLERxp5 of each threshold flavour. They now go in at the final stage, after routing, and the decaps of the kit (DECAPx10 down to DECAPx1) are offered first. The placer fills each gap from the widest master that fits, so the widest cells and the decaps come first in one step. Both kinds of fill were placed on a copy of r15's ``8_grt.odb`` with 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - FILLER and FILLERxp5
     - decaps first
   * - cells placed
     - 1,020,590
     - 226,758 (131,757 decaps, 95,001 fillers)
   * - ``filler_placement``
     - 5.6 s
     - 3.7 s
   * - ``check_placement``, ``global_connect``
     - clean
     - clean, 2.8 s and 13.0 s
   * - database (MB)
     - 381.0
     - 206.2, against 156.0 without fill

The final stage with this fill, run on the same copy, took 46 s and 2.63 GB. Its ``final.odb`` is 206.2 MB and its netlist holds no fill or decap cell.

Sign-off's estimate on these databases (pin access adds its access points, 14.3 MB, which the routed database keeps):

.. list-table::
   :header-rows: 1

   * - database
     - size (MB)
     - reserved for sign-off itself (GB)
     - each OpenROAD session (GB)
     - sessions side by side
   * - no fill
     - 156.0
     - 9.4
     - 3.4
     - 9
   * - decaps first
     - 206.2
     - 12.4
     - 4.5
     - 6
   * - decaps first, after pin access
     - 220.5
     - 13.2
     - 4.9
     - 5
   * - FILLER and FILLERxp5
     - 381.0
     - 22.9
     - 8.4
     - 2

Two sessions fit up to 390 MB, three up to 322 MB and four up to 274 MB. The routed wire can thus add about 100 MB to the decap-filled database before the three audits have to wait for each other again, while the database filled with FILLER alone runs one session at a time once its access points and wire are added.

By cell, the decap fill holds 56,395 DECAPx10, 17,031 DECAPx6, 14,974 DECAPx4, 24,443 DECAPx2, 18,914 DECAPx1, 42,464 FILLER and 52,537 FILLERxp5. With the R flavour alone the placer stops with ``[ERROR DPL-0050] No fillers found for LVTN``, so every flavour stays in the list.

Sign-off needs the fill in the final database and its GDS. LVS requires each n-well to reach a tap (s01, on a database without fill, found 36,398 that did not), and the kit's DRC wants every row filled. Power does not need it, since it runs on the netlist with Liberty, and the kit has no Liberty model for its fill and decap cells. Sign-off also warns that decaps added after routing can break spacing to wires. Here they cannot, because the kit's decaps carry no metal above M1, their M1 lies at least 40 nm inside the cell's edges, the router puts no wire on M1 (r08 has none), and the M1 of its V1 landing is 18 nm wide and stays within the pin. The closest signal pin of any cell is 9 nm from its edge, which leaves at least 49 nm against the 18 nm M1 spacing. No routed database has yet been filled this way, so sign-off's routing and DRC checks have not judged it.

Router threads
--------------

Without fill the router's database holds 162,310 instances in place of 1,182,900. Pin access on r15's ``8_grt.odb`` took 1.18 GB at its peak without fill and 2.28 GB with the million fillers (4 threads, 14 min 41 s and 10 min 38 s with other work on the machine), so the router's input is a small part of the machine either way. Its memory then grows with the routed wire far more than with the threads, as r04 showed. r04's first try, without fill, kept its first pass within the machine at 12 threads and reached 47.8 GB there, and its second try with fill swapped already in the first pass at 10 threads. The route stage now runs with 12 threads, as many as the one try without fill, and nothing else runs beside it. Whether the later passes stay out of swap is not known until the next routed run, whose ``9_route.time`` gives the peak.

Global route layers and the lower grid
---------------------------------------

Global routing derates M2 to M7 by 0.25 each and ends with no overflow (r08: M2 40.5%, M3 37.5% of the derated tracks). The grid's M2 rails carry a stack of V2, V3 and V4 at each M5 strap, every 0.54 um along each strap outside the SRAM row, and global routing counts these as blockages. The records give the router's first-pass violations only as totals (72,280 in r04, 65,846 in r08), not by layer, so nothing measured ties them to one layer or to the stacks. The adjustments and the grid stay as they are.

Routing check markers of r08 at x = 250.9 um
--------------------------------------------

Sign-off's routing check found markers on M2 and M3 in r08 with its 17 um tiles, many on a line at x = 250.9 um, and 4 with its 21.3 um tiles. The floorplan and grid stages are unchanged since r08, so we rebuilt r08's floorplan and grid with its die (369.36 x 184.68 um) and compared them with r15's.

.. list-table::
   :header-rows: 1

   * - near x = 250.9 um
     - r08 (rebuilt)
     - r15
   * - west edge and pins of ``gen_bank[2].u_bank.u_way1.u_macro`` (R0)
     - 250.23 um
     - 251.31 um
   * - core grid straps on M5, with a V2 to V4 stack at every rail, north and south of the SRAM row only
     - VSS 250.80 to 250.92, VDD 250.99 to 251.11
     - same
   * - first SRAM grid straps on M5, over the SRAM only
     - VSS 250.77 to 250.89, VDD 250.96 to 251.08
     - VSS 251.85 to 251.97, VDD 252.04 to 252.16
   * - row ends and tap column west of the SRAM
     - 249.10 um
     - 250.18 um
   * - keep-out
     - x 209.68 to 229.68 um
     - x 210.76 to 230.76 um

In r08 the line runs along the core strap pair and its via stacks, 0.6 um east of the way 1 SRAM's pin edge. Over that SRAM it continues as the SRAM grid's first strap pair, which lies within 30 nm of the core pair. Bank 2's other way has the same alignment at its pin edge (x = 229.4 um, 0.78 um inside), and no other SRAM of r08 has it. In r15 the SRAM grid strap closest to the core strap nearest any pin edge lies 0.36 um or more away from it. In r15 the SRAM and its grid sit 1.08 um further east, so the core strap pair ends 0.2 to 0.5 um west of the pin edge, north and south of the SRAM row. The router's checker on both grids alone (no signal wire, 17 um tiles, x 244 to 258 um over the whole height) finds no marker, so the markers involve signal wires near the strap line, and without r08's routed database we cannot tell which. We therefore change neither the floorplan nor the grid. The next routed run's ``routing/violations.txt`` should be read against this table, and if its markers lie at the strap line beside an SRAM pin edge, the fix is to keep each SRAM's pin edge and its grid's first straps clear of the core straps, which the floorplan can do by the choice of the row's start.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - fill cells in the router's database
     - 1,020,590 (r15's database), 1,026,615 in r04
     - none
   * - instances in the router's database
     - 1,182,900
     - 162,310
   * - router's input at pin access (4 threads)
     - 2.28 GB
     - 1.18 GB
   * - fill cells in the final database
     - 1,020,590
     - 226,758
   * - database with fill, before the routed wire
     - 381.0 MB
     - 206.2 MB
   * - OpenROAD sessions that sign-off runs side by side, on that database
     - 2, and 1 from 390 MB on
     - 6, 5 with the access points, and 3 while the routed database stays under 322 MB
   * - router threads
     - 10
     - 12
   * - sign-off cores (``-j``)
     - 8
     - 15 (``nproc``)
   * - detailed routing
     - 4 h 7 min (r08, 10 threads, fill placed before routing, 48.2 GB and swap)
     - 1 h 28 min 54 s (r18, 12 threads, no fill; 1 h 33 min for the stage with pin access and the antenna check), 0 violations after 8 passes, peak 46.7 GB by the router's own count and 45.6 GiB resident by /usr/bin/time, with up to 20 GB of the machine's swap in use while a 3 GB tree-stage job ran beside it
   * - final stage with fill, netlist and DEF
     - not timed separately
     - 48 s, 219,659 fill and decap cells, ``final.odb`` 305 MB with the routed wire (r18)
   * - whole ``make signoff``
     - about 6 h 30 min to GDS, then more than 6 h of sign-off
     - not yet run

What was not measured
---------------------

- Whether the router stays out of swap with nothing beside it. In r18 its first pass rose to 46.3 GB with fill left out, so the router's memory does not come from the fill; the grid's via arrays and the routed wire are the next suspects, and no run has separated them.
- Sign-off's estimate on the real final database follows from its size: r18's ``final.odb`` is 305 MB with fill and routed wire (1.35 m, 1.83 million vias), which allows three OpenROAD sessions side by side.
- The time of most sign-off checks on a routed database (listed above).
- Sign-off's routing and DRC checks on a database filled after routing.
- The cause of r08's routing check markers.

Whole run r22
-------------

r22 was the first ``make signoff`` from a clean checkout (``runs/r22_whole_run.rst``). It was run in four invocations, because global route stopped on the timer's assertion three times, and each invocation after the first reran global route and what follows. The stage times below are those of the one pass that each stage made, from the stages' ``.time`` files. Every stage ran on 12 threads, since the router's thread count passed to every stage that the route target pulled in (fixed after r22).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - about 3.5 min
     - not recorded by the stage
   * - floorplan, grid, scan swap
     - 6 s, 110 s, 6 s
     - 2.64 GB at most
   * - placement
     - 709 s
     - 3.98 GB
   * - stitching
     - 11 s
     - 0.96 GB
   * - clock tree
     - 1,161 s
     - 3.90 GB
   * - global route (fourth invocation)
     - 359 s
     - 5.16 GB
   * - detailed route
     - 5,213 s (1 h 26 min 53 s), 0 violations after 8 passes
     - 48.9 GB resident at its peak, with up to 19 GB of swap in use
   * - final stage and GDS
     - 45 s, and 17 s to stream the GDS
     - 2.65 GB
   * - views and the sources check
     - about 14 min
     - 2.6 GB at most
   * - sign-off (``-j 15``)
     - about 70 min: the three constraint audits side by side 52 min, the routing check 63 min
     - not recorded
   * - own scripts
     - about 3 min
     - not recorded

One pass through every stage, sign-off and the own scripts took 3 h 37 min 47 s, against the target of 6 h 30 min for ``make signoff`` from a clean checkout. The wall clock read 4 h 25 min from the first start to the end, because of the three stopped global routes. The router's peak of 48.9 GB is above the machine's memory, and up to 19 GB went to swap in its first two passes.
