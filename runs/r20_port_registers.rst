r20: port registers against the mean clock arrival
==================================================

The port budgets of tonlesap_mmu count from the mean clock arrival at the registers (``at_mean_arrival`` in the interface constraints), and sign-off wants every register on a port path, the first after an input or the last before an output, clocked within 5% of the period or 30 ps of that mean at every corner. We hold the tighter figure, 30 ps on mclk and on hclk, since 5% is 50 ps on mclk and 125 ps on hclk and the 30 ps bound passes under either reading. An arrival here is the one the budgets use, midway between the early and late latency of the active edge.

Cause
-----

The free mclk tree of run r19 clocks its flops between 374 and 525 ps at SS, against a mean over all mclk flops of about 432 ps. Its leaves at the west edge are the latest, because the tree's last drivers do not reach the edge. That edge holds the invalidate bus (``u_shootdown_seq.ack_sample``, ``inv_data``), the page walker registers of the miss unit (``walk_entries``, ``walk_count``), the replay queue's last slots and ``u_reg_bridge``. ``u_shootdown_seq.ack_sample[2]`` was clocked about 100 ps after the mean, so its input hold (``-min 0`` from the mean) missed by 67 ps, and global route's hold repair could not mend it in 1,600 rounds. Measured on r19's tree database, 272 of the 5,517 mclk port registers lie outside the bound at SS and 260 at FF. hclk's 134 port registers are within 5 ps.

Change
------

The tree stage has a new step after the SRAM hookup, the shootdown space's early clock and the delay chain trim, ahead of the constraints being read again for repair. It finds the port registers by tracing from every port whose input or output delay is on mclk or hclk: the fanout of an input and the fanin of an output, through combinational logic and never through a register or a held constant. A register pin without any check left (an SE pin under ``scan_en``'s case analysis) is skipped. The SI pins keep their hold check in OpenSTA, so the first register of each scan chain counts for its ``scan_in``.

Every port register more than 20 ps from the mean at SS or FF is moved. Registers of one branch (the free tree, or one clock gate's tree) within 15 um of each other form a group of up to 16, and each group gets an SLVT clock buffer of its own. The buffer is fed from the tree net of the same branch, at most five buffers above a register and with a sink within 80 um, whose arrival plus the delay to the group comes nearest the mean at both corners. It is placed at that sink, so the upper net takes one more pin and almost no new wire. When that sink is more than 30 um from the group, the buffer drives only a repeater placed at the group, and the repeater drives the group's clock pins. The driver of the group's pins starts as a BUFx8 for up to eight registers and a BUFx12f for more, and it is sized up to BUFx12f and then BUFx16f while any of its pins is slower than 50 ps at SS. A net feeds at most three groups. The delay to each group is then measured, and a group whose worst register lies more than 10 ps off is fed afresh, for up to eight rounds. A group that ends up further off than it started, or whose pins are still slower than 50 ps, goes back to its old leaf nets. The step writes ``reports/cts_port_registers.rpt`` with the counts before and after, each buffer's cell, repeater, feed distance and pin slew, and each moved register's offset at SS and FF.

First trial
-----------

The first version of the step had no repeater and used one BUFx8 for every group, fed from up to 80 um away, with five rounds. In that trial, 643 registers in 67 groups were moved and 112 of them went back, which left 531 registers on 59 buffers. The other 21,313 registers moved by 0.3 ps on average and 6.7 ps at most. The mean moved by 0.5 ps at SS. The step's report, taken before repair, reads (offsets from the mean in ps):

.. code-block:: text

           clock corner  ports     mean earliest   latest  outside
   before  mclk  slow     5517    409.3    -35.5     82.0      264
   before  mclk  fast     5517    268.2    -27.9     96.1      243
   after   mclk  slow     5517    408.8    -27.1     34.9       27
   after   mclk  fast     5517    267.7    -20.7     36.9       50

   register                                    SS was  SS now  FF was  FF now
   u_shootdown_seq.ack_sample\[2\]$_SDFF_PP0_    82.0    21.6    96.0    26.0
   u_miss_unit.walk_count\[0\]$_SDFF_PP0_        81.9    14.2    96.0    20.6
   gen_port\[8\].u_port.present_bank\[1\]$_DFF_P_  -35.5   1.9   -27.7     0.2

The trial ran the tree stage with the new step on r19's stitched database in ``build/flow_port`` (four threads, 1,115 s against 832 s). The port figures below were measured on each stage's final database with the same trace, after reading the constraints with the built tree (placement parasitics, clock wires on M5). The timing figures are the stage's own reports, each the worst over SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 tree
     - r20 tree
   * - setup WNS, TNS before repair
     - -353.8 ps, -23.80 ns
     - -347.1 ps, -23.75 ns
   * - hold WNS, TNS before repair
     - -131.4 ps, -109.6 ns
     - -108.9 ps, -101.2 ns
   * - setup WNS, TNS after the stage
     - -14.7 ps, -108.8 ps
     - -19.2 ps, -153.2 ps
   * - hold after the stage, hold buffers
     - +1.5 ps, 4,397
     - +3.2 ps, 4,541
   * - mclk mean at SS, FF
     - 404.1, 265.1 ps
     - 403.7, 264.6 ps
   * - mclk port registers against the mean at SS
     - -32.8 to +81.4 ps
     - -23.2 to +39.5 ps
   * - mclk port registers against the mean at FF
     - -28.6 to +94.1 ps
     - -22.2 to +36.3 ps
   * - mclk port registers outside 30 ps at SS, FF
     - 272, 260
     - 31, 50
   * - hclk port registers outside 30 ps
     - 0
     - 0
   * - clock pin slew at the port registers
     - 13.4 to 52.7 ps
     - 12.4 to 113.1 ps

The clock report on the new database (late arrivals of the active edge at SS) shows the free tree's own range unchanged, since the latest and earliest free flops are not port registers. Its latest flops are the shootdown's ``acked`` registers at the west edge, and its earliest the shootdown space on its early clock::

   == mclk: 21694 sinks, 20 clock gates, 1215 tree cells and gates
   free                                         8164       -   374.3   430.2   524.2   149.8  11-14
   all registers                               21684       -   374.3   433.5   524.2   149.8
   SRAMs                                          10       -   390.9   437.5   501.8   110.9
     leaf nets 1003, registers a leaf net 1 to 24, mean 21.6

r19's branch report gave the free tree as 373.7 to 525.3 ps (mean 431.6) after its repair.

The worst port registers left are port 11's buffer registers, at about +39.5 ps. In the gated trees of ports 11 and 12 the levels lie 25 to 40 ps apart, so the nearest feed can still miss the mean by 20 ps, and the stage's repair moved them a few ps further.

Slew fix
--------

The slow pins of the first trial come from the wire behind the buffer, not from its load. Placed at the feed's sink, one BUFx8 drove the whole way from the feed to the group, and a group 80 um away carried 16 clock pins at the end of that wire. We tried each remedy as the step alone on the first trial's tree database, before the stage was run again (SS, placement parasitics, clock wires on M5).

Sizing the buffer to its group (BUFx12f for more than eight registers, then BUFx16f while a pin is over 50 ps) with the reach cut to 60 um brought every new net to 50 ps or less, but the feeds left within 60 um of the west edge are not early enough. 176 port registers stayed outside 30 ps at SS and 179 at FF, and ``u_shootdown_seq.inv_data`` still came about 50 ps late.

With the reach kept at 80 um and a repeater at the group for any feed more than 30 um away, the long wire carries one pin and the group's own wire is at most about 30 um. No buffer had to be sized up in any round. The step's report on the tree database reads:

.. code-block:: text

           clock corner  ports     mean earliest   latest  outside
   after   mclk  slow     5517    409.1    -20.5     45.2       99
   after   mclk  fast     5517    267.8    -25.9     46.2       72
   550 registers moved to 61 buffers, clock pin slew at most 36.8 ps

   buffer           cell                   repeater               sinks  feed um  slew ps
   port_clkbuf_0    BUFx8_ASAP7_75t_SL     BUFx12f_ASAP7_75t_SL      16     76.2     17.3
   port_clkbuf_11   BUFx8_ASAP7_75t_SL     BUFx12f_ASAP7_75t_SL      16     79.4     17.3
   port_clkbuf_45   BUFx12f_ASAP7_75t_SL   -                         16     27.4     36.8

The repeater costs one stage of delay, which a feed one level higher has to make up. For the free tree's west edge that level is often used up or too far, so some groups take a leaf net nearby and stay late (``port_clkbuf_9`` and ``port_clkbuf_10`` on ``clknet_leaf_112_mclk_regs``, about +45 ps), and 93 registers went back to their leaf nets. This is the version now in the tree stage.

Results
-------

The stage was run again with the repeater version on r19's stitched database in ``build/flow_port2`` (three threads, 1,642 s, 3.0 GB peak). The machine was swapping during the run, so the time is not comparable with the first trial's. The step reproduced the figures it gave on the tree database exactly. The port figures were measured on the final database in the same way as above.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 tree
     - first trial
     - repeaters
   * - setup WNS, TNS before repair
     - -353.8 ps, -23.80 ns
     - -347.1 ps, -23.75 ns
     - -359.4 ps, -24.09 ns
   * - setup WNS, TNS after the stage
     - -14.7 ps, -108.8 ps
     - -19.2 ps, -153.2 ps
     - -18.3 ps, -306.1 ps
   * - hold after the stage, hold buffers
     - +1.5 ps, 4,397
     - +3.2 ps, 4,541
     - +3.2 ps, 4,514
   * - mclk port registers against the mean at SS
     - -32.8 to +81.4 ps
     - -23.2 to +39.5 ps
     - -27.8 to +45.6 ps
   * - mclk port registers against the mean at FF
     - -28.6 to +94.1 ps
     - -22.2 to +36.3 ps
     - -30.4 to +45.3 ps
   * - mclk port registers outside 30 ps at SS, FF
     - 272, 260
     - 31, 50
     - 80, 86
   * - worst clock pin slew on the new nets at SS
     - none
     - 113.1 ps
     - 36.9 ps
   * - clock pin slew at the port registers
     - 13.4 to 52.7 ps
     - 12.4 to 113.1 ps
     - 12.4 to 62.7 ps

What failed or went unchecked
-----------------------------

- The repeaters fix the new nets' slew but lose part of the alignment. 80 port registers at SS and 86 at FF are still outside 30 ps after the stage, against 31 and 50 in the first trial. The latest are ``u_miss_unit.walk_entries`` and ``u_shootdown_seq.inv_data`` at about +45 ps. A feed more than five levels up, or a repeater delay that the first feed choice takes from the repeaters already built, may recover them, and neither has been tried.
- One port register outside the new nets has a clock pin slew of 62.7 ps at SS after the stage, which was not traced. Both r19's tree and the new database also have a register clock pin at 190.9 ps at SS that is not on a port path.
- Two groups were fed afresh in every round and stopped at the limit of eight.
- Setup TNS after the stage is 198 ps worse than on r19's tree.
- The slew at typical, which is what sign-off reads, was not measured. The figures here are at SS with placement parasitics.
- Global routing was not run, so the effect on the hold miss at ``u_shootdown_seq.ack_sample[2]`` after routing is not known.
- The shift and BIST modes were not measured, and sign-off's clock and electrical checks were not run.
