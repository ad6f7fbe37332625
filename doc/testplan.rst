Test plan of tonlesap_mmu
=========================

The top-level testbench ``tonlesap_mmu_tb`` (``tb/tonlesap_mmu_tb.sv``) drives all 16 engine ports, the page walker, the invalidate bus, the AHB-Lite slave and the TAP of one ``tonlesap_mmu`` instance, and checks every response against the reference model in ``tb/ref_model.sv``. It was written from the interface page alone. Every run is one plusargs entry, and it passes when its last line is ``BENCH PASS``. A run can name several tests, separated by commas, which then follow one another in one simulation.

Clocks and environment
----------------------

mclk takes its period from ``+period_ns``. hclk runs at 2.5 ns and tck at 20 ns, and the three clocks start at offsets of 0.37 mclk periods, 0.913 ns and 3.131 ns, so their edges never coincide. ``scan_en`` is held at 0 in every run.

The bench samples the outputs of each domain at its rising edge and drives its inputs 0.2 periods later, so it never races the design, gated clocks included. The TAP inputs ``tms`` and ``tdi`` change 1 ns after the falling edge of ``tck``, and ``tdo`` is sampled at the rising edge.

Every run starts with all three resets asserted, and ``mrst_n`` is held low for 20 mclk cycles. No mclk output is judged, and no transfer is counted, before the fifth mclk edge of that reset, because gate-level runs start from random state and the unit's reset needs up to 4 cycles to act. Every run also passes from random and all-ones initial states in Verilator (``+verilator+rand+reset+2`` with seeds 11 to 13, and ``+verilator+rand+reset+1``).

The engine models share ``mrst_n`` with the unit. While it is low they present nothing and refuse responses, and after it rises they wait 4 cycles before they present again. A retry response is sent again with a fresh tag. The walker model takes walk requests, answers them after a latency drawn from a range, and drops every walk and unpresented fill when ``mrst_n`` falls or the BIST select is set. This includes a walk taken at the first edge that sees ``mrst_n`` low, which can happen because ``ptw_req_ready`` was driven before the reset.

Reference model
---------------

The page table is a hash of space, vpn and a per-space generation, with overrides for directed pages. A run changes a translation only ahead of a shootdown of its space, and it never lowers a permission. Replayable faults are made on chosen spaces or pages, and software clears them before it writes REPLAY.

We keep, for every space and vpn, the translations that the walker has given since the last shootdown of the space or the last mclk reset. This is the rule for ok responses in the interface page (Meeting on one resource, a request and a fill for one set).

Scoreboard rules
----------------

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - one response per request
     - every response has a tag that is outstanding on its own engine, and the drain at the end of every run finds no request unanswered
   * - ok response
     - ppn and perm equal a translation the walker gave for the request's space and vpn; a perm without the needed permission is allowed only if a walk for the request was seen
   * - fault response
     - the walker gave a fatal fault code for the page, and ppn and perm are zero
   * - cancelled response
     - a shootdown of the space was written and is not done
   * - shootdown step 1
     - a request accepted 9 or more mclk edges after the end of the write's data phase is answered cancelled and starts no walk
   * - shootdown step 4
     - no request of the space accepted up to 8 mclk edges after the end of the write's data phase is unanswered at ``inv_valid``, and a response of the space that leaves between ``inv_valid`` and done is cancelled
   * - walk requests
     - vpn, space and access equal those of an outstanding request, and the walk ID is not outstanding
   * - invalidate
     - ``inv_valid`` is high for exactly one cycle, with the space written and a sequence number that starts at 0 after an mclk reset
   * - valid/ready
     - if ``engN_rsp_valid`` or ``ptw_req_valid`` is high at an edge where its ready is low, it is high again at the next edge with the same data
   * - mclk reset
     - from the fifth edge after ``mrst_n`` falls (or the BIST select is set) until 16 edges after it rises, every ready, ``engN_rsp_valid``, ``ptw_req_valid``, ``ptw_fill_ready`` and ``inv_valid`` output is low
   * - hclk reset
     - ``ahb_irq`` is sampled low at every hclk edge of the reset from the third one after ``hresetn`` falls, which holds the value left by the second edge
   * - first transfer after an hclk reset
     - a transfer whose address phase is in the first hclk cycle after ``hresetn`` rises is answered normally (ID reads its value, SHOOTDOWN ends with ERROR because RELOAD is set)
   * - shootdown done
     - a shootdown is taken as done only when STATUS reads BUSY and RELOAD both clear, because BUSY has no meaning until it has been reloaded after an hclk reset
   * - interrupt status
     - FAULT and OVERFLOW are read and cleared in IRQ_STATUS only once 25 hclk edges have passed since the last fill, and ``ahb_irq`` is low at the first hclk edge after the clearing write
   * - AHB ERROR
     - an ERROR has its first cycle with ``ahb_hreadyout`` low, and a transfer never waits more than 400 hclk cycles
   * - unknowns
     - no control output is unknown once reset has acted
   * - ECC_COUNT
     - at the end of every run that wrote no ECC_INJECT, ECC_COUNT reads zero, so an entry stored with a wrong check code shows up as a corrected error

We allow 4 mclk edges after ``mrst_n`` falls before the outputs must be low, which covers the reset synchronizer and one register. In most runs the engines stop issuing requests to a space before its invalidate, and in ``+test=sweep_blocked`` they stop at the invalidate. A request they already present is held until it is taken.

Runs
----

The figures come from the first two runs. The sweep figures use the same definitions as the specification's shootdown limit (the count starts at the end of the SHOOTDOWN write's data phase and stops at the edge that samples ``inv_valid``).

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - interface rules
     - review findings
   * - ``+test=workload``
     - Each engine streams 64 consecutive pages of its own space until no walk is seen, then we count transfers over 4,000 cycles (``lookups_per_cycle``) and over 2,000 cycles with random pages in the same range (``lookups_per_cycle_random_banks``). Engines 8 to 15 then stream fresh pages, four of them in spaces with replayable faults, and engine 0's space is shot down while the others run (``sweep_cycles``, ``sweep_lookups_per_cycle``). Engine 0 then streams its pages again, and a REPLAY clears the parked requests.
     - Hit and miss, Fills, Shootdown, Meeting on one resource (banks)
     - DR-13
   * - ``+test=latency``
     - One hit per bank on four engines, alone (``hit_latency_cycles``, checked equal to 6). A read-only page is then written and executed, and each hit without the permission must walk. In all 1,024 sets, pages A and B are installed, A is hit and C is filled, so A must hit while B walks, and then the same with the ways swapped. A hit in the other way of set 0 (then set 1) is the last lookup of each bank before C, so an update of the wrong set shows. The sets go in groups of 32 so that the misses never use up the walk slots. A write to a read-only page of a set that also holds another page removes only the read-only entry, in every bank. Engines 3 and 4 finally hold ``engN_rsp_ready`` low most of the time.
     - Hit and miss, Ports (valid/ready)
     - second review case 4
   * - ``+test=mclk_reset``
     - ``mrst_n`` in mid-traffic with walks held by the walker, then a request on every port waiting for the first ready cycle. Counters read zero, and a stale fill and a fill for the wrong page are dropped and counted. A shootdown is cut by a reset (STATUS, ABORTED, MCLK_READY, ERROR on mclk reads and on SHOOTDOWN), and a new one is accepted with sequence number 0. Banks 1 to 3 sit idle while bank 0 runs, and after a reset their entries must walk. Six 2-cycle pulses hit waiting FAULT_COUNT reads. Last, pages 1 and 2 are installed in every set of every bank (ways 0 and 1), the unit is reset, page 3 is filled into every set, and then page 2 must walk everywhere. The reset leaves the SRAM words in place, so a fill into way 0 that also validated way 1 would bring back the old page 2.
     - Resets (mclk), Fills, Invalidate, Registers, Hit and miss
     - DR-6, DR-7, DR-9, second review cases 1, 3 and 5
   * - ``+test=hclk_tap_reset``
     - ``hresetn`` in mid-traffic with an ID read in the first cycle after it, then during a shootdown that waits for acknowledgments (SHOOTDOWN refused, BUSY reloaded within 8 hclk cycles, exactly one invalidate) and during a sweep. A waiting mclk read is cut by ``hresetn``. ``trst_n`` in the middle of a DR shift, then IDCODE, and ``trst_n`` with tck stopped while the BIST select holds the mclk logic.
     - Resets (hclk, TAP), Test access port
     - DR-4, DR-6, DR-8
   * - ``+test=registers,bist``, first part
     - Every register's reset value and read-back, wait states on mclk registers, every ERROR case (unmapped, read-only, size, unaligned) with no effect, IDLE and BUSY transfers, an INCR4 burst, and acknowledgments and fills that nothing waits for.
     - Registers, Shootdown step 5, Fills
     - DR-6
   * - ``+test=faults``
     - Replayable, fatal and good fills on one engine, FAULT interrupt, records read twice and popped. Four faults on one engine are replayed ahead of a new request, in fault order and under their old walk IDs. A second replayable fault parks again. A shootdown cancels a parked request and marks the head record. 258 fatal faults fill the buffer and set OVERFLOW. A shootdown then marks all 256 records cancelled, and each pop is followed by a new fault that takes the freed position while the buffer is full again. HEAD_CANCELLED is read for every record, the new ones included, so each of the 256 positions is checked after the wrap.
     - Fills, Replay, Fault record, Registers
     - DR-1
   * - ``+test=replay``
     - REPLAY while another request of the engine still walks, then its tag is reused. 64 parked requests are installed by other ports and replayed as hits while every port streams. REPLAY during a shootdown. Finally every engine parks 15 requests in two spaces taken in turn (240 slots), a shootdown removes the head, the middle entries and the tail of every list, and 7 new faults per engine take freed slots. The replay must walk each engine's survivors and new faults in exactly their fault order, each under the walk ID it was parked with. Single engines then park short lists in two spaces A and B in the orders ABABA, AAB, BAA, ABB, BBA and B, space B is shot down, two more faults in A follow, and the replay must again walk A's requests in fault order under their parked walk IDs. Then a REPLAY is written while the walker still holds the fill of a third request that will fault, and that fill is released at every offset from 0 to 15 mclk cycles after the write starts, so that in one of the trials the fill is checked in the cycle in which the command arrives. The two parked requests replay first, the third ends up parked (replayed by this write or not), and a second REPLAY completes it under its own walk ID. Last, engine 0 takes all 256 walk slots with the walker holding every fill, and on the idle unit its k-th miss must walk under walk ID k, the lowest free slot. The fills then park the 256 requests in two spaces taken in turn. The kept slots come in the order x, 255 - x, x + 1, 254 - x and so on, so every link that the shootdown rewrites points far from its own slot (in the first round x runs from 0 to 63, in the second from 64 to 127). The other space is shot down (128 cancelled), engine 1 installs the kept pages, and the REPLAY must answer all 128 kept requests with a hit and no walk. The first round starts the list with a kept entry and the second with a removed one. The second round and a third set of 256 misses must again find every slot free, each walking under the lowest free slot.
     - Replay, Meeting on one resource (replay, REPLAY during a shootdown), Hit and miss (walk slots)
     - DR-1, DR-2, DR-3
   * - ``+test=shootdown``
     - Two SHOOTDOWN writes on consecutive transfers (OKAY, then ERROR). A shootdown with misses and fills in flight, acknowledgments early, doubled and held back (BUSY and no DONE until the last one, DROP_COUNT counts 3). STATUS.LAST_SPACE keeps the space of the previous shootdown until done. A shootdown and a REPLAY under a miss load on every port. Sixteen shootdowns of four spaces that differ in every bit then have all 16 acknowledgments in one cycle, from the first cycle after ``inv_valid`` to the third, and then spread over those cycles, some with a REPLAY write of other data during the sweep: each must end with DONE and STATUS.LAST_SPACE equal to the space written, and no acknowledgment may be ignored. A shootdown cut by an mclk reset while it waits for its acknowledgments must leave LAST_SPACE at its own space with ABORTED and no DONE, and the next one starts again at sequence number 0.
     - Shootdown, Meeting on one resource (fill and shootdown, second shootdown)
     - DR-4, DR-13, second review case 2
   * - ``+test=cold_start``
     - All 16 ports miss at once while the walker holds ``ptw_req_ready`` low, and retries must appear. Two ports miss on one page and must walk separately. The walker then takes a walk in about 30% of cycles, at random. Finally sets 0 to 255 of all four banks miss at once (1,024 requests, 64 on each engine, each engine on one bank) with the walker always ready, and every accepted request must be answered within the miss bound below. Retries are sent again until all 1,024 are answered ok. The walker then holds every fill until all 256 walk slots are taken, and one more miss must be answered retry. It releases one fill at a time (walk IDs 0, 5, 63, 96, 97, 130, 200 and 255), and the next miss must walk under exactly the walk ID just freed, because no other slot is free.
     - Hit and miss (retry, walk slots), Meeting on one resource (two misses)
     - DR-5
   * - ``+test=registers,bist``, second part
     - IDCODE, instruction capture and BYPASS, then BIST_CONTROL set in mid-traffic, MCLK_READY low and mclk reads refused, BIST_STATUS done with no fail after 2,700 cycles, and traffic again. Pages from before the test must walk. The first part writes ECC_INJECT, so this run does not check that ECC_COUNT reads zero at its end.
     - Test access port, Resets (BIST)
     - DR-8
   * - ``+test=ecc,mixed``, first part
     - Single-bit injections are corrected on every hit with the latency unchanged and counted, and the injection disarms itself. A double-bit injection turns the hit into a walk and is counted. An injection followed by two fills in a row flips only the first entry, so a hit on it counts one corrected error and a hit on the second counts none. This is done for the bank pairs 0 and 1, 1 and 0, 2 and 3, 3 and 2, and 0 and 0. Single-bit injections in every bank under traffic. In four rounds, ECC_INJECT is armed, a shootdown of another space starts, and seven misses on one engine, three of them fatal, get their fills back to back during the sweep, so that good installs wait for the banks' fill slot while the following fills are checked. Only the first good page in walk order may count a corrected error on its hit, and every other page none. Finally both ways of one set are filled, once apart and once back to back, and both must hit without a walk, in every bank.
     - Registers (ECC_INJECT, ECC_COUNT), Hit and miss (two entries per set)
     -
   * - ``+test=ecc,mixed``, second part
     - Random pages shared by all ports, mixed access types, back-pressure on every response port and on the walker, replayable faults, a REPLAY and a shootdown after a remap.
     - Translation, Meeting on one resource
     - DR-1, DR-2
   * - ``+test=replay``, second part
     - After the first part, REPLAY against the replay queue's own operations, and the miss unit's responses at one free credit. Engines 4 to 9 park lists of 1, 2 and 3 requests, and the walker holds two more faulting fills for each. Engines 4 to 6 keep their response queues full, so the head that the first REPLAY issues waits in the port. A second REPLAY is written while their ``engN_rsp_ready`` rises and the last held fill parks behind the list, from 0 to 27 cycles after the write starts (the write ends 18 cycles after it starts). Every request must be answered once and every replay must walk in fault order under its parked walk ID. Only the last fault may wait for the final REPLAY. Engines 0 to 13 then park lists of one to three requests in spaces A and B (B, AB, BAB, BBA and so on), B is shot down, and a REPLAY is written 4 to 81 cycles after the SHOOTDOWN write, so that it lands along the whole scan of the 33 parked slots. B must be cancelled without a walk, A must replay in fault order, and nothing may stay parked. Engine 12 holds ``engN_rsp_ready`` low at one free credit while four fills (one fatal) and two hits arrive 0 to 7 cycles apart, and again while the scan cancels its four walks and its lookups of the blocked space arrive. Every response must arrive once ``engN_rsp_ready`` rises. A fill is released from 10 cycles before to 2 cycles after the scan's cancelled response for its slot, with six walking slots of another space ahead of it. Each trial must give exactly one cancelled response, DROP_COUNT must rise by one whenever the fill was taken after that response, and both outcomes must occur. Last, engine 0 holds all 256 walk slots in the space shot down while engines 1 to 15 stream misses that can only be retried and take a response in half of the cycles. The invalidate must come within 1,100 cycles of the write, all 256 walks are cancelled, and their 256 fills are dropped.
     - Replay, Shootdown (steps 2 and 4, sweep bound), Fills, Hit and miss (retry), Ports (valid/ready), Meeting on one resource (REPLAY during a shootdown, fill and shootdown)
     - RQ-1 to RQ-6
   * - ``+test=hclk_reset_shootdown``
     - A page of space 0x0000 is installed. In 32 trials a SHOOTDOWN write of 0xA5C3 is cut by ``hresetn``, which falls 0.05 to 2.35 ns after the edge that ends the address phase (on odd and even hclk edges, so at many mclk phases) and is sampled low by 4 to 6 hclk edges. The engines acknowledge within 8 cycles, and each trial waits until STATUS reads BUSY and RELOAD clear. A trial must give no invalidate, or exactly one of 0xA5C3 with DONE and LAST_SPACE 0xA5C3, and the page of space 0 must still hit without a walk.
     - Resets (hclk), Shootdown
     -
   * - ``+test=sweep_blocked``
     - The even engines stream 64 installed pages each of space 0x0110 and the odd engines 64 each of space 0x7710, with ``engN_rsp_ready`` high. After 200 cycles 0x7710 is shot down, and its engines keep sending until ``inv_valid``. Requests of 0x0110 accepted from the end of the write's data phase to ``inv_valid`` must reach 2.0 a cycle, and ``inv_valid`` must come within 1,100 cycles. As soon as STATUS shows the shootdown done, engine 1 sends lookups of the page of 0x7710 in set 255 of each bank, the last set that the sweep reaches, and each must be answered ok after a walk: a hit would return a translation that the shootdown removed. The same is repeated with the odd engines idle.
     - Shootdown (sweep bound, other spaces, done)
     - SR-6

Miss bound
----------

The interface gives no latency limit for a miss, so the burst in ``+test=cold_start`` uses a bound built from the limits it does give. A missing request waits at most for 256 walk requests ahead of it at one per cycle, the walker's latency (at most 40 cycles in that run), 256 fills ahead of its own at one per cycle, 64 responses ahead of it on its engine's port and the 8-cycle hit limit. So every accepted request must be answered within 256 + 40 + 256 + 64 + 8 = 624 mclk cycles. A retry response counts as the answer, and the request sent again is a new one. The bench checks the age of every unanswered request in every cycle of the burst, and on the first one over the bound it prints the request, the walks outstanding and the state of the walker ports.

Findings that the bench cannot observe
--------------------------------------

DR-10, DR-11, DR-12 and DR-14 concern the floorplan, routing, the power grid and placement density. They are covered by the flow's own checks and by sign-off, not by this bench. DR-9 is also covered by gate-level runs from random state, which repeat every run above.

Engine port clock gate
----------------------

One mutant of the sign-off run survives every bench run: the test enable of an engine port's clock gate held at 1, so that the port is clocked in every cycle. We show with a proof that this changes nothing the rest of the unit sees while ``scan_en`` is low. ``make prove-clock-gate`` (``tests/formal/``, SymbiYosys with k-induction over three mclk cycles, about 20 s) builds two copies of ``eng_port``, one behind the gate as written and one behind a gate held open, drives both with the same inputs and proves that their outputs are equal in every cycle after the first reset edge. The ``lookup`` payload is compared only while ``lookup_valid`` is high, since the request crossbar reads it only then.

Not every register behind the gate holds while the enable is low. The request buffer entry at the write pointer, ``replay_held`` and ``replay_slot_held``, the free entries of the response queue and ``present_bank`` load at every edge of an open gate, and each of them is written again before it is read. The proof therefore compares the outputs, with invariants that tie the live registers of the two copies together.

The proof assumes six things of the rest of the unit, which we take from the RTL and do not prove at the top level: reset is asserted at the first edge, a grant comes only while ``lookup_valid`` is high, bank responses and credit returns never outnumber the lookups granted, a miss response comes only with ``miss_rsp_credit``, no bank response arrives in the cycle in which the port's own cancelled response reaches its queue (a bank answers a grant exactly 4 cycles later), and ``port_rsp`` is zero while ``port_rsp_valid`` is low (the response crossbar merges by OR). It covers the request buffer depth of 2 that the top uses. ``make prove-clock-gate-fails`` runs the same proof on a copy of the port whose clock enable leaves out the miss response term and must find a counterexample from reset (it fails at the third cycle).

Shootdown done space
--------------------

A second mutant also survives every bench run: the load condition of ``shootdown_done_space`` in ``shootdown_seq`` inverted, so that the register loads ``block_space`` in every cycle of the acknowledgment wait except the last. Because no acknowledgment can be accepted in the first two cycles of the wait, the mutant always loads at least once. ``block_space`` holds from the start to the done, and both versions therefore hold the same space when ``shootdown_done`` is high. The mutant shows the new space from the second cycle of the wait on (and keeps it after a reset that aborts the wait), but the register bridge reads the done space only with ``shootdown_done``, and an abort sets STATUS.LAST_SPACE from the space written. ``make prove-done-space`` (``tests/formal/``, about 2 s) proves by k-induction on the sequencer and a copy with the inverted condition, driven by the same free inputs, that their outputs are equal in every cycle after the first reset edge. ``shootdown_done_space`` is compared while ``shootdown_done`` is high and ``block_space``, which has no reset, while ``block_valid`` is high. ``make prove-done-space-fails`` runs the proof on a copy that loads ``shootdown_space`` instead and must find a counterexample from reset (it fails at step 18).

Shootdown space multicycle path
-------------------------------

The constraints give the paths from ``u_shootdown_seq.block_space`` to the registers of the replay queue and the fault buffer two mclk cycles, because those modules compare the space only in their shootdown scans. ``make prove-block-space`` (``tests/formal/``, about 65 s) proves this on the sequencer, the replay queue and the fault buffer connected as in the top, with every other input free and the SRAMs' read data free. By k-induction, whenever ``block_space`` has changed at the last edge, neither ``decide_scan`` nor ``scan_decide`` is high, so no register takes the new value at that edge. Five invariants make the induction go through, and each is proved too. They say that ``sweep_start`` and both active scans occur only in the sweep step, and that each scan's done flag implies that the scan has stopped. A second proof shows that with ``decide_scan`` (or ``scan_decide``) held at 0, a different ``block_space`` changes no next state and no output of either module, from any state.

The proof takes reset as asserted at the first edge and free afterwards. It does not cover the banks and the miss unit, which compare ``block_space`` together with ``block_valid`` in the cycle after it is loaded, so their paths keep one cycle. ``make prove-block-space-fails`` runs both proofs on broken copies (a sequencer that loads the space while busy, and a replay queue whose stale check is not gated) and must see both fail.

Sweep frame clock gate
----------------------

Each bank steps its sweep frame on its gated clock, while the miss unit releases an install in the fill slot of its own copy of the frame on the free clock. If the two copies drifted apart, an install could be lost or written twice, so the bank's gate must be open in every cycle in which the frame can change. ``make prove-sweep-frame`` (``tests/formal/``, k-induction over three mclk cycles, under 1 s) builds one ``sweep_frame`` behind ``clock_gate`` with the enable formed as in ``tlb_bank`` and one on the free clock, and proves that ``sweep_active``, ``sweep_slot``, ``fill_slot`` and ``sweep_set`` are equal in every cycle after the first reset edge. Both copies share free reset and ``sweep_start`` inputs, reset is asserted at the first edge, ``scan_en`` is low, and a free input stands for the other terms of the bank's enable. ``make prove-sweep-frame-fails`` runs the proof on a copy whose enable leaves out ``sweep_active`` and must find a counterexample from reset (it fails at step 5, where the gated frame misses the first edge after the start).

Survivors without a proof
-------------------------

Four more mutants of the current draw survive every bench run, and we have no proof for any of them. We list them with the reason we believe they change nothing at the ports. The last two came with the restructured replay queue (draw of commit bdbab49, run mutants_rq).

The first inverts bit 2 of ``sweep_set`` in ``sweep_frame``, in every copy of the frame at once. The counter then steps through each group of eight sets in another order (4, 1, 6, 3, 0, 5, 2, 7, then 12, 9 and so on) and still reads every set exactly once, ending on set 255 after 256 sweep slots. A sweep clears only entries of the blocked space, and every lookup of that space is answered cancelled while it runs, so the order within a sweep is not seen at the ports. The sign-off command's own proof did not settle it in its time.

The second sets the reset value of a ``block_valid`` copy to 1. The copy then reads 1 only while reset is asserted, and its readers (a bank's read stage and the miss unit's held miss and fill check) are in reset in those cycles, with their valid flags low. From the first cycle after reset the copy follows the sequencer's flag as before.

The third holds ``!list_empty`` at 1 in the ``prev_link`` write of an append, so that a slot appended to an empty list also gets ``prev_link`` set to the old tail. That slot is then the head of its list, and a head's ``prev_link`` is never read: a removal of the head takes the new head from ``next_link`` and, if the slot is also the tail, leaves a list of length zero, whose head and tail are not read again. A slot stays the head until it leaves the list, since appends go to the tail, so the extra write is never used.

The fourth sets the reset value of ``write_head_valid`` to 1. The write stage then writes a head during reset and in the first cycle after it, but every list has length zero then, so the head is not read before an append to the empty list writes it again. No decision can be in the decide stage in that first cycle, since the read stage's flags are reset, so the forwarded head is not used either.
