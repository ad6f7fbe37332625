r21: global route of the frozen RTL, and the VSS rail under the SRAM row
=======================================================================

r21 is the frozen RTL (bc18bf1) with run r19's placement and run r20's tree (the port-register step), taken through global route. It also carries two changes found on the way: the grid's halo below the SRAMs and a setup repair at global route. r21 went no further than global route, because the whole run of the same flow from a clean checkout routes the frozen RTL in detail.

Hold repair at global route
---------------------------

r19 stalled in global route's hold repair on the shootdown sequencer's ``ack_sample``, an input register clocked about 100 ps after the mean, and the timer then stopped on an internal assertion. With r20's tree that register is within 22 ps of the mean, and r21's global route started at -31.7 ps of hold (847 endpoints). The repair reached -1.2 ps against its 10 ps margin within about 130 rounds, and then added a buffer in every round to one endpoint (``u_miss_unit.allocate_word[41]``) without moving its slack::

      130 |       0 |     246 |            0 |    +0.1% |  -1.166 |  -1.844 | u_miss_unit.allocate_word[41]$_DFFE_PP_/D
      ...
      760 |       0 |     516 |            0 |    +0.2% |  -1.166 |  -1.166 | u_miss_unit.allocate_word[41]$_DFFE_PP_/D

The stage now bounds the repair (``-max_iterations 300``). It then ends after about 600 buffers, and the rounds that follow in the stage find no input pin short of hold. With the bound, r21's global route finished in 640 s on four threads, and no timing update after the repair stopped on the assertion that ended r19.

Setup repair at global route
----------------------------

The stage had no setup repair, so r21 left it at -90.3 ps. Its worst paths start at a bank's ``miss_count`` and end at the miss unit's ``allocate_word``, through an ``AND3x1`` driving 12.5 fF at 196 ps of slew. The tree stage's repair (the worst endpoint only, 30 passes, no last gasp) was added ahead of the hold repair and tried on r21's tree database in a copy of the stage:

.. list-table::
   :header-rows: 1

   * - figure (SS and FF, parasitics from global route)
     - r21 as run
     - with the setup repair
   * - setup WNS, TNS
     - -90.3 ps, -4.62 ns
     - -31.9 ps, -0.20 ns
   * - setup endpoints failing
     - 244
     - 27
   * - hold WNS
     - -0.4 ps
     - +0.4 ps
   * - cells changed by the setup repair
     - none
     - 642 Vt swaps, 5 sized up, 1 buffer removed
   * - hold buffers
     - 600
     - 601
   * - stage time, peak memory (4 threads)
     - 640 s, 5.0 GB
     - 735 s, 5.1 GB

The setup repair is in the stage from commit 528b0f2, after the whole run had started, so that run does not carry it.

VSS rail under the SRAM row
---------------------------

Sign-off group s05 on run r18 put the worst VSS drop (21.3 mV, 3.38%) at ``clkbuf_leaf_3_mclk``, at y = 48.60 um, against 13.3 mV on VDD. The drop maps it wrote show a band along the SRAM row's south edge, from x = 140 to 240 um, where VSS reads up to 21 mV. Nowhere else on the die does VSS read more than 13 mV. Every cell in the band lies in the last row below the SRAM halo, whose VSS rail runs along its top edge at y = 48.60 um, exactly on the halo's edge.

On r19's grid the core's M5 straps end at 48.08 um (VSS) and 48.35 um (VDD) below each SRAM. pdngen stops each strap at the last rail of its net that lies wholly outside the grid's halo, so the VDD rail of that row (48.33 um) has its vias and the VSS rail on the edge has none under the SRAMs. Between channels it ran 43 um without a via. The grid's halo below the SRAMs is now one row shorter than the placement halo, and the VSS straps end at 48.62 um. The rail now has its vias like every other rail (20 VIA23 between x = 130 and 240 um, against 6).

The grid stage checks every M2 rail for the distance from any of its points to the nearest via to the straps, against one M5 strap pitch (5.4 um):

.. code-block:: text

   r19 grid:  VSS rail at y 48.60 um from x 2.16 to 367.20 um: a point 21.60 um from the nearest via
   new grid:  rails: every point within 5.37 um of a via to M5

The drop on the new grid has not been analysed, because no routed database has it yet. The rest of the die read at most 13 mV on VSS in s05, which is 2.1%.

Routing check markers
---------------------

Sign-off's routing check runs the router's own rule check on the layout, and on r18 it found markers in the strip x < 65.7 um that the router, whose last pass ended with no violation, had not reported. The same check (``drt::check_drc``) on r18's routed database, read straight from the flow's ``9_route.odb``, gives the same kind of markers: 188 in a 45 x 40 um box at the west end (x = 0 to 45, y = 95 to 135 um), 132 in one at the north band's middle and 6 in one at the east end. Most are on M2 and M3 (74 and 85 of the 188), as end-of-line keep-out (117), metal spacing (29), corner spacing (21), end-of-line spacing (15) and minimum width (6).

Three of the markers were looked up in r18's GDS:

- a spacing marker of 8 nm on M2 between the enclosures of a VIA23 and a VIA12 of the same net (x = 5.999 to 6.007 um, y = 103.752 um), where a wire of that net joins both enclosures, so the merged M2 is one shape;
- a minimum width marker on a 9 nm M3 piece below a VIA23 (x = 8.136 um, y = 105.970 to 105.979 um), which merges with the via's enclosure into a line 18 nm wide;
- an end-of-line keep-out marker between that line's end and a line of another net on the next track, whose own end lies 1 nm away. Whether that one breaks the kit's rule was not settled.

Sign-off's layout rule check (the kit's deck) passes r18. The markers therefore come from the rule check on shapes before merging, at least for spacing and width within one net, while the end-of-line markers may be real. The item stays open in ``signoff/pending``. The ECO stage's detailed routing, which starts with the router's own check of the routed database, is the next place to see whether the router counts them.

What failed or went unchecked
-----------------------------

- The hold bound was chosen from r21 only. What the flag bounds exactly (rounds, buffers or passes) was not traced in the tool, only its effect: about 600 buffers.
- A first try at the setup repair in a new session on r21's finished database gave figures unlike the stage's own (-329.8 ps of setup and -82.2 ps of hold at ``allocate_word[41]``, with the capture clock 170 ps later than in the stage). That session routed the saved database again before it estimated parasitics, and why its clock arrivals differ was not traced. It was stopped, and the repair was judged inside a copy of the stage instead.
- The drop on the new grid, and the routing markers of the frozen RTL, wait for a routed database.
