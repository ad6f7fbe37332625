tonlesap_mmu specification
==========================

tonlesap_mmu is the shared second-level TLB and shootdown unit of one group of 16 engines in a datacenter GPU. The GPU carries eight of them. Each takes first-level TLB misses from 16 engine ports, looks them up in a 2,048-entry TLB held in four banks, sends the misses to the page walker outside, parks requests whose walk faulted until software replays them, and runs address-space shootdowns, which the driver issues to all eight units at once. It is built in ASAP7 at 1.0 GHz as one flat hardened level of about 140,000 instances (planned at 50,000, see Floorplan and sizes) and ten 256x128 SRAMs.

What the engines, the walker and software see is stated in the interface page (doc/interface.rst), with every field and register. This page explains how the unit is built.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - bist
     - shift
     - domain
   * - mclk
     - ``mclk``
     - 1.0 ns
     - 1.0 ns
     - 10 ns
     - everything but the AHB slave and the TAP
   * - hclk
     - ``hclk``
     - 2.5 ns
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and its registers
   * - tck
     - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - TAP controller and its data registers

mclk is one eighth of the 8.0 Gb/s HBM3E pin rate of the memory side. The three clocks are asynchronous to each other in every mode. Uncertainty is 30 ps for setup on mclk, 75 ps on hclk and tck, and 8 ps for hold on every clock. Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV.

Every mclk and hclk flip-flop has a synchronous reset or none, because the ASAP7 scan flop has no asynchronous reset. Each raw reset goes through a two-stage synchronizer (``sync_2ff``) in its own domain. In mclk, ``mclk_reset_ctrl`` then stretches the reset to at least 16 cycles and holds it while the BIST select is set. The stretch is there so that hclk, at 2.5 ns, always samples an mclk reset, even from the shortest allowed pulse on ``mrst_n`` (4 mclk cycles low). The stretched reset is held in one register for each unit (each engine port and bank has its own). The copies share their inputs, so every unit leaves reset in the same cycle, and each copy is placed beside the logic it resets. Every clock gate opens while its domain is in reset, so gated flops take the reset too. The TAP alone uses flops with an asynchronous reset on ``trst_n``, so that it is reset with ``tck`` stopped, and it stays off the scan chains.

Each domain's reset reaches the others through ``sync_2ff``, and each crossing handles the other side's reset explicitly. The outcome at the ports is in the interface page under Resets.

Modes are ``func``, ``shift`` and ``bist``, each with its own SDC in ``constraints/``. In ``func``, ``scan_en`` is 0 and the BIST select is 0. In ``shift``, ``scan_en`` is 1 and mclk and hclk run at 100 MHz from their ports. In ``bist``, the BIST controller drives all ten SRAMs at speed on mclk.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - engine port
     - ``eng_port`` (x16)
     - mclk
     - request buffer of ``REQ_BUFFER_DEPTH`` entries, replay register, response queue of 4 entries with two write ports and credits, clock gate
   * - request crossbar
     - ``req_xbar``
     - mclk
     - one 16-way round-robin arbiter per bank, the selected request registered in two 8:1 halves at the north and south mouths of the bank channel
   * - TLB bank
     - ``tlb_bank`` (x4)
     - mclk
     - two SRAM ways, valid bits (2 x 256) and replacement bits (256) in flip-flops, SEC-DED check and correct, tag compare, sweep frame, miss queue of 4, clock gate
   * - response crossbar
     - ``rsp_xbar``
     - mclk
     - per-port selection among the four banks
   * - miss and fill unit
     - ``miss_unit``
     - mclk
     - round-robin drain of the miss queues, slot allocation, walk requests, fill check and write, responses from the miss path
   * - replay queue
     - ``replay_queue``
     - mclk
     - one SRAM of 256 parked requests, slot states and per-engine lists in flip-flops, SRAM port arbiter
   * - fault buffer
     - ``fault_buffer``
     - mclk
     - one SRAM of 256 fault records, put and get pointers, overflow flag, cancelled flags
   * - shootdown sequencer
     - ``shootdown_seq``
     - mclk
     - block, drain, sweep, scan, wait, invalidate, acknowledgments, done
   * - register bridge
     - ``reg_bridge``
     - mclk
     - mclk end of the AHB commands and reads, counters
   * - AHB slave
     - ``ahb_regs``
     - hclk
     - registers, interrupt, hclk end of the commands
   * - reset control
     - ``mclk_reset_ctrl``
     - mclk
     - reset synchronizer, stretch and BIST hold
   * - memory BIST
     - ``mbist``
     - mclk
     - March C- on all ten SRAMs in parallel
   * - TAP
     - ``tap_ctrl``
     - tck
     - IEEE 1149.1 controller, IDCODE, BYPASS, BIST control and status
   * - wrappers
     - ``sram_256x128``, ``clock_gate``, ``sync_2ff``
     -
     - the only places that name kit cells or macros

Request path and bank pipeline
------------------------------

The bank of a request is ``vpn[1:0]`` and its set is ``vpn[9:2]``, so a stream of consecutive pages visits the four banks in turn. Each bank is a fixed pipeline of the same length, so a port whose requests are granted one a cycle never receives two bank responses in one cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - port
     - request accepted into the port's buffer
   * - 1
     - arbitrate
     - per-bank grant, request selected and registered at the channel mouth (north or south half)
   * - 2
     - address
     - halves merged, SRAM address and chip enable for both ways
   * - 3
     - read
     - SRAM data out (218 ps typical), syndromes registered, valid bits of the set read, space checked against the blocked space
   * - 4
     - compare
     - correct, compare vpn tag and space, check permission, pick the way, outcome and valid and replacement changes registered
   * - 5
     - return
     - response crossbar, registered into the port's response queue
   * - 6
     - output
     - ``engN_rsp_valid`` high from the queue's count flop

A hit therefore reaches the engine 6 cycles after acceptance, against the limit of 8. The two spare cycles are kept for repeater stages on the crossbars, if placement shows that they are needed.

A port presents one request a cycle: its replay register when full, else the oldest entry of its buffer. It presents only while it holds a response credit. The port's response queue has 4 entries. A credit is taken when a bank grants the port's request, and before the miss unit writes a response. A granted request that leaves the bank without a response (a miss) returns its credit through the response crossbar. So a response never waits inside a bank, and the miss unit's responses wait in its own two-entry queue until the port has a credit. While that queue holds a response for a port, the port presents no lookup, so the response takes the next free credit. Without that, a port that kept one credit busy with lookups could hold the queue, and with it every fill, for ever.

During a shootdown, from the block until the drain step, a port answers a new request of the blocked space itself. Instead of presenting it, the port takes a credit, pops the request and writes a cancelled response into its queue 4 cycles later, in the cycle in which a bank's response to a grant would arrive. That cycle has no bank response for the port, since it had no grant. Such requests then take no bank slot, and the other spaces keep the slots of the sweep frame. The port compares the head of its buffer against its own registered copy of ``block_space`` and of the sequencer's port block flag, one cycle late. The flag falls when the drain step starts, at least 5 cycles before the banks unblock, so a port never cancels a request that a bank would have looked up. Replays still go to their bank, which releases their slot.

Each bank's arbiter grants once a cycle among the ports whose presented request maps to the bank, in round-robin order starting after the last port granted. The grant goes back to the port in the same cycle, so a bank takes back-to-back requests from different ports. A port whose request waits blocks its later requests (head-of-line blocking). With the bank of each request drawn at random, a cycle model of the 16 ports and 4 banks gives about 3.6 lookups a cycle. With streams of consecutive pages it gives 4.0, which is the workload of the throughput figure.

A bank's slot in a cycle goes to a waiting fill, else to the arbiter's winner. During a sweep each bank runs a fixed 8-cycle frame of 3 sweep slots, 4 lookup slots and one fill slot, which serves a lookup when no fill waits. A fill that finds no slot is held in the miss unit, which then holds ``ptw_fill_ready`` low. Every bank runs the frame from the same ``sweep_start``, and the miss unit steps a copy of it (``sweep_frame``) on the free clock, so it knows each cycle's fill slot without a wire from the banks.

At compare, in order of precedence:

1. The request's space is blocked by a shootdown: cancelled response.
2. Uncorrectable error on a way: that way's valid bit is cleared and the way counts as a miss.
3. A valid way matches vpn tag and space, with the permission the access needs: ok response, replacement bit updated. Way 0 wins if both match.
4. A valid way matches but lacks the permission: every matching way's valid bit is cleared, and the request is a miss.
5. Miss: the request enters the bank's miss queue and its credit returns, or, with the queue full, a retry response.

A replayed request that ends at compare with a response frees its slot in the replay queue. The release is registered at the queue, so the slot is free from the second edge after compare.

The valid and replacement bits are written at the end of the cycle after the decision, from registers, so that no compare result drives the 768 bit enables directly. Compare registers its clears and its replacement update, and a fill's address stage registers its valid bit and replacement bit. Every reader forwards these registered changes, and a fill's set wins over a clear of the same way at the same edge. A lookup therefore sees every change decided before its own compare. Lookups and sweeps read the valid bits in the read stage, one cycle after the SRAM read, so a fill written in the address stage ahead of them is already in the bits. A fill's victim is read from the valid and replacement bits in the cycle the fill is taken, and the address stage forwards the changes of the next edge. It does not see a clear decided at compare in its own cycle, so it can replace the way that the replacement bit names while the other way is being cleared. The blocked-space check of a lookup is made in the read stage, so at compare a lookup follows the block as it stood one cycle earlier.

Entries and SEC-DED
-------------------

A bank word holds one entry: vpn tag (``vpn[44:10]``, 35 bits), space, ppn and perm, 81 bits in all, zero-padded to 120 data bits, with 8 check bits. The check bits are an extended Hamming code: seven bits over the 127-bit Hamming codeword and one over all. That corrects one flipped bit and detects two. Valid bits and replacement bits live in flip-flops, so a sweep reads each set once and clears matches without writing the SRAM.

The victim of a fill is the first invalid way of the set, else the way that the set's replacement bit names. A hit or a fill points the bit at the other way.

Miss, fill and replay
---------------------

The miss unit drains the four bank miss queues round-robin, one miss a cycle, into a holding queue of two misses. It pops a miss queue whenever the holding queue has room at the start of the cycle, so the pop never waits for the outcome of the miss ahead of it. A miss for a blocked space is answered cancelled. A new miss takes the lowest free slot of 256 (state walking), writes its request and engine into the slot's SRAM word, and sends a walk request with the slot as walk ID. With no free slot it is answered retry. A replayed miss keeps its slot and walks again under the same walk ID. Walk requests wait in a two-entry queue for ``ptw_req_ready``, and the miss unit stops draining while that queue is full.

Slot states are free, walking, stale, faulted, queued and replaying, where queued is a faulted slot that a REPLAY write has released but that has not yet been issued. The SRAM word of a slot is written once, when it is allocated. States and each engine's list of faulted and queued slots are flip-flops, arranged as described under Replay queue structure below.

A fill first reads its slot's word. The slot's state is read in the next cycle, the decide stage of the replay queue (see Replay queue structure), so the check sees every state change written before it. It is accepted when the slot is walking or stale and the fill's space and vpn equal the word's, and dropped and counted otherwise.

.. list-table::
   :header-rows: 1

   * - slot state, fill
     - outcome
   * - stale, any
     - dropped and counted, slot freed
   * - walking, space blocked
     - cancelled response, slot freed, nothing installed
   * - walking, fault code 0
     - entry installed in bank ``vpn[1:0]``, ok response, slot freed
   * - walking, fault code 1 to 7
     - fault record (or the overflow flag), slot faulted and appended to its engine's list
   * - walking, fault code 8 to 15
     - fault record (or the overflow flag), fault response, slot freed

A write to REPLAY moves every faulted slot to replaying. Each engine's list is issued head first into that engine's port replay register, one slot a cycle over all engines, each word read from the SRAM.

The replay-queue SRAM has one port, shared by fill reads, allocation writes, replay reads and shootdown scan reads. A fill read and a scan read both claim an entry of the miss unit's response queue for the cycle after the read, their decision cycle, so they can only be granted in a cycle in which the queue is open. We call such a cycle a read opportunity. While the scan has a slot to read, it takes every read opportunity that a waiting fill is not given. A counter of scan reads is cleared at sweep start and by every fill read, and a waiting fill wins once it reaches two, so it gets at least one opportunity in three. A waiting fill also wins every read opportunity while the scan is ahead of a schedule of three cycles a slot by at least two cycles. We call three times the number of slots passed, less the cycles since sweep start, the scan's lead, with the cycle after sweep start as cycle 0, and the fill wins while the lead is 2 or more. The scan passes a slot that needs no read in one cycle, so it is usually ahead. Such a fill costs the scan two cycles and leaves it no later than the schedule, and from there the share alone keeps it within three cycles a slot, so the bound below still holds. Allocation writes and replay reads need no response entry, so they take the cycles left over, which include every decision cycle. Outside a scan the order is a fill read, an allocation write, then a replay read, and a waiting replay read is given one cycle in three, in which fills and allocations wait. During a scan that cycle holds only allocations, so the replay read takes the first cycle that neither the scan nor a fill takes. With plain priority either side can starve the other. Fills at one a cycle would keep the scan out for ever (the pipeline model found that trace), and a scan that took every cycle the fills could use would hold the walker for most of a shootdown.

A scan read and its decision take two cycles, and a fill read takes two more after every two scan reads. So the 256 scan reads end by cycle 766 after sweep start, within 768 cycles, while the engines take their responses. A waiting fill is passed over by at most two scan reads, so it gets at least one read opportunity in three, which is one read every six cycles. A good fill can be read in the cycle in which the bank takes the install ahead of it, so outside a scan good fills run at one every two cycles. A fill with a fault code never installs, so it is read without waiting for the install register, which during a sweep empties only in the banks' fill slot, one cycle in eight.

Replay queue structure
----------------------

The queue keeps a 3-bit state for each of the 256 slots and a doubly linked list for each engine. Each list has a head, a tail, a length and a count of queued slots, and the links are two tables of 256 entries, ``next_link`` and ``prev_link``, indexed by slot. Queued slots lead each list, and faulted slots follow them in the order in which they faulted. A slot leaves the middle of a list by its own two links, so no operation searches the slots.

No slot is reached from a wide comparison or from a value computed in the same cycle. Every write to a slot's state or links goes through an 8-to-256 decoder (two 4-to-16 predecoders) driven from registers, and every read of a slot's state or links goes through the same kind of decoder from a registered slot index. Each table is written at most once a cycle.

A read on the SRAM port is followed by two stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - read
     - SRAM read granted; the read's kind (fill, scan, replay) and slot are registered
   * - decide
     - the slot is decoded; its state and both links are read; with the SRAM word the outcome is decided (fill check, stale, cancel and removal, pop); the outcome is registered as one list operation with its slot, engine and link values
   * - write
     - the slot's new state is written; ``next_link`` and ``prev_link`` are each written at one index; the engine's head, tail, length and queued count are updated

The operations and their writes are:

.. list-table::
   :header-rows: 1

   * - operation
     - writes
   * - append slot s to engine e (fill with a replayable fault)
     - state of s faulted; if the list is not empty, ``next_link[tail]`` = s and ``prev_link[s]`` = tail, else head = s; tail = s; length + 1
   * - pop the head s of engine e (replay)
     - state of s replaying; head = ``next_link[s]``; length - 1; queued - 1
   * - remove slot s from engine e (scan of a faulted slot of the blocked space)
     - state of s free; if s is the head, head = ``next_link[s]``, else ``next_link[prev_link[s]]`` = ``next_link[s]``; if s is the tail, tail = ``prev_link[s]``, else ``prev_link[next_link[s]]`` = ``prev_link[s]``; length - 1
   * - free, stale
     - state only

Fill and scan reads claim the miss unit's response queue, so their decisions are at least two cycles apart, and a decide stage overlaps the write stage of the operation ahead of it only when one of the two reads is a replay read. The decide stage then takes the pending writes of the write stage into account: a link that the write stage changes is taken from it, and so are the head, tail, length and queued count of its engine. A replay read for an engine is not granted while an earlier replay read of the same engine is in the decide or write stage, so two pops of one list never overlap. An append in the decide stage can meet a pop in the write stage that empties the list, and the forwarded length of zero makes it the list's first slot.

Events from outside the queue change states one cycle after they happen, through decoders of registered slot indices. An allocation marks its slot walking at the edge after the grant, and the free-slot search skips that slot meanwhile. A rewalk or a cancel from the miss unit and a release from a bank are registered at the queue first, so a replaying slot becomes walking or free one cycle later than the event. A REPLAY write moves every faulted slot to queued at its own edge, and each engine's queued count becomes its length as the write stage leaves it at that edge, less a slot that the write stage appends there. Such a slot stays faulted behind the queued ones, so the list stays queued first. A removal in the write stage at that edge still frees its slot. The write stage changes length and queued by one from the registers as they stand at its edge, never by values copied in the decide stage. A removal that is decided in the same cycle as a REPLAY write is dropped together with its cancelled response, so the slot is queued and replayed instead, and its lookup is then answered cancelled at the bank because its space is blocked.

A pop in the decide stage reads the head slot's ``next_link`` through the decoder, so a replay read costs one SRAM cycle and the issue rate stays at one replay a cycle over all engines.

The miss unit's response queue and the ports
--------------------------------------------

The miss unit sits at the west end and the engine ports along the north and south edges, so the handshake between the unit's responses and a port's credit is registered at both ends. A port's ``miss_rsp_credit`` is registered at the port from its next credit count and again at the miss unit, and ``miss_rsp_waiting`` goes from the miss unit's registers to the port's registered lookup presentation. The port reports a credit only when one stays free after the lookup that it presents in the same cycle, and its next count takes a miss-unit response in the cycle in which the response is sent. The miss unit holds its responses in a queue of two entries, sent in order. A response is sent only from its second cycle in the queue, and not in the cycle after a response to the same port. By its second cycle the port has seen ``miss_rsp_waiting`` for a cycle and presents no lookup, so a credit that the port reported one cycle earlier is still free. In the cycle after a response to the same port, that report is from before the response and may count the credit it took. The second entry lets a fill or scan decision load while the response ahead of it waits out its first cycle, so good fills still run at one every two cycles. The miss unit's ``response_open``, which gates every fill and scan read, then depends only on registers inside the miss unit. The drain's own responses (retry, and cancelled for a blocked space) load an entry only in cycles that no fill or scan read claims and no decision takes, so they never take a read opportunity from the scan or a fill.

Shootdown
---------

A write of a space ID to SHOOTDOWN starts a shootdown. The busy state lives in hclk: an accepted write sets it, and only the sequencer's done, returned on the same handshake with the space ID that finished, or an mclk reset clears it. A write while busy gets an ERROR decided in hclk, without waiting on mclk. The sequencer works in this order:

1. Block the space. From here every lookup, replay or fill for the space ends with a cancelled response, and no walk starts for it.
2. Wait 8 cycles for the bank pipelines, and for the miss unit to finish what it held when the block rose, so that no lookup for the space is between compare and the replay queue.
3. Sweep all 256 sets in the four banks at once, clearing valid bits of the space's entries. In parallel, scan the replay queue and the fault buffer. A faulted slot of the space is answered cancelled, leaves its engine's list and is freed. A walking slot of the space becomes stale and is answered cancelled now. It is freed when its fill returns and is dropped. A replaying slot is left alone, since its lookup will be cancelled. A fault record of the space is marked cancelled. A record that still waits for its SRAM write is skipped, because it was made during the block and so cannot be of the space.
4. Wait until every response that was in a port's response queue when this step began has left.
5. Send the invalidate on ``inv_data`` with ``inv_valid`` for one cycle.
6. Collect one ``inv_ack`` pulse from each of the 16 engines. Other pulses are ignored and counted. The pulses arrive late in the cycle, so they are registered first and counted one cycle after they arrive.
7. Unblock the space, and return done with the space to hclk, which clears busy, sets DONE and raises ``ahb_irq`` if enabled.

At 3 sweep reads in every 8 cycles, 256 sets take 683 cycles, plus about 10 for the pipeline and the drain. The scans run at the same time and take at most 768 cycles, so step 3 ends within about 780 cycles, against the 1,100 allowed from the write to the invalidate. Lookups to other spaces keep at least 4 slots in 8 in every bank, two a cycle over the four banks, because the ports answer the blocked space's own requests without a bank slot.

An mclk reset or BIST aborts a running shootdown. The hclk side sees the mclk reset through ``sync_2ff``, clears busy and sets ABORTED, and software writes the shootdown again. An hclk reset leaves a running shootdown to finish, and busy is reloaded from the mclk side's level before SHOOTDOWN accepts writes again. A start request that hclk has already raised stays up, with its space held, until mclk acknowledges it, because mclk's synchronizer may already have seen it. The shootdown is then carried out once, of the space written.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - use
     - organisation
   * - ``gen_bank[B].u_bank.u_way0``, ``u_way1`` (8)
     - TLB entries
     - 256 sets, one 128-bit word per entry, 120 data and 8 check bits
   * - ``u_replay_queue.u_store`` (1)
     - parked requests
     - 256 words: request and engine, written once at allocation
   * - ``u_fault_buffer.u_store`` (1)
     - fault records
     - 256 words: space, vpn, access, engine, fault code, tag

Each is ``fakeram_256x128`` (16.72 x 84 um, pins on one long edge on M4, clock to output 218 ps, setup and hold 50 ps, typical view only) behind ``sram_256x128``. The wrapper holds the BIST multiplexer and a comparator with a sticky fail flag, so BIST sends the same address, write and a one-bit data background to all ten SRAMs and gets back one fail bit from each, not 1,280 read-data wires. Every timing figure that rests on this SRAM view is an estimate.

Floorplan and sizes
-------------------

The die is a 2:1 rectangle sized for 48% starting utilization, capped at the die area goal of 69,100 um2: 371.52 x 185.76 um (69,014 um2) with the RTL of commit 4700d3a in run r28, around a core of 367.20 x 181.44 um. The ten SRAMs stand upright in one row across the middle, each bank a mirrored pair whose pins face a 20 um channel that holds the bank's pipeline, with the replay queue and fault buffer as a pair at the west end. Engines 0 to 7 enter on the north edge and 8 to 15 on the south edge, the walker and invalidate bus on the west and the AHB slave, scan and TAP on the east. The thermal-sensor keep-out, 20 x 20 um, sits in the north band 35 um east of the die centre. The derivation of every size, the pin plan, the power grid and the bump map are in the floorplan page (doc/floorplan.rst).

``REQ_BUFFER_DEPTH`` is 2. Depth 1 would save about 4,500 instances (3%) but leaves the workload at 3.960 lookups a cycle against the limit of 3.95, so we keep 2.

The planned size of about 50,000 instances was an estimate, and the design is close to three times that. After the replay queue was restructured (commit bdbab49) the flat synthesis of run r18 gives 137,391 instances, 21,838 of them registers. ``make unit-count`` repeats the synthesis with the hierarchy kept and counts each unit's cells. Its total is 144,522, a few percent above the flat one, because the flat synthesis optimizes across unit boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - share
   * - tlb_bank
     - 4
     - 50,972
     - 35%
   * - replay_queue
     - 1
     - 36,103
     - 25%
   * - eng_port
     - 16
     - 34,944
     - 24%
   * - req_xbar
     - 1
     - 6,252
     - 4%
   * - miss_unit
     - 1
     - 4,547
     - 3%
   * - sram_256x128 (BIST multiplexers)
     - 10
     - 3,200
     - 2%
   * - fault_buffer
     - 1
     - 2,800
     - 2%
   * - rsp_xbar
     - 1
     - 1,921
     - 1%
   * - the rest (registers, AHB slave, shootdown, TAP, BIST, resets, synchronizers, clock gates)
     - 
     - 3,783
     - 3%

Registers decide most of it. A bank holds 1,746 of them (512 valid bits, 256 replacement bits, the pipeline registers of a 72-bit request through five stages and its miss queue), and each of its 128-bit words goes through SEC-DED syndrome, correction and a tag compare in both ways. The replay queue holds 5,694 registers (768 state bits, the two link tables of 2,048 bits each, and the per-engine heads, tails and counts), and ASAP7 has no flip-flop with an enable, so every table bit also carries a multiplexer. A port holds 409 registers for its two-entry request buffer, replay register and four-entry response queue. A trial synthesis with ABC's area script gave about the same count as the flow's script (142,614 against 137,322 cells, run r08), so the count follows from the function and not from the mapping. We keep the function and plan with these figures: about 140,000 instances after synthesis and 150,000 after placement, scan and repair.


RTL freeze
----------

The RTL was first frozen at commit f532afc, the last change that the first full pass (run r04) called for: the AHB slave's data-phase flops take the synchronized hclk reset, so that no control output is unknown after reset in a four-state simulation of the netlist. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

The replay queue was then restructured (commit bdbab49, reviewed as RQ-1 to RQ-6 in the design review page), and the RTL is frozen again at commit bc18bf1, which takes on the causes that global route named on the first run of the new queue (run r18). Its die at 48% starting utilization is 369.36 x 184.68 um, 68,213 um2 (run r19's floorplan). The changes since the first freeze are these, and each keeps the behaviour at the ports as the interface page specifies:

.. list-table::
   :header-rows: 1

   * - commits
     - change
     - reason
   * - 0ea4dc9, 11eb738
     - a reset register for each unit; in the replay queue a scan index copy for each group of 32 slots, the scanned slot's link, the predecessor search and the rewalk match registered with the read
     - sign-off STA on the routed run r08: -285.4 ps at SS, most failing endpoints starting at the replay queue's decide_onehot, the reset, rewalk_seen_slot, pop_seen and scan_index
   * - 56928c6
     - a block flag register for each bank and the miss unit; the miss unit's copy of the sweep frame; slot releases registered at the queue; the free-slot search of the two lowest free slots
     - global route of run r12: -297.7 ps, failing endpoints starting at frame_position, slot_release, block_valid and free_slot
   * - 7286086
     - the banks register each response's port one-hot and a fill's whole codeword
     - global route of run r12: failing endpoints starting at bank_rsp_port and fill_flip_held
   * - 6d240cb, and fa177d5
     - a flag for each engine whether its queued count is zero; the replay arbiter's busy flags and each port's miss-unit credit registered from their next values
     - after the tree and at global route in run r13: failing endpoints starting at the queued counts, replay_out_valid and the ports' lookup_valid and free_credits (through the miss unit's response_open)
   * - bdbab49
     - the replay queue in read, decide and write stages with doubly linked lists in two link tables, reached only through decoders of registered slots; allocation, rewalk, cancel and releases applied a cycle late; the miss unit's two-entry response queue, sent from a response's second cycle on credits registered at both ends (a released, cancelled or rewalked slot changes one cycle later, and a miss-unit response leaves at least one cycle later)
     - the architecture revision: most routed setup misses of r08 and of r12 to r15 started at registers that feed every slot, and one path crossed the die three times in a cycle
   * - bc18bf1
     - the fill codeword formed in the miss unit's install register; a copy of the fill's set for each bank; the decide stage's slot registered as two predecoded halves; valids between mclk units no longer gated by reset
     - global route of run r18: failing endpoints starting at fill_vpn, fill_flip, decide_slot and the reset copies

Test
----

Full scan in 24 chains, none mixing clocks, swapped and stitched by the project's own odb scripts. The TAP and its registers stay off the chains. Clock gates take ``scan_en`` as test enable. Memory BIST runs March C- at speed and reports pass and fail for each SRAM through the TAP. The BIST select reaches mclk through ``sync_2ff``, holds the functional mclk logic in reset while it is set, and is released only after it is cleared.

Unit connections
----------------

The mclk units share the clock, and each takes its own copy of the stretched reset ``mclk_reset`` (active high, synchronous). All buses below are in mclk and use the types of ``tonlesap_pkg``.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - rule
   * - eng_port, req_xbar
     - ``lookup_valid``, ``lookup`` (request), ``lookup_replay``, ``lookup_slot``; back ``lookup_grant``
     - grant in the same cycle, at most one a port
   * - req_xbar, tlb_bank
     - ``bank_lookup_valid``, ``bank_lookup``, ``bank_lookup_port``, ``bank_lookup_replay``, ``bank_lookup_slot``; back ``bank_accept``
     - registered at the channel mouths; ``bank_accept`` is high when the bank's slot this cycle is a lookup slot
   * - tlb_bank, rsp_xbar
     - ``bank_rsp_ports`` (one-hot, its port), ``bank_rsp_has_data``, ``bank_rsp``
     - registered at compare; without data it returns a credit
   * - rsp_xbar, eng_port
     - ``port_rsp_valid``, ``port_rsp``, ``port_credit_return``
     - registered at the port
   * - tlb_bank, replay_queue
     - ``slot_release_valid``, ``slot_release``
     - a replayed request answered at compare, up to four a cycle, registered at the queue
   * - tlb_bank, miss_unit
     - ``miss_valid``, ``miss`` (request, port, replay, slot); back ``miss_ready``
     - miss queue head
   * - miss_unit, tlb_bank
     - ``fill_valid`` (one-hot), ``fill_set`` (a copy for each bank), ``fill_word`` (the 128-bit codeword with any injected flips)
     - one fill at a time, taken in the frame's fill slot; the bank's set and word registers take the wires directly
   * - miss_unit, eng_port
     - ``miss_rsp_valid`` (one-hot), ``miss_rsp``, ``miss_rsp_waiting``; back ``miss_rsp_credit``
     - sent from a response's second cycle in the miss unit's queue, on the credit registered at both ends
   * - replay_queue, eng_port
     - ``replay_valid`` (one-hot), ``replay_request``, ``replay_slot``; back ``replay_ready``
     - the port's replay register takes it when empty
   * - shootdown_seq, tlb_bank and miss_unit
     - ``block_valid`` (a register for each bank and the miss unit), ``block_space``; ``sweep_start``; back ``sweep_done``
     - ``sweep_done`` stays high until the next start
   * - shootdown_seq, eng_port
     - ``port_block``, ``block_space``; ``drain_mark``; back ``drain_done``
     - done once every entry queued at the mark has left
   * - reg_bridge, shootdown_seq
     - ``shootdown_start``, ``shootdown_space``; back ``shootdown_active``, ``shootdown_done``, ``shootdown_done_space``
     -
   * - reg_bridge, replay_queue
     - ``replay_command``
     -
   * - reg_bridge, fault_buffer
     - ``fault_read_request``, ``fault_read_word``; back ``fault_read_done``, ``fault_read_data``; ``fault_pop``, ``fault_clear_overflow``; back ``fault_count``, ``fault_overflow``, ``fault_head_cancelled``, ``fault_recorded``, ``fault_overflowed``
     -
   * - reg_bridge, miss_unit
     - ``ecc_inject_valid``, ``ecc_inject``
     - armed until the next installed entry
   * - units, reg_bridge
     - ``ecc_corrected``, ``ecc_uncorrectable`` (per bank), ``fill_dropped``, ``ack_ignored``
     - one-cycle events for the counters
   * - mbist, sram_256x128
     - ``bist_select``, ``bist_enable``, ``bist_write``, ``bist_address``, ``bist_data``, ``bist_compare``; back ``bist_fail``
     - broadcast to all ten
