Integration notes
=================

tonlesap_mmu is handed to chip integration as one flat hard macro, and the GPU places eight copies, one for each group of 16 engines. With the RTL of commit 4700d3a the block is 371.52 x 185.76 um (run r33). It is not signed off yet, and every item still open is listed at the end of this page. The ports, fields and registers are in the interface page, and the derivation of the floorplan and the grid is in the floorplan page.

Clocks
------

The three clocks are asynchronous to each other in every mode, so the chip can take them from unrelated sources. Every crossing is handled inside the unit through two-stage synchronizers and is bounded in the constraints by one mclk period.

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - func
     - bist
     - shift
     - setup, hold uncertainty
   * - ``mclk``
     - everything but the AHB slave and the TAP
     - 1.0 ns
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``hclk``
     - AHB-Lite slave and its registers
     - 2.5 ns
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
   * - ``tck``
     - TAP and its data registers
     - 20 ns
     - 20 ns
     - 20 ns
     - 75 ps, 8 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates on cells and nets and 10% on the SRAMs, which have a typical view only. Every figure that rests on the SRAM view is therefore an estimate.

Port budgets count from the mean clock arrival at the unit's own registers, not from the clock pin. The Liberty views carry the unit's insertion delay in their arcs, so the chip's tree must be balanced against that delay. In run r13 the free mclk tree clocked its flops between 486 and 649 ps at SS.

Resets
------

Each reset can be asserted alone at any time, and the other domains keep working. ``mrst_n`` must stay low for at least 4 mclk cycles and ``hresetn`` for at least 4 hclk cycles, because each is sampled by a two-stage synchronizer and a shorter pulse can be missed or lose a request. ``mrst_n`` and ``hresetn`` act only while their clocks run, because every mclk and hclk flip-flop has a synchronous reset or none. The TAP alone resets asynchronously on ``trst_n``, so it is reset with ``tck`` stopped. The unit has no power-on reset, so at power-up all three resets must be asserted, with mclk and hclk running, before any flop or the BIST select can be relied on.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - what the other domains see
   * - ``mrst_n``, or the BIST select
     - Starts inside the unit within 4 mclk cycles and lasts until at least 16 mclk cycles after ``mrst_n`` rises or the select clears. Every entry, walk slot, parked request, fault record, counter and the invalidate sequence number is cleared. While it lasts, ``engN_req_ready``, ``engN_rsp_valid``, ``ptw_req_valid``, ``ptw_fill_ready`` and ``inv_valid`` are low and ``inv_ack`` is ignored.
     - STATUS.MCLK_READY is low from within 4 hclk cycles of the start until the end, and an AHB transfer that needs mclk ends with ERROR. A running shootdown is aborted (interrupt status ABORTED, STATUS.LAST_SPACE takes its space) and must be written again.
   * - ``hresetn``
     - The registers return to their reset values and ``ahb_irq`` is low from the second rising hclk edge after ``hresetn`` falls. A transfer in progress is lost. STATUS.RELOAD is set until BUSY has been reloaded from mclk (within 8 hclk cycles after ``hresetn`` rises), and SHOOTDOWN answers ERROR until then.
     - The mclk logic is not disturbed. A SHOOTDOWN or REPLAY write that ended before ``hresetn`` fell is carried out once, and one that the reset cut is carried out once or not at all. A running shootdown runs to its end.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset and the BIST select clears, with or without ``tck``. Reaching Test-Logic-Reset through ``tms`` does the same.
     - If the select was set, the mclk logic leaves its BIST reset after the usual 16 cycles.

Engines and page walker
-----------------------

The unit holds no state about a request once an mclk reset has started, so its neighbours must follow the same reset.

.. list-table::
   :header-rows: 1

   * - neighbour
     - rule
   * - engines
     - The 16 engines of the group share ``mrst_n`` with the unit. A request accepted in the cycles before the internal reset starts is lost along with the engine's record of it. An engine that was not reset with the unit would wait for ever.
   * - page walker
     - While ``mrst_n`` is asserted the walker must drop every outstanding walk and every fill it has not yet presented, and it must run no walk during memory BIST. This includes a walk request that it takes at the first edge that sees ``mrst_n`` low, which can happen because ``ptw_req_ready`` was driven before the reset. Walk IDs are slot numbers, so a fill from before the reset could otherwise answer a later request in the same slot.
   * - engines, acknowledgments
     - Engine N pulses ``inv_ack[N]`` for one mclk cycle once its first-level TLB holds no translation of the space and its own accesses to the space have finished. A second pulse, or one that no shootdown waits for, is ignored and counted in DROP_COUNT.
   * - driver
     - A shootdown that ends with ABORTED (an mclk reset or BIST cut it) must be written again.

Port timing and pins
--------------------

Each budget below is the part of the clock period taken outside the unit, as the constraints state it with ``set_input_delay`` and ``set_output_delay -max``. Every ``-min`` delay is 0. The inside is left with the rest of the period, less the setup uncertainty. The functional budgets hold in the shift and BIST modes as well. Every input is timed as driven by a BUFx2_ASAP7_75t_R and every output as loading 4 fF, and every port that switches has its own buffer at the core edge beside its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, in and out
     - left inside in func
     - edge
   * - ``engN_req_*``, ``engN_rsp_*``
     - mclk
     - 500 ps
     - 500 ps
     - north (N = 0 to 7), south (N = 8 to 15)
   * - ``ptw_req_*``, ``ptw_fill_*``
     - mclk
     - 400 ps
     - 600 ps
     - west
   * - ``inv_valid``, ``inv_data``, ``inv_ack``
     - mclk
     - 550 ps
     - 450 ps
     - west
   * - ``ahb_*``, ``ahb_irq``
     - hclk
     - 1.0 ns
     - 1.5 ns
     - east
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - tck
     - 5 ns
     - 15 ns
     - east
   * - ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - mclk
     - 500 ps in func and bist, 2 ns in shift
     - 500 ps, 8 ns
     - east
   * - ``scan_in[23]``, ``scan_out[23]``
     - hclk
     - 1.0 ns in func and bist, 2 ns in shift
     - 1.5 ns, 8 ns
     - east
   * - ``mrst_n``, ``hresetn``
     - none
     - asynchronous, at most one mclk period from the port to the first synchronizer stage, low for at least 4 cycles of its own clock
     -
     - west, east

The clock pins ``mclk`` and ``hclk`` sit near the middle of the west and east edges. North and south pins are on M5, east and west pins on M4, each 0.4 um long and of its layer's minimum width. The floorplan spreads each group evenly over its stretch of edge, so the pitches below, from runs r15 and r19 alike, follow the die.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - pitch
   * - north
     - ``eng0_*`` to ``eng7_*``, west to east, each engine in its own eighth of the core's width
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

Signals and clocks inside the unit are routed on M2 to M7. M1 holds the cell pins and the rails, and M8 and M9 hold the supply grid alone.

Keep-out
--------

The chip places its thermal sensor and process monitor in a 20 x 20 um square centred 35 um east of the die centre. The unit puts the square in its north band, centred between the SRAM row's halo and the top edge of the core, at (209.68, 148.64) to (229.68, 168.64) um in run r19. Inside it there are no cells and no rows, and routing blockages cover M1, M2 and M3, so neither a signal wire nor a supply shape lies below M4 there. M4 and above stay with the unit, and its crossbars and the straps from M5 up pass over the square. The layout checks test all of this on the placed, the stitched and the final database.

Power grid and bumps
--------------------

Supply enters only at the bumps, on M9. The grid takes it down through M8, M7, M6 and M5 to the M2 and M1 rails of the rows, and over each SRAM eight M5 straps of each net reach its M4 supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
   * - M9
     - vertical
     - 1.6 um
     - 5.2 um, VDD and VSS alternating
   * - M8
     - horizontal
     - 1.6 um
     - 5.2 um, VDD and VSS alternating
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um (2.16 um over the SRAMs)
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um, along the rows

Bumps sit on a 50 um pitch, with the first centre 25 um in from the die's south-west corner. VDD and VSS alternate as on a checkerboard, VDD where row and column add up to an even number, and a bump is kept when its whole 16 um pad lies over the core. Each pad lies over three M9 straps of its own net, and each of them is fed at the bump's height. With the die of runs r27 and r28 that gives 7 columns and 4 rows, 14 VDD and 14 VSS bumps and 84 feed points (the die of run r19, 2.16 um lower, had 3 rows and 21 bumps). The Bump map page lists every bump with its net, centre and feed points, with a picture of the die, and ``tonlesap_mmu.bumps.csv`` among the views holds the same table.

The chip must place a bump of the listed net at every position of the map and connect it to the three M9 straps under its pad at the listed points. The grid has no block pins and no ring, so the bumps are its only entry. The map gives the positions in the block's own coordinates, for the block placed in R0. In any other orientation the chip transforms the map and must still find a bump of the listed net at each position. The LEF abstract obstructs every layer that the unit uses (M1 to M9) over its whole area, so the chip routes nothing across the block.

IR drop
-------

The specification's limit is 3% of the supply at 1.25 times the peak workload's power, which is 2.4% at the workload's own power, since static drop is linear in current. The unit is one flat level, so it holds the whole limit itself. Sign-off measures the static drop at SS from the M9 feed points of the bumps down to the cell pins, with the supply taken as ideal at the feed points and each SRAM counted at 3.5 mW, since its view has no power model. Nothing of the limit is left for the chip. Whatever lies above the feed points (bumps, package and the chip's own distribution to the bumps) must therefore be budgeted by the chip on top of this limit, out of its own share of the supply tolerance. Dynamic drop was not analysed at this level.

On run r33 sign-off gives 1.62% on VDD (10.2 mV) and 1.53% on VSS (9.6 mV) at the peak workload (117.4 mW), against 2.4%. The ECO stage moves every clock buffer that stands beyond a rail's last via to the M5 straps inside that via, and keeps new cells off those rail ends, since a rail's stretch beyond its last via is fed from that via alone.

Scan
----

With ``scan_en`` high, every mclk and hclk flip-flop lies on one of 24 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 22 shift on mclk and chain 23 on hclk, and no chain mixes clocks. The TAP is on no chain. The stitching stage orders the chains by clock branch and location, so their lengths change from run to run and are given in ``scan_chains.csv`` of the flow folder, which is not among the views.

.. list-table::
   :header-rows: 1

   * - run
     - chain lengths
     - checked
   * - r08 (frozen RTL, routed)
     - 160 to 843 flops
     - ``make scan-shift`` passes on every chain of the routed netlist (1,139 shift cycles)
   * - r19 (RTL frozen at bc18bf1, stitched, not routed)
     - up to 943 flops on an mclk chain (21,684 in all), 160 on the hclk chain
     - the layout check's chain trace only

The ASAP7 scan flop has only an inverted output, so every stage of a chain inverts. A pattern therefore comes out of ``scan_out[k]`` inverted once for each flop of the chain. Outside shift every ``scan_out`` is held low by an AND gate with ``scan_en`` at the chain's tail. The settings for each mode are:

.. list-table::
   :header-rows: 1

   * - signal
     - func
     - shift
     - bist
   * - ``scan_en``
     - 0
     - 1 for the whole shift
     - 0
   * - ``mclk``, ``hclk``
     - 1.0 ns, 2.5 ns
     - up to 100 MHz each, from their ports
     - 1.0 ns, 2.5 ns
   * - clock gates
     - as the logic enables them
     - open, since they take ``scan_en`` as test enable
     - as the logic enables them
   * - BIST select
     - 0
     - 0
     - 1, set through the TAP
   * - ``mrst_n``, ``hresetn``, ``trst_n``
     - high once out of reset
     - high in the shift simulation
     - high

Shift is the only scan mode that the constraints and the simulations cover. The constraints have no capture mode (their modes are func, shift and bist), so capture timing has not been checked.

Memory BIST
-----------

Memory BIST runs March C- on all ten SRAMs in parallel at the mclk rate, through the TAP. It holds the mclk logic in reset while the select is set, so the engines and the walker must be idle, and a request that is outstanding when the select is set is never answered. The instruction register is 4 bits wide and captures 0b0001, and the IDCODE is 0x17A01001. A run goes as follows, with the testbench's own timing:

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - result
   * - 1
     - IR = BIST_CONTROL (0b1000), shift 1 into its 1-bit register
     - the select is set at Update-DR, the mclk logic enters reset within 4 mclk cycles and STATUS.MCLK_READY falls
   * - 2
     - IR = BIST_STATUS (0b1001), then wait at least 2,600 mclk cycles from the select and two tck cycles more (the testbench waits 2,700 mclk cycles)
     - the test ends within 2,600 mclk cycles of the select, and a capture of BIST_STATUS two or more tck cycles after that reads done
   * - 3
     - shift out the 12-bit BIST_STATUS while the select is still set, since it reads zero once the select is cleared
     - 0x001 when every SRAM passes
   * - 4
     - IR = BIST_CONTROL, shift 0
     - the mclk logic leaves reset 16 cycles later, with every entry, slot and record empty and a running shootdown aborted

.. list-table::
   :header-rows: 1

   * - BIST_STATUS bit
     - meaning
   * - 0
     - done
   * - 1
     - any fail
   * - 2 to 9
     - fail of ``gen_bank[B].u_bank.u_wayW.u_macro`` at bit 2 + 2B + W (bank 0 way 0 at bit 2, bank 3 way 1 at bit 9)
   * - 10
     - fail of ``u_replay_queue.u_store.u_macro``
   * - 11
     - fail of ``u_fault_buffer.u_store.u_macro``

For example, BIST_STATUS 0x083 is done and any fail, with bit 7 naming way 1 of bank 2.

Sign-off's gate simulation runs every testbench run, the BIST run among them, on the synthesized and on the final netlist. For any other netlist, ``make bist-netlist NETLIST=FILE`` builds the testbench in Verilator against the netlist, with ASAP7 cell models from Liberty and the project's SRAM model, and runs ``+test=bist`` from a random start. The default netlist is the final one. ``make bist-netlist-fails`` runs the same build with a bit stuck in the model of one SRAM (by default bit 42 of word 93 in ``gen_bank[2].u_bank.u_way1.u_macro``, moved with ``BIST_FAULT_SRAM``, ``BIST_FAULT_WORD`` and ``BIST_FAULT_BIT``). It passes only when the run fails and BIST_STATUS names that SRAM and no other. The fault is planted through the model's plusarg ``+fakeram_stuck``, which leaves the design untouched.

Views
-----

``make final`` writes the final database, its DEF, netlist and GDS into ``build/flow/final/``, and ``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is written
     - how it is checked
   * - GDS
     - ``build/flow/final/final.gds``
     - streamed from the DEF with KLayout, with the kit's cell layouts. The SRAM cells stay empty, because the platform has no layout for ``fakeram_256x128``.
     - the GDS check finds every via of the DEF in the GDS and a clean streaming log, and ``make final-gds-check-fails`` shows that it rejects a GDS streamed without its LEF files
   * - LEF abstract
     - ``tonlesap_mmu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, which covers each layer that the block uses over its whole area
     - by the chip's own sign-off, which compares a macro's LEF with its layout
   * - netlist
     - ``tonlesap_mmu.v``
     - the final netlist, without taps, fill and decap
     - ``make xcheck-netlist``, ``make scan-shift`` and ``make bist-netlist`` read it by default. Sign-off writes its own netlist from the same database for gate simulation and equivalence.
   * - parasitics
     - ``tonlesap_mmu.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - one extraction with the platform's rules, which hold a single RC set, so the three files are the same
     - not checked, since sign-off extracts afresh for its own timing
   * - timing models
     - ``tonlesap_mmu.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - ``write_timing_model`` in func mode only, one corner a session, from the SDC with the input drivers left out
     - ``make views`` fails when a model's SDC sets an input driver, and ``make views-model-check-fails`` shows that the check rejects one. ``make views-check`` times each model as one instance in a wrapper against flat timing of the final layout at its corner, port by port, and fails on a difference over 3 ps. ``make views-check-fails`` shows that it rejects a model with one input's setup 50 ps later.
   * - constraints
     - ``tonlesap_mmu.func.sdc``, ``.shift.sdc``, ``.bist.sdc``
     - each mode's SDC as read on the final layout with the parasitics of all three corners, so the port delays name their reference registers
     - sign-off's constraint audits read the project's SDC, not these copies
   * - bump map and feed points
     - ``tonlesap_mmu.bumps.csv``, ``tonlesap_mmu.power_sources.toml``
     - copied from the grid stage
     - ``make sources-check`` compares the feed points of the sign-off configuration with the built grid, and ``make bump-map-check`` compares the Bump map page with it

Since the SRAM view is typical only, the arcs of every timing model through the SRAMs are estimates at every corner. The chip's sign-off times the top with these models as given. It compares neither the models with the layout nor the port budgets of the two levels, so the budgets above are the contract. It also accepts the block only once the block's own sign-off run says PASS on the same GDS and RTL.

On run r18's views (RTL bdbab49) the check fails at all three corners (``runs/r18_views_check.rst``), so the models must not be used for the block's hold at the top as they stand:

- ``write_timing_model`` leaves out the derates of the constraints, so the models carry no on-chip variation. With the derates removed on both sides the input constraints match flat timing within 0.01 ps. With them, the model's input checks are 5 to 43 ps optimistic, and at FF 15 inputs that miss hold flat (worst ``eng15_req_data[20]`` at -8.7 ps) meet it in the model.
- Each output has one clock-to-output arc, from the late path. Hold at the outputs is then optimistic by up to 415 ps (largest on ``ahb_hrdata``).
- The bounds on ``mrst_n`` and ``hresetn`` to their synchronizers become ordinary setup checks against a full clock period.
- Output setup is 5 to 14 ps pessimistic, for a reason not traced.

Until the views are written otherwise, the chip must time the block's ports flat (the final netlist with its SPEF), or apply the specification's derates to the model and time output hold flat. On the views of the frozen RTL from the whole run r22 the check fails in the same way (at FF an input that misses hold by 10.9 ps flat meets it in the model, and output hold is up to 185 ps optimistic).

Open items
----------

The block is not signed off. The figures below are the latest for each item, each with the run it comes from.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run
   * - setup at SS
     - -20.9 ps in func and BIST at 2 endpoints of the replay queue's write stage (``u_replay_queue.write_next_value[7]`` and ``[1]``); output setup met.
     - sign-off, r33
   * - hold
     - -8.3 ps at FF at 9 endpoints, the worst scan inputs of ``u_replay_queue.state`` and ``u_shootdown_seq.sequence_number[6]``; the worst is clocked late through ``clknet_5_8_0_mclk_regs``. Met at TT and SS.
     - sign-off, r33
   * - slew and capacitance
     - no pin over the slew or capacitance limit at any corner or mode.
     - sign-off, r33
   * - IR drop
     - 1.62% on VDD (10.2 mV) and 1.53% on VSS (9.6 mV) at the peak workload, against 2.4%: met.
     - sign-off, r33
   * - routing
     - the ECO stage's routing run ended with no violation after 9 passes, and sign-off's routing check passes (6 of 6). DRC and LVS pass on the GDS.
     - r33
   * - clocks
     - all 33 clock items pass at every corner and mode, port skew and clock pin slew included.
     - sign-off, r33
   * - instance count
     - 157,453 logic cells on the final database, against the bar of 100,000. The specification counts them by unit.
     - layout check, r33
   * - views
     - the Liberty models fail the views check at every corner (no derates, output hold from the late path, reset bounds lost); on r33 every one of the 4,362 port slacks of each corner differs from flat timing by more than the 3 ps tolerance, and an output's hold in the model is up to 344.4 ps above flat timing at SS (``ahb_hrdata[21]``).
     - r18, r33
   * - LEF over the keep-out
     - the abstract's obstructions cover each used layer over the whole block, which would cover the keep-out on M1 to M3 as well. This has not been checked on a built LEF.
     - none
   * - netlist checks
     - scan shift (24 chains, 1,266 shift cycles) and the four-state check pass on r33's final netlist; sign-off's gate simulation passes except the workload run with seed 3, on the synthesized and the final netlist, against the bench's bound of more than 100 fills in a sweep. ``make bist-netlist`` and its stuck-bit case last ran on r18's netlist.
     - r33, r18
