r27: the mended shootdown RTL laid out, synthesis to sign-off on the routed database
===================================================================================

Run r27 lays out the RTL of commit 4700d3a, which mends two faults of the shootdown path, and signs it off. It is one ``make signoff`` in a fresh clone with an empty build folder, started at 00:03 UTC on a new machine of the same kind (15 cores, 47 GiB, a new 24 GB swap file). After the detailed route, the run was stopped as the ECO stage began and started again as ``make signoff FINAL_INPUT=build/flow/9_route.odb``, so the final stage took the routed database directly. With the ECO stage's two hours, sign-off could not have ended inside the working window, so this run trades the ECO stage's repair for a sign-off verdict on the new layout.

The RTL changes
---------------

- ``ahb_regs``: an hclk reset no longer drops a shootdown start request that is already up, and the space written holds while the request is up. Before, a reset in the data phase of a SHOOTDOWN write cleared the space one hclk cycle after the request rose, while mclk captures it three mclk edges after the rise, so in about half of the phase relations mclk shot down space 0 (bench ``hclk_reset_shootdown``: 10 of 20 trials failed before, 32 of 32 carried out for the space written after).
- ``eng_port``, ``shootdown_seq``: from the block until the drain step, a port answers a new request of the blocked space cancelled itself, 4 cycles later, without a bank slot. Before, these requests took half of the sweep frame's lookup slots when half of the engines sent them (bench ``sweep_blocked``: 1.277 lookups a cycle of the other space before, 2.520 after, against 2.0).

Between the first start and the restart, the clone was moved from 4700d3a to the commit that changed the synthesis stamp (b588719), and then to the final stage's guide clearing (the commit pulled by the restart). The stage stamps were written again in the new format and the finished databases touched, so no stage ran twice; the RTL, constraints and stage scripts up to the route stage are those of 4700d3a.

Stages
------

Each from its ``.time`` file (wall time, peak resident memory), on 12 threads. The route stage had the bench, the coverage and the mutants of the mended RTL beside it (three threads), and went to swap (up to 13 GB).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak
     - r25
   * - synthesis
     - 227 s
     - 0.8 GB
     - 209 s
   * - floorplan, grid, scan swap
     - 151 s
     - 2.7 GB
     - 129 s
   * - placement
     - 925 s
     - 4.1 GB
     - 746 s
   * - scan stitch
     - 10 s
     - 1.0 GB
     - 11 s
   * - clock tree
     - 650 s
     - 3.7 GB
     - 1,038 s
   * - global route
     - 440 s
     - 5.3 GB
     - 380 s
   * - detailed route
     - 6,744 s
     - 48.8 GB
     - 5,956 s
   * - final stage, GDS
     - 56 s, 21 s
     - 3.5 GB
     - 50 s, 22 s
   * - views (layout, three SDCs, three corners)
     - 1,096 s
     - 5.7 GB
     - not recorded

Synthesis to the routed database took 2 h 32 min. The synthesis time comes from the run's own log as it ended: a ``make -n`` on the clone while the route ran executed the synthesis recipe's recursive make, which rewrote ``1_synth.time`` and ``1_synth.log`` and cleaned ORFS's own synthesis logs. The netlist and every database were left as they were.

Layout
------

Synthesis gave 127,963 logic cells (141,950 instances). The die came out at 373.68 x 186.84 um, one row step larger than r25's 369.36 x 184.68 um in each direction, because the floorplan sizes it for 48% starting utilization from the synthesized area (18,060 um2 of cells) and the ports' new registers cross a step of 1.08 um. That is 69,818 um2, against the limits' ceiling of 69,100 um2 (pending row ``tonlesap_mmu:goals``). A further row of bumps then lies on the die, so the grid has 84 feed points, and the sign-off feed points and the bump map were generated again (``make sources``, ``make bump-map``). The stitched design has 140,616 logic cells and starts at 47.62% utilization.

Global route ended with no overflow (27.7% of the resources used, 1,678,986 um of wire) and, after its repair, -41.0 ps of setup and -45.3 ps of hold (r25: -8.4 and -28.6 ps). The worst setup paths start at ``gen_port[7].u_port.replay_full`` and end in the replay queue's SRAM address and decide stage, and the next at the ``engN_rsp_ready`` inputs into the ports' credit counts (-35.7 ps).

The router ended with no violation after 8 passes (72,673, 14,749, 12,419, 619, 32, 2, 2, 0), with 1,394,246 um of wire and 1,868,870 vias. The final stage cleared the guides of 153,492 nets, so the final database is 267 MB (r25: 337 MB).

.. image:: r27_route.png
