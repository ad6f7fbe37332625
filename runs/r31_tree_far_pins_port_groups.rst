r31: the tree stage with far clock pins moved and single-register port groups, to global route
==============================================================================================

Run r31 builds the clock tree and the global route again on run r28's stitched database (RTL of commit 4700d3a), with the tree stage of commit 8f36228, and stops there. It judges the tree-stage changes before a whole run. The tree and global-route scripts, ``flow/common.tcl``, the libraries, settings and constraints were byte for byte those of that commit. The two stages ran as OpenROAD sessions of their own (``flow/cts.tcl``, then ``flow/grt.tcl``) on 4 threads each, outside ``make``, in a build folder holding a copy of r28's databases up to ``6_stitch.odb``, with the sign-off run of r30 beside them.

What changed
------------

- Far clock pins: a register clock pin more than 40 um from its driver moves, in the tree stage, to the nearest leaf buffer of its tree within half that distance, or gets a BUFx4 of its own. The nets of the tree builder's wire buffers (``max_length*``, ``wire*``) count with the tree above them. On r28's tree, ``u_reset_ctrl.reset[18]`` hung 84.7 um from ``max_length31235``, which the ECO stage's own move did not read, and its clock pin slew was 61.9 ps at TT on r29, against 60.
- Port groups of a single register take no repeater at the group when their feed is far. r28's ``u_reset_ctrl.reset[7]`` came 43.9 ps after the mean at SS at the tree, behind ``port_clkbuf_8`` and its repeater ``port_clkrep_8``, and 62.3 ps at sign-off.

Figures
-------

From ``build/flow/reports/cts_far_sinks.rpt``, ``cts_port_registers.rpt``, ``cts_timing.rpt`` and ``grt_timing.rpt``:

.. code-block:: text

   clock pins more than 40 um from their driver: 20 changes
   u_reset_ctrl.reset\[18\]$_SDFFE_PP1P_/CLK from net31235 (100.2 um) to clknet_leaf_191_mclk_regs (40.9 um)

           clock corner  ports     mean earliest   latest  outside
   after   mclk  slow    5536    398.8    -17.1     29.0        0
   after   mclk  fast    5536    260.9    -14.7     32.1        1
   25 registers moved to 10 buffers, clock pin slew at most 39.0 ps

   u_reset_ctrl.reset[5]   SS  80.6 -> 12.2 ps   port_clkbuf_5 from clknet_3_7_0_mclk_regs
   u_reset_ctrl.reset[6]   SS 105.4 -> 23.0 ps   port_clkbuf_6 from clknet_3_7_0_mclk_regs
   u_reset_ctrl.reset[7]   SS 104.8 -> 27.2 ps   port_clkbuf_9 from clknet_3_7_0_mclk_regs

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (same netlist and placement)
     - r31
   * - port registers outside 30 ps of the mean after the tree, SS / FF
     - 2 / 1 (latest +43.9 ps, reset[7])
     - 0 / 1 (latest +29.0 / +32.1 ps)
   * - tree stage after repair: setup WNS / TNS at SS, hold at FF
     - -26.7 ps / -271.8 ps, -0.3 ps
     - -26.7 ps / -352.7 ps, +0.1 ps
   * - global route: setup WNS / TNS at SS
     - -23.5 ps / -250.6 ps
     - -3.7 ps / -20.9 ps
   * - global route: hold at FF, its TNS
     - -29.3 ps / -3,719.1 ps
     - -26.9 ps / -1,151.7 ps
   * - global route overflow
     - 0
     - 0 (1,699,290 um of wire)
   * - stage times, threads
     - 813 s and 520 s on 12 threads
     - 1,132 s and 646 s on 4 threads (3.8 and 5.2 GB)

Three port groups now hang on ``clknet_3_7_0_mclk_regs`` (the limit of three), whose far sinks lie about 145 um of wire from its driver; on r28 that wire made ``reset[7]`` 18 ps later at sign-off than at the tree. Whether the new groups stay within sign-off's 50 ps is known only after a whole run.

.. image:: r31_grt_congestion.png

The picture is the global route's congestion map (``build/flow/reports/grt_congestion.png``, reduced).

Not run: detailed routing, the ECO stage, the final stage, sign-off. The figures above are estimates at the tree and at global route.
