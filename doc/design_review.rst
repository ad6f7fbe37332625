Design review
=============

The plan was reviewed twice before design work, against the requirements alone, by reading it through concrete cases. Each row below is a case that broke the plan, what we changed, and the test or run that covers it. Bench runs are the ``+test=`` entries of ``tb/tonlesap_mmu_tb.sv``, model properties are in ``model/``, and flow runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Replay re-issued walking requests too, and a replayed miss took a second slot, so one request was answered twice and a reused tag got another request's page.
     - high
     - Slots carry a state (free, walking, stale, faulted, replaying). Replay re-issues faulted slots only, and a replayed request keeps its slot and walk ID.
     - bench ``faults`` and ``replay`` (tag reuse with walks in flight); model ``messages`` ownership properties
   * - DR-2
     - A separate replay requester and an engine's own request won two banks in one cycle and both answered port 3 at once.
     - high
     - Replays enter through the engine's own port, one request a port a cycle. The response queue has a bank write port and a miss-unit write port, both behind credits.
     - bench ``replay`` (replay under full port load); model ``pipeline`` queue-overflow property
   * - DR-3
     - Per-engine lists linked inside the single-port SRAM broke when a slot was cancelled out of order, and a read-modify-write could overwrite a new word.
     - high
     - Slot state and lists are flip-flops, and the SRAM word is written once at allocation. A slot joins its engine's list only when its fill faults.
     - bench ``replay`` (shootdown in the middle of a list); both models
   * - DR-4
     - Busy lived in mclk, so two back-to-back shootdown writes both got OKAY and one command was lost.
     - high
     - Busy lives in hclk, set by the accepted write and cleared only by done or an abort.
     - bench ``shootdown`` (OKAY then ERROR)
   * - DR-5
     - Four misses left compare in one cycle after a cold start and three were never answered.
     - high
     - A miss queue per bank, drained round-robin. A full queue answers retry. The replay-queue SRAM has a fixed order.
     - bench ``cold_start`` (walker holding ``ptw_req_ready`` low)
   * - DR-6
     - An hclk reset during a shootdown let a second command in, and an mclk reset during a fault-record read hung the bus.
     - high
     - Resets cross through ``sync_2ff``. A transfer cut by an mclk reset ends with ERROR, and after an hclk reset SHOOTDOWN refuses writes until busy is reloaded.
     - bench ``mclk_reset``, ``hclk_tap_reset``, ``registers``
   * - DR-7
     - A fill from before an mclk reset matched a new request in its slot by walk ID.
     - high
     - Slots reset to free. A fill must match the slot's space and vpn. The walker drops its walks on reset (integration rule).
     - bench ``mclk_reset`` (stale and wrong fills dropped and counted); model ``messages`` with the reset rule
   * - DR-8
     - BIST left clean zero codewords while valid bits survived, so a space-0 lookup hit PPN 0, and the TAP could come up with BIST selected.
     - high
     - The BIST select holds the mclk logic in reset through ``sync_2ff``. The TAP resets asynchronously on ``trst_n``.
     - bench ``bist`` (traffic after BIST walks again), ``hclk_tap_reset``
   * - DR-9
     - An idle bank's closed clock gate kept its valid bits through a synchronous reset.
     - medium
     - Every clock gate opens while its domain is in reset.
     - bench ``mclk_reset`` (reset with idle banks); gate simulation from random starts
   * - DR-10
     - The keep-out in the macro row left too little room for two bank pairs east of it.
     - high
     - The keep-out sits in the north band, 35 um east of the centre, and bars only cells and M1 to M3.
     - floorplan check in CI; runs r04 and r08: no cell, pin, supply shape or routed wire below M4 in the keep-out on the routed database (layout check on the final stage; 152,334 routed nets in r08)
   * - DR-11
     - A 16:1 selector inside each bank channel brought about 637 wires into a 20 um mouth.
     - high
     - The selector is split into two 8:1 halves registered at the north and south mouths.
     - runs r04 and r08: global routing with no overflow on any layer (r08: M2 at 40.5% and M3 at 37.5% of their derated tracks), and detailed routing ended with no violation (``runs/r04_first_full_pass.rst``, ``runs/r08_r11_route.rst``)
   * - DR-12
     - One strap per bump line gave 2.5 to 5.6% of drop against 2.4%.
     - high
     - M8 and M9 are covered with alternating VDD and VSS straps, fed at every strap under each bump pad.
     - sign-off ``ir`` at the peak workload, fed at the bumps' strap points (``signoff/tonlesap_mmu.sources.toml``): 2.02% worst drop on VDD in sign-off run s03 on r04's routed database (12.7 mV of 630 mV, 0.109 W)
   * - DR-13
     - With fills first and the sweep in alternate cycles, a stream of fills could stop a sweep.
     - high
     - An 8-cycle frame per bank during a sweep: 3 sweep, 4 lookup and 1 fill slot.
     - bench ``workload`` (``sweep_cycles``, ``sweep_lookups_per_cycle``) and ``shootdown``
   * - DR-14
     - The bank channel was 88% full with the valid arrays inside, and hold buffers for the SRAM inputs were not counted.
     - medium
     - Valid and replacement bits sit at the channel mouths, hold buffers are counted, and SRAM clock pins may be taken early on the tree.
     - run r08: 52.45% of the core on the routed database (cells, taps and SRAMs) with hold repair after the tree (6,647 hold buffers) and at global route (1,648); run r04 had 51.6% without hold repair. Runs r06 and r07 repair hold after the tree with 6,619 and 7,106 hold buffers (1.4% and 1.5% more cell area), and r06 adds 0.6% at global route (``runs/r06_r08_timing_repair.rst``). From r05 each SRAM has a clock buffer of its own at the level of its neighbouring flops (``runs/r05_clock_branches.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - An mclk reset during a shootdown left busy set for ever, since the sequencer forgot the command and only done cleared busy.
     - high
     - hclk clears busy and sets ABORTED when it sees the mclk logic in reset (``mrst_n`` or BIST). Software repeats the shootdown.
     - bench ``mclk_reset`` (shootdown cut by a reset, then a new one accepted)
   * - SR-2
     - Fixed priority on the replay-queue SRAM let fills and allocations take every cycle, starving replays and the shootdown scan.
     - high
     - A waiting scan or replay read gets one SRAM cycle in three, scan first, so the scan takes at most 768 cycles.
     - bench ``shootdown`` (shootdown and REPLAY under a miss load); model ``pipeline`` bounded-scan property
   * - SR-3
     - A walk from before an mclk reset could install an old translation after a remap and shootdown.
     - high
     - The walker must drop every walk and pending fill when ``mrst_n`` is asserted and run no walk during BIST (integration notes and interface page).
     - model ``messages`` (the rule is needed); bench ``mclk_reset`` (a fill for no outstanding walk is dropped)
   * - SR-4
     - The outcome of a hit without the needed permission was not defined.
     - medium
     - Such a hit removes every matching entry and is handled as a miss.
     - bench ``latency`` (write and execute to a read-only page walk)
   * - SR-5
     - A short ``mrst_n`` pulse could fall between two hclk edges, so a waiting fault-record read never ended.
     - high
     - The mclk reset is stretched to at least 16 mclk cycles, so hclk always samples it and ends the transfer with ERROR.
     - bench ``mclk_reset`` (2-cycle pulses during waiting reads)
