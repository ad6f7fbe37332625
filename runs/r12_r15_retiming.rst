r12 to r15: RTL retiming for the setup misses, judged at global route
=====================================================================

Sign-off's STA on the routed run r08 put setup at -285.4 ps at SS (4,023 endpoints, TNS -194.9 ns), and the flow alone had not closed it in runs r09 to r11. Most failing endpoints started at registers that fan out across the replay queue's 256 slots or across the die: ``decide_onehot`` (1,960, through the link multiplexer into every link), the single mclk reset register (928), ``rewalk_seen_slot`` (345), ``pop_seen`` (225) and ``scan_index`` (the worst path). r12 to r15 change the RTL for these paths, each run from a clean synthesis on a new machine, and each is judged after the tree and at global route. None is routed in detail, because detailed routing takes about four hours at this size.

Every change keeps the behaviour at the ports cycle for cycle, except that a released replay slot becomes free one cycle later (r13 on). The bench passes all 17 runs with the same figures after each change, mutants and coverage pass (below), and the proofs ``prove-clock-gate``, ``prove-block-space``, ``prove-done-space`` and ``prove-sweep-frame`` pass.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - changes over the run before
   * - r12
     - 11eb738
     - a reset register for each unit (27 copies); in the replay queue a scan index copy for each group of 32 slots, used by that group's predecessor compare and its state, link and need-of-read multiplexers; the scanned slot's link, the predecessor search (for each group) and the rewalk match registered with the read; the following slot's need read by a registered index; shift SDC with each chain's scan ports against its own clock
   * - r13
     - 56928c6
     - a block flag register for each bank and the miss unit; the sweep frame in a module of its own, which the miss unit steps itself on the free clock instead of reading the banks' fill slot; slot releases registered at the replay queue; the free-slot search of the two lowest free slots in place of a decoder of the slot on offer
   * - r14
     - 6d240cb
     - each bank registers its response's port one-hot and a fill's whole codeword with its injected flips; each engine's queued count has a flag of its own for the replay arbiter
   * - r15
     - fa177d5
     - each port registers the miss unit's credit from its next counts; the replay arbiter's busy flags registered from the next read and decision stages

r12
---

Placement was nearly met with ideal clocks (-5.8 ps). After the tree the old endpoints were gone, and the single block flag ``u_shootdown_seq.block_valid`` started 1,532 of the 2,297 failing endpoints (SS, placement parasitics). At global route the worst path ran from the offered slot through its decoder into the free-slot search::

    Startpoint: u_replay_queue.free_slot[1]$_DFF_P_
    Endpoint: u_replay_queue.free_slot[0]$_DFF_P_
                          554.8  554.8   clock network delay (propagated)
         2   11.4  181.5  110.2 1231.6 ^ _176016_/Y (AND3x1_ASAP7_75t_R)
                          489.5 1489.5   clock network delay (propagated)
                                -297.7   slack (VIOLATED)

The failing endpoints at global route (2,199, SS alone) started mainly at the banks' ``frame_position`` (527, the bank's fill slot into the miss unit's fill read request and from there into the replay queue's port grant and every slot state), ``bank_rsp_port`` (436), ``fill_flip_held`` (344), the replay arbiter's ``issue_last`` (227), ``slot_release`` (121, -179.7 ps) and ``block_valid`` (105, -162.2 ps). The keep attribute holds the copies through synthesis (27 reset registers and 64 scan index bits in the netlist). Synthesis grew from 137,322 cells (r08) to 144,288, most of it the registered link multiplexer of the scanned slot.

r13
---

At global route WNS went from -297.7 to -131.7 ps and TNS from -79.5 to -50.1 ns, with 1,616 failing endpoints at SS alone. The largest groups were the banks' ``bank_rsp_port`` (494, -52.3 ps), ``replay_out_valid`` into the replay arbiter (260, -131.5 ps), the ports' ``lookup_valid`` (229, -127.9 ps) and ``fill_flip_held`` (178, -70.7 ps). The ``lookup_valid`` path crosses the die three times: from port 6 at x = 177 um, through its credit for the miss unit, to the miss unit's ``response_open`` at x = 51 um and into a replay queue slot state at x = 30 um. r14 and r15 take these on.

A tree-stage trial on r13's stitched database bounded the leaf clusters (``-sink_clustering_max_diameter 25 -sink_clustering_size 10 -balance_levels``), because the free tree's flops are clocked between 486 and 649 ps at SS and one leaf buffer of r12 took 112.9 ps. It gave -98.4 ps and TNS -6.8 ns after the tree, against -84.9 ps and -15.1 ns, with 6,053 hold buffers against 6,642, and the free tree still spread from 483 to 638 ps, so it was not taken into the flow.

r14 and r15
-----------

Both ran side by side with six threads each. After the tree both were better than r13 in TNS (r15 -68.4 ps and -8.0 ns), but global routing came out worse. Their placements carry about 6% more wire at global route (1.83 and 1.84 m against 1.73 m), and r14's global routing needed 24 minutes of extra iterations before it reached no overflow, against 5 for r13. r14 then stood at -709.8 ps before repair and its hold repair sat at -68.1 ps on ``u_replay_queue.release_held[12]`` for over 700 iterations, so we stopped it after 80 minutes of the stage. The registered releases come straight from the banks' registers, whose gated clocks arrive about 100 ps before the replay queue's flops.

r15 finished the stage (48 minutes, 1,516 hold buffers) at -244.4 ps and TNS -206.7 ns. Its failing endpoints (2,382 at SS alone) now start mainly at one reset copy (1,590, -244.4 ps), at the miss unit's ``response_port`` (126, -202.5 ps) and at the miss unit's ``fill_flip`` (83, -132.0 ps)::

    --- start groups (count worst)
      1590   -244.4 u_reset_ctrl.reset[]
       197    -35.0 u_replay_queue.u_store.u_macro/rd_out[]
       186    -52.1 u_replay_queue.rewalk_seen
       126   -202.5 u_miss_unit.response_port[]
        83   -132.0 u_miss_unit.fill_flip[]

The reset copies take their inputs from the reset controller, and the placer is free to leave a copy beside the controller rather than beside its loads; in r13 the copies started one failing endpoint. The fill codeword change of r14 moved the SEC-DED encoder behind the wire from the miss unit to the banks, which is longer than the path it relieved (``fill_flip_held``, -70.7 ps in r13). So r13 stays the best figure at global route. The next run places each reset copy at the centre of its loads before the tree, and takes the encoder back into the bank's own cycle with the flip mask registered there.

Figures
-------

Setup and hold are the flow's own figures over SS and FF together at each stage. Failing endpoints are at SS alone, from the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
     - r14
     - r15
   * - cells after synthesis
     - 144,288
     - 143,069
     - 140,012
     - 142,556
   * - placement WNS, TNS (ideal clocks)
     - -5.8 ps, -0.04 ns
     - -14.7 ps, -0.40 ns
     - -27.1 ps, -3.70 ns
     - -3.5 ps, -0.02 ns
   * - after the tree: WNS, TNS, hold, hold buffers
     - -74.3 ps, -8.8 ns, +1.1 ps, 5,482
     - -84.9 ps, -15.1 ns, +2.8 ps, 6,642
     - -85.5 ps, -4.8 ns, +7.1 ps, 7,243
     - -68.4 ps, -8.0 ns, +6.3 ps, 7,290
   * - global route: WNS, TNS, hold
     - -297.7 ps, -79.5 ns, +0.2 ps
     - -131.7 ps, -50.1 ns, +4.5 ps
     - -709.8 ps, -918.8 ns, -95.1 ps before repair; stopped in hold repair
     - -244.4 ps, -206.7 ns, +9.9 ps
   * - failing endpoints at global route, SS
     - 2,199
     - 1,616
     - not read
     - 2,382
   * - overflow, wire at global route
     - 0, 1.78 m
     - 0, 1.73 m
     - 0, 1.83 m
     - 0, 1.84 m
   * - die, logic cells after stitching
     - 371.52 x 185.76 um, 144,258
     - 371.52 x 185.76 um, 142,559
     - 369.36 x 184.68 um, 140,487
     - 371.52 x 185.76 um, 141,932

For comparison, r11 (the frozen RTL with the current tree and routing stages) reached -287.5 ps and -92.0 ns at global route.

.. image:: r13_grt.png

The picture is r13's routing congestion at global route. The densest areas are the replay queue and miss unit at the west end and the north band over the crossbars, with no overflow anywhere.

What was not run
----------------

No run of this record is routed in detail, so there is no sign-off figure for any of them, and the whole ``make signoff`` did not run. The sign-off groups, the scan shift simulation and the four-state check on a routed netlist were last run on r08. Mutants (sign-off's draw) leave four survivors on the current RTL, two of them with proofs of equivalence (the clock gate's test enable, ``prove-clock-gate``, and the done-space load, ``prove-done-space``). The other two are listed in the test plan: the sweep set counter with one bit inverted, which still sweeps every set once, in another order within each group of eight, and the reset value of a block flag copy, which only acts while every reader is in reset.
