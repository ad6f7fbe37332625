r17: reset copies placed at their loads
=======================================

The mclk reset leaves the reset controller through 27 copies of its synchronized register, one for each unit: copies 0 to 15 for the engine ports, 16 to 19 for the banks, then the request crossbar (20), the miss unit (21), the replay queue (22), the fault buffer (23), the shootdown sequencer (24), the register bridge (25) and the AHB side (26). Each copy is kept through synthesis and is meant to stand beside the logic it resets. r17 is run r15's netlist (RTL commit fa177d5) from r15's scan database, with a placement step that moves every copy to its loads. It was run through the tree stage and no further.

Cause
-----

Global placement treats a copy like any other flop. The copies share their inputs, so several were left together near (245, 85) um, where copies 18, 25 and 26 stood after global placement. In r15 the miss unit's copy stood at (235.8, 122.8) um, about 170 um east of the median of its 45 loads at (67.3, 119.9) um. The copies of banks 2 and 3, the shootdown sequencer and the register bridge were 110 to 240 um (Manhattan) from theirs. At placement, with ideal clocks, this cost nothing (+11.9 ps on paths from the copies). After the tree the miss unit's copy was clocked at 575 ps, against a median of 496 ps over all flops, and started 49 failing endpoints (-62.6 ps, SS, placement parasitics). At global route its clock arrived at 629.6 ps against 483.4 ps at the replay queue flop that ended its worst path, and it started 1,590 failing endpoints (-244.4 ps), the largest group of r15.

Change
------

After global placement, the placement stage finds the copies by their register name (``u_reset_ctrl.reset[N]``) and walks each copy's output net through its buffers and inverters to the load pins. It then does the following:

1. It takes out the buffers that global placement's repair put on those nets (119 in r17), since they were built for the copy where it stood. The electrical repair that follows builds them again.
2. It moves the copy to the median of its load pins, and moves the gate that drives only the copy's D (the copy's own hold and release logic) with it.
3. It moves each inverter on the net to the median of its own loads.
4. Detailed placement legalizes the moved cells. The stage writes ``place_reset.rpt`` with each copy's load count, load box, mean load distance and its position after global placement, at the median and after legalization.

We chose the median over the centroid because a copy drives a buffer tree, whose wire is better measured in Manhattan distance. The median also keeps a few far loads, such as a gate at a port, from pulling the copy away from the bulk of them. Legalization moved no copy more than 1 um from its median. Scan stitching leaves the copies where placement put them, because it only legalizes the gates and port buffers that it adds. The copies were within 1 um of the same place in the stitched and tree databases. Stitching adds one load to each copy's net, the scan input of the next flop in the chain. That flop is close by for most copies, but for copy 17 it lies at x = 69 um, 225 um away, and its wire loads the copy's net. Repair after the move (in placement and in the tree stage) places its buffers from the copy's new position, so those buffers need no treatment of their own.

Copies that moved furthest, and those whose loads spread widest (um, cell centres):

.. list-table::
   :header-rows: 1

   * - copy
     - unit
     - loads
     - load box
     - mean distance to median
     - after global placement
     - after the move
   * - 16
     - bank 0
     - 532
     - (174.0, 74.5) to (240.1, 183.1)
     - 28.9
     - (177.7, 133.5)
     - (203.9, 171.9)
   * - 17
     - bank 1
     - 538
     - (193.6, 96.5) to (315.6, 166.9)
     - 24.0
     - (243.4, 122.0)
     - (294.1, 147.8)
   * - 18
     - bank 2
     - 546
     - (188.3, 52.3) to (365.3, 132.9)
     - 25.5
     - (245.4, 86.1)
     - (350.2, 72.8)
   * - 19
     - bank 3
     - 543
     - (246.2, 79.0) to (362.2, 164.1)
     - 24.6
     - (248.6, 121.3)
     - (333.3, 142.4)
   * - 21
     - miss unit
     - 45
     - (7.9, 33.9) to (245.4, 126.3)
     - 87.8
     - (235.8, 122.8)
     - (67.4, 120.0)
   * - 22
     - replay queue
     - 1,001
     - (8.5, 35.5) to (128.3, 154.9)
     - 58.7
     - (127.4, 134.7)
     - (74.4, 96.0)
   * - 23
     - fault buffer
     - 39
     - (79.0, 63.5) to (122.3, 151.3)
     - 12.1
     - (125.3, 134.7)
     - (84.2, 146.2)
   * - 24
     - shootdown sequencer
     - 100
     - (2.9, 68.6) to (137.1, 120.0)
     - 35.0
     - (136.7, 82.6)
     - (7.0, 111.9)
   * - 25
     - register bridge
     - 98
     - (14.6, 83.7) to (289.0, 128.3)
     - 65.0
     - (248.9, 84.7)
     - (37.6, 113.5)
   * - 26
     - AHB side
     - 1
     - (288.8, 85.1)
     - 0
     - (249.1, 85.3)
     - (288.8, 85.2)

Each port copy has 27 to 29 loads at a mean distance of 4 to 17 um from their median, and moved 19 um at most. The miss unit's loads spread over 238 um and the register bridge's over 274 um, so no single place serves them. For these two, the copy at the median still leaves loads about 180 um and 250 um away in x. We did not trace which of their loads lie far out.

Results
-------

Figures are at SS in func mode with placement parasitics. They are from the same script on r15's and r17's databases, with ideal clocks at placement and propagated clocks after the tree. The last rows are the tree stage's own report over SS and FF together, as in the record of runs r12 to r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - placement: WNS, TNS, failing endpoints
     - -3.5 ps, -24.1 ps, 25
     - -3.5 ps, -23.8 ps, 23
   * - placement, paths from the copies: worst slack, failing endpoints
     - +11.9 ps, 0
     - +6.3 ps, 0
   * - placement, paths into the copies: worst slack
     - +369.6 ps
     - +249.6 ps
   * - after the tree: WNS, TNS, failing endpoints
     - -78.1 ps, -9.98 ns, 423
     - -81.3 ps, -3.66 ns, 310
   * - after the tree, paths from the copies: worst slack, failing endpoints
     - -62.6 ps (copy 21), 49
     - -81.3 ps (copy 7), 7
   * - after the tree, miss unit's copy: worst slack, failing endpoints, clock arrival
     - -62.6 ps, 49, 575.3 ps
     - -0.4 ps, 1, 538.0 ps
   * - after the tree, clock arrival at the flops: median, highest
     - 495.8 ps, 628.2 ps
     - 500.0 ps, 714.0 ps
   * - after the tree, clock arrival at the SRAMs of banks 2 and 3
     - 513.0 to 555.3 ps
     - 675.9 to 731.5 ps
   * - tree stage: WNS, TNS, hold, hold buffers
     - -68.4 ps, -8.0 ns, +6.3 ps, 7,290
     - -80.0 ps, -3.7 ns, -1.5 ps, 11,964
   * - tree stage, hold repair's starting WNS
     - -82.5 ps
     - -209.1 ps

The miss unit's copy now meets its paths after the tree, and TNS after the tree fell from -9.98 to -3.66 ns. WNS did not improve, because the tree builder treated some of the moved copies badly. The copies are on the free tree, while the ports and banks are on gated clocks. At its loads, a port or bank copy stands among sinks of other trees, and the builder gave the copies leaves of their own at the end of long-wire buffers. Copies 5, 6 and 7 share one leaf buffer (``clkbuf_leaf_497_mclk_regs``, 685 ps), and copies 17 and 19, 40 um apart, share another (``clkbuf_leaf_498_mclk_regs``, 704 ps). The median over all flops is 500 ps. The worst path of r17 after the tree starts at one of them::

    Startpoint: u_reset_ctrl.reset[7]$_SDFFE_PP1P_
    Endpoint: eng7_rsp_valid (output port clocked by mclk)
                          684.6  684.6   clock network delay (propagated)
        29   40.2  222.2  147.2  831.8 ^ u_reset_ctrl.reset[7]$_SDFFE_PP1P_/QN (SDFHx2_ASAP7_75t_SL)
         1   16.5  137.3  134.6  966.5 ^ _258056_/Y (AND2x2_ASAP7_75t_R)
                                 -80.0   slack (VIOLATED)

The same part of the free tree, fed from the long-wire buffers ``max_length32407`` and ``max_length32408``, came out 150 to 210 ps after the median over the area from x = 205 to 333 um. The SRAMs of banks 2 and 3 came out late as well (676 to 732 ps), since each is hung on the leaf buffer nearest its clock pin. Their write-data inputs started hold repair at -209 ps, and the tree stage needed 4,674 more hold buffers than r15. We have not shown that the moved copies alone made this part of the tree late. Global placement was the same as r15's, and the later steps differed mainly on the copies' nets, but the tree builder's clustering can change a good deal for a small change in placement.

Proposed next steps
-------------------

The placement step should keep a copy of a unit on a gated clock next to the nearest free-tree flop among its loads, or the tree stage should hang the copies on the leaf buffer of such a flop, as it already does for the SRAMs. That would keep them with their loads without giving them a leaf of their own.

For the miss unit and the register bridge, one register cannot be near all of its loads. We propose an RTL change: a second register stage for these two resets, with one register for each cluster of loads, taken from the unit's copy. A stage adds one cycle to that unit's reset release. Every other copy must then get the same stage, or the controller must release the units in step, since the units leave reset together today. The RTL was not changed in this run.

What was not run
----------------

Global routing was not run, so the r15 figure that prompted this change (-244.4 ps and 1,590 endpoints at global route) has no r17 counterpart. Nothing was routed in detail, and no sign-off group was run. The figures after the tree are from placement parasitics at SS alone, and hold was not measured outside the tree stage's own report. The run started from r15's floorplan, grid and scan databases without rerunning them, and used r15's netlist, not the RTL of today.
