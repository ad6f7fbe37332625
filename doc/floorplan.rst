Floorplan, pins and power grid
==============================

tonlesap_mmu is a 2:1 rectangle with its long edges north and south. The ten SRAMs stand upright in one row across the middle of the core. The logic fills a band above the row, a band below it, the channels between the SRAMs and the two ends of the row. Engines 0 to 7 enter on the north edge and engines 8 to 15 on the south edge, so each half of the request crossbar sits in its own band. The page walker and the invalidate bus enter on the west edge, next to the replay queue and the fault buffer, and the AHB-Lite slave, the TAP and the scan ports on the east edge.

``flow/floorplan.tcl`` builds all of this from the synthesized netlist, and every size below is computed there from the netlist and from ``flow/settings.tcl``. The worked figures are those of the netlist of the RTL of commit 4700d3a (runs r27 and r28), with 18,060 um2 of standard cells.

Die and core
------------

The core is sized for a starting utilization of 48%, counted as the synthesized cells and the ten SRAMs over the core area:

.. math::

   A_{core} = \frac{A_{cells} + 10 \times 16.72 \times 84}{0.48} = \frac{18{,}060 + 14{,}045}{0.48} = 66{,}885\ \mu m^2

The die is exactly twice as wide as it is tall, and the core sits 2.16 um inside it on every side, which leaves room for the pin shapes (0.4 um long) and for the row ends. With a margin *m*, the die height *H* follows from (2H - 2m)(H - 2m) = A_core, which gives 186.12 um. We round *H* up to a multiple of 1.08 um (four rows of 0.27 um), so that the core holds whole rows and the SRAM row can sit on the M4 track grid, but not past the last multiple whose 2:1 die is within the specification's die area goal of 69,100 um2. Here that cap decides: 186.84 um would give 69,818 um2, so *H* is 185.76 um, and the starting utilization is a little over 48%.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 371.52 x 185.76 um (69,014 um2)
   * - core
     - 367.20 x 181.44 um, from (2.16, 2.16)
   * - starting utilization
     - 48.2% of the core

Taps (TAPCELL_ASAP7_75t_L) are placed every 25 um along each row and at both ends of every row segment, which keeps every cell well inside the kit's 30 um tap distance.

SRAM row
--------

Each TLB bank is a pair of SRAMs. Way 0 is mirrored (MY) and way 1 is upright (R0), so both pin edges face a 20 um channel between them that holds the bank's pipeline. The replay queue (MY) and the fault buffer (R0) form a pair of the same shape at the west end of the row, so that their channel lies beside the walker and shootdown logic. Pairs stand back to back with a gap of two halos between them, and the banks follow from west to east in order, 0 to 3.

.. list-table::
   :header-rows: 1

   * - pair, west to east
     - west member
     - east member
   * - queues
     - ``u_replay_queue.u_store.u_macro`` (MY)
     - ``u_fault_buffer.u_store.u_macro`` (R0)
   * - bank B = 0 to 3
     - ``gen_bank[B].u_bank.u_way0.u_macro`` (MY)
     - ``gen_bank[B].u_bank.u_way1.u_macro`` (R0)

The row is 10 x 16.72 + 5 x 20 + 4 x 2.16 = 275.84 um wide, and it stands at the centre of the core or up to 2.16 um west of it: its west edge lies 1.35 um past a multiple of 2.16 um from the core's edge (46.71 um), the phase at which every rail in a bank channel lies within the grid stage's 5.4 um of a strap via (at the other phase, one row step off, the channels' VSS rails ended 5.43 um from their last via). That leaves 44.6 um of logic at the west end for the walker port and 46.8 um at the east end for the AHB slave, BIST and the TAP. The row's bottom edge is the multiple of 2.16 um nearest below the centred position (49.68 um). A multiple of 2.16 um lies on both the row grid (0.27 um) and the M4 track grid (0.048 um), so every SRAM pin, which is on M4 at its long edge, lands on a track. The north band is then 48.8 um tall above the halo and the south band 46.4 um.

Each SRAM has a halo of 1.08 um, in which rows are cut, so no cell sits on an SRAM edge. A channel therefore holds rows 17.84 um (330 sites) wide. The fakeram view blocks M1 to M4 over the whole macro, so signals cross the row on M5 and above.

Keep-out
--------

The chip places a thermal sensor and a process monitor in a 20 x 20 um square centred 35 um east of the die centre. We put it in the north band, centred between the SRAM halo and the core's top edge, at (210.76, 149.18) to (230.76, 169.18). It carries a hard placement blockage and routing blockages on M1, M2 and M3. The rows under it are cut as well, because a placement blockage alone would leave the M1 and M2 rails of the grid running through it. M4 and above stay open, so the crossbars on M4 and M6 and the straps from M5 up pass over it.

Pins
----

Pins are placed by ``flow/floorplan.tcl``, which finds the ports by name and spreads each group evenly over the tracks of its stretch of edge. North and south pins are on M5 (vertical) and east and west pins on M4 (horizontal). Each pin is 0.4 um long and as wide as its layer's minimum.

Every port that switches has a buffer of its own. Placement inserts them and, after global placement, moves each one back to the core edge beside its pin, because the placer pulls a port buffer toward its logic. In run r06 the buffer of ``eng15_req_valid`` sat 130 um from its pin, and the BUFx2 that the constraints assume outside the block drove that wire (104 ps). The stitching stage gives the scan ports their buffers, since placement leaves the unread ``scan_in`` and the tied ``scan_out`` ports of the RTL without one.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - count
     - pitch
   * - north
     - ``eng0_*`` to ``eng7_*``, west to east, each in its own eighth of the core's width
     - 8 x 116
     - 0.384 um
   * - south
     - ``eng8_*`` to ``eng15_*``, west to east, the same way
     - 8 x 116
     - 0.384 um
   * - west
     - ``ptw_req_*``, ``inv_*``, ``mclk``, ``mrst_n``, ``ptw_fill_*``, south to north
     - 255
     - 0.672 um
   * - east
     - AHB inputs, ``hclk``, ``hresetn``, AHB outputs and ``ahb_irq``, TAP, ``scan_*``, south to north
     - 170
     - 1.056 um

An engine's 116 pins (request, ready, valid and response) take 44.5 um of its 45.6 um slice, so each port's logic is placed under its own pins. ``mclk`` and ``hclk`` sit near the middle of their edges, which shortens the longest branch of each clock tree. Signal routing is limited to M2 to M7 (clocks M4 to M7). M1 holds the cell pins and the rails, and M8 and M9 carry the supplies alone.

Power grid
----------

``flow/pdn.tcl`` builds the grid with pdngen. Current enters at the bumps on M9 and goes down through M8, M7, M6 and M5 to the M2 and M1 rails of the rows.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
     - use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - core straps, 0.072 um apart
   * - M5 over SRAMs
     - vertical
     - 0.12 um
     - 2.16 um
     - reach the SRAM supply pins on M4
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - core straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - core straps
   * - M8
     - horizontal
     - 1.6 um
     - 5.2 um
     - mesh, alternating VDD and VSS
   * - M9
     - vertical
     - 1.6 um
     - 5.2 um
     - mesh, alternating VDD and VSS

The M7 pair takes about 20 of the 169 M7 tracks in every 10.8 um, which is 12%, and leaves the rest to the crossbars and the channel mouths. On M8 and M9 a strap wider than 1 um needs 1.0 um of spacing. Straps of 2 um at a 5 um pitch per pair would break that rule, so we take 1.6 um straps 1.0 um apart, a 5.2 um pitch for each net, which covers 62% of the layer. The SRAM grid puts eight M5 straps of each net over every SRAM, and each crosses the SRAM's M4 supply pins every 0.768 um.

The core grid stops at a halo around each SRAM, and the rows stop at the SRAM's placement halo of 1.08 um. Below the SRAMs the grid's halo is one row (0.27 um) shorter than that. The last row under the SRAM row has its VSS rail on its top edge (y = 48.60 um), exactly on the placement halo's edge, and with equal halos pdngen ended the VSS straps on M5 at the VSS rail one row lower. That rail then ran 43 um under each SRAM pair without a via, and sign-off placed the worst VSS drop of run r18 on it (21.3 mV at the south edge of the SRAM row, against at most 13 mV anywhere else on the die). The grid stage checks that every point of every M2 rail lies within one M5 strap pitch (5.4 um) of a via to the straps. The current grid gives at most 5.37 um, at the west ends of the rows beside the replay queue's SRAM. ``make pdn-rail-check-fails`` takes the vias off one rail between x = 100 and 160 um and expects the check to stop.

pdngen's vias between M6 and M7 stand too close for the kit's V6 spacing, so that connection is built with a cut pitch of 0.34 x 0.08 um. The vias between M8 and M9 use a cut pitch of 0.114 um for the same reason.

Bumps
-----

The bumps sit on a 50 um pitch with their first centre 25 um in from the die's south-west corner, VDD and VSS alternating as on a checkerboard (VDD where the row and column add up to an even number). A bump is kept when its whole 16 um pad lies over the core. With this die that gives 7 columns (x = 25 to 325 um) and 4 rows (y = 25 to 175 um), so 14 VDD and 14 VSS bumps.

A pad is 16 um wide and the straps of one net are 5.2 um apart, so every pad lies over three M9 straps of its net. Each of those straps is fed at the bump's height. ``flow/pdn.tcl`` writes the map to ``build/flow/bumps.csv``, one row for each point:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - bump
     - ``bump_rROW_cCOLUMN``, from the south-west corner
   * - net
     - VDD or VSS
   * - bump_x, bump_y
     - bump centre in um
   * - layer, point_x, point_y
     - M9 and the point on the strap's centre line

The same points are written to ``build/flow/power_sources.toml`` as a ``[power]`` table with ``sources.VDD`` and ``sources.VSS``, ready for sign-off's static IR analysis.

Checks
------

The flow stops on any of these, so CI fails on them:

- more than 35% of the synthesized cells in SLVT, counted in ``build/flow/reports/synth_cells.rpt``;
- a name in the SDC that matches nothing, since ``flow/place.tcl`` counts every warning raised while the SDC is read;
- an unconstrained endpoint, an unclocked register or a port without a delay, from ``check_setup``;
- an SRAM off the manufacturing grid, outside the core, unplaced, without a halo or overlapping another's halo, checked after the SRAMs are placed and again after placement;
- a supply pin that is unconnected or on the wrong net, checked after the grid, after the scan swap and after placement, and a grid that ``check_power_grid`` finds broken;
- a rail with a point more than 5.4 um from its nearest via to the M5 straps, checked after the grid;
- an illegal placement, from ``check_placement``.

The second to the fifth were each seen to stop the flow once, on a copy broken on purpose: an SDC naming a register that no longer exists, an SDC with no port delays, an SRAM moved onto its neighbour's halo, and a VDD pin cut from its net. The SLVT count and the placement check have not been seen to fail. The broken copies are not kept. The rail check has a failing case that CI repeats (``make pdn-rail-check-fails``), and so does the floorplan check below.

``scripts/check_floorplan.tcl`` holds any stage's database and the flow settings to the targets. It checks the starting utilization (48% within one point) and the final one (cells, taps and SRAMs at most 75% of the core, fill and decap left out, since they only take the space that is left), the 2:1 die, the SRAM row (order, orientation and channel width of every pair), the keep-out (its size and place, routing blockages on M1 to M3, and no cell, row, pin, signal wire or supply shape below M4 inside it), the side and layer of every pin and the order of the engines along their edges, the routing layers (signal and clock wires up to M7, nothing but supply straps on M8 and M9), the SLVT share (at most 35% of the logic cells), the scan chains and the instance count. ``make floorplan-check`` runs it on the placed design, ``make stitch-check`` on the stitched one and ``make layout-check`` on the final one. A target that misses and is listed in ``signoff/pending`` under ``layout_TARGET`` is printed as a listed miss; a listed target that no longer misses fails the check.

Each target has a failing case. ``make floorplan-check-fails`` mirrors way 1 of bank 2 in a copy of the placed design, and ``make layout-check-fails`` builds eight more bad copies (a cell and a wire in the keep-out, a signal wire on M8, SLVT above 35%, utilization above 75%, a cut chain, a chain with an hclk flop, a chain that ends on a synchronizer's first stage). Each passes only when the check rejects its copy with the expected message.

Scan chains
-----------

``flow/scan_swap.tcl`` swaps every mclk and hclk flip-flop for its scan twin before placement, and ``flow/scan_stitch.tcl`` stitches them after it, by clock branch and then by location. A branch is one clock gate's flops, or the flops on the free mclk tree. Each branch gets a tree of its own, so a scan path from one branch to another carries the difference in their latencies as a hold risk. The stitcher therefore takes the 21 mclk branches from west to east by their mean position, walks each one whole in columns of about 100 flops (south to north, then back), and cuts the walk into 23 chains of equal count. A chain then leaves a branch only at the few points where the walk does. The 162 hclk flops make the 24th chain. A synchronizer's first stage is always followed on its chain by its own second stage, so no chain ends on a first stage. The TAP's flops stay off the chains. The ASAP7 scan flop has only an inverted output, so every stage of a chain inverts.

Most chains end on a data flop without a reset, so each ``scan_out`` goes through an AND gate with ``scan_en`` and stays low outside shift. The gate stands at the chain's tail. Its output and the scan enable tree carry a constant in functional mode, so the tree and global route stages free ``scan_en`` for their electrical repair; held low there, in run r08, chain 0's wire from its gate to its port buffer (about 350 um) had no buffer and 1,101 ps of slew at global route. Moving the gate to the port (run r10) only moved the long wire to its ``scan_en`` input (1,490 ps). ``build/flow/scan_chains.csv`` lists each chain with its length, its first and its last flop.

The chain check in ``scripts/check_floorplan.tcl`` traces every chain from its ``scan_in`` port through the SI pins and the output gate to its ``scan_out`` port, and fails on a broken chain, a chain that mixes clocks or ends on a first stage, a TAP flop on a chain, a scan flop on no chain, or more than 24 chains. ``make scan-shift`` simulates the final netlist in shift mode and flushes a pattern through every chain.

Clock trees
-----------

The 20 clock gates are swapped from the RVT cell that the RTL names to the SLVT one before the trees are built. An engine port's gate is clocked about 200 ps before the port's flops and takes its enable from the engine's request valid, so the SLVT gate's 34 ps of setup at SS, against 57 ps, decides whether that input meets its budget (``runs/r21_global_route_and_grid.rst``).

``flow/cts.tcl`` builds the trees of mclk, hclk and tck with SLVT buffers from BUFx4 to BUFx16f, in leaves of up to 24 flops within 40 um, estimating clock wires on M5 (19 ohm/um, against the platform's default of 51). The tree builder treats the 20 clock gates as macro sinks: it builds a tree under each gate, puts the gates on a tree of their own and balances that against the tree of the free flops with delay buffers. The stage then measures that delay chain at SS and shortens it while the free flops' mean arrival trails the gated branches' mean by more than half a buffer. Because the buffers are already SLVT, timing repair has no clock cell left to swap, and the balance stays as built. On run r15's netlist the mclk flops then arrive between 397 and 527 ps at SS, against 436 to 628 ps with the earlier tree (``runs/r16_clock_tree.rst``). The builder places the H-tree's branch points without regard to the SRAM row (``-no_obstruction_aware``). With its default, obstruction-aware placement, run r22's level-5 buffers moved round the row and away from their loads (one at x = 120 um drove leaf buffers from x = 5 to 41 um), and these clock nets of 100 um and more made the west end late at every corner. Built again from r22's stitched database without it, global route ended at -8.4 ps of setup at SS and -28.6 ps of hold at FF, against -76.6 and -132.5 ps in r22 (``runs/r23_clock_tree_and_eco.rst``).

The SRAM clock pins are taken off mclk before the tree is built, because the tree builder would otherwise clock them from the macro tree, well ahead of the flops around them. Each SRAM then gets a BUFx12 of its own, placed at the free tree's leaf buffer nearest its clock pin and fed one level above that leaf buffer, from the input net of its driver, so the SRAM is clocked a little before the flops that take its read data. Fed at the leaf buffer's own level in run r07, the replay queue's SRAM came about 30 ps after those flops and started 2,165 of the failing paths after the tree. In run r04 the SRAM pins were hung straight on that net instead. The pin and its wire (up to 34 um) loaded an upper level of the tree, the leaf buffer beside it saw an input slew of 806 ps, and its flops and the SRAMs came about 300 ps late, which made the worst real setup path (SRAM read data into the syndrome flops, -166 ps). Up to run r11 the mclk reset was a single register, ``u_reset_ctrl.reset``, which starts the synchronous resets of every unit and enters the ready, valid and clock-enable logic at the head of long paths. The tree builder hung it on a leaf buffer that clocked it at 615 ps at SS, about 120 ps after the flops it feeds, and after the tree it started 1,124 of run r08's 1,488 failing endpoints (SS alone, placement parasitics). Runs r09 to r11 gave it a BUFx12 of its own, fed two tree levels above its leaf buffer's driver (clocked at 474 ps in run r09), and it still started 928 of the failing endpoints on the routed r08. From run r12 each unit has its own copy of the reset register, placed and clocked beside its loads, and the early clock is kept only for the 16 flops of the shootdown space, ``u_shootdown_seq.block_space``. ``build/flow/reports/cts_sram_clocks.rpt`` names the buffer and net of each SRAM and of the shootdown space's early clock. A register clock pin more than 40 um from its driver then moves to the nearest leaf buffer of its tree within half that distance, or gets a BUFx4 of its own; the nets of the wire buffers that the tree builder's net repair adds count with their tree (on r28's tree, the reset copy ``u_reset_ctrl.reset[18]`` hung 84.7 um from such a buffer, and its clock pin slew broke the 60 ps limit at TT on r29). ``build/flow/reports/cts_far_sinks.rpt`` lists the moves.

Port registers, those on a path from an input or to an output, are then held within 30 ps of their clock's mean arrival at SS and FF on the tree's estimates (``flow/cts_port_registers.tcl``): a register more than 20 ps off is hung, with those of its branch within 15 um, on a buffer of its own fed from the tree net whose arrival comes nearest the mean. A group whose feed is more than 30 um away takes a repeater at the group, unless it holds a single register: on r28, the reset copy ``u_reset_ctrl.reset[7]`` came 43.9 ps after the mean here behind such a repeater, and 62.3 ps at sign-off. On run r33 the tree puts every port register within 29.0 ps of the mean at SS (32.1 ps at FF, one register), and global route reads -3.7 ps of setup at SS and -26.9 ps of hold at FF, with no overflow. ``build/flow/reports/cts_port_registers.rpt`` gives every group.

After the tree, the SDC is read again with propagated clocks and electrical rules are repaired at the SS and FF corners together. Setup repair then takes 30 passes on the worst endpoint, and hold repair follows with a 10 ps margin. Setup repair is bounded because at this size each move takes 12 to 30 s, and a pass over every failing endpoint had not ended after 50 minutes in run r05 (``runs/r06_r08_timing_repair.rst``). The BIST select is left free during repair, so that the BIST paths are repaired with the functional ones. scan_en stays low for timing repair, because with it free the repair timed every SE pin, and is freed for the electrical repair alone. The Liberty's checks at the SI pins do not depend on scan_en, so the shift paths still get their hold repair.

Routing
-------

``flow/grt.tcl`` routes signals on M2 to M7 and clocks on M4 to M7, with the tracks of every layer derated by a quarter, and repairs electrical rules and then setup on the worst endpoint (30 passes) on the routed estimates. It repairs no hold. In runs r19, r21 and r22 the resizer's hold repair there stalled on one endpoint for hundreds of rounds, and in r19 and r22 the timer then stopped on an internal assertion, in r22 even after the setup repair alone. The stage first removes cells that drive nothing (one buffer of the placement repair and the leaf buffers that the port-register step empties). ``flow/drt.tcl`` runs the detailed router's first pass on the same layers with the row gaps still open. It routes every net, with the router's markers left open; its wires serve the ECO stage's extraction only, since the ECO stage routes the whole block again.

``flow/eco.tcl`` then repairs the design on the parasitics extracted from those wires, with the constraints read again once those parasitics are in, so that the port budgets count from the register nearest the clock's mean arrival on the extracted clocks, as in sign-off (``build/flow/reports/eco.rpt`` names that register before and after). Register clock pins more than 40 um from their tree buffer move to a nearer leaf buffer of the same tree, or get a buffer of their own, and lose their nets' wire, and the registers of an early group more than 40 um from the group's buffer get a copy of that buffer at their centre, fed from the same tree net. That feed, an upper tree net, keeps its extracted wire, on which the copy's input is timed as if at the feed's driver; a net left without wire is timed without it until the repair estimates it. Electrical rules are repaired with 35% of margin on slew and 25% on capacitance and no net driving more than 64 loads (a limit of this repair only; at 32 its fanout buffers slowed the worst setup paths), setup with 60 ps of margin on every failing endpoint (100 passes) and hold with 15 ps of margin, keeping 30 ps of setup margin on the paths it buffers, each with the mode nets held as in the tree stage. Each hold endpoint left under 10 ps at FF then gets a buffer of its own ahead of that pin, up to four rounds. Nets that the repair touches are timed on placement estimates meanwhile. The port groups' offsets from the clock's mean are reported and not changed. Every buffer that drives a clock net and stands beyond the last via of one of its rails to the M5 straps then moves just inside that via. Only new, resized and moved cells are legalized, with every rail end blocked meanwhile, and every net gets a global route. The routing run then destroys every signal wire and routes the whole block from those guides: with routed wires kept, the installed router tears up and routes every net again and reports millions of markers, and with the unchanged wires held as special wires it stopped in its database writer (``runs/r26_eco_held_wires.rst``). The margins are wide because the new routes differ from the estimates: on run r25, paths that the repair took to +30.5 ps came out 60 to 95 ps worse. The stage runs as three OpenROAD sessions: ``flow/eco.tcl`` (repair, legalization, global routes, saved as ``10_eco_placed.odb``), ``flow/eco_route.tcl`` (detailed routing, antennas and supply pins, ``10_eco_routed.odb``) and ``flow/eco_report.tcl`` (extraction and the figures after repair, which renames the database to ``10_eco.odb``). In one session the timer, the parasitics and the repair's data held 20 GB when the router began, and on r22's routed block the session reached 66 GB a fifth into the router's first pass, against 48.9 GB for the route stage alone. ``build/flow/reports/eco.rpt`` gives each step's time and the session's peak memory. The stage fails when the router ends with a violation. The final stage then fills every gap, decaps first and the widest cell that fits, so that each n-well reaches a tap. M1 is left to the cell pins and the rails, and M8 and M9 carry only the grid.
