r29: the ECO stage on r28's routed database, with the clock and rail-end repairs
================================================================================

Run r29 takes run r28's layout of the RTL of commit 4700d3a again from its route stage's database, with a changed ECO stage, and signs it off. It is one clone of commit ff9fde1 whose build folder (``build`` a link to a new folder) holds a copy of r28's stage databases and stamps from synthesis to the route stage. The stamps of synthesis to global route were found current. The route stage's stamp was not, because its script changed after r28 in a comment only (commit deb410e: "The router's first pass only" became "The router's first two passes only", with the reason); its database was declared current by hand (``touch build/flow/9_route.odb``), so the route stage did not run again. A rebuild from an empty folder at this commit runs it, with the same command. Then ``make final views sources-check`` ran, and ``signoff run signoff/tonlesap_mmu.toml -j 15 --record`` started as soon as the final GDS was written, with the views and then ``make -k own-checks`` beside it. Nothing else ran on the machine during the ECO stage's routing run.

What changed since r28
----------------------

All in the ECO stage (``flow/eco.tcl``, ``flow/eco_common.tcl``), each from a cause read on r28:

- Early group: r28's 16 ``u_shootdown_seq.block_space`` registers lay up to 101 um from their one early buffer, and 5 clock pins broke the 60 ps clock slew limit at TT (85.4 ps at ``block_space[10]``). Registers more than 40 um from the group's buffer now get a copy of it at their centre, fed from the same tree net (one buffer stage, as before).
- Port groups: ``u_reset_ctrl.reset[7]`` was 62.3 ps after mclk's mean arrival at SS in sign-off (47.8 ps on the route stage's extraction), behind two buffers (``port_clkbuf_8`` on ``clknet_3_7_0_mclk_regs``, then ``port_clkrep_8``). A port group more than 35 ps off the mean on the extracted wire is now hung at its driver nearest the group on the tree net of the same root, with a sink within 45 um, whose arrival plus the group's stage comes nearest the mean; a buffer that fed the repeater is removed. This is done after the repair, which does not see it.
- Rail ends: the worst VDD drop (2.49%, 15.7 mV) lay at two BUFx16f clock buffers back to back at the west end of a channel rail, 4.4 um from its first via to the M5 straps; 4.5 mV of the drop lay along those 4.4 um. Every buffer that drives a clock net and stands beyond the end via of one of its rails now moves just inside that via after the repair, and every rail end is blocked while the placer legalizes.
- Margins: 39 pins were over the slew limit at SS after the routing run, up to 360 ps, on a BUFx3 with 7 loads, a BUFx10 with 35 and a fanout buffer with 64. The repair's slew margin is now 35% (25% before) and no net may drive more than 32 loads (64 before).

Three trials of the stage's first session on r28's route-stage database, each stopped before routing, are in the commit messages of b272d34, c1af067 and ff9fde1 (each began as this clone's ECO stage and was stopped in its first session): moving the clock buffers before the extraction timed 132 clock nets without wire; feeding the port group afresh before the repair, with the feed net's extraction kept, timed the joining pin at the driver (54.5 ps early) and made the hold repair leave 680 endpoint buffers, setup -58.0 ps; and estimating the rewired nets from placement ahead of the first timing update read -57.5 ps of setup and -70.9 ps of hold before the repair.

Stages
------

Only the ECO stage and the stages after it ran, each from its ``.time`` file (wall time, peak resident memory), on 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
     - r28
   * - ECO stage: repair, routing run, figures
     - 885, 7,023 and 258 s
     - 6.3, 48.8 and 4.4 GB
     - 773, 6,418 and 259 s
   * - final stage, GDS
     - 61 s, 23 s
     - 3.0 GB
     - 57 s, 23 s
   * - views (layout, three SDCs, three corners)
     - 1,207 s
     - 6.0 GB
     - 1,182 s

The ECO stage took 2 h 16 min; its routing run went to swap (up to 12 GB) as r28's did.

Layout
------

The netlist, floorplan, grid, placement, tree and route-stage wires are r28's (18,060 um2 of cells after synthesis; die 371.52 x 185.76 um, 69,014 um2).

The ECO stage, from ``build/flow/reports/eco.rpt``:

.. code-block:: text

   clock pins more than 40 um from their driver: 22 changes (18 moves, 4 new buffers)
   early group registers more than 40 um from their buffer: 1 buffer copies
     early_clkbuf_block_space_far (BUFx12_ASAP7_75t_L) at (246.2, 84.0) on clknet_2_3_0_mclk_regs
     for 6 registers more than 40 um from early_clkbuf_block_space

   After the clock pin moves, before repair
     slow  setup   -32.9 ps  TNS    -521.0 ps  hold   -13.2 ps  TNS   -25.5 ps
     fast  setup   145.9 ps  TNS       0.0 ps  hold   -29.0 ps  TNS -3984.0 ps
     failing endpoints: setup 45, hold 407
     pins over their limit: slew 265, capacitance 0

   hold endpoints under 5 ps after the repair, each given a buffer of its own: 48 buffers

   After repair, before routing (changed nets estimated from placement)
     slow  setup    -6.8 ps  TNS      -6.8 ps  hold    26.6 ps  TNS     0.0 ps
     fast  setup   145.9 ps  TNS       0.0 ps  hold     5.1 ps  TNS     0.0 ps
     failing endpoints: setup 1, hold 0
     pins over their limit: slew 0, capacitance 0

   u_reset_ctrl.reset\[7\]$_SDFFE_PP1P_: +47.8 ps behind port_clkrep_8, fed from clknet_3_7_0_mclk_regs;
     port_clkrep_8 now on clknet_3_7_0_mclk_regs (sink 42.5 um away, 1.0 ps off expected), port_clkbuf_8 removed
   clock buffers beyond a rail's end via: 132 of 1219 moved
   rail-end blockages while legalizing: 5322
   clock buffers beyond a rail's end via after legalization: 0

   cells added 5727, resized 1344
   detailed_route          6966.2 s  peak  46.6 GB
   nets unwired again after a router stop 0, router violations 0

   After repair
     slow  setup   -35.8 ps  TNS    -788.4 ps  hold     0.4 ps  TNS     0.0 ps
     fast  setup   177.1 ps  TNS       0.0 ps  hold   -25.8 ps  TNS -4051.5 ps
     failing endpoints: setup 106, hold 606
     pins over their limit: slew 0, capacitance 0

The routing run ended with no violation after 6 passes (71,936, 14,160, 12,272, 622, 51, 0), with 1,436,061 um of wire and 1,918,855 vias. The final database is 350 MB.

Where the timing went. The repair left -6.8 ps of setup and +5.1 ps of hold at FF on its own estimate; after the routing run the same session's figures read -35.8 and -25.8 ps (r28: +16.3 to +14.7 and +5.0 to -8.4 ps). The worst hold endpoints at FF are the inputs of bank 2's way 1 SRAM (``wd_in[67]`` -25.8 ps) and bank 3's way 0, whose clocks come through ``sram_clkbuf_5`` and ``sram_clkbuf_6`` on ``clknet_3_7_0_mclk_regs``, under ``clknet_2_3_0_mclk_regs``. Both tree nets were changed in this stage: the early group's copy hangs on ``clknet_2_3_0_mclk_regs`` (4 loads, 3 on r28), and the fed-afresh port group's repeater hangs on ``clknet_3_7_0_mclk_regs`` in place of ``port_clkbuf_8``, 42.5 um from that net's nearest other sink. The early-group step destroys the wire of the net it feeds from, so the repair timed ``clknet_2_3_0_mclk_regs``, a quarter of the free tree, without wire; the port-group change came after the repair, which did not see it. Either way, the clocks under those nets reached their registers and SRAMs later after routing than the repair assumed. This was read from sign-off's hold paths and the stage's report; it was not confirmed by a run without these changes.

.. image:: r29_route.png

The picture is of the final database (``gui::fit`` of ``final.odb``, power and ground hidden), written outside the flow with the same display settings as the route stage's.

Sign-off
--------

``signoff run signoff/tonlesap_mmu.toml -j 15 --record`` started at 18:24 UTC on the 350 MB final database and ended after 7,621 s with **SIGNOFF FAIL**. The lock is not compared in a clone outside the working tree (no lock beside it), as on r27 and r28. From ``signoff.log``:

.. code-block:: text

   PASS  size 52 s, placement 86 s, structure 87 s, design 118 s, bench 17 of 17 141 s, equiv 240 s,
         coverage 243 s, grid 1105 s, drc 1138 s, crossings 1169 s, mutants 1222 s, macros 1327 s, rtl 1366 s,
         power 1604 s, parasitics 1910 s, corners 1920 s, lvs 1982 s, exceptions 6432 s, constrained 6434 s,
         sdc 6438 s, routing 6 of 6 7621 s, goals
   OPEN  gatesim      22 of 24: the known seed-3 workload bound, synthesized and final netlist
   FAIL  electrical   19 of 20: no pin over a limit; the pending row tonlesap_mmu:electrical is stale
   OPEN  slack        62 of 72: setup -35.8 ps at SS (78 endpoints), output setup -10.8 ps, hold -8.0 ps at TT,
                      -25.8 ps at FF (468 endpoints in func)
   FAIL  ir           2 of 3: VDD 1.61%, VSS 1.53%; the pending row tonlesap_mmu:ir is stale
   OPEN  clocks       24 of 33: port skew 52.4 ps at SS at u_reset_ctrl.reset[6]; clock pin slew 61.9 ps at TT
                      at u_reset_ctrl.reset[18]
   SIGNOFF FAIL tonlesap_mmu (not signed off): 22 passed; failed: ir, electrical; open: gatesim, slack, clocks

Figures from the timing reports, worst over each mode's groups, and from the other checks:

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (previous RTL, ECO stage)
     - r28
     - r29
   * - setup at SS
     - -64.0 ps
     - +14.7 ps
     - -35.8 ps (78 endpoints in func)
   * - output setup at SS
     - met
     - met
     - -10.8 ps (12 of 815 outputs)
   * - hold at FF / TT / SS
     - -18.1 / -4.4 ps / met
     - -8.4 / +3.4 / +12.7 ps
     - -25.8 ps (468 endpoints) / -8.0 ps (7) / met
   * - slew pins at SS / TT / FF
     - 0 / 0 / 18
     - 39 / 13 / 13
     - 0 / 0 / 0
   * - clock items
     - 31 of 33
     - 24 of 33
     - 24 of 33 (port skew 52.4 ps at reset[6], clock pin slew 61.9 ps at reset[18])
   * - IR drop, VDD / VSS
     - 2.36% / 2.37%
     - 2.49% / 2.07% (over 2.4%)
     - 1.61% / 1.53%
   * - die
     - 68,213 um2
     - 69,014 um2
     - 69,014 um2 (within 69,100)

Against the figures stated before (r25's, in the table's first column), r29 meets slew, IR and the die, and misses the clock items as r28 did (24 of 33), by less: port skew 52.4 ps where r28 had 62.3 ps, and clock pin slew 61.9 ps where r28 had 85.4 ps; it is worse in setup at the outputs, hold at FF and hold at TT, and its setup (-35.8 ps) is within -64.0 ps but worse than r28's. The electrical and ir checks failed only on their pending rows, which this run made stale (both removed).

Own scripts (``make -k own-checks`` beside sign-off): the layout check passes with its listed miss (156,374 logic cells, 53.85% final utilization without fill and decap, SLVT 8.84%, 24 chains of 160 to 970 flops, 22,469 scan flops all on chains); scan shift passes on every chain of the final netlist (1,266 shift cycles); the four-state check passes on the RTL and the final netlist; every failing case fails as it must; the views check fails at SS, TT and FF as before (listed).

Open after this run
-------------------

- Setup -35.8 ps, output setup -10.8 ps, hold -25.8 ps at FF and -8.0 ps at TT: the ECO stage's changes to upper tree nets (the early group's copy and the port group's feed) must be made where the repair sees them as routed, that is before the route stage (in the tree stage), or not on upper nets.
- Gate simulation's seed-3 bound and the views check, as before.
