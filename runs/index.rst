Runs
====

One row for each flow run that decided something. Timing is at SS in func mode, with 5% OCV and the specification's uncertainty; before the clock tree the clocks are ideal. Hold is at the same corner until the tree exists; r02 and r03 did not report it. From r04 on, the flow's figures are over SS and FF together, with propagated clocks and parasitics estimated from global routing. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - a6f2ac9
     - placement
     - -319.7
     - -1,581.8
     - +31
     - not routed
     - not routed
     - 19,085
     - ``r01_trial_placement.rst``
   * - r02
     - 34966d9
     - placement
     - -12.8
     - -0.46
     - not timed
     - not routed
     - not routed
     - 19,178
     - ``r02_r03_timing_pass.rst``
   * - r03
     - dc9f79b
     - placement
     - -37.5
     - -0.08
     - not timed
     - not routed
     - not routed
     - 19,313
     - ``r02_r03_timing_pass.rst``
   * - r04
     - f532afc
     - detailed route, GDS, sign-off run s02 (timing at global route)
     - -736.0
     - -464.9
     - -393.5
     - 0
     - 0 after 13 passes
     - 19,896
     - ``r04_first_full_pass.rst``
   * - r05
     - d83275b (RTL f532afc)
     - clock tree, before timing repair
     - -175.0
     - -87.8
     - -98.1
     - not routed
     - not routed
     - not read
     - ``r05_clock_branches.rst``
   * - r06
     - 91d8719 and f52f0f4's tree and routing stages (RTL f532afc)
     - global route
     - -218.2
     - -181.8
     - -6.3
     - 0
     - not routed
     - 19,327 (placed)
     - ``r06_r08_timing_repair.rst``
   * - r07
     - 09fe42c without the scan port buffers (RTL f532afc)
     - global route
     - -172.1
     - -217.9
     - +0.4
     - 0
     - not routed
     - 19,317 (placed)
     - ``r06_r08_timing_repair.rst``
   * - r08
     - 66c0e13 from r07's placement (RTL f532afc)
     - detailed route, GDS, sign-off groups s04 (timing at global route)
     - -219.5
     - -105.8
     - -40.1
     - 0
     - 0 after 14 passes
     - 20,490
     - ``r06_r08_timing_repair.rst``, ``r08_r11_route.rst``
   * - r09
     - 2088145 from r08's stitched database (RTL f532afc)
     - global route
     - -210.0
     - -96.7
     - -13.2
     - 0
     - not routed
     - 20,476
     - ``r08_r11_route.rst``
   * - r10
     - 5ea10c7 and early block_space clocks, from r08's placement (RTL f532afc)
     - clock tree
     - -77.0
     - -12.5
     - +2.2
     - not routed
     - not routed
     - 20,375
     - ``r08_r11_route.rst``
   * - r11
     - 0f98428 from r08's stitched database (RTL f532afc)
     - global route
     - -287.5
     - -92.0
     - -2.8
     - 0
     - not routed
     - 20,516
     - ``r08_r11_route.rst``
   * - r12
     - 11eb738 (RTL retimed), flow of 3d24faf
     - global route
     - -297.7
     - -79.5
     - +0.2
     - 0
     - not routed
     - 20,911
     - ``r12_r15_retiming.rst``
   * - r13
     - 56928c6
     - global route
     - -131.7
     - -50.1
     - +4.5
     - 0
     - not routed
     - 20,912
     - ``r12_r15_retiming.rst``
   * - r14
     - 6d240cb
     - global route, stopped in hold repair (-709.8 ps, -918.8 ns and hold -95.1 ps before the repair)
     - not read
     - not read
     - -68.1
     - 0
     - not routed
     - not read
     - ``r12_r15_retiming.rst``
   * - r15
     - fa177d5
     - global route
     - -244.4
     - -206.7
     - +9.9
     - 0
     - not routed
     - 20,884
     - ``r12_r15_retiming.rst``
   * - r16
     - fa177d5 (netlist of r15)
     - clock tree, four trials of the tree stage
     - -52.3
     - -11.56
     - -6.3
     - not routed
     - not routed
     - not read
     - ``r16_clock_tree.rst``
   * - r17
     - fa177d5 (netlist of r15)
     - clock tree, with the reset copies placed at their loads
     - -80.0
     - -3.7
     - -1.5
     - not routed
     - not routed
     - not read
     - ``r17_reset_placement.rst``
   * - r18
     - bdbab49
     - detailed route (0 violations, 1 h 29 min) and GDS; the timing is global route's
     - -95.1
     - -9.4
     - +5.9
     - 0
     - 0 (router)
     - 20,868
     - ``r18_r19_replay_queue.rst``
   * - r19
     - bc18bf1
     - global route, stopped after hold repair on an internal assertion of the timer (after the tree -14.7 ps, TNS -0.11 ns, hold +1.5 ps)
     - -88.2 before repair
     - -12.6 before repair
     - -89.1 before repair
     - 0
     - not routed
     - 20,661 after the tree
     - ``r18_r19_replay_queue.rst``
   * - r20
     - bc18bf1 (stitched database of r19)
     - clock tree, with the registers on port paths hung near the mean arrival (80 of 5,517 still outside 30 ps at SS, against 272)
     - -18.3
     - -0.31
     - +3.2
     - not routed
     - not routed
     - not read
     - ``r20_port_registers.rst``
   * - r21
     - bc18bf1 (tree database of r20)
     - global route with the hold repair bounded; a copy of the stage with the setup repair gave -31.9 ps, TNS -0.20 ns, hold +0.4 ps
     - -90.3
     - -4.62
     - -0.4
     - 0
     - not routed
     - 20,747
     - ``r21_global_route_and_grid.rst``
   * - r22
     - 23f6468, global route from 3c0cf0d (RTL bc18bf1)
     - the whole ``make signoff`` from a clean checkout: detailed route (0 violations), GDS, views, sign-off (SIGNOFF FAIL: 21 passed; open slack, clocks, electrical, IR; failed gatesim, record, and routing only through its stale pending row) and the own scripts; figures are sign-off's
     - -117.9
     - -9.55
     - -120.9
     - 0
     - 0 (router and sign-off)
     - 20,440
     - ``r22_whole_run.rst``
   * - r23
     - cecef1c (RTL bc18bf1)
     - the whole ``make signoff`` from a clean checkout with the tree's branch points kept by their loads; ECO routing run failed and was stopped, so final stage and sign-off ran on the routed database (SIGNOFF FAIL: 22 passed; open slack, clocks, electrical, gatesim; ir failed only on its stale pending row); figures are sign-off's
     - -61.3
     - -0.52
     - -29.0
     - 0
     - 0 (router and sign-off)
     - not recorded
     - ``r23_clock_tree_and_eco.rst``
   * - r24
     - 39bc909 (RTL bc18bf1)
     - ``make route`` then ``make signoff`` in one clone from an empty build folder; the ECO stage moves far clock pins, repairs and routes the whole block again (0 violations); sign-off stopped after 1 h 48 min before its verdict (17 passed; slack, electrical, gatesim open), the other checks run separately; figures are sign-off's
     - -17.7
     - -0.056
     - -14.2
     - 0
     - 0 (router)
     - not recorded
     - ``r24_eco_routing.rst``
   * - r25
     - 117d6a6, final stage ea1f5db (RTL bc18bf1)
     - one ``make signoff`` in a fresh clone from an empty build folder (stopped in the views stage for the final stage's change, then ``make -o build/flow/10_eco.odb signoff``); ECO margins 25%/30 ps/10 ps, fanout 64, guides and stale parasitics cleared; sign-off stopped before its verdict (18 passed; slack, electrical, gatesim open); WNS and hold are sign-off's, TNS the ECO stage's
     - -64.0
     - -0.20
     - -18.1
     - 0
     - 0 (router)
     - not recorded
     - ``r25_whole_run.rst``
   * - r26
     - ba379f5 (trials), flow back to r25's routing run at 49f6ede
     - ECO trials on r25's routed database only: four routing runs that route only the changed nets with the kept wires held as special wire; none wrote a routed database (out of memory, a stall at 339 markers, a stall at 52, then a crash in the router's database writer); the hold mend step reached +0.1 ps at FF before routing; WNS, TNS and hold are the repair run's, before routing
     - +30.5
     - 0.0
     - +0.1
     - not read
     - not routed
     - not recorded
     - ``r26_eco_held_wires.rst``
   * - r27
     - 4700d3a (RTL), flow and final stage at efaea9b
     - one clone from an empty build folder on the mended RTL; route stage, then the final stage on the routed database (``FINAL_INPUT``, no ECO stage) and a whole ``signoff run``: SIGNOFF OPEN (22 passed; gatesim, slack, clocks, electrical and goals open); WNS, TNS and hold are sign-off's
     - -51.7
     - -3.78
     - -47.1
     - 0
     - 0 (router and sign-off)
     - 20,938
     - ``r27_mended_rtl.rst``
   * - r28
     - 4700d3a (RTL), flow at 3097a41
     - one clone from an empty build folder on the mended RTL with a die capped at its area goal; route stage's two passes, ECO stage (repair and a whole-block routing run), final stage and a whole ``signoff run``: SIGNOFF FAIL (21 passed; ir and goals failed, the latter on a stale pending row; gatesim, slack, clocks and electrical open); WNS, TNS and hold are sign-off's
     - +14.7
     - 0.00
     - -8.4
     - 0
     - 0 (router and sign-off)
     - 21,247
     - ``r28_eco_capped_die.rst``
   * - r29
     - 4700d3a (RTL), flow at ff9fde1
     - r28's clone stages through the route stage (route stage declared current: its script changed in a comment only), then the changed ECO stage (early-group copy, port group fed afresh, clock buffers off rail ends, slew margin 35%, 32 loads), final stage and a whole ``signoff run``: SIGNOFF FAIL (22 passed; ir and electrical failed only on pending rows made stale; gatesim, slack and clocks open); WNS, TNS and hold are sign-off's
     - -35.8
     - -0.66
     - -25.8
     - 0
     - 0 (router and sign-off)
     - 21,595
     - ``r29_eco_clock_rail_ends.rst``
   * - r30
     - 4700d3a (RTL), flow at 1e62041
     - r29's copy of r28's stages through the route stage, then the ECO stage with the early group's feed wire kept and no port-group feed, final stage; sign-off stopped after 31 minutes (13 checks passed, gatesim open, slack and clocks not reached); WNS and hold are the ECO stage's own after routing
     - -98.8
     - -2.27
     - -18.0
     - 0
     - 0 (router)
     - not read
     - ``r30_eco_feed_wire_kept.rst``
   * - r31
     - 4700d3a (RTL), tree stage at 8f36228
     - r28's stitched database, then the tree stage (far clock pins moved, single-register port groups without repeater) and global route only
     - -3.7
     - -0.02
     - -26.9
     - 0
     - not routed
     - not read
     - ``r31_tree_far_pins_port_groups.rst``
   * - r32
     - 4700d3a (RTL), ECO stage at 8f36228
     - r28's route-stage database, then the ECO stage with at most 64 loads a net (repair, whole-block routing run, figures); no final stage or sign-off; WNS, TNS and hold are the ECO stage's own after routing
     - -13.7
     - -0.04
     - -25.1
     - 0
     - 0 (router)
     - not read
     - ``r32_eco_fanout_64.rst``
   * - r33
     - 4700d3a (RTL), flow at 3e33b0b
     - one build folder from empty: every stage, the ECO stage included (constraints read again on its extraction, hold margins 15 and 10 ps), final stage and a whole ``signoff run``: SIGNOFF FAIL (25 passed; clocks failed only on its pending row, made stale; gatesim and slack open); WNS, TNS and hold are sign-off's
     - -20.9
     - -0.03
     - -8.3
     - 0
     - 0 (router and sign-off)
     - 21,570
     - ``r33_whole_run.rst``
