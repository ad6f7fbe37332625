r24: the ECO stage's routing run, far clock pins and the four-state check's reader
==================================================================================

Run r24 is the flow of r23 on a new machine, with three changes to the ECO stage and one to the four-state check. It ran in one clone, in three invocations: ``make route`` (started at commit 978b429, 19:21 UTC), ``make signoff`` at commit 545feba (21:42 UTC, stopped in the ECO stage's routing run) and ``make signoff`` at commit 39bc909 (22:08 UTC). The commits between 978b429 and 39bc909 change the ECO stage, ``flow/flow.mk``'s comments and ``tests/xcheck.mk`` only, so no stage up to detailed routing changed its inputs (the stages' content stamps did not change and make did not run them again). The machine was new and had no swap space; a 24 GB swap file was added by hand before the run, outside the project, as for r23.

The ECO stage's routing run
---------------------------

r23's routing run cleared the guides of every net that kept its wire, and its router's first pass drew 2.45 million markers a third of the way in. The first change (commit d7613b9) kept the guides of every net. Run at 545feba on r24's routed database, the first pass again reported no violation at 10% and 20% and then 2,466,057 at 30%, with 42 GB resident and 21 GB of swap after 13 minutes, and it was stopped. The guides were therefore not the cause, and the cause is still not known: the same call of ``detailed_route`` routes the block clean from the global route in the route stage, and only the database with its routed wires kept fails.

The stage now destroys every signal wire before the router runs and routes the whole block again from the guides of every net (commit 39bc909), as the tool's notes report for an ECO that then routed clean. This costs a whole detailed route.

Far clock pins
--------------

On r23, the 9 clock pins over sign-off's 60 ps slew limit at TT were ``u_reset_ctrl.reset[18]`` (90.9 ps) and 8 registers of ``clknet_leaf_74_mclk_regs``. Read on r24's ``7_cts.odb`` (the same tree as r23's), the tree builder hung ``reset[18]``, at (342.0, 62.4) um, on the level-5 branch net ``clknet_5_30_0_mclk_regs``, whose buffer stands at (247.8, 61.8) um, 95 um away; and ``clknet_leaf_74`` drives 16 registers beside its buffer at (120.3, 58.9) um and 8 more at x = 86 to 91 um, 40 to 47 um away across the replay queue. None of them moved after the tree: they stand where placement put them. At global route, with estimated parasitics, these pins read 115 ps and 86 to 88 ps of slew at TT. Across the tree, 32 register clock pins stand more than 40 um from their driver.

The ECO stage now moves each register clock pin that stands more than 40 um from its driver, on the tree builder's nets, to the nearest leaf buffer of the same tree within half that distance and with fewer than 30 pins, or, where no such leaf exists, gives the far pins of one net a BUFx4 of their own at their centre (``rehang_far_clock_sinks`` in ``flow/eco_common.tcl``). It runs before the extraction, so the changed nets lose their wires and are timed without wire until the repair estimates them. On r24 it moved 27 pins and added 3 buffers, one of them beside ``reset[18]``. The move made hold before repair slightly worse (FF -32.8 ps against -29.0 ps on r23's routed database, SS -17.6 ps against -6.1 ps), which the repair then works on.

The four-state check's reader error
-----------------------------------

``make xcheck`` stopped on r23 because Yosys's Verilog reader rejects the ``string`` variables of the planted-fault option that the SRAM's bench model gained for the memory BIST runs. The elaboration only needs the SRAM's ports, so it now reads the SRAM as a black box from the platform's Liberty, and only Icarus reads the bench model (commit 8e6eed2). ``make xcheck`` then passed on the RTL (every control output known on every edge up to 1,029.5 ns) and ``make xcheck-fails`` failed on ``inv_valid`` as it must.

Run r24
-------

Stages, each from its ``.time`` file (wall time, peak resident memory), all on 12 threads, the routers with nothing beside them:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
   * - synthesis (and its report)
     - 215 s and 6 s
     - 0.8 GB
   * - floorplan, grid, scan swap
     - 136 s
     - 2.6 GB
   * - placement
     - 781 s
     - 4.0 GB
   * - scan stitch
     - 10 s
     - 1.0 GB
   * - clock tree
     - 915 s
     - 3.8 GB
   * - global route
     - 333 s
     - 5.1 GB
   * - detailed route
     - 5,488 s
     - 48.9 GB
   * - ECO stage at 545feba, routing run with the wires kept
     - stopped after 13 min in its first pass
     - 42 GB resident and 21 GB of swap
   * - ECO stage, repair run
     - 385 s
     - 6.0 GB
   * - ECO stage, routing run (every wire destroyed)
     - 5,621 s
     - 48.9 GB
   * - ECO stage, figures run
     - 268 s
     - 4.2 GB

Global route gave -8.4 ps setup at SS and -28.6 ps hold at FF, and the router ended with no violation after 9 passes and 1,816,559 vias: r24 repeats r23 exactly up to the routed database.

ECO stage
~~~~~~~~~

From ``build/flow/reports/eco.rpt``. The repair run timed the routed database after the clock pin moves on its own extraction:

.. code-block:: text

   After the clock pin moves, before repair
     slow  setup   -61.2 ps  TNS    -713.4 ps  hold   -17.6 ps  TNS  -100.6 ps
     fast  setup   171.6 ps  TNS       0.0 ps  hold   -32.8 ps  TNS -3702.0 ps
     failing endpoints: setup 55, hold 660
     pins over their limit: slew 178, capacitance 0

It repaired with margins of 10 ps (slew and capacitance 10%), added 2,284 cells and resized 80, and left 4,798 nets without wire. The routing run destroyed the wires of all 146,935 signal nets and routed the block in 9 passes (71,531, 14,809, 12,675, 600, 49, 14, 11, 11, 0) to no violation, with 1.36 m of wire and 1,827,458 vias. The figures run timed the result on its own extraction:

.. code-block:: text

   After repair
     slow  setup   -17.7 ps  TNS     -55.5 ps  hold    18.4 ps  TNS     0.0 ps
     fast  setup   169.1 ps  TNS       0.0 ps  hold   -14.2 ps  TNS   -45.6 ps
     failing endpoints: setup 7, hold 8
     pins over their limit: slew 23, capacitance 0

The repair's margins did not cover what the new routes changed. The worst setup paths end in the replay queue's write stage (``write_prev_valid`` -17.7 ps, ``write_next_valid`` -15.6 ps, ``write_tail_value[0]`` -7.8 ps), in ``u_reg_bridge.command_index_held[0]`` (-10.1 ps) and at bank 2's clock gate enable (-2.3 ps). The worst hold paths end at scan inputs in bank 2 (``read_lookup[44]/SI`` -14.2 ps) and bank 1. All 23 slew pins are AO32 inputs on one net, ``net39836``, which a BUFx16f drives into 97 loads in a box of 14 by 26 um (worst 337 ps at SS against 320).

Sign-off
~~~~~~~~

``make signoff`` at 39bc909 went on from the ECO stage to the final stage, the views and ``signoff run -j 15 --record`` from 23:53 UTC. The final database carries the ECO stage's guides for every net (the ECO database is 354 MB against 253 MB for the routed one), and sign-off, which estimates a step's memory from the database's size, now ran its large steps one after another: after 1 h 48 min the IR run of VSS, the third routing tile and three of the four constraint audits had not started, and one audit had run for 12 minutes. At that pace the run would have ended after the session's end, so it was stopped at 01:56 UTC, before its verdict and before the own scripts. The checks it had judged by then:

.. code-block:: text

   PASS  size, design, structure, bench (17 of 17), equiv, coverage, drc, mutants, lvs, rtl,
         crossings, placement, grid, power, parasitics, macros, corners
   OPEN  gatesim      22 of 24 items passed (workload, seed 3, on both netlists: too few fills during the sweep)
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        64 of 72 items passed

.. list-table::
   :header-rows: 1

   * - check
     - r24 (with the ECO stage)
     - r23 (routed database, no ECO stage)
   * - slack, setup at SS (func, BIST)
     - -17.7 ps, 7 endpoints, TNS -0.056 ns (replay queue SRAM ``rd_out[72]`` into ``write_prev_valid``)
     - -61.3 ps, 35 endpoints, TNS -0.52 ns
   * - slack, output setup at SS
     - met
     - -15.6 ps, 12 endpoints
   * - slack, hold at FF / TT / SS, every mode
     - -14.2 ps (7 endpoints, TNS -0.045 ns) / -0.6 ps (1) / met, into bank 2's ``read_lookup[44]/SI``
     - -29.0 ps (187) / -20.2 ps (11) / -6.1 ps (2)
   * - electrical, slew at SS / TT / FF, every mode
     - 5 / 6 / 22 pins, worst 337.4 ps at FF (``_169368_/A1`` on ``net39836``), at SS ``u_req_xbar.bank_lookup_south[30]/SI`` 335.6 ps
     - 178 / 80 / 82 pins, worst 403 ps
   * - gatesim
     - workload seed 3, as in r23 (pending row)
     - same

The ECO stage's own figures agree with sign-off's to 0.1 ps in setup and hold.

The checks not yet judged (routing, ir, clocks and the three constraint audits) were then started as separate runs on the same final database, one ``signoff run --only CHECK -j 2 --out build/signoff/only_CHECK`` each side by side, with the own scripts (``make -k own-checks``) beside them.

Own scripts: the layout check passes with its listed miss (149,082 logic cells against 100,000; 52.86% final utilization without fill and decap, 7.62% SLVT), and its failing cases fail; scan shift passes on every chain of the final netlist (24 chains, 1,239 shift cycles) and its failing cases fail; the four-state check passes on the RTL and on the final netlist (every control output known up to 1,029.5 ns) and its failing case fails on ``inv_valid``. The GDS check's failing case, the views checks and their failing cases had not ended when this record landed.

``signoff run --only ir`` passed in 927 s: static drop 2.36% on VDD (14.9 mV) and 2.37% on VSS (14.9 mV) against 2.4% at 1.25 times the peak workload (r23: 2.35% and 2.37%).

Not judged on r24: routing, clocks and the three constraint audits. Their separate runs spent about 9 minutes each on their shared steps before their own began. Routing and the three audits could not end within the session, and they were stopped at 02:10 UTC to free the machine for the CI rehearsal. The clocks run had not ended when r24 landed. On r23's routed database (without the ECO stage) routing, ir and the audits passed and clocks was open.

Time
~~~~

Synthesis to the routed database took 2 h 11 min (19:21 to 21:32 UTC). The ECO stage at 545feba ran 26 minutes before it was stopped. The ECO stage at 39bc909 took 1 h 45 min (22:08 to 23:53), and the whole sign-off run 1 h 48 min before it was stopped. A whole ``make signoff`` would take about 2 h 11 min + 1 h 45 min + the sign-off run, which fits the 6 h 30 min only if the sign-off run takes under 2 h 34 min; it took 1 h 57 min on r23's routed database, whose file was smaller.

.. image:: r24_route.png

What is open, and what comes next
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The final database carries the global-route guides of every net, 100 MB more than the routed one, and sign-off then ran its steps one after another. The guides serve only the ECO stage's router: the next step clears them before ``10_eco.odb`` is written, so that sign-off runs its steps side by side again, as on r23.
- Setup -17.7 ps at SS and hold -14.2 ps at FF after the ECO stage: its 10 ps margins did not cover the change that routing the whole block again brings (the repair aimed at 10 ps of slack on the estimated and extracted parasitics, and the block routed again read -17.7 ps and -14.2 ps). Next: larger repair margins, measured against this run's differences, or a second repair round.
- 22 slew pins at FF on one net (``net39836``, a BUFx16f into 97 AO32 inputs): neither Liberty nor the SDC limits fanout, so the repair does not split it. Next: a fanout limit for the repair, or a split of that net.
- The ECO routing run with the routed wires kept, whose first pass draws millions of markers; its cause is not found, and routing the whole block again costs 1 h 33 min.
- Routing, clocks and the constraint audits on r24's final database; the views check; the workload run's seed 3 in gate simulation (pending row).
- r24 is not one uninterrupted ``make signoff``: it ran as ``make route`` and two ``make signoff`` invocations in one clone, and its sign-off run did not end.
