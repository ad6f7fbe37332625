Integration notes
=================

tonlesap_mmu is handed to chip integration as one flat hard macro. The GPU places eight copies, one per group of 16 engines. This page lists what the chip around it must provide and what it can rely on. The ports and registers themselves are in the interface page.

Connections that the chip must honour
-------------------------------------

- The 16 engines of the group share ``mrst_n`` with the unit. An engine that is not reset with it can wait for ever on a request that the reset has dropped.
- The page walker must drop every outstanding walk, and every fill it has not yet presented, while ``mrst_n`` is asserted. Walk IDs are slot numbers, so an old fill could otherwise answer a new request in the same slot after a remap.
- Memory BIST is run with the engines and the walker idle. The BIST select holds the mclk logic in reset, so requests outstanding when it is set are never answered.
- ``inv_ack[N]`` is pulsed for one mclk cycle by engine N once its first-level TLB holds no translation of the space and its own accesses to the space have finished.
- ``scan_en`` is tied low in functional operation, and the TAP's ``trst_n`` is asserted at power-up.
- A shootdown that ends with interrupt status ABORTED (an mclk reset or BIST cut it) must be written again by the driver.

Clocks and timing
-----------------

mclk (1.0 GHz), hclk (400 MHz) and tck (50 MHz) are asynchronous to each other. Port budgets count from the mean clock arrival at the unit's port registers, so the chip's clock tree must deliver mclk to the macro pin with the insertion delay that the timing views state.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output budget inside the unit
   * - ``engN_*``
     - mclk
     - 500 ps
   * - ``ptw_*``
     - mclk
     - 400 ps
   * - ``inv_*``
     - mclk
     - 550 ps
   * - ``ahb_*``
     - hclk
     - 1.0 ns

Every input is characterised as driven by a BUFx2_ASAP7_75t_R and every output as loading 4 fF. The SRAM timing rests on a typical-only view, so every figure that depends on it is an estimate.

Floorplan and pins
------------------

Engine ports 0 to 7 are on the north edge and 8 to 15 on the south edge, each engine's pins grouped together in engine order. The walker port, the invalidate bus, ``mclk`` and ``mrst_n`` are on the west edge. The AHB-Lite slave, the interrupt, ``hclk``, ``hresetn``, scan and the TAP are on the east edge. Signals use M1 to M7 only. A 20 x 20 um keep-out, 35 um east of the die centre in the north band, holds no cells and no metal below M4: the chip places its thermal sensor and process monitor there.

Power
-----

Supply enters only from bumps on a 50 um pitch, alternating VDD and VSS, the first centre 25 um in from the macro's south-west corner. M8 and M9 carry power only. The bump-to-grid map (``tonlesap_mmu.bumps.csv`` among the hand-off views) gives each bump's net and centre and the M9 straps it feeds. The unit is flat, so the whole static IR-drop limit (3% at 1.25 times the peak workload, 2.4% at the workload itself) belongs to it.

Hand-off views
--------------

``make final`` writes the routed database, its DEF, netlist and GDS into ``build/flow/final/``. ``make views`` writes the hand-off views into ``build/views/``: the LEF abstract, the netlist, SPEF and Liberty timing models at the SS, TT and FF corners, the SDC of each mode, the bump-to-grid map and the feed points. Each Liberty model is written in a session with only its own corner loaded, from an SDC without a driving cell on the inputs, so that its clock-to-output figures are that corner's own. The SRAM view is typical only, so every figure that rests on it is an estimate, and the platform's extraction rules have one RC set, so the three SPEF files are the same. The IR report at the peak workload comes from the sign-off run (``build/signoff/tonlesap_mmu/ir/``).
