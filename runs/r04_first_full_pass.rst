r04: first pass through the clock tree, routing and GDS
=======================================================

r04 takes the RTL of commit f532afc through every stage of the flow: synthesis, floorplan, power grid, scan swap, placement, scan stitching, clock trees, global and detailed routing, the final stage and GDS, and then the whole sign-off run. The pass was run to give every check a figure, not to close timing, and it is dirty in the ways listed below. All stages ran with ``make route`` at 8 threads, detailed routing at 12.

.. image:: r04_route.png

The picture shows the routed die, without the supply nets.

What changed before the run
---------------------------

The four-state X check (``make xcheck-netlist``) on the previous synthesized netlist found ``ahb_hreadyout`` and ``ahb_hresp`` unknown from 7.5 ns on. The AHB slave's data-phase flops had no reset by design, and the RTL's case default settled them in simulation, but synthesis recoded the phase into five one-hot flops, which stayed unknown. Forcing two of the unknown codes showed that they do not recover. The data-phase flops now take the synchronized hclk reset, except in the cycle after an address phase, so that the first transfer after ``hresetn`` rises is still answered as the interface states (commit f532afc). The bench passes 17 of 17 on it, and the X check passes on the new synthesized netlist.

Scan stitching
--------------

``flow/scan_stitch.tcl`` made 24 chains: 23 of 842 to 844 mclk flops and one of 162 hclk flops. The first run stopped because it looked for a synchronizer's second stage by name, and synthesis names the second stage after its output net:

.. code-block:: text

   Error: scan_stitch.tcl, 62 synchronizer u_reset_ctrl.u_reset_sync.first_stage$_DFF_P_ has no second stage

The second stage is now found by connectivity, as the flop whose D the first stage drives. ``make stitch-check`` traces all 24 chains, and ``make scan-shift`` flushes a pattern through every chain of the stitched netlist (24 of 24 pass).

Clock trees
-----------

The tree builder put the 20 clock gates on a tree of their own, as it does with macros, and balanced the register tree against it with five delay buffers at the root. At SS alone the mclk latencies spread from 482 to 679 ps, a skew of 197 ps, and latency is about twice the 300 ps that a register tree of this size should take. Placement had closed at -44.5 ps with ideal clocks, so the skew turned 4,350 endpoints into setup misses and 6,951 into hold misses (worst -355 ps, on a scan path). ``repair_timing`` made no progress on either within 10 to 15 minutes, so the pass was run without timing repair after the tree; only electrical repair ran.

.. code-block:: text

   cts_timing.rpt (SS and FF together, before routing)
   wns max -654.1
   tns max -109853.1
   worst slack min -378.0
   tns min -154898.8
   clkbuf_leaf_440_mclk_regs/A    max slew 320.00  793.71  -473.71 (VIOLATED)

The worst setup path is ``scan_in[23]`` into the first flop of the hclk chain. The func SDC times every ``scan_in`` against mclk, so this path has half a nanosecond from an mclk edge to the next hclk edge; in func it carries no data. The slew miss is on the net where banks 2 and 3 take their SRAM clocks: each SRAM was hung on the input net of the nearest leaf buffer, and for these the nearest was 25 to 34 um away.

Routing
-------

Global routing ended with no overflow after 18 extra iterations (16 minutes), using 42% of M2, 37% of M3 and 35% of M4. The channel mouths, which the plan split the bank selectors for, show no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1379500        579383           42.00%             0 /  0 /  0
   M3             1859125        688689           37.04%             0 /  0 /  0
   M4             1443388        501363           34.74%             0 /  0 /  0
   M5             1510654        295327           19.55%             0 /  0 /  0
   M6             1108431        333973           30.13%             0 /  0 /  0
   M7             1121960         63024            5.62%             0 /  0 /  0
   Total          8423058       2461759           29.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1716512 um
