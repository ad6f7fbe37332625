r28: the mended RTL with the ECO stage, on a die capped at its area goal
=======================================================================

Run r28 lays out the RTL of commit 4700d3a again, this time with the ECO stage, on a die capped at the specification's area goal, and signs it off. It is one clone of commit b41c551 with an empty build folder (``build`` a link to a new folder), on the machine of r27 (15 cores, 47 GiB, 24 GB swap file), started at 06:00 UTC. ``make pdn`` ran first, then ``make sources bump-map`` (commit 3097a41, the clone moved to it before any later stage), then ``make final views sources-check``, and ``signoff run signoff/tonlesap_mmu.toml -j 15 --record`` started as soon as the final GDS was written, with the views and then ``make -k own-checks`` beside it. Nothing else ran on the machine.

What changed since r27
----------------------

- Floorplan (b41c551, 8064cbf): the die height stops at the last row step whose 2:1 die is within 69,100 um2, so the die is 371.52 x 185.76 um (69,014 um2) instead of 373.68 x 186.84 um, at 48.19% starting utilization. The first try of the grid stage stopped on its rail check: with the row centred, the VSS rails of a bank channel ended 5.43 um from their last strap via, over the 5.4 um reach. The SRAM row now keeps the phase against the M5 straps that the 369.36 and 373.68 um dies had (west edge at 46.71 um).
- Route stage (8064cbf): the detailed router stops after two passes (``-droute_end_iter 1``; the router counts from 0, so the commit's message says one). The ECO stage destroys every signal wire and routes the whole block again, so the route stage's wires serve only its extraction.
- ECO stage (69b0d8d): setup margin 60 ps (30 before), from r25's 60 to 95 ps loss between the estimate and the routes; the endpoint buffers go on until each hold endpoint has 5 ps at FF (0 before).
- The final stage takes the ECO stage's database again (the default ``FINAL_INPUT``).

``deb410e`` changes the route stage's comment only, after the run; it changes that stage's stamp, so a rebuild at a later commit runs the route stage again with the same command.

Stages
------

Each from its ``.time`` file (wall time, peak resident memory), on 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
     - r27
   * - synthesis
     - 298 s
     - 0.8 GB
     - 227 s
   * - floorplan, grid, scan swap
     - 8, 161 and 9 s
     - 2.7 GB
     - 151 s
   * - placement
     - 982 s
     - 4.1 GB
     - 925 s
   * - scan stitch
     - 11 s
     - 1.0 GB
     - 10 s
   * - clock tree
     - 813 s
     - 3.7 GB
     - 650 s
   * - global route
     - 520 s
     - 5.3 GB
     - 440 s
   * - detailed route (two passes)
     - 4,394 s
     - 48.9 GB
     - 6,744 s (8 passes)
   * - ECO stage: repair, routing run, figures
     - 773, 6,418 and 259 s
     - 6.2, 48.9 and 4.4 GB
     - not run
   * - final stage, GDS
     - 57 s, 23 s
     - 3.0 GB
     - 56 s, 21 s
   * - views (layout, three SDCs, three corners)
     - 1,182 s
     - 6.0 GB
     - 1,096 s

Synthesis to the routed database (two passes) took 2 h 13 min, the ECO stage 2 h 4 min, and synthesis to the final GDS 4 h 10 min. The two passes of the route stage took 67 minutes of routing (r27: 69 minutes for the same two passes, 112 for all eight), and both detailed routes went to swap (up to 12 GB).

Layout
------

The netlist is r27's (18,060 um2 of cells, 127,963 logic cells). The die is 371.52 x 185.76 um around a core of 367.20 x 181.44 um, with the SRAM row from x = 46.71 to 322.55 um and the keep-out at (210.76, 149.18) to (230.76, 169.18). The bumps and their 84 feed points are r27's.

After the tree, setup was -26.7 ps at SS and hold -0.3 ps (``cts_timing.rpt``). Global route ended with no overflow (28.3% of the resources, 1,696,421 um of wire) and, after its repair, -23.5 ps of setup and -29.3 ps of hold (r27: -41.0 and -45.3 ps). The route stage's two passes left 14,609 markers.

The ECO stage, from ``build/flow/reports/eco.rpt``:

.. code-block:: text

   clock pins more than 40 um from their driver: 22 changes (18 moves, 4 new buffers)

   After the clock pin moves, before repair
     slow  setup   -32.9 ps  TNS    -288.3 ps  hold   -13.2 ps  TNS   -25.5 ps
     fast  setup   145.9 ps  TNS       0.0 ps  hold   -34.3 ps  TNS -7551.2 ps
     failing endpoints: setup 31, hold 640
     pins over their limit: slew 265, capacitance 0

   hold endpoints under 5 ps after the repair, each given a buffer of its own: 159 buffers

   After repair, before routing (changed nets estimated from placement)
     slow  setup    16.3 ps  TNS       0.0 ps  hold    27.0 ps  TNS     0.0 ps
     fast  setup   155.9 ps  TNS       0.0 ps  hold     5.0 ps  TNS     0.0 ps
     failing endpoints: setup 0, hold 0
     pins over their limit: slew 6, capacitance 0

   cells added 3333, resized 1221
   detailed_route          6367.1 s  peak  46.6 GB
   nets unwired again after a router stop 0, router violations 0

   After repair
     slow  setup    14.7 ps  TNS       0.0 ps  hold     7.6 ps  TNS     0.0 ps
     fast  setup   190.7 ps  TNS       0.0 ps  hold    -8.4 ps  TNS  -218.6 ps
     failing endpoints: setup 0, hold 79
     pins over their limit: slew 39, capacitance 0

Setup repair did not reach its 60 ps margin: it stopped at +16.3 ps with 126 endpoints under the margin (RSZ-0062), and hold repair left 1,463 endpoints to its own check and the worst at -16.8 ps (RSZ-0064), all at ``u_req_xbar.bank_lookup_north`` and a few bank and miss-unit registers; the endpoint buffers took 130 endpoints in a first round and 29 in a second. This time the routing run cost setup only 1.6 ps (r25: 94.5 ps). The worst setup endpoints after routing are ``u_req_xbar.bank_lookup_south`` (+14.7 ps) and the engine 5 response outputs (+20.2 ps); the worst hold endpoints at FF are ``u_req_xbar.bank_lookup_north[310]`` (-8.4 ps), ``u_miss_unit.drain_last[1]`` (-8.3 ps) and engine port 15's request buffer (-7.7 ps).

The routing run ended with no violation after 18 passes (73,814, 14,337, 12,274, 694, 38, 4 and 4, then 1 for ten passes, then 0), with 1,411,520 um of wire and 1,892,622 vias. The final database is 347 MB (r27: 267 MB).

.. image:: r28_route.png

The picture is of the final database (``gui::fit`` of ``final.odb``, power and ground hidden), written outside the flow with the same display settings as the route stage's.

Sign-off
--------

``signoff run signoff/tonlesap_mmu.toml -j 15 --record`` started at 10:10 UTC on the 347 MB final database and ended after 7,174 s (2 h 0 min) with **SIGNOFF FAIL**: 21 passed; failed: ir and goals; open: gatesim, slack, clocks and electrical. The lock is not compared in a clone outside the working tree (no lock beside it), as on r27. Times from the run's start:

.. code-block:: text

   PASS  size 64 s, structure 80 s, design 128 s, bench 17 of 17 140 s, placement 165 s, coverage 243 s,
         equiv 244 s, lvs 807 s, grid 975 s, drc 1105 s, mutants 1198 s, power 1254 s, crossings 1592 s,
         macros 1663 s, parasitics 1963 s, corners 1976 s, exceptions 6189 s, constrained 6190 s,
         rtl 1454 s, sdc 6193 s, routing 6 of 6 7174 s
   OPEN  gatesim      22 of 24: the known seed-3 workload bound, synthesized and final netlist
   OPEN  electrical   10 of 19: slew 39 pins at SS (worst 360.5 ps at place27770/A), 13 at TT, 13 at FF
   OPEN  slack        69 of 72: hold -8.4 ps at FF in func, shift and BIST (46 endpoints in func)
   FAIL  ir           1 of 2: drop/VDD 2.4917 % (at most 2.4), 15.7 mV at clkbuf_3_6_0_gen_bank[0].u_bank.gated_clk (176.418, 108.27)
   OPEN  clocks       24 of 33: port skew 62.3 ps at SS at u_reset_ctrl.reset[7]; clock pin slew 85.4 ps at TT at u_shootdown_seq.block_space[10]
   FAIL  goals        5 of 6: nothing fails under the pending row tonlesap_mmu:goals: remove the row
   SIGNOFF FAIL tonlesap_mmu (not signed off): 21 passed; failed: ir, goals; open: gatesim, slack, clocks, electrical

Figures from the timing reports (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``), worst over each mode's groups:

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (previous RTL, ECO stage)
     - r27 (no ECO stage)
     - r28
   * - setup at SS
     - -64.0 ps
     - -51.7 ps
     - +14.7 ps (met; shift +4.76 ns)
   * - output setup at SS
     - met
     - -1.7 ps
     - met
   * - hold at FF / TT / SS
     - -18.1 / -4.4 ps / met
     - -47.1 / -33.1 / -26.1 ps
     - -8.4 ps / +3.4 ps / +12.7 ps
   * - slew pins at SS / TT / FF
     - 0 / 0 / 18
     - 221 / 129 / 181
     - 39 / 13 / 13
   * - clock items
     - 31 of 33
     - 24 of 33
     - 24 of 33
   * - IR drop, VDD / VSS
     - 2.36% / 2.37%
     - 2.24% / 2.04%
     - 2.49% / 2.07% (over 2.4%)
   * - die
     - 68,213 um2
     - 69,818 um2
     - 69,014 um2 (within 69,100)

The goals check failed only because the pending row for the die area still stood while the die met its goal; the row is removed. IR failed for the first time: the worst point lies at two BUFx16f clock buffers at the west end of a VDD rail in bank 1's channel, whose first strap via lies 5.1 um in. Setup, output setup, hold at TT and SS, FF slew and the die meet the figures stated before; SS and TT slew, the clock items and IR do not.

Own scripts (``make -k own-checks`` beside sign-off): the layout check passes with its listed miss (153,981 logic cells, 53.33% final utilization without fill and decap, SLVT 8.74%, 24 chains of 160 to 970 flops, 22,469 scan flops all on chains), scan shift passes on every chain of the final netlist (1,266 shift cycles), the four-state check passes on the RTL and the final netlist, and every failing case fails as it must; the views check fails at SS, TT and FF as before (listed; r28's differences were not read).

Open after this run
-------------------

- Hold -8.4 ps at FF (46 endpoints), slew 39 and 13 pins, the reset copy's port skew and the shootdown space's clock pin slew: the routing run of the ECO stage routes the whole block again after the repair, so its margins decide what is left.
- IR on VDD 2.49%: the channels' rail ends at this row phase, with clock buffers placed there.
- Gate simulation's seed-3 bound and the views check, as before.
