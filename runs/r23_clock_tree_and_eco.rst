r23: the clock tree's branch points and the ECO stage in three sessions
========================================================================

This record has two parts. The first gives the cause of the late west end in run r22 and the trials of the tree stage that found the fix, on r22's stitched database. The second is run r23, a whole ``make signoff`` from a clean checkout at commit cecef1c with that fix and the ECO stage split into three sessions.

Where r22's tree went wrong
---------------------------

r22's worst hold paths end at the west end of the die, clocked about 240 ps after the mean at FF through ``clkbuf_5_2_0_mclk_regs`` (``runs/r22_whole_run.rst``). The tree buffers of r22's ``7_cts.odb`` were listed by level with their position and the bounding box of their loads (OpenROAD on the saved database, scripts not kept). At level 5 of the free mclk tree, several buffers sit far from what they drive:

.. list-table::
   :header-rows: 1

   * - buffer
     - position (um)
     - its loads (leaf buffers) lie at
   * - ``clkbuf_5_2_0``
     - (120.3, 84.0)
     - x = 4.6 to 40.9 um
   * - ``clkbuf_5_0_0``, ``clkbuf_5_1_0``
     - x = 97
     - x = 8 to 62 um
   * - ``clkbuf_5_30_0``, ``clkbuf_5_31_0``
     - x = 248
     - x = 257 to 342 um

The tree builder places each branch point of its H-tree and then, with its default obstruction-aware placement, moves a point that falls on a blockage. The SRAM row and its halos cross the die, and the moved points ended up on the far side of the loads. Each such net is 100 um or more, on M4 and M5 at 20.3 and 19.3 ohm/um in the ASAP7 platform's RC values, with up to 17 loads, and is more than 100 ps late at its far end. ``repair_clock_nets`` buffers only the root's wire, so nothing shortened these nets. At the tree's own estimate the free tree clocked its flops between 374 and 524 ps at SS.

Trials of the tree stage on r22's stitched database
---------------------------------------------------

Each trial ran the tree stage and global route of the flow as it stood (with the SLVT clock gates, which r22 did not have) from r22's ``6_stitch.odb``, at 4 threads. The tree stage took about 18 minutes and global route about 5, in 3 to 5 GB. Figures are those of the global route stage (parasitics from global routes, SS for setup and FF for hold).

.. list-table::
   :header-rows: 1

   * - trial
     - change to the tree stage
     - setup at SS (ps)
     - hold at FF (ps)
     - free tree at SS, tree estimate (ps)
   * - r22 (its own global route, before the gate swap)
     - none
     - -76.6
     - -132.5
     - 374 to 524
   * - R
     - each branch buffer moved to its loads' centroid (outside the SRAM halos) after the tree, obstruction-aware kept: 181 buffers moved, 4,784 um in all
     - -41.1
     - -92.6
     - not recorded
   * - N
     - ``-no_obstruction_aware``
     - -8.4 (TNS -29.8)
     - -28.6 (TNS -3.5 ns)
     - 357.4 to 517.6 (mean 400.2)

Trial N had no global route overflow (1,640,648 um of wire). Its worst setup path runs from the input ``eng8_rsp_ready`` into ``gen_port[8].u_port.free_credits[2]``. Some long clock nets remain: ``clknet_3_7_0`` spans 218 um, the gated ports' leaf nets are up to about 120 um tall, and ``clkbuf_5_30_0`` at (248, 62) um drives a box of 94 by 106 um. N is in the flow from commit cecef1c. Trial R was dropped.

ECO stage in one session
------------------------

Run on r22's routed database with 12 threads, the ECO stage as one session (``flow/eco.tcl`` at commit 93cc794) read the database in 38 s (1.9 GB), extracted in 132 s (3.4 GB), and then repaired: design 69 s, setup 174 s, hold 218 s, placement 5 s, global route 35 s (5.8 GB). Before repair it timed setup at SS at -117.9 ps (TNS -10.2 ns), hold at FF at -120.9 ps (TNS -29.6 ns, 426 of 750 endpoints) and 268 slew pins. The session then reached 66 GB (39 GB resident and 26 GB of swap) a fifth into the router's first pass, and it was stopped there. The timer, the parasitics and the repair's data stay in the session while the router runs.

The stage now runs as three sessions (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_report.tcl``), each reading the database the one before wrote, so that the router runs in a session of its own. ``build/flow/reports/eco.rpt`` gives each step's time and peak memory.

Run r23
-------

The machine this run used had no swap space. The route stage of r22 peaked at 48.9 GB against 47.2 GB of memory, so a 24 GB swap file was added to the machine before the run (``/var/swapfile``, outside the project); without it the router would be killed in its first pass. The run is ``make signoff`` in a fresh clone of commit cecef1c with an empty build folder, started at 11:31 UTC.

Stages, each from its ``.time`` file (wall time, peak resident memory). Stages up to global route ran on 12 threads (the flow's count), the router on 12 with nothing beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
   * - synthesis (and its report)
     - 218 s
     - 0.8 GB
   * - floorplan, grid, scan swap
     - 126 s
     - 2.6 GB
   * - placement
     - 744 s
     - 4.0 GB
   * - scan stitch
     - 8 s
     - 1.0 GB
   * - clock tree
     - 1,006 s
     - 3.8 GB
   * - global route
     - 345 s
     - 5.1 GB
   * - detailed route
     - 5,148 s
     - 48.9 GB
   * - ECO stage, repair run
     - 376 s
     - 6.0 GB
   * - ECO stage, routing run
     - stopped after 29 min
     - 41 GB resident and 20 GB of swap
   * - final stage and GDS
     - 42 s and 17 s
     - 2.6 GB

The tree stage gave the same free tree as trial N (357.4, 400.2 and 517.6 ps at SS after repair, ``cts_branches_repaired.rpt``), and global route the same figures: -8.4 ps setup at SS (TNS -29.8 ps) and -28.6 ps hold at FF (TNS -3.50 ns). The run repeats the trial exactly.

The router ended with no violation after 9 passes (70,867, 14,905, 12,535, 747, 41, 3, 2, 2, 0), with 1.36 m of wire and 1,816,559 vias. Its own peak was 47.8 GB, and the machine's swap file was in use.

ECO stage
~~~~~~~~~

The repair run timed the routed database on its own extraction. Before repair:

.. code-block:: text

   slow  setup   -61.3 ps  TNS    -714.2 ps  hold    -6.1 ps  TNS    -6.8 ps
   fast  setup   171.6 ps  TNS       0.0 ps  hold   -29.0 ps  TNS -3532.7 ps
   failing endpoints: setup 55, hold 660
   pins over their limit: slew 178, capacitance 0

On r22's routed database the same run read -117.9 ps setup (TNS -10.2 ns), -120.9 ps hold (TNS -29.6 ns) and 268 slew pins. The worst setup paths now end in the replay queue's write stage (``write_tail_value``, ``write_next_index``, -61.3 to -26.9 ps), one in the request crossbar's ``priority_mask`` and the outputs ``eng11_rsp_data`` (-23.5 ps). The repair added 2,266 cells and resized 287 in 2 min 29 s and left 5,252 nets without wire, and the run wrote ``10_eco_placed.odb`` (313 MB) with global routes for those nets.

The routing run then failed. Its router found pin access for 5,400 pins and read 54,775 guides, and its first pass reported no violation at 10% and 20%, then 2,449,645 at 30% and 3,929,134 at 60% and 70%, with markers on the nets that kept their wires. It held 41 GB resident and 20 of the 24 GB of swap after 29 minutes, and it was stopped. The cause is not known. The difference from the ECO round that the tool's notes describe is that the guides were made by a full global route in the repair run and read from the database in a new session, where that round makes them with ``global_route -start_incremental`` and ``-end_incremental`` in the session that routes. The stage stays in the flow, and it fails as it stands.

The rest of the run went on from the routed database without the ECO stage: ``make signoff FINAL_INPUT=build/flow/9_route.odb`` in the same clone, from 14:14 UTC.

Sign-off and the own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That invocation took 7,043 s (1 h 57 min): final stage and GDS, views, ``signoff run -j 15 --record`` and the own scripts. ``signoff`` gave SIGNOFF FAIL with 22 checks passing:

.. code-block:: text

   SIGNOFF FAIL tonlesap_mmu (not signed off): 22 passed; failed: ir; open: gatesim, slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r23
     - r22
   * - slack, setup at SS (func)
     - -61.3 ps, 35 endpoints, TNS -0.52 ns (replay queue's write stage)
     - -117.9 ps, 394 endpoints
   * - slack, output setup at SS
     - -15.6 ps, 12 endpoints (``eng11_rsp_data``)
     - -31.8 ps, 32 endpoints
   * - slack, hold at FF / TT / SS
     - -29.0 ps (187 endpoints) / -20.2 ps (11) / -6.1 ps (2), into a bank's scan input
     - -120.9 / -79.6 / -30.8 ps
   * - electrical, slew at SS / TT / FF
     - 178 / 80 / 82 pins, worst 403 ps
     - 230 / 119 / 167 pins, worst 650 ps
   * - clocks, pin slew at TT
     - 90.9 ps, 9 pins
     - 100.1 ps, 6 pins
   * - ir, static drop at 1.25 times the peak workload
     - VDD 2.35% (14.8 mV), VSS 2.37% (14.9 mV), both under 2.4%; the check fails only on its pending row, now removed
     - VDD 2.64%, VSS 2.28%
   * - gatesim
     - workload seed 3, as in r22 (pending row)
     - same
   * - routing, drc, lvs, equiv, constraint audits
     - pass
     - pass

The worst VDD point is a clock-tree buffer of bank 0's gated branch at (176.4, 116.9) um and the worst VSS point one of bank 3's at (248.4, 102.1) um. Sign-off's times: routing 3,838 s, ir 2,990 s, the four constraint audits 2,975 to 2,980 s side by side.

Own scripts: the layout check passes with its listed miss (146,799 logic cells against 100,000; 52.23% final utilization without taps, fill and decap), scan shift passes on every chain of the final netlist (24 chains, 1,239 shift cycles) and its failing cases fail, the four-state check passes on the final netlist, and the GDS check's and views check's failing cases fail as they must. Two own scripts fail: ``make xcheck`` (and its failing case) stops before simulation, since Yosys's Verilog reader rejects the SRAM's bench model (``tb/models/fakeram_256x128.sv``, line 27) on this machine, and the views check fails at every corner as on r22. Both have pending rows.

Time
~~~~

Synthesis to the routed database took 2 h 7 min (11:31 to 13:38), the failed ECO stage 35 min, and the last invocation 1 h 57 min: 4 h 39 min of wall time in all, 4 h 4 min without the ECO stage. The whole run stays within the 6 h 30 min of the closure plan only if the ECO stage's routing run takes less than about 2 h 25 min.

.. image:: r23_route.png

What is open
~~~~~~~~~~~~

- The ECO stage's routing run, whose first pass ends in millions of markers when its guides come from the repair run's database (cause not found). Its repair estimated no figures after repair on r23, since the run stopped before its last session.
- Setup in the replay queue's write stage (-61.3 ps), 12 ``eng11_rsp_data`` outputs, hold at FF (187 endpoints), 178 slew pins and 9 clock pins at TT, all of which the ECO stage is to repair.
- The workload run's seed 3 in gate simulation, the four-state check's reader error and the views check, as listed in ``signoff/pending``.
- r23 is not a single uninterrupted ``make signoff``: the first invocation was stopped in the ECO stage and the second ran from the routed database with ``FINAL_INPUT`` set.
