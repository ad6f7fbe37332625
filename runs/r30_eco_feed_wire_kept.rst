r30: the ECO stage with the early group's feed wire kept, on r28's routed database
==================================================================================

Run r30 takes run r28's layout of the RTL of commit 4700d3a again from its route stage's database, as r29 did, with the ECO stage of commit 1e62041. It is one clone of that commit whose build folder holds a copy of r29's stage databases and stamps from synthesis to the route stage (r28's databases; the route stage's database declared current in r29, see ``r29_eco_clock_rail_ends.rst``). ``make final views sources-check`` ran the ECO stage, the final stage and the views, and the whole ``signoff run signoff/tonlesap_mmu.toml -j 15 --record`` started when the final GDS was written. Nothing else ran on the machine during the ECO stage's routing run, except a tree-stage trial (run r31) in its first 20 minutes, stopped after 16 minutes when the router passed 40 GB.

Sign-off was stopped after 31 minutes, and the views and own scripts with it, because the ECO stage's own figures after routing already showed setup at SS 35 ps worse than r25's, the issue's bound; the machine went to run r32. **This run has no sign-off verdict.** Its figures below are the ECO stage's own, from its extraction after the routing run, which matched sign-off's setup and hold to 0.1 ps on r29.

What changed since r29
----------------------

In the ECO stage (commit 1e62041):

- The early group's copy of its buffer no longer destroys the wire of the tree net it is fed from (``clknet_2_3_0_mclk_regs``). That net keeps its extraction, and the copy's input is timed as if at the net's driver. On r29 the repair timed that net, a quarter of the free tree, without wire.
- Port groups are no longer fed afresh after the repair. The step is kept outside the build in ``flow/retired/eco_refeed_port_groups.tcl``.
- Unchanged from r29: the clock pin moves, the clock buffers moved off rail ends, a slew margin of 35% and at most 32 loads a net in the electrical repair.

Layout
------

The netlist, floorplan, grid, placement, tree and route-stage wires are r28's (die 371.52 x 185.76 um, 69,014 um2). From ``build/flow/reports/eco.rpt``:

.. code-block:: text

   early group registers more than 40 um from their buffer: 1 buffer copies
     early_clkbuf_block_space_far (BUFx12_ASAP7_75t_L) at (246.2, 84.0) on clknet_2_3_0_mclk_regs for 6 registers

   After the clock pin moves, before repair
     slow  setup   -32.9 ps  TNS    -288.1 ps  hold   -13.2 ps  TNS   -25.5 ps
     fast  setup   145.9 ps  TNS       0.0 ps  hold   -34.3 ps  TNS -7613.1 ps
     failing endpoints: setup 31, hold 643
     pins over their limit: slew 265, capacitance 0

   hold endpoints under 5 ps after the repair, each given a buffer of its own: 178 buffers

   After repair, before routing (changed nets estimated from placement)
     slow  setup    -6.8 ps  TNS      -6.8 ps  hold    26.6 ps  TNS     0.0 ps
     fast  setup   145.9 ps  TNS       0.0 ps  hold     3.5 ps  TNS     0.0 ps

   clock buffers beyond a rail's end via: 132 of 1220 moved; after legalization: 0
   cells added 6531, resized 1352
   detailed_route          6476.4 s  peak  46.6 GB
   nets unwired again after a router stop 0, router violations 0

   After repair
     slow  setup   -98.8 ps  TNS   -2271.7 ps  hold     6.9 ps  TNS     0.0 ps
     fast  setup   180.9 ps  TNS       0.0 ps  hold   -18.0 ps  TNS  -762.8 ps
     failing endpoints: setup 105, hold 212
     pins over their limit: slew 7, capacitance 0

The figures before repair are now r28's to the tenth of a picosecond (setup TNS -288.1 ps, hold -34.3 ps at FF; r29 read -521.0 ps and -29.0 ps), so the feed's lost wire was what changed r29's view before repair. The routing run ended with no violation after 7 passes (72,105, 14,733, 12,511, 545, 20, 3, 0), 1,438,001 um of wire and 1,925,092 vias. Stage times (``.time`` files, 12 threads): 859, 6,531 and 294 s (6.3, 48.9 and 4.4 GB); final stage 66 s, GDS 25 s.

Where the setup went. The worst path after routing, read on the ECO database with a fresh extraction at SS (``report_checks -format full_clock_expanded``), starts at the port register ``gen_port[7].u_port.present_bank[1]`` and ends at ``u_req_xbar.bank_lookup_north[232]``. Two fanout buffers of the electrical repair sit on it, BUFx2_ASAP7_75t_L driving 19 and 32 loads (``fanout40223``, 77.7 ps, and ``fanout40222``, 109.4 ps with a 224.7 ps output slew), with four hold buffers (hold45338, hold44203, hold44204 and the ECO's eco_hold_7046592). At 32 loads a net the repair found 1,481 fanout violations and inserted 3,618 buffers in 2,021 nets; the same repair at 64 loads (run r32) found 88 and inserted 1,125 in 767, and left +17.1 ps of setup at SS against r30's -6.8 ps. r29, with the same limit, also ended on the crossbar's north lookup registers (``bank_lookup_north[142]``, -35.8 ps).

Sign-off, stopped
-----------------

Checks that had reported when it was stopped, from ``signoff.log``: size, structure, design, bench (17 of 17), coverage, equiv, grid, power, placement, drc, mutants, lvs and rtl passed; gatesim was open with the listed seed-3 bound (22 of 24). Parasitics, electrical, ir, corners, slack, clocks, the constraint audits, routing and goals had not reported. The views and the own scripts were stopped too. No layout picture was made of this run.

Open after this run
-------------------

- Setup -98.8 ps at SS on the ECO stage's figures: the fanout limit of 32 (back to 64 at commit 8f36228; run r32 routes that repair).
- Hold -18.0 ps at FF on the ECO stage's figures (r28: -8.4 ps); not read further.
- Clock items, slew and IR at sign-off: not measured.
