Protocol model
==============

The translation, replay and shootdown protocol of tonlesap_mmu is checked in Murphi with rumur. The message model below was checked before the RTL of the miss unit, replay queue and shootdown sequencer was written. The pipeline model came after their first RTL, and its findings changed the replay-queue SRAM port and the miss unit's response queue in the RTL and the specification. The model in ``model/messages.m`` works at the level of messages. Each rule takes one message or does one step of one unit, and every unit keeps its own tables (slot states, per-engine faulted lists, the set's valid bits and replacement state, the fault buffer and the sequencer's step). The walker is outside the unit and answers each walk with a good fill, a replayable fault or a fatal fault, in any order. A translation changes only when the driver remaps a page, which it follows with a shootdown of the space.

Model contents
--------------

The model is cut to the smallest size at which two requests meet on one slot, one set and one response queue. Larger sizes ran past the five-minute limit (see `Results`_).

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - engines, each with its own port
     - 2, one outstanding request (tag) each
   * - banks, sets, ways
     - 1, 1, 2
   * - spaces, VPNs
     - 1, 2 (VPN 0 writable, VPN 1 read-only)
   * - replay-queue slots
     - 1
   * - bank pipeline, grant to compare
     - 1 lookup
   * - bank miss queue
     - 1
   * - response queue per port
     - 1 entry, behind credits
   * - fault buffer
     - 1 record and the overflow flag
   * - translation versions
     - 2 (one remap of VPN 0)
   * - mclk resets
     - 1 per trace, at any point

The engines share the mclk reset, so a reset clears their outstanding requests along with every slot, valid bit, queue, fault record and the running shootdown. The walker does not reset. Under the integration rule it drops its walks and fills at a reset, and a second build of the model (``messages_keep_walks``) keeps them to show that the rule is needed.

The first-level TLB is not held as a table. Instead we check every translation as the engine receives it, which covers both what it would install and what it would use.

The model leaves out the following, mostly to stay inside the time limit:

* A second space, so lookups and fills of other spaces during a shootdown are not exercised.
* A second slot and a second tag per engine, so the order of one engine's faulted list and two parked requests of one engine are not exercised.
* The execute permission, ECC correction of single-bit errors, the invalidate sequence number and the contents of a fault record beyond its space and cancelled flag.
* The hclk domain, the AHB registers and memory BIST (which acts as an mclk reset).
* Cycle timing, the 8-cycle sweep frame and the replay-queue SRAM port order. These are checked in the pipeline model below.

With the smaller sizes the hardware choice of the lowest free slot is replaced by any free slot, and round-robin grants by any waiting port. Both cover the hardware order.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - Every waiting engine request has exactly one live copy (port buffer, lookup, miss, held slot or queued response), and none once it has been answered. A response must find a waiting request with its tag, space and VPN.
   * - walk IDs
     - A walk is sent only when no walk with its ID is outstanding at the walker.
   * - credits
     - A response queue never holds more than its credits allow, and a bank answer always has a credit taken at grant.
   * - data
     - No engine receives a translation older than the page's version at the block of the last completed shootdown, nor one older than the running shootdown's between its invalidate and its acknowledgment. No TLB entry of the space is valid at step 7.
   * - order
     - When the invalidate is broadcast, no response for the space produced before the block is still queued.
   * - progress
     - There is no deadlock (every state has a rule that changes it), and from every state a state with no waiting request and no running shootdown can be reached (rumur ``liveness``).

Checks on replayed lookups and faulted lists are assertions in the rules, so a slot that is not in the expected state is an error.

Running
-------

``make model`` runs ``make -C model``. It generates the C verifiers under ``build/model/``, compiles them with ``cc -O2 -mcx16 -pthread``, and runs them with two threads and a time-out of 300 s. The target fails when the main model reports an error or does not finish, and when the ``messages_keep_walks`` build does not find its counterexample through an mclk reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 2,035,136
     - 10,639,692
     - 49 s
     - no error, liveness holds
   * - ``messages_keep_walks``
     - 81,787
     - 274,865
     - under 1 s
     - walk ID already outstanding (expected)
   * - ``messages`` with 2 slots
     - over 16,700,000
     - over 52,000,000
     - stopped at 319 s
     - not finished, so cut to 1 slot
   * - ``messages`` with 2 spaces
     - over 9,700,000
     - over 43,000,000
     - stopped at 231 s
     - not finished, so cut to 1 space

To make sure the checks are not empty, we also ran two faulty versions of the protocol once. Sending the invalidate without waiting for the queued responses fails the order check after 11,639 states. Freeing a walking slot at the scan, instead of making it stale, fails the walk-ID check after 70,950 states.

Findings
--------

The planned protocol passes at this size. The one counterexample is the walker that keeps its walks over an mclk reset:

1. Engine 1 misses on space 0, VPN 0. The miss takes slot 0 and walk 0 goes out.
2. mclk is reset while walk 0 is outstanding, and the walker keeps it.
3. Engine 1 asks again for the same page. Its miss takes slot 0 and sends another walk 0.
4. The fill of the first walk returns. Its space and VPN match slot 0, so it is accepted, answers engine 1 and frees the slot.
5. Engine 0 misses on the same page, takes slot 0 and sends walk 0 while the second walk 0 is still outstanding.

From here a fill of walk 0 can answer either request. If the page was remapped and its shootdown completed before step 4, engine 1 receives the old translation. The space and VPN check on fills does not help, because the page is the same.

The fix is the integration rule already stated in the interface description, with no change to the unit. The walker must drop every outstanding walk and every fill it has not yet presented when ``mrst_n`` is asserted, and must run no walk during memory BIST.

Bench test: assert ``mrst_n`` with a walk outstanding, then send a request for the same space and VPN from another engine, and check that the walker model drops the old walk and the request is answered once, from its own fill.

Decisions
---------

These points are not fixed elsewhere and the model relies on them.

* Step 2 waits only for the lookups that were in the bank pipeline or the miss queue at the block. Later lookups of the space are cancelled at compare or at the miss unit, so they need no wait.
* A response carries no space ID, so step 4 cannot pick out responses of the space. The sequencer instead waits until every response that was queued when step 4 began has left its queue. Step 2 has already drained the pipelines, so this covers every response produced before the block.
* The miss unit, the fill path and the scan all take a credit before they write a response. With no credit they wait (a fill then holds ``ptw_fill_ready`` low), and they never drop a response.
* A replayed lookup that is cancelled, answered with retry or hit frees its slot at once. A replayed miss keeps its slot and walks again under the same walk ID.
* A good fill writes an invalid way if the set has one, and otherwise the way that the replacement state names.
* An engine acknowledges an invalidate only once all its requests for the space have been answered, and it sends no new request for that space in between. A replayed request for the space that is still in flight therefore holds step 6 until its lookup is cancelled.

Pipeline model
--------------

The model in ``model/pipeline.m`` steps the unit one mclk cycle at a time. One rule is the clock edge, which computes every register from the values of the cycle before. The other rules are the inputs of a cycle (an engine request, a fill, an acknowledgment, a driver write), and each can fire at most once between two edges. The model holds one bank's pipeline (arbitrate, address, read, compare, return) and its miss queue, the port buffers, replay registers and response queues with their credits, the miss unit's holding, fill and install registers and its two-entry response queue, and the shootdown sequencer. It has only the stalls and bypasses that the specification states. Where the specification leaves a choice, the model takes the one listed under `Pipeline decisions`_.

The replay queue is held as the specification describes it under Replay queue structure. Every slot has a state (free, walking, stale, faulted, queued or replaying), and every engine has a doubly linked list with head, tail, length and queued count, over the tables ``next_link`` and ``prev_link``. A read on the SRAM port is registered with its kind and slot. In the next cycle the decide stage reads the slot's state and links and registers one list operation (append, pop, removal or a state change alone) with the new head, tail and length of its engine and at most one write to each link table. The write stage applies it at the following edge. The decide stage takes links and list values from the pending write, so that a replay read next to another read sees the list as it will be.

Allocations, rewalks, cancels and bank releases are registered at the queue, so they change the slot state one edge later than the event. A REPLAY write moves every faulted slot to queued at its own edge. Each engine's queued count then becomes its length as the write stage leaves it, less a slot that the write stage appends at that edge, which stays faulted. A removal decided in the REPLAY cycle is dropped together with its cancelled response.

The miss unit's responses wait in a queue of two entries and leave in order. The head leaves from its second cycle in the queue, on the port's credit as the miss unit registered it, and not in the cycle after a response to the same port. A port stops presenting lookups one cycle after a response for it appears in either entry. ``response_open`` is high when the entry at the write position is empty or the head leaves in this cycle, and no fill or scan decision is pending. Fill and scan reads are granted only while it is high, and the drain loads its own cancelled or retry response only while it is high and no such read is granted.

A link that is never read again is held as undefined (the next link of a tail, the previous link of a head and both links of a slot off its list). The same goes for every empty response entry and its age bit. Rumur stops on a read of an undefined value, so a decision that follows such a link fails.

Pipeline contents
~~~~~~~~~~~~~~~~~

The main build ``pipeline`` is cut to the smallest size at which a pop, an append and a removal meet on one list, which needs three requests of one engine in three slots. The timing build ``pipeline_timing`` has two engines, so that the share of the SRAM port and the sweep and scan bounds are checked. Neither finishes the liveness pass within the time limit, so liveness is checked in two smaller builds of its own. ``pipeline_progress`` is the main build with two slots, and ``pipeline_timing_progress`` is the timing build without the remap. Every build is made from the same file by changing its constants.

.. list-table::
   :header-rows: 1

   * - item
     - ``pipeline``
     - ``pipeline_timing``
   * - engines, each with its own port
     - 1
     - 2
   * - outstanding requests per engine
     - 3
     - 1
   * - banks, sets, ways
     - 1, 1, 1
     - 1, 2, 1 (the set is the vpn)
   * - spaces, VPNs
     - 1, 1 (writable)
     - 1, 2 (VPN 0 writable, VPN 1 read-only)
   * - replay-queue slots
     - 3 (2 in ``pipeline_progress``)
     - 1, and 2 slots of other requests that the scan must read
   * - fill outcomes
     - good, replayable fault
     - good, replayable fault, fatal fault, foreign fill
   * - translation versions
     - 1
     - 2, one remap of VPN 0 (1 in ``pipeline_timing_progress``)
   * - sweep and scan bounds, fill share
     - not checked
     - checked
   * - liveness
     - in ``pipeline_progress`` only
     - in ``pipeline_timing_progress`` only
   * - bank miss queue
     - 1
     - 1
   * - miss-unit response queue
     - 2 entries
     - 2 entries
   * - response queue per port
     - 1 entry, behind credits
     - 1 entry, behind credits
   * - sweep frame
     - 4 cycles: sweep, lookup, lookup, fill (a lookup when no fill waits)
     - as ``pipeline``
   * - step 2 wait
     - 4 cycles, the bank pipeline of the model
     - as ``pipeline``

In the main build the three requests of the engine contend for the port's one credit with the miss unit's responses, so the credit handshake is exercised there. At one credit the engine's lookups can keep a cancelled response of the scan in the miss unit's queue for several cycles, which says nothing about the scan bound at full size, and so the bounds are checked only in the timing build. There every response goes to an engine whose only request it answers, so its port always has the credit free.

The walker answers any outstanding walk in any cycle with any allowed outcome. In the timing build it may also present a foreign fill in any cycle in which the fill register is free. A foreign fill stands for the walks of the requests that are not modelled. It takes the fill register, an SRAM read and a decision cycle like any other fill and is then dropped. The scan of the timing build reads two slots that stand for the walking slots of other spaces, one before the modelled slot and one after it. Their decisions change nothing.

Engines take a response in the cycle it reaches the head of their queue.

The model leaves out the following, mostly to stay inside the time limit:

* Two engines with lists of more than one slot. The replay arbiter's round robin and the forwarding between lists of different engines are exercised only with single-slot lists in the timing build.
* A fourth slot, so an append to a list of three and a removal from the middle of a list while a pop is pending are not both reached.
* A second bank, so the check that a port never takes two bank responses in one cycle holds trivially here.
* A second space, the replacement state (one way per set), ECC errors, the fault buffer, the two-entry walk request queue (the walker is always ready), the mclk reset and the hclk side. The message model covers the replacement state, ECC errors, the fault buffer and the reset at the message level.
* Liveness with three slots and liveness with the remap. ``pipeline_progress`` leaves out the states in which all three slots are in use, and ``pipeline_timing_progress`` leaves out the remap, which only the data checks need.
* An engine that holds ``rsp_ready`` low, with which no bound on the scan would hold. Because an engine takes every response at once, the credit that a miss-unit response takes is free again one cycle later. The rule that the miss unit does not send in the cycle after a response to the same port is therefore never needed in the model, and with the rule removed the main build still passes (4,444,155 states in 103 s). No negative build is kept for it, so the model does not check that rule.

Pipeline properties
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - credits
     - For every port, free credits, queue entries and granted lookups not yet answered or returned add up to the queue depth. A write into a full queue, a credit taken with none free, a second credit returned and a load into a full miss-unit response queue are errors.
   * - bank responses
     - A port receives at most one bank response in a cycle.
   * - ownership
     - Every waiting request has exactly one live copy (port buffer, pipeline register, miss queue, holding register, slot, returned response, miss-unit response entry or port queue), and none once answered. A slot counts with the state that its pending write or event will give it. A response must find a waiting request with its tag, space and VPN.
   * - lists
     - Every list, followed from its head for its length, visits slots of its own engine with consistent ``prev_link`` values, queued slots first and faulted slots after them, and ends at its tail. The number of faulted and queued slots equals the sum of the lengths, so every such slot is on exactly one list. A replay read must find its slot queued and at the head.
   * - data
     - As in the message model. No engine receives a translation older than the last completed shootdown of its space, or older than the running one's between the invalidate and its acknowledgment. No TLB entry of the space is valid at step 7.
   * - order
     - When the invalidate goes out, no response for the space produced before the block is in a port queue, the return register or the miss unit's response queue.
   * - drain
     - At the end of step 2, no lookup granted before the block is left in the bank pipeline.
   * - bounds (timing builds)
     - In step 3 the sweep is finished by cycle 4 and the scan, decision included, by cycle 8 (cycles of step 3 counted from 0).
   * - fill share (timing builds)
     - While a fill waits for the SRAM with ``response_open`` high, at most two scan reads are granted ahead of it.
   * - progress (liveness builds)
     - No state is without a successor, and from every state a state with no waiting request and no running shootdown can be reached (rumur ``liveness``). The other builds check only that no state is without a successor.

The bounds follow from the frame and the SRAM port as stated in the specification. The sweep takes the first slot of each frame, so its two sets are swept in cycles 0 and 4. The scan bound assumes that every scan read and its decision take two cycles, and a fill read and its decision two more after every second scan read, which gives cycle 2r + 2 floor((r - 1) / 2) for r reads, cycle 8 for the three reads of the model. A fill may also go first while the scan's lead (three cycles for each slot passed, less the cycles since sweep start) is at least 2, which leaves the scan no later than that bound. The two-cycle pace needs the second response entry. A decision that loads a response into an empty queue leaves the other entry free, so the next read can be granted in the cycle after the decision, while the response waits out its first cycle.

Pipeline results
~~~~~~~~~~~~~~~~

``make model`` runs the four pipeline builds after the two builds of the message model, with the same compiler options, two threads and 300 s time-out, and fails if any of them reports an error or does not finish. Four further targets build faulty versions and pass only when the checker finds the expected counterexample:

.. list-table::
   :header-rows: 1

   * - target
     - build
     - change
     - expected error
   * - ``reservation-rule``
     - ``pipeline_no_reserve``
     - fills keep their place ahead of the scan on the SRAM port (timing build)
     - scan runs past its bound
   * - ``forwarding-rule``
     - ``pipeline_no_forward``
     - the decide stage reads links and list values without the pending write
     - a list that does not match its links, or a faulted slot on no list
   * - ``credit-rule``
     - ``pipeline_plain_credit``
     - a port reports a credit whenever its next count is above zero
     - credit taken twice
   * - ``second-cycle-rule``
     - ``pipeline_first_cycle``
     - the miss unit sends a response in its first cycle in the queue
     - credit taken twice

The figures below are from one run of each target, one at a time. The times include the liveness pass where there is one. The whole of ``make -C model all``, compiling included, took 491 s.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``pipeline``
     - 4,607,793
     - 10,624,562
     - 88 s
     - no error
   * - ``pipeline_progress``
     - 267,474
     - 580,498
     - 11 s (4 s before the liveness pass)
     - no error, liveness holds
   * - ``pipeline_timing``
     - 9,670,831
     - 23,431,010
     - 145 s
     - no error, bounds and fill share hold
   * - ``pipeline_timing_progress``
     - 2,335,441
     - 5,103,412
     - 85 s (34 s before the liveness pass)
     - no error, bounds hold, liveness holds
   * - ``pipeline_no_reserve``
     - 327,236
     - 685,296
     - 5 s
     - scan runs past its bound (expected)
   * - ``pipeline_no_forward``
     - 8,124
     - 14,346
     - under 1 s
     - faulted or queued slot on no list (expected)
   * - ``pipeline_plain_credit``
     - 296
     - 529
     - under 1 s
     - credit taken twice (expected)
   * - ``pipeline_first_cycle``
     - 187
     - 352
     - under 1 s
     - credit taken twice (expected)
   * - ``pipeline`` with liveness
     - 4,607,793
     - over 5,270,000
     - stopped at 300 s in the liveness pass
     - no safety error, so liveness was moved to ``pipeline_progress``
   * - ``pipeline_timing`` with liveness
     - 9,670,831
     - over 11,970,000
     - stopped at 300 s in the liveness pass
     - no safety error, so liveness was moved to ``pipeline_timing_progress``

The last two rows are from runs of the model as it stands, with liveness on. Rumur searches with two threads, so the counts of a failing run and the trace it prints vary a little from run to run.

Pipeline findings
~~~~~~~~~~~~~~~~~

The restructured replay queue with the two-entry response queue passes every check, lists, bounds and fill share included. With one response register the timing build had broken the scan bound, and the second entry was added to the miss unit for that reason. The runs before and after:

.. list-table::
   :header-rows: 1

   * - run
     - one response register
     - two-entry response queue
   * - ``pipeline``
     - 3,591,971 states, no error, liveness holds (181 s)
     - 4,607,793 states, no error (liveness in ``pipeline_progress``)
   * - ``pipeline_timing``
     - 701,230 states, scan runs past its bound
     - 9,670,831 states, no error
   * - ``pipeline_no_reserve``
     - 324,927 states, scan runs past its bound, not conclusive
     - 327,236 states, scan runs past its bound

With one register, a decision that loaded a response kept the register for one more cycle, because the response could leave only from its second cycle, and no fill or scan read was granted in that cycle. A scan read that found a slot of the space took three cycles instead of two. In the trace, the scan read the modelled slot in cycle 3 and its decision in cycle 4 loaded a cancelled response. In cycle 5 the response could not leave and the register stayed closed. In cycle 6 it left and the waiting fill took its turn, with its decision in cycle 7. The scan read the last slot in cycle 8 and decided it in cycle 9, past the bound. At full size each of the 256 scan reads would have taken three cycles, 768 in all before the fills' share. With the second entry the same sequence reads the fill in cycle 5, while the response waits in the other entry, and the scan reads the last slot in cycle 7 and decides it in cycle 8, within the bound. ``pipeline_no_reserve`` now fails only because fills take the SRAM port ahead of the scan (in its trace, foreign fills are read in every other cycle from sweep start, and the first scan read comes only in cycle 6), so that check is conclusive again.

Without the forwarding from the write stage to the decide stage the main build fails within a few thousand states:

1. A fill of slot 0 with a replayable fault appends slot 0 to the empty list, and a REPLAY write makes it queued.
2. A fill of slot 1 with a replayable fault is read in cycle t, and the replay read of slot 0 in cycle t + 1.
3. In cycle t + 1 the append of slot 1 is decided (tail 1, length 2, ``next_link[0]`` = 1).
4. In cycle t + 2 the append is in the write stage and the pop of slot 0 is decided. Without forwarding it sees length 1 and leaves the list empty.
5. At the next edge the pop overwrites the append's head, tail and length. Slot 1 is faulted and on no list, so it would never be replayed or removed.

The port's credit must be reported with a margin. With a plain count above zero the checker finds a lookup and a response on one credit:

1. In cycle t - 1 a cancelled response for the engine is loaded into the miss unit's queue. The port has one free credit and a request in its buffer.
2. In cycle t the response is in its first cycle. The port has not yet seen ``miss_rsp_waiting``, presents its request and is granted, so its one credit is taken. The credit it reports in this cycle still counts that credit.
3. In cycle t + 1 the response is in its second cycle and the miss unit sees that report, so it sends into a port with no free credit.

With the rule of the specification (at least two credits free, or exactly one and no lookup presented in the next cycle) the port reports no credit in cycle t, and the response leaves once the lookup has returned its credit.

The second-cycle rule is needed for the same reason. If the head may leave in its first cycle, the checker finds the following within a few hundred states:

1. In cycle t - 1 the drain loads a cancelled response for a miss of the blocked space. The port has one free credit, nothing to present, and reports the credit.
2. Between the edges the engine sends a new request.
3. In cycle t the response is in its first cycle and leaves on the credit reported in cycle t - 1. The port has not yet seen ``miss_rsp_waiting`` for it, so it presents the new request and is granted on the same credit.

From its second cycle the port has seen ``miss_rsp_waiting`` for a cycle and presents nothing, so the credit it reported one cycle earlier is still free when the response leaves.

Earlier finding
~~~~~~~~~~~~~~~

The planned replay-queue SRAM port lets fills starve the shootdown scan. The model then had one response register in the miss unit. The short trace is as follows:

1. Engine 0 misses on VPN 0. The miss takes slot 0 and walk 0 goes out.
2. The driver writes a shootdown of the space. Step 2 ends and the scan reaches slot 0, which is walking, so it needs a read.
3. From here the walker presents a foreign fill in every cycle. A fill read claims the response register for its decision in the next cycle. In that cycle neither a fill nor the scan can read, and in the cycle after it the next fill wins the port again.
4. The scan counts as waiting only in the cycles in which the response register is open, and its wait count is cleared in every decision cycle. It never reaches the reserved cycle, so step 3 does not end.

Our first fix reserved every third cycle for a scan with a slot to read, held the reservation until the scan was granted, and kept fills out of the cycle before it. That met the scan bound, but in a model whose scan reads once it could not show what it did to fills. With many slots to read, the only cycle left for a fill is the scan's decision cycle, in which the response register is closed. So no fill is read while the scan has slots to read, and the walker stalls for most of every shootdown. The top-level testbench showed it in its workload run, with 26 fills taken in the 708 cycles from the SHOOTDOWN write to the invalidate.

We replaced the reservation by a share of the read opportunities, the cycles in which the response register is open. While the scan has a slot to read it takes them, except that a waiting fill takes the one after every two scan reads. Allocations and replays, which need no response register, take the cycles left over, including every decision cycle. The two slots of other requests were added to the model at the same time, so that the fill's turn comes round inside one shootdown, and the fill share property was added to check the fill's side.

Bench test: write a shootdown of a space with one walking slot while the walker offers a fill with an unused walk ID in every cycle, and check that the slot's cancelled response and then the invalidate come out within 1,100 cycles of the write. A second test runs a shootdown while other ports miss heavily and checks that fills keep being taken until the invalidate.

Two faulty versions show that both checks are not empty. Without the share (``pipeline_no_reserve``, with fills ahead of the scan in the fixed order), the checker finds a scan starved by a fill read in every other cycle. With the scan ahead of fills in every open cycle, the fill share check fails. The model was then restored.

The share held fills to one read opportunity in three while the scan had slots to read, which is one fill every six cycles. In the workload run of the testbench this came to 97 fills in the 708 cycles from the SHOOTDOWN write to the invalidate, short of the more than 100 that the run requires. Yet the scan passes a slot that needs no read in one cycle, so it is usually well ahead of three cycles a slot and needs the share only near that schedule. A waiting fill therefore also goes first while the scan's lead is at least 2, as derived under `Pipeline properties`_. At the same time the modelled slot was moved between the two slots of other requests, since with both of them ahead of it the lead reaches 2 only at the fill's own turn, and the checker found exactly the states of the share alone.

.. list-table::
   :header-rows: 1

   * - workload run
     - share only
     - share and lead
   * - fills during the sweep
     - 97
     - 137
   * - ``sweep_cycles``
     - 708
     - 790
   * - ``sweep_lookups_per_cycle``
     - 2.305
     - 2.415
   * - ``lookups_per_cycle``
     - 4.000
     - 4.000

The shootdown takes longer because the scan now leaves more of its read opportunities to fills, and it stays within the specification's limits. Two further versions were run once on that model. Without the lead the checker finds fewer states, so the lead rule is reached, and a fill that goes first at a lead of 0 instead of 2 runs the scan past its bound.

Pipeline decisions
~~~~~~~~~~~~~~~~~~

These points are not fixed in the specification and the pipeline model relies on them.

* ``response_open`` is low in the decision cycle of every fill or scan read, whether or not the decision loads a response, so that it depends on registers of the miss unit only.
* Only the head of the miss unit's response queue can leave, so a second entry for another port waits behind a head whose port has no credit.
* An entry's cycles in the queue are counted from its load, so an entry that waited behind the head can leave in the cycle in which it becomes the head.
* The fill register is freed when its SRAM read is granted, so a new fill can be taken in the same cycle.
* A fill with a fault code is read even while the install register is full, since it never installs. Foreign fills wait in the model like good ones.
* The address stage samples the set's valid bit and the read stage samples the word, and compare uses both. A fill or a valid-bit clear in between is therefore seen in the word only, which gives no wrong hit.
* Compare sends a miss to the retry path when the miss queue was full at the start of the cycle, even if the miss unit drains it in that cycle.
* A port's grant looks at its credits from the start of the cycle, and the miss unit's response at the credit it registered from the port one cycle earlier. The port reports a credit only when at least two are free, or one and it presents no lookup in the next cycle.
* The write stage decrements the queued count of a pop at its own edge instead of writing a count decided a cycle earlier, because a REPLAY write in between sets the count again. At a REPLAY edge the count becomes the list length after that edge's pop or removal, less an append of the same edge, whose slot stays faulted.
* At the same edge, the write stage's state write wins over the REPLAY write for its own slot.
* The scan leaves a queued slot alone, like a replaying one. Its replay is cancelled at the bank.
* A pop loads the port's replay register at the decide stage, so the port can be granted the replay one cycle before the slot's state becomes replaying.
* Step 2 also waits until the miss unit's holding, decision and install registers and both entries of its response queue hold nothing from before the block. A good fill accepted before the block must be installed before the sweep passes its set, and its ok response must be in a port queue before step 4 marks the queues.
* While a scan has a slot to read, a waiting replay's reserved cycle holds only allocations, and the replay read takes the first cycle that neither the scan nor a fill takes.
