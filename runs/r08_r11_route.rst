r08 routed, r09 to r11: early clocks and repair at the tree
============================================================

r08 is the first run of the current flow routed in detail. It takes r07's placed database (the synthesis of commit 91d8719 on the frozen RTL f532afc, placement with port buffers at their pins and the two-cycle path of ``constraints/multicycle.sdc``) through the stitching and tree stages of commit 66c0e13, global routing and detailed routing. r09 to r11 go back to r08's stitched and placed databases to try fixes at the tree stage, judged after the tree and at global route while r08 routed.

r08 at global route
-------------------

Global routing itself took 10 minutes and left no overflow (M2 40.5% and M3 37.5% of their derated tracks, 1.68 m of wire). The stage took 47 minutes (5.4 GB), most of it in hold repair, which ran about 2,350 endpoint iterations and inserted 1,648 buffers. The repair was given ``-max_iterations 1000`` for this run; that bound did not stop it (it counts something else), and the committed stage does not carry it.

.. list-table::
   :header-rows: 1

   * - figure (SS and FF together)
     - before the stage's repair
     - after
   * - setup WNS, TNS
     - -324.9 ps, -136.2 ns
     - -219.5 ps, -105.8 ns
   * - hold WNS, TNS
     - -64.3 ps, -3.87 ns
     - -40.1 ps, -0.56 ns

The worst setup paths at global route lie inside the replay queue: its scan index into the held read state (-219.5 ps) and into ``needs_following``, a slot state into the free-slot search, and the reset into slot states (-181.6 ps). After the tree the same endpoints had positive slack with placement parasitics. Global routing loads their nets far more than the placement estimate: on the worst path an OR3x1 with one load 25 um away drives 17.1 fF, routed through M1 to M6, and the scan index's fan-out buffer (45 loads) takes 160 ps. For r04, the flow's own figure at global route was -736 ps against sign-off's -460 ps at SS after detailed routing and extraction, so the estimate at global route is pessimistic here; r08's routed figures below settle it for this run.

The hold repair left one scan input short by 41.5 ps (``u_replay_queue.state[326]`` SI, behind a hold buffer of the tree stage). The stage's report also shows 1,101 ps of slew into the port buffer of ``scan_out[0]``, 350 um from its AND gate at the chain's tail: the gate's output is constant with ``scan_en`` low, so the repair, which runs in functional mode, never saw the wire.

r08 in detailed routing
-----------------------

Detailed routing ran with 10 threads for 4 h 7 min (the stage 4 h 18 min, with fill and pin access), 48.2 GB at its peak, on a machine of 47 GB with other runs beside it, so part of it ran from swap. Violations after each pass: 65,846, 13,411, 11,384, 781, 95, 66, 45, 29, 28, 16, 11, 9, 9 and 0. ``check_antennas`` found nothing. The wire is 1.41 m long (M2 0.25 m, M3 0.42 m, M4 0.33 m, M5 0.18 m, M6 0.19 m, M7 0.04 m, nothing on M1, M8 or M9) with 1,841,163 vias. The final stage and the GDS took 3 minutes; the GDS check finds the DEF's 21 vias in it and a clean log.

.. image:: r08_route.png

Sign-off on r08 (s04)
---------------------

A whole sign-off run takes longer than a working session at this size (run s03 on r04 had not ended after 5 h 40 min: its three constraint audits run one after another, about 70 minutes each). s04 therefore ran ``signoff run --only`` in four groups side by side on r08's final database, each with a folder of its own: layout (routing, antenna, drc, lvs, placement, macros, grid), timing (corners, parasitics, slack, electrical, power, ir), logic (rtl, equiv, structure, crossings, gatesim, size) and the audits (clocks, sdc, constrained, exceptions). A partial run gives no sign-off verdict; each check's own verdict is below, and what had not reported when this work ended is said so.

Verdicts as reported: PASS placement (4 of 4), grid (7 of 7), macros (7 of 7), lvs (7 of 7; the kit has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins, with the SRAMs as their LEF pins), size, structure (7 of 7), equiv (6 of 6), crossings (14 of 14), gatesim (24 of 24, the memory BIST among them) and rtl (every item; 37 minutes; 114 of 61,299 compare points, SRAM write data of bank 3, rest on 20,000 random cycles rather than a proof, and the scan outputs are compared only with ``scan_en`` low), whose pending row therefore goes; N/A antenna (the kit has no antenna rules).

Timing from sign-off's own extraction and STA (its ``sta.tsv`` for each mode and corner, read as far as written):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: WNS, failing endpoints, TNS
     - hold: WNS, failing endpoints, TNS
   * - func, SS
     - -285.4 ps, 4,023, -194.9 ns; output setup -59.8 ps (25 ports, the reset into ``engN_rsp_valid``)
     - -0.9 ps, 1
   * - func, FF
     - met
     - -53.5 ps, 118, -0.91 ns (worst ``u_replay_queue.state[326]`` SI, the endpoint that the global route stage's repair left)
   * - shift, SS
     - met
     - -271.4 ps, 24, -4.94 ns: each ``scan_in`` into its chain's first SI, timed against the hclk budget that ``constraints/shift.sdc`` puts on every scan input beside the mclk one; ``scan_out[23]`` output hold -28.2 ps

Its slew reports show 160 pins over the 320 ps limit at SS in func and shift and 68 at FF, no capacitance miss: the 17 scan output port buffers (up to 944 ps), which r11's repair with ``scan_en`` free covers, and about 140 logic inputs.

So the routed r08 is worse than the flow's estimate at global route (-219.5 ps, TNS -105.8 ns). By start register at SS: the replay queue's ``decide_onehot`` (1,960 endpoints, -149.0 ps, TNS -101.0 ns), the reset (928, -190.7 ps, -53.7 ns; r09 to r11 clock it earlier), the replay queue's ``rewalk_seen_slot`` (345), ``pop_seen`` (225) and ``scan_index`` (14, -285.4 ps).

r09: an early clock for the reset register
------------------------------------------

Run on r08's stitched database with the tree stage of commit 2088145. The reset register ``u_reset_ctrl.reset`` had hung on a leaf buffer that clocked it at 615 ps at SS, about 120 ps after the flops it feeds, and it started 1,124 of r08's 1,488 failing endpoints after the tree (SS alone, placement parasitics; its worst path, into ``gen_port[13].u_port.lookup_valid``, -134.5 ps). With a clock buffer of its own fed two tree levels above its leaf buffer's driver, it is clocked at 474 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - after the tree, before repair: setup WNS, TNS
     - -327.3 ps, -81.9 ns
     - -327.3 ps, -72.6 ns
   * - after the tree's repair: setup WNS, TNS; hold
     - -98.0 ps, -22.8 ns; +2.2 ps (6,647 hold buffers)
     - -87.0 ps, -11.5 ns; +2.2 ps (1,847 hold buffers)
   * - after the tree at SS alone (placement parasitics): WNS, failing endpoints, TNS
     - -134.5 ps, 1,488, -44.0 ns (1,124 from the reset)
     - -107.9 ps, 1,784, -26.6 ns (16 from the reset)
   * - global route, after its repair: setup WNS, TNS; hold WNS
     - -219.5 ps, -105.8 ns; -40.1 ps
     - -210.0 ps, -96.7 ns; -13.2 ps
   * - tree stage, global route stage (4 threads for r09)
     - 26 min, 47 min
     - 23 min, 41 min

After r09's tree the failing endpoints at SS start at the replay queue SRAM's read data (990, at most -32.9 ps), at ``block_space`` (293, -73.7 ps, into the miss unit's walk entries and the replay queue SRAM's address) and at the ports' ``replay_full`` (256, -46.5 ps).

r10: the block_space flops and the scan outputs
-----------------------------------------------

r10 restitches r08's placed database with the scan output gates at their ports (commit 5ea10c7) and gives the 16 ``block_space`` flops an early clock as well. The first try gave each flop a buffer of its own, 13 of them on one level-3 tree net; the stage now gives each group of registers one buffer at the group's centre, so that a group adds one load to the upper net. Both tries showed setup before the tree stage's repair at -356 ps and TNS -857 and -795 ns, against r09's -327 ps and -73 ns, while the free tree's mean moved only from 553.6 to 559 and 555.4 ps.

After the tree stage's repair r10 has setup -77.0 ps and TNS -12.5 ns, hold +2.2 ps, but its report shows 1,490 ps of slew at the ``scan_en`` input of chain 0's gate: at the port, the gate only moved the long wire to its other input, which also carries a constant in functional mode.

r11: electrical repair with scan_en free
----------------------------------------

r11 takes r08's stitched database (gates at the chains' tails again) through the tree stage of commit a8d9e1c: the early clocks of r10, one buffer for each group, and ``scan_en`` freed for the electrical repair alone, so that the scan enable tree and the gated chain outputs are repaired with the rest; it is held low again for timing repair. The global route stage frees it the same way and adds a buffer at each hold endpoint that its repair leaves, while that endpoint's setup slack keeps 50 ps.

.. list-table::
   :header-rows: 1

   * - after the tree stage (SS and FF together)
     - r09
     - r10
     - r11
   * - before repair: setup WNS, TNS
     - -327.3 ps, -72.6 ns
     - -356.0 ps, -794.9 ns
     - -327.3 ps, -66.9 ns
   * - after repair: setup WNS, TNS
     - -87.0 ps, -11.5 ns
     - -77.0 ps, -12.5 ns
     - -75.6 ps, -12.7 ns
   * - hold WNS, hold buffers
     - +2.2 ps, 1,847
     - +2.2 ps, 1,847
     - +2.2 ps, 6,972
   * - worst slew (limit 320 ps)
     - 1,600 ps (``scan_out_0_buffer/A``, as in r08)
     - 1,490 ps (``scan_out_gate_0/B``)
     - 316.7 ps

At global route (48 minutes with 3 threads, while r08 routed in detail), r11 has no overflow and 1.69 m of wire.

.. list-table::
   :header-rows: 1

   * - at global route (SS and FF together)
     - r08
     - r09
     - r11
   * - before the stage's repair: setup WNS, TNS; hold WNS
     - -324.9 ps, -136.2 ns; -64.3 ps
     - -224.2 ps, -97.5 ns; -35.6 ps
     - -261.4 ps, -106.8 ns; -33.9 ps
   * - after: setup WNS, TNS
     - -219.5 ps, -105.8 ns
     - -210.0 ps, -96.7 ns
     - -287.5 ps, -92.0 ns
   * - after: hold WNS, TNS
     - -40.1 ps, -0.56 ns
     - -13.2 ps, -0.09 ns
     - -2.8 ps, -0.007 ns
   * - worst slew (limit 320 ps)
     - 1,101 ps (``scan_out_0_buffer/A``)
     - 1,101 ps (``scan_out_0_buffer/A``)
     - 538 ps (``_252051_/C``, 100 um from the port buffer ``input1138``)

In r11 the hold repair left no endpoint below zero, so the buffers that the stage now adds for leftover endpoints were not needed (it added none); the -2.8 ps come from the legalization and incremental routing after it. Its worst setup paths start at the replay queue's ``scan_index[0]`` (into ``predecessor_held`` and ``predecessor_index``, -287.5 ps). The scan index drives the slot search of every slot through a fan-out tree whose delay at global route is two to three times the placement estimate, so the worst figure there moves by tens of picoseconds with each run's buffering, while TNS falls from r08 to r11.

Synthesis with ABC
------------------

The instance count (about 138,000 logic cells against the bar of 100,000) does not come from the mapping. A trial synthesis with ABC's area script (``SYNTH_ARGS = -nofsm -nordff``, ``ABC_AREA = 1``, otherwise the flow's settings; 9 minutes, 1.3 GB) gave 142,614 cells and 30,922 um2, against the flow's 137,322 cells and 31,052 um2 without ABC (both with the SRAMs). The count follows from the RTL: 19,569 flops in that netlist and the logic around the replay queue's slot states and the banks' valid and replacement bits.

Where r11 fails at global route
-------------------------------

At SS alone with parasitics from global routing, r11 has 2,734 failing endpoints (TNS -92.0 ns). 1,959 of them lie inside the replay queue (TNS -63.1 ns); by start: the decision's one-hot slot ``decide_onehot`` (1,360 endpoints, -116.5 ps, into the slot states and list links), the reset (326, -108.2 ps, most into the banks), ``issue_last`` (263), ``decide_engine`` (190), the ports' ``lookup_valid`` (140, -138.7 ps) and the replay queue SRAM's read data (146). The worst, ``scan_index`` (11 endpoints, -287.5 ps), fans out to the slot search. These are registers that drive every slot of the queue, and their fan-out trees grow two to three times slower at global route than in the placement estimate that the tree stage repairs with.

What is open
------------

- Setup at SS: -285.4 ps on the routed r08. The registers that drive every slot of the replay queue (``decide_onehot``, ``scan_index``, ``rewalk_seen_slot``, ``pop_seen``) start most of it, and their fan-out grows slower with real wires than any repair after placement sees. Closing it needs a change in how the replay queue distributes its decision (a copy of the decision for each group of slots, or one more pipeline stage), which the RTL freeze admits with these reports as its reason; the flow alone moved TNS at global route from -105.8 to -92.0 ns (r08 to r11).
- Hold: r08's leftover scan input (-53.5 ps at FF) is what the global route stage now repairs (r11: -2.8 ps at global route). The shift mode's scan inputs fail hold against the hclk budget that ``constraints/shift.sdc`` puts on every scan input (-271.4 ps); each chain's ``scan_in`` and ``scan_out`` should carry only its own clock's budget, as in ``constraints/func.sdc``.
- r11's flow (commits a8d9e1c to 3d24faf) is not routed; detailed routing takes about four hours, and a whole sign-off run longer than a working session.
- The routing, DRC, timing and audit checks of s04 are in ``signoff/pending`` as far as they reported.
- Instance count: 149,685 logic cells on r08 against the bar of 100,000; ABC mapping does not lower it.
