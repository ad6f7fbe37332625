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
   * - SR-6
     - Requests to the space being shot down took bank lookup slots before the bank answered them cancelled. With half of the engines on that space, round-robin gave them half of the sweep frame's lookup slots, and the other spaces fell to 1.28 lookups a cycle against 2.0.
     - high
     - A port answers a new request of the blocked space cancelled itself, without a bank slot, from the block until the drain step.
     - bench ``sweep_blocked`` (half of the engines on the space shot down until ``inv_valid``)

Review of the replay queue restructure
--------------------------------------

The restructured replay queue (read, decide and write stages, doubly linked lists in two link tables) and the miss unit's registered handshake with the ports were reviewed against the requirements and the changed plan before their RTL was taken into the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RQ-1
     - Engine 3 holds s1 queued and s2, s3 faulted. The pop of s1 is decided, REPLAY makes s2 and s3 queued at the next edge, and a write stage that copied the queued count from the decision leaves it at 0, so two requests stay parked for ever. With the count decremented in place but set to the old length at REPLAY, it ends one too high and a stale head is replayed.
     - high
     - At a REPLAY edge every engine's queued count becomes its length as the write stage leaves it, less a slot appended there (which stays faulted behind the queued ones). A removal in the write stage wins over REPLAY. Length and queued change by one from the registers as they stand. A removal decided in the REPLAY cycle is dropped with its cancelled response.
     - bench ``replay_overlap`` (REPLAY at every offset around pops, appends and removals on lists of 1 to 3); model ``pipeline`` list invariants
   * - RQ-2
     - A port with one free credit presents a lookup in the first cycle of a miss-unit response and it is granted. A miss unit that sends in the next cycle on a credit count reported one cycle earlier overflows the port's response queue.
     - high
     - The port reports a credit only when one stays free after the lookup it presents in the same cycle (stated in the specification; the port already computed it so).
     - bench ``replay_overlap`` (one free credit and ``engN_rsp_ready`` held low while miss responses arrive); model ``pipeline`` credit invariant
   * - RQ-3
     - With a single response register sent from its second cycle, ``response_open`` in the first cycle cannot know whether the response will leave, so either a decision finds no register or every answered read takes 3 cycles and the scan of 256 slots breaks its 768-cycle bound.
     - high
     - The miss unit holds its responses in a two-entry queue. ``response_open`` means an entry will be free for the decision.
     - bench ``replay_overlap`` (sweep with every slot walking in the shot-down space and ports at one free credit); bench ``workload`` (``sweep_cycles``)
   * - RQ-4
     - With every slot walking, the drain's retry responses could take every cycle of the response register, so the scan and the fills never read.
     - medium
     - The drain loads an entry only in cycles that no fill or scan read claims and no decision takes (stated; this was already the rule).
     - bench ``replay_overlap`` (sweep with every slot walking under a stream of missing lookups)
   * - RQ-5
     - The fill check took the slot state at the read. A scan's stale mark still in the write stage was missed, so a fill for that slot answered its request a second time.
     - high
     - The state is read in the decide stage, after every earlier write.
     - bench ``replay_overlap`` (a fill returned right after the scan marks its slot stale: one cancelled response, DROP_COUNT + 1)
   * - RQ-6
     - If the port counted a miss-unit response only when its input register wrote the queue, a second response right behind the first to the same port would use the first one's credit.
     - medium
     - The port's next count takes the response in the cycle it is sent, and the miss unit sends nothing to a port in the cycle after it sent to that port.
     - bench ``replay_overlap`` (two responses back to back to one port at one free credit)
