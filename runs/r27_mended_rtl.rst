r27: the mended shootdown RTL laid out, synthesis to sign-off on the routed database
===================================================================================

Run r27 lays out the RTL of commit 4700d3a, which mends two faults of the shootdown path, and signs it off. It is one ``make signoff`` in a fresh clone with an empty build folder, started at 00:03 UTC on a new machine of the same kind (15 cores, 47 GiB, a new 24 GB swap file). After the detailed route, the run was stopped as the ECO stage began and started again as ``make signoff FINAL_INPUT=build/flow/9_route.odb``, so the final stage took the routed database directly. With the ECO stage's two hours, sign-off could not have ended inside the working window, so this run trades the ECO stage's repair for a sign-off verdict on the new layout.

The RTL changes
---------------

- ``ahb_regs``: an hclk reset no longer drops a shootdown start request that is already up, and the space written holds while the request is up. Before, a reset in the data phase of a SHOOTDOWN write cleared the space one hclk cycle after the request rose, while mclk captures it three mclk edges after the rise, so in about half of the phase relations mclk shot down space 0 (bench ``hclk_reset_shootdown``: 10 of 20 trials failed before, 32 of 32 carried out for the space written after).
- ``eng_port``, ``shootdown_seq``: from the block until the drain step, a port answers a new request of the blocked space cancelled itself, 4 cycles later, without a bank slot. Before, these requests took half of the sweep frame's lookup slots when half of the engines sent them (bench ``sweep_blocked``: 1.277 lookups a cycle of the other space before, 2.520 after, against 2.0).

While the route stage ran, the clone was moved from 4700d3a to b588719, whose synthesis stamp takes the RTL file list instead of the whole design file, so that the new bench runs could join sign-off without rerunning the flow. The stage stamps were written again in the new format and the finished databases touched, so no stage ran twice. The restart after the route stage took 79649a1 (the final stage also clears the route stage's guides). The restart stopped at the check of sign-off's feed points, because the larger die put a further row of bumps on the grid (below), and after ``make sources`` and ``make bump-map`` the run went on at efaea9b. The RTL, constraints and stage scripts up to the route stage are those of 4700d3a, and ``make signoff FINAL_INPUT=build/flow/9_route.odb`` at efaea9b or later rebuilds the run.

Stages
------

Each from its ``.time`` file (wall time, peak resident memory), on 12 threads. The route stage had the bench, the coverage and the mutants of the mended RTL beside it (three threads), and went to swap (up to 13 GB).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
     - r25
   * - synthesis
     - 227 s
     - 0.8 GB
     - 209 s
   * - floorplan, grid, scan swap
     - 151 s
     - 2.7 GB
     - 129 s
   * - placement
     - 925 s
     - 4.1 GB
     - 746 s
   * - scan stitch
     - 10 s
     - 1.0 GB
     - 11 s
   * - clock tree
     - 650 s
     - 3.7 GB
     - 1,038 s
   * - global route
     - 440 s
     - 5.3 GB
     - 380 s
   * - detailed route
     - 6,744 s
     - 48.8 GB
     - 5,956 s
   * - final stage, GDS
     - 56 s, 21 s
     - 3.5 GB
     - 50 s, 22 s
   * - views (layout, three SDCs, three corners)
     - 1,096 s
     - 5.7 GB
     - not recorded

Synthesis to the routed database took 2 h 32 min. The synthesis time comes from the run's own log as it ended: a ``make -n`` on the clone while the route ran executed the synthesis recipe's recursive make, which rewrote ``1_synth.time`` and ``1_synth.log`` and cleaned ORFS's own synthesis logs. The netlist and every database were left as they were.

Layout
------

Synthesis gave 127,963 logic cells (141,950 instances). The die came out at 373.68 x 186.84 um, one row step larger than r25's 369.36 x 184.68 um in each direction, because the floorplan sizes it for 48% starting utilization from the synthesized area (18,060 um2 of cells) and the ports' new registers cross a step of 1.08 um. That is 69,818 um2, against the limits' ceiling of 69,100 um2 (pending row ``tonlesap_mmu:goals``). A further row of bumps then lies on the die, so the grid has 84 feed points, and the sign-off feed points and the bump map were generated again (``make sources``, ``make bump-map``). The stitched design has 140,616 logic cells and starts at 47.62% utilization.

Global route ended with no overflow (27.7% of the resources used, 1,678,986 um of wire) and, after its repair, -41.0 ps of setup and -45.3 ps of hold (r25: -8.4 and -28.6 ps). The worst setup paths start at ``gen_port[7].u_port.replay_full`` and end in the replay queue's SRAM address and decide stage, and the next at the ``engN_rsp_ready`` inputs into the ports' credit counts (-35.7 ps).

The router ended with no violation after 8 passes (72,673, 14,749, 12,419, 619, 32, 2, 2, 0), with 1,394,246 um of wire and 1,868,870 vias. The final stage cleared the guides of 153,492 nets, so the final database is 267 MB (r25: 337 MB).

.. image:: r27_route.png

Sign-off
--------

``signoff run -j 15 --record`` started at 03:00 UTC on the 267 MB final database. Its results as it printed them (``build/signoff/tonlesap_mmu``, times from the run's start):

.. code-block:: text

   PASS  size 48 s, structure 65 s, placement 65 s, grid 104 s, bench (17 of 17) 123 s, design 134 s,
         equiv 203 s, coverage 208 s, macros 362 s, crossings 446 s, lvs 900 s, parasitics 989 s,
         corners 1002 s, power 1100 s, drc 1186 s, mutants 1284 s, ir 1389 s, rtl 1465 s
         exceptions 3451 s, constrained 3452 s, sdc 3456 s, routing 4236 s
   OPEN  gatesim      22 of 24 items passed, 759 s
   OPEN  electrical   7 of 19 items passed, 990 s
   OPEN  slack        59 of 72 items passed, 1000 s
   OPEN  clocks       24 of 33 items passed, 3452 s
   OPEN  goals        4 of 5 items passed (die_area_um2: 69818, at most 69100)
   N/A   lock, frozen, antenna, rebuilt, levels, faults, record (20 figures written to runs/signoff.csv)
   SIGNOFF OPEN tonlesap_mmu (not signed off): 22 passed; open: gatesim, slack, clocks, electrical, goals

The run ended at 04:11 UTC after 4,236 s (1 h 11 min), with every failing check on the pending list. It is the first whole run since r23 to reach a verdict: on the 267 MB database the routing check ran beside the constraint audits, while on r25's 337 MB database it began only after them and the run had not ended after 1 h 35 min. The routing check's logs showed markers in two of its strips (17 and 21) before it checked them again in narrower parts, and it passed all six items.

Timing and slew, from the slack and electrical items (every mode gives the same worst values):

.. list-table::
   :header-rows: 1

   * - figure
     - r27 (routed database, no ECO stage)
     - r25 (previous RTL, after the ECO stage)
   * - setup at SS
     - -51.7 ps, 151 endpoints, ``gen_port[13].u_port.replay_full`` to the replay queue's ``decide_upper[4]``
     - -64.0 ps, the replay queue's write stage
   * - output setup at SS
     - -1.7 ps, ``eng15_rsp_data[37]``
     - met
   * - hold at FF, TT, SS
     - -47.1 ps (936 endpoints), -33.1 ps (368), -26.1 ps (82); worst ``eng15_req_data[0]`` into its port buffer at SS and TT, bank 1's ``read_lookup[31]`` at FF
     - -18.1 ps, -4.4 ps, met
   * - slew pins at SS, TT, FF
     - 221, 129, 181 (worst 429.3 ps at FF)
     - 0, 0, 18
   * - capacitance pins
     - 1 at FF, at the limit
     - 0
   * - IR drop, VDD and VSS
     - 2.24%, 2.04%
     - 2.36%, 2.37%

The constraint audits ran from the start, one session a mode: constrained (26 of 26) and sdc (31 of 31) passed at 3,452 and 3,456 s, and clocks was open with 24 of 33 items. Clock pin slew is 166.6 ps at TT against 60 ps at ``u_reset_ctrl.reset[7]`` (6 of 22,550 pins), and the port skew of mclk is 66.9 ps at SS, 54.3 ps at TT and 52.6 ps at FF against 50 ps, at the reset copies ``u_reset_ctrl.reset[6]`` and ``reset[7]`` (2 of 5,535 port registers). These are register clock pins far from their leaf buffer, which the ECO stage moves to a nearer one.

Sign-off's gate simulation ran every bench run with four initial states on the synthesized and on the final netlist. Both new runs pass on both netlists (``sweep_blocked``: 2.520 lookups a cycle of the other space on the final netlist, as on the RTL). The gatesim miss is the known one: the workload run with seed 3 fails on both netlists with too few fills during the sweep, against the bench's bound of more than 100 fills (pending row ``tonlesap_mmu:gatesim``).

Setup is no worse than r25's after its ECO stage, and the worst paths are again those from the ports' registered presentation and replay flags into the replay queue. Hold and slew show what the ECO stage repairs: without it, the clock tree and global route stages' repair is all the layout has, and hold at FF stays where global route left it (-45.3 ps there, -47.1 ps at sign-off).

Own checks
----------

Run in the same clone beside sign-off (``make -k own-checks FINAL_INPUT=build/flow/9_route.odb``):

- The layout check passes with its listed miss: 150,841 logic cells against 100,000, final utilization 52.24% without fill and decap, SLVT 8.34% of logic cells, 24 chains of 160 to 970 flops holding all 22,469 scan flops, and every failing case fails.
- Scan shift passes on every chain of the final netlist (1,266 shift cycles), and its broken cases fail.
- The four-state check passes on the RTL and on the final netlist (every control output known up to 1,029.5 ns), and its failing case fails on ``inv_valid``.
- The GDS check's failing case fails as it must.
- The views check fails at SS, TT and FF, as on r18, r22 and r23 (pending row ``views_check``): each corner's 4,362 port slacks all differ from flat timing by more than 3 ps, and an output's hold in the model is up to 344 ps above flat timing at SS. Its failing cases fail as they must.

Not done
--------

- The ECO stage did not run, so none of its setup, hold, slew and clock pin repair is in this layout. On the previous RTL (r25) it took hold from -32.8 to -18.1 ps at FF and slew from 178 pins to 18, and it moves the far register clock pins that the clocks audit reports here.
- The die is over the limits' ceiling by 718 um2. Capping the floorplan's height at 185.76 um (371.52 x 185.76 um, 48.2% starting utilization) needs a new run from the floorplan.
- ``make bist-netlist`` through the TAP was not run on this netlist; sign-off's gate simulation ran the BIST run with four initial states on both netlists and passed.
