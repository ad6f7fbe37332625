r02 and r03: placement after the RTL timing pass
================================================

After r01 we re-pipelined the units whose paths failed (commit 34966d9): the replay queue and the miss unit register their decisions a stage earlier and look up slot state beside the SRAM read, the acknowledgments are registered at the input, the port buffer became a ring whose grant only moves a pointer, the crossbar starts from registers, and the bank writes its valid and replacement bits a cycle after compare, with forwarding. We also added ``repair_timing -setup`` to the placement stage, after ``repair_design``. r02 placed that RTL. r03 placed commit dc9f79b, whose only RTL change is the sharing of the replay-queue SRAM between the shootdown scan and fills (a small counter and compare), and it is the placed database that CI now repeats. Both ran with ``make place`` at 8 threads.

.. image:: r03_place.png

The picture shows placement density over the die, with the ten SRAMs in their row: the replay queue and fault buffer pair at the west end, then banks 0 to 3, each pair's pins facing its 20 um channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
     - r03
   * - instances after synthesis
     - 130,800
     - 136,346
     - 137,209
   * - registers
     - 18,999
     - 19,631
     - 19,645
   * - SLVT share of cells
     - 20.7%
     - 11.7%
     - 10.7%
   * - placed cells
     - 143,917
     - 144,701
     - 145,832
   * - placed utilization
     - 51.5%
     - 50.5%
     - 50.7%
   * - endpoints failing before setup repair
     - 13,987
     - 2,489
     - 3,449
   * - WNS at SS, func, after placement (ps)
     - -319.7
     - -12.8
     - -37.5
   * - TNS (ns)
     - -1,581.8
     - -0.46
     - -0.08

Before its setup repair r02 stood at -64.3 ps with 2,489 failing endpoints, against -319.7 ps and 13,987 in r01, so the RTL changes did most of the work. r03 started its repair at -379 ps, all of it on the engines' ``req_valid`` inputs before they were buffered, and repair ended at -15.5 ps, which legalization then moved to -37.5 ps. Repair took r01's database from -319.7 to -125.4 ps in 529 s when we tried it there, which shows that the flow alone could not have closed r01.

The worst paths of r03:

.. code-block:: text

   wns max -37.5
   tns max -77.6
   eng13_req_valid (input port) -> gen_port[13].u_port.lookup_valid    -37.5
   u_reset_ctrl.reset -> gen_port[8].u_port.lookup_valid               -7.2
   u_replay_queue.u_store.u_macro -> u_replay_queue.length[124]        -5.4
   u_miss_unit.install_valid -> u_replay_queue.state[765]              -3.3

The worst path starts at an engine's ``req_valid``, which arrives 500 ps into the cycle, and crosses from the pin to the port's present logic through a 206 ps OR4 on a long wire. It is within the target of about -50 ps, and it is the next thing to fix (take ``req_valid`` into a flop before the buffer decision). The replay queue's paths are within a few picoseconds.

r02's report and picture were overwritten by r03, since the stages write fixed paths, so only its figures above remain. Placement took 1,133 s and synthesis 436 s in r03. Not checked in these runs: hold, the clock tree, routing and IR drop.
