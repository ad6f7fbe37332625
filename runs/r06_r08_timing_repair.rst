r06, r07 and r08: timing repair after the clock tree
====================================================

r06 reruns the flow from synthesis on the frozen RTL (f532afc) with the synthesis of commit 91d8719, which keeps flops out of memory read ports so that every flop carries an RTL name, and the clock tree and global route stages of commit f52f0f4, which end with bounded setup repair and hold repair. r07 starts again from r06's synthesis with two more changes: port buffers moved back beside their pins after global placement (f52f0f4), and a two-cycle path from the shootdown space to the replay queue and the fault buffer (``constraints/multicycle.sdc``, with its proof). r07's stitching predates the scan port buffers of f52f0f4. Both were judged at global route, since detailed routing takes about four hours at this size. The diagnosis below was made on run r05's tree, with the slow corner alone and placement parasitics, while sign-off run s03 judged r04.

Where the setup misses come from
--------------------------------

After the tree and electrical repair, r05 had 4,524 failing endpoints at SS (WNS -182.8 ps, TNS -469 ns). 3,967 of them start at the 16 flops of ``u_shootdown_seq.block_space``, the space being shot down, which every replay-queue slot and every bank compares in each cycle. Those flops were clocked at 608 to 640 ps against a mean of 524 ps. They sit in the channel between the two rightmost SRAM columns, and the tree builder hung their leaf buffers (``clkbuf_leaf_451`` to ``477``) on drivers 100 to 130 um away, since its upper levels have no buffer over the SRAMs. The leaf buffer's input slew was 214 ps:

.. code-block:: text

    9   35.0   14.2   23.2  506.2 ^ wire33356/Y (BUFx16f_ASAP7_75t_SL)
    8    5.3   25.5  130.9  637.1 ^ clkbuf_leaf_473_mclk_regs/Y (BUFx8_ASAP7_75t_L)
                25.6    0.3  637.3 ^ u_shootdown_seq.block_space[15]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   ...
                            -166.6   slack (VIOLATED)  (into u_replay_queue.state[410], clocked at 517 ps)

The worst endpoints are the enables of the engine ports' clock gates. Each enable takes ``engN_req_valid``, whose budget counts from the mean arrival at the registers, while the gate is clocked at the top of its branch (355 to 401 ps), about 150 ps before the mean (-182.8 ps for engine 15). The bank gates' enables from ``u_reset_ctrl.reset`` lose 260 ps in the same way (gates at 257 ps).

What was tried
--------------

Each was run on r05's tree and judged by the failing endpoints at SS.

.. list-table::
   :header-rows: 1

   * - change
     - result
     - taken
   * - ``repair_clock_nets -max_wire_length 50`` after the tree
     - 77 buffers on 55 nets; every branch later, ``block_space`` at 716 ps; 5,575 endpoints
     - no
   * - clock gates cloned before the tree, 40 flops a clone (about 700 gates)
     - gates at 348 to 416 ps, flops' mean 506 ps, hold WNS -49 ps; the enables now reach 16 gates and fail by up to 259 ps; 5,465 endpoints
     - no
   * - tree built with ``-no_obstruction_aware``
     - 4,569 endpoints, ``block_space`` still 120 ps after the mean
     - no
   * - late leaf buffers fed from the nearest upper tree buffer within 110 um
     - ``block_space`` at 610 ps, TNS -386 ns, 4,581 endpoints
     - no
   * - on r07's tree: each SRAM's clock buffer fed one tree level up, so that the SRAM is clocked before the flops its read data goes to
     - after electrical repair 1,860 failing endpoints against 4,022, TNS -89 ns against -119 ns; the worst paths are now the bank gates' enables from the reset (-169 ps) and ``block_space`` into the replay queue SRAM's inputs (-138 ps), whose setup the earlier clock tightens
     - yes, from commit 66c0e13 (run r08, below)
   * - ``repair_timing -setup`` over every endpoint
     - 230 moves in 50 minutes (about 13 s a move), WNS -79 ps, TNS -127 ns, not ended
     - no
   * - ``repair_timing -setup`` on the worst endpoint, 20 to 30 passes
     - WNS -105 ps after the passes (15 minutes with both corners); its last-gasp pass then took TNS to -107 ns at about 4 moves a minute and had not ended after 25 minutes
     - the passes, without the last gasp

Results
-------

Figures are the flow's own reports at SS and FF together, with parasitics estimated from placement (up to the tree) or global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
     - r07
   * - synthesized instances, registers
     - 137,639, 19,629 (20 unnamed)
     - 137,322, 19,609 (none unnamed)
     - as r06
   * - placed WNS, TNS (ideal clocks)
     - -24.6 ps, -2.42 ns
     - -3.0 ps, -0.05 ns
     - -11.1 ps, -0.05 ns
   * - utilization after placement
     - not read
     - 50.69%
     - 50.67%
   * - branch means at SS after the tree (min, max flop)
     - 499 to 561 ps (504, 640)
     - 472 to 544 ps (434, 633)
     - 473 to 544 ps (432, 614)
   * - setup after electrical repair: WNS, failing endpoints, TNS
     - -175 ps, 4,525, -469 ns
     - -159 ps, 4,266, -323 ns
     - -147 ps, 4,022, -119 ns
   * - setup after the tree stage's repair: WNS, TNS
     - no repair
     - -102 ps, -86 ns
     - -89 ps, -71 ns
   * - hold after the tree stage
     - -98 ps, -63 ns (no repair)
     - +2.3 ps, 6,619 hold buffers
     - +3.7 ps, 7,106 hold buffers
   * - tree stage time (8 threads)
     - not ended
     - 17 min
     - 18 min
   * - global route: overflow, wire
     - not run
     - 0, 1.68 m
     - 0, 1.68 m
   * - setup at global route, after hold repair: WNS, TNS
     - not run
     - -218 ps, -182 ns
     - -172 ps, -218 ns
   * - hold at global route, after hold repair
     - not run
     - -6.3 ps, -12.5 ps (2,532 endpoints repaired, +0.6% area)
     - +0.4 ps (1,779 endpoints repaired, 1,586 buffers, +0.3% area)
   * - global route stage time
     - not run
     - 61 min
     - 40 min

Global routing left no overflow in either run; M2 and M3 are the fullest layers, at 40% and 37% of their derated tracks in r06. The picture is r07's routing density after global route.

.. image:: r07_grt.png

In r06 at global route the worst paths are the replay queue's fill read slot into its held read state (-218 ps), the bank clock gates' enables from ``u_reset_ctrl.reset`` (-178 and -159 ps), the banks' slot releases into slot states, and ``block_space`` into slot states (-142 ps), which r07 times over two cycles. In r07 after the tree no failing path starts at ``block_space``. Of its 3,425 failing endpoints at SS, 2,165 start at the replay queue SRAM's read data (at most -53 ps, the SRAM clocked about 30 ps after the flops it feeds), 784 at ``u_reset_ctrl.reset`` and 259 at the ports' ``replay_full``.

In r07 at global route the worst paths stay inside the replay queue: a slot state into the free-slot search (-172 ps), the scan index into ``needs_following`` and the decision's one-hot slot into the list links. Global routing costs setup 80 to 120 ps against the tree stage's estimates, and TNS at global route is -182 ns in r06 and -218 ns in r07, since r07's repair at the tree was measured on different paths. Before its repair, r07 at global route had -211 ps and -224 ns.

r07 ran with a multicycle exception whose endpoints also took the two registers inside the SRAM wrappers (``bist_fail``). No path leads there from ``block_space`` (report_checks finds none), and the committed constraints leave them out.

r08 takes r07's placed database through the stitching and tree stages of commit 66c0e13, so it has the scan port buffers and the SRAM clocks one level up. After the tree stage's repair it has setup -98 ps and TNS -23 ns, against r07's -89 ps and -71 ns, with 1,874 failing endpoints after electrical repair against 4,022, and hold +2.2 ps with 6,647 hold buffers (26 minutes). Its global routing was still repairing hold when this work ended, so r08 has no figures at global route.

The own scripts on r07's netlist after global routing (written from ``8_grt.odb``): the four-state check passes, every control output known on every edge up to 1,030 ns (43 s), so the ``scan_out`` gates of r05 work, and the scan shift simulation passes on all 24 chains (1,139 shift cycles).

What is open
------------

- Setup at SS: the bounded repair leaves about 3,400 failing endpoints after the tree in r07. The next steps are a copy of the reset register for each region, whose one flop feeds every synchronous reset and the bank gates' enables, and the port clock gate enables, whose gate is clocked about 240 ps before the mean arrival that the port budgets count from. With the SRAMs clocked earlier, ``block_space`` into the replay queue SRAM's inputs fails too. The structural part of ``make prove-block-space`` treats the SRAM's pins as outputs of the replay queue, so the two-cycle exception can take those pins as well; it does not yet.
- Neither run has been routed in detail, so sign-off has not judged them.
