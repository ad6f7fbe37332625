r01: first placement of the full design
=======================================

The first synthesis of the whole RTL (commit a6f2ac9, ``REQ_BUFFER_DEPTH`` = 2) was taken through floorplan, power grid, scan swap and timing-driven global placement with ``make place`` at 8 threads. Placement itself is ``global_placement -timing_driven`` with ``repair_design``, and no setup repair.

.. image:: r01_place.png

Counts
------

The netlist is far above the planned 50,000 instances. Registers alone are 19,000, and generic-gate synthesis of each unit on its own puts about a third of the logic in the replay queue (256 slot states, next pointers and the predecessor search that removes a slot from the middle of its engine's list) and another third in the four banks (valid bits, replacement bits, SEC-DED over two ways).

.. list-table::
   :header-rows: 1

   * - kind
     - count
   * - registers
     - 18,999
   * - clock gates
     - 20
   * - logic (no buffers or ties)
     - 91,636
   * - inverters
     - 7,464
   * - buffers
     - 12,669
   * - SRAMs
     - 10
   * - instances
     - 130,800

The port's request buffer moves the count by 282 cells a port for each entry (1,879, 2,161 and 2,625 cells a port at depths 1, 2 and 3 in a standalone mapping), so about 126,300 instances at depth 1 and 138,200 at depth 3. Depth 1 is the nearest to 50,000, but the bench's workload run then gives 3.960 lookups a cycle against the limit of 3.95, where depth 2 gives 3.987 and depth 3 gives 4.000. We keep depth 2, since the 3% of instances that depth 1 saves does not bring the count near the estimate and it would leave the throughput limit with no margin.

Timing
------

.. code-block:: text

   wns max -319.7
   tns max -1581787.9
   Startpoint: u_replay_queue.decide_slot[0]$_DFFE_PP_
   Endpoint: u_replay_queue.head[49]$_DFFE_PP_

13,987 endpoints fail. The worst path of each unit, from the placed database:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ps)
     - cells on the path
     - cause
   * - replay queue head, next and state
     - -320
     - 27
     - the decision stage reads state and next pointer of the slot just read, finds the predecessor and updates the lists in one cycle
   * - bank miss queues, miss-unit allocation
     - -205
     - 26 to 28
     - the miss unit's drain depends on its response register and the ports' credits, then pops the bank's miss queue
   * - miss-unit fill registers, fault-buffer cancelled flags
     - -124 to -198
     - 23 to 26
     - fill and scan decisions straight from SRAM read data
   * - request crossbar mouth registers
     - -187
     - 24
     - port buffer, bank decode, 16-way round robin and 8:1 select in one cycle
   * - shootdown block
     - -164
     - 14
     - ``inv_ack`` used in the cycle it arrives, 550 ps after the edge
   * - bank valid and replacement bits
     - -106
     - 20 to 23
     - blocked-space compare feeding the valid-bit clear

hclk paths have +839 ps and tck paths +4.7 ns. Placement took 1,023 s, synthesis 584 s and the power grid 175 s.

Fix
---

Each of these is an RTL depth problem, so the next step re-pipelines those units rather than asking the flow for more repair: decisions of the replay queue and miss unit are registered a stage earlier, the acknowledgments are registered at the input, the port buffer becomes a pointer FIFO with a one-hot bank field, and the bank's valid clear and miss-queue write move to the stage after compare.

Not checked in this run: hold after a clock tree, routing, and IR drop.
