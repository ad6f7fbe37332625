r25: one whole make signoff from an empty build folder, with the ECO stage's margins and guides changed
========================================================================================================

Run r25 is one ``make signoff`` in a fresh clone of commit dabbf5e with an empty build folder (``build`` a link to a new folder), started at 03:11 UTC on the same machine as r24 (15 cores, 47 GiB, the 24 GB swap file of r24). Before the ECO stage began, the clone was moved to commit 117d6a6, which changes ``flow/eco.tcl`` only (the hold repair's margins, below), so every stage before the ECO stage ran on the same inputs as at 117d6a6. Nothing else ran on the machine during the two detailed routing runs; the two ECO trials below ran beside synthesis, placement and the clock tree.

Changes since r24
-----------------

All in the ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``):

- Guides: the routing run clears every net's guides once it has routed, so the final database no longer carries them (on r24, 354 MB against 253 MB, and sign-off then ran its steps one after another).
- Margins: slew and capacitance 25% (r24: 10%), setup 30 ps (10), and no net may drive more than 64 loads during the repair (``set_max_fanout 64`` in the ECO session only; about 100 signal nets of r24's routed block drove more, among them ``net39836``, a BUFx16f into 97 loads that held 22 of r24's 23 slew pins).
- Hold repair: 10 ps of hold margin, as on r24, now with ``-setup_margin 30``, so that hold buffers keep the setup margin.
- The stage reports the figures after repair, before the routing run (the repaired nets estimated from placement, the others extracted).

ECO trials on r24's routed database
-----------------------------------

Both ran the repair run alone (``flow/eco.tcl``, 3 threads) on r24's ``9_route.odb``, which r25 repeats (its global route gave the same -8.4 ps setup and -28.6 ps hold as r23 and r24). Figures from each trial's ``eco.rpt``:

.. list-table::
   :header-rows: 1

   * - trial
     - hold margin, setup margin of the hold repair
     - hold buffers
     - cells added
     - SS setup after repair
     - FF hold after repair
   * - 1 (commit dabbf5e)
     - 20 ps, none
     - 7,379 (3.7% of area)
     - 17,906
     - +3.8 ps
     - -19.3 ps, 13 endpoints
   * - 2 (commit 117d6a6)
     - 10 ps, 30 ps
     - 58
     - 2,665
     - +30.5 ps
     - -19.3 ps, 14 endpoints

In both, setup repair ended at +30.5 ps and repair_design left no slew or capacitance pin, with 457 buffers in 297 nets (87 fanout misses among them). The worst hold endpoint, ``u_shootdown_seq.shootdown_done_space[15]/SI`` at -19.25 ps, did not move in either trial (RSZ-0064); its data path is already one hold buffer from the register before it in the chain, and why the repair adds no second one was not found.

Run r25
-------

Stages, each from its ``.time`` file (wall time, peak resident memory), on 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
   * - synthesis (and its report)
     - 209 s and 5 s
     - 0.8 GB
   * - floorplan, grid, scan swap
     - 129 s
     - 2.6 GB
   * - placement
     - 746 s
     - 4.0 GB
   * - scan stitch
     - 11 s
     - 1.0 GB
   * - clock tree
     - 1,038 s
     - 3.8 GB
   * - global route
     - 380 s
     - 5.1 GB
   * - detailed route
     - 5,956 s
     - 49.0 GB
   * - ECO stage, repair run
     - 520 s
     - 6.0 GB
   * - ECO stage, routing run (every wire destroyed)
     - 6,448 s
     - 49.0 GB
   * - ECO stage, figures run
     - 245 s
     - 4.2 GB
   * - final stage, GDS
     - 50 s, 22 s
     - 2.9 GB

The clock tree and global route ran beside the two ECO trials and took 2 and 1 minutes longer than on r24; both detailed routing runs had the machine to themselves and went to swap (up to 14 GB), and took 8 and 14 minutes longer than on r24. Global route gave -8.4 ps setup and -28.6 ps hold, and the router ended with no violation after 9 passes, 1,359,535 um of wire and 1,816,559 vias: r25 repeats r24 exactly up to the routed database.

ECO stage
~~~~~~~~~

From ``build/flow/reports/eco.rpt``. Before repair, as on r24 (30 clock pin changes, among them 3 new buffers):

.. code-block:: text

   After the clock pin moves, before repair
     slow  setup   -61.2 ps  TNS    -713.4 ps  hold   -17.6 ps  TNS  -100.6 ps
     fast  setup   171.6 ps  TNS       0.0 ps  hold   -32.8 ps  TNS -3702.0 ps
     failing endpoints: setup 55, hold 660
     pins over their limit: slew 178, capacitance 0

   After repair, before routing (changed nets estimated from placement)
     slow  setup    30.5 ps  TNS       0.0 ps  hold     9.3 ps  TNS     0.0 ps
     fast  setup   200.6 ps  TNS       0.0 ps  hold   -19.3 ps  TNS  -156.2 ps
     failing endpoints: setup 0, hold 14
     pins over their limit: slew 0, capacitance 0

It added 2,665 cells and resized 205 (the stage's count of instances and masters against the routed database), and left 5,788 nets without wire. The routing run destroyed the wires of all 146,327 signal nets and routed the block in 9 passes (70,112, 14,945, 12,386, 753, 76, 11, 7, 7, 0) to no violation, with 1,362,727 um of wire and 1,829,429 vias, and then cleared the guides of 152,115 nets. The figures run timed the result on its own extraction:

.. code-block:: text

   After repair
     slow  setup   -64.0 ps  TNS    -203.6 ps  hold    21.1 ps  TNS     0.0 ps
     fast  setup   181.7 ps  TNS       0.0 ps  hold   -18.1 ps  TNS   -61.9 ps
     failing endpoints: setup 9, hold 7
     pins over their limit: slew 18, capacitance 0

The larger margins did not hold through the new routes, and setup came out worse than on r24 (-17.7 ps). The worst setup endpoints are again the replay queue's write stage: ``write_tail_value[1]`` -64.0 ps, ``write_next_index[1]`` -55.0 ps, ``write_tail_value[0]`` -28.2 ps, then bank 3's ``fill_way_valid[0]`` -23.9 ps and bank 2's clock gate enable -3.6 ps. The same paths met +30.5 ps before routing, with the repaired nets estimated from placement, so the estimate of these nets misses their routes by 60 to 95 ps. The worst hold endpoints are r24's: bank 2's scan inputs (``read_lookup[44]/SI`` -18.1 ps, ``miss_entries[0][1]/SI`` -15.1 ps) and bank 1's. On r24's final database, the capture clock of ``read_lookup[44]`` comes through ``clkbuf_3_2__f`` and ``clkbuf_leaf_8`` of bank 2's gated tree, whose input wires add 19.4 and 26.9 ps (82.6 ps of slew at the leaf buffer's input), while the launch clock's leaf is 70 ps earlier: the skew inside that tree, which the routing run draws again every time, decides these misses. The 18 slew pins are 0.5 to 5.7 ps over 320 ps, on AO and OA inputs.

The database size
~~~~~~~~~~~~~~~~~

With the guides cleared, the ECO database was still 364 MB (r24: 354 MB with guides). Read back, it held no guide and no DRC marker, but 149,433 nets with RC networks: the repair run's extraction stays in the database it writes, and the routing run routes every net again, so those networks describe wires that no longer exist. Removed, the database is 288 MB. The whole run was stopped at 07:35 UTC, in the views stage, and the final stage now removes them (commit ea1f5db); ``make -o build/flow/10_eco.odb signoff`` then ran the final stage, the views and sign-off again on the same ECO database (the ``-o`` because the ECO stage's content stamp had been written at dabbf5e, before the clone moved to 117d6a6, so make would otherwise have run the stage again on inputs it had already run). The final database is 337 MB (r25 before the change: 413 MB; r24: 455 MB).

Sign-off
~~~~~~~~

``signoff run -j 15 --record`` started at 07:53 UTC on the 337 MB final database. By the scheduler's estimate (``runs/runtime.rst``), two OpenROAD sessions ran side by side, where r24's 455 MB database allowed one. Its results as it printed them (``build/signoff/tonlesap_mmu``, times from the run's start):

.. code-block:: text

   PASS  size 45 s, structure 65 s, bench (17 of 17) 98 s, placement 128 s, design 130 s, equiv 177 s,
         coverage 198 s, lvs 783 s, mutants 802 s, drc 806 s, rtl 1074 s, grid 1078 s, crossings 1208 s,
         power 1310 s, macros 1312 s, parasitics 1517 s, ir 1526 s, corners 1526 s
   OPEN  gatesim      22 of 24 items passed, 521 s
   OPEN  electrical   16 of 19 items passed, 1518 s
   OPEN  slack        64 of 72 items passed, 1526 s

Figures read from the run's timing reports (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``, ``max_slew.rpt``) and IR logs:

.. list-table::
   :header-rows: 1

   * - check
     - r25
     - r24
   * - slack, setup at SS (func, BIST)
     - -64.0 ps, worst ``u_replay_queue.write_tail_value[1]``
     - -17.7 ps
   * - slack, hold at FF / TT / SS, every mode
     - -18.1 ps / -4.4 ps / met (+21.1 ps), worst bank 2's ``read_lookup[44]/SI``
     - -14.2 ps / -0.6 ps / met
   * - electrical, slew at SS / TT / FF, every mode
     - 0 / 0 / 18 pins, worst 325.7 ps at FF (``_249215_/A2``)
     - 5 / 6 / 22 pins, worst 337.4 ps
   * - ir, static drop at 1.25 times the peak workload
     - VDD 2.36% (14.9 mV), VSS 2.37% (14.9 mV), against 2.4%
     - the same
   * - gatesim
     - workload seed 3 on both netlists: too few fills during the sweep (pending row)
     - the same

The ECO stage's own figures agree with these to 0.1 ps.

Constraint audits: one session a mode, func and BIST side by side from about 08:18 to 08:48 UTC, then shift to about 09:17. Then sdc passed (31 of 31 items, 5,011 s), constrained passed (26 of 26, 5,008 s) and clocks was open (31 of 33 items, 5,009 s). Which two clock items failed was not read before the run was stopped: the run writes its item list only with its verdict. The exceptions audit had printed no result. The routing check had just begun its first tile. The run was stopped at 09:28 UTC, after 1 h 35 min, so that the session could land within its six hours. Routing and exceptions are not judged on r25, and nor is the clock items' detail.

Own scripts on r25, run in the same clone while sign-off ran (``make -o build/flow/10_eco.odb -k own-checks``): the layout check passes with its listed miss (149,464 logic cells against 100,000; 52.97% final utilization without fill and decap, 7.67% SLVT; 24 chains, 21,844 scan flops, all on chains), and scan shift passes on every chain of the final netlist (24 chains, 1,239 shift cycles), and its failing cases fail. The four-state check, the GDS check's failing case and the views checks did not run: a recursive make inside the own checks does not inherit ``-o``, found the ECO stage's stamp changed, deleted ``10_eco.odb`` and started the ECO stage again, and it was stopped two minutes in. That restart overwrote ``build/flow/reports/eco.rpt`` and ``logs/10_eco.log``; the ECO figures above were read from them before. The final database and sign-off's own copy of it were not touched.

Time
~~~~

The clone's first ``make signoff`` ran from 03:11 to 07:35 UTC (4 h 24 min, synthesis to the views stage), when it was stopped for the final stage's change; the second invocation ran the final stage and the views from 07:35 and sign-off from 07:53. Synthesis to the routed database took 2 h 20 min and the ECO stage 2 h 0 min. Sign-off ran from 07:53 to 09:28 UTC, when it was stopped before its verdict; its routing check had only begun, and on r23 that check took 64 minutes.

.. image:: r25_route.png

What is open, and what comes next
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup -64.0 ps at SS after the ECO stage (r24 -17.7 ps). The repair's figures before routing estimate the repaired nets from placement and keep every other net's extraction, but the routing run routes every net again: the replay queue's write-stage paths met +30.5 ps before and missed by 64 ps after. A margin cannot follow a change of that size. What would: a routing run that keeps the unchanged nets' wires (whose first pass drew millions of markers on r23 and r24, cause not found), or a repair estimated from global routes of every net. The write stage's paths from the queue's SRAM read are the ones that move most: they are also a candidate for a pipeline stage in the RTL, which is frozen.
- Hold -18.1 ps at FF on bank 2's scan inputs, the same endpoints as on r24: the skew inside bank 2's gated tree (two long wires in its capture branch), which the routing run draws anew each time; the repair leaves them (RSZ-0064).
- 18 slew pins at FF, 0.5 to 5.7 ps over.
- The final database is 337 MB, and sign-off ran two sessions side by side; r23's run, on a smaller database, ran the four audits side by side.
- Gatesim seed 3 (pending row) and the views check stay open.
- The own checks' recursive makes do not inherit ``-o``: in a clone whose stage stamps no longer match its databases, ``make own-checks`` runs the stages again.
