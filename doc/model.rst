Protocol model
==============

The translation, replay and shootdown protocol of tonlesap_mmu is checked in Murphi with rumur. The message model below was checked before the RTL of the miss unit, replay queue and shootdown sequencer was written. The pipeline model came after their first RTL, and its finding changed the replay-queue SRAM port in the RTL and the specification. The model in ``model/messages.m`` works at the level of messages. Each rule takes one message or does one step of one unit, and every unit keeps its own tables (slot states, per-engine faulted lists, the set's valid bits and replacement state, the fault buffer and the sequencer's step). The walker is outside the unit and answers each walk with a good fill, a replayable fault or a fatal fault, in any order. A translation changes only when the driver remaps a page, which it follows with a shootdown of the space.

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

The model in ``model/pipeline.m`` steps the unit one mclk cycle at a time. One rule is the clock edge, which computes every register from the values of the cycle before. The other rules are the inputs of a cycle (an engine request, a fill, an acknowledgment, a driver write), and each can fire at most once between two edges. The model holds one bank's pipeline (arbitrate, address, read, compare, return) and its miss queue, the port buffers, replay registers and response queues with their credits, the miss unit's holding, fill, decision, install and response registers, the replay-queue SRAM port, the slot states and faulted lists, and the shootdown sequencer. It has only the stalls and bypasses that the specification states. Where the specification leaves a choice, the model takes the one listed under `Pipeline decisions`_.

Pipeline contents
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - engines, each with its own port
     - 2, one outstanding request each
   * - banks, sets, ways
     - 1, 2, 1 (the set is the vpn)
   * - spaces, VPNs
     - 1, 2 (VPN 0 writable, VPN 1 read-only)
   * - replay-queue slots
     - 1, and 2 slots of other requests that the scan must read
   * - bank miss queue
     - 1
   * - response queue per port
     - 1 entry, behind credits
   * - sweep frame
     - 4 cycles: sweep, lookup, lookup, fill (a lookup when no fill waits)
   * - step 2 wait
     - 4 cycles, the bank pipeline of the model
   * - translation versions
     - 2 (one remap of VPN 0)

The walker answers any outstanding walk in any cycle with a good fill, a replayable fault or a fatal fault. In any cycle in which the fill register is free it may also present a foreign fill, which stands for the walks of the requests that are not modelled. A foreign fill takes the fill register, an SRAM read and the response register like any other fill and is then dropped. This is how the checker covers a fill arriving in every cycle.

The scan works in the same way. It reads two slots that stand for the walking slots of other spaces, one before the modelled slot and one after it. Each takes an SRAM read and the response register for its decision like any other scan read, and its decision changes nothing. So the checker sees three scan reads in a shootdown when the modelled slot needs one, enough for the fill's turn to come round once. When the modelled slot needs no read, the scan skips it in one cycle and is then ahead of three cycles a slot, which is the common case at full size.

Engines take a response in the cycle it reaches the head of their queue. If an engine could hold ``rsp_ready`` low, no bound on the scan would hold, because the scan's cancelled response waits in the response register for that engine's credit.

The model leaves out the following, mostly to stay inside the time limit:

* A second slot, because a run with two slots did not finish in time (see `Pipeline results`_). So a faulted list of two entries and the order of replays across engines are not exercised, and back-to-back scan reads only through the slots of other requests.
* A second bank, so the check that a port never takes two bank responses in one cycle holds trivially here.
* More than one outstanding request per engine, and engines that stall responses. Credits therefore never run short, and a grant and a miss-unit response never compete for the last credit of a port.
* A second space, the replacement state (one way per set), ECC errors, the fault buffer, the two-entry walk request queue (the walker is always ready), the mclk reset and the hclk side. The message model covers the replacement state, ECC errors, the fault buffer and the reset at the message level.

Pipeline properties
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - credits
     - For every port, free credits, queue entries and granted lookups not yet answered or returned add up to the queue depth. A write into a full queue, a second credit taken or returned in one cycle, and an overwrite of the response register are errors.
   * - bank responses
     - A port receives at most one bank response in a cycle.
   * - ownership
     - Every waiting engine request has exactly one live copy (port buffer, pipeline register, miss queue, holding register, held slot, returned response, response register or queue), and none once answered. A response must find a waiting request with its space and VPN.
   * - data
     - As in the message model. No engine receives a translation older than the last completed shootdown of its space, or older than the running one's between the invalidate and its acknowledgment. No TLB entry of the space is valid at step 7.
   * - order
     - When the invalidate goes out, no response for the space produced before the block is in a port queue, the return register or the response register.
   * - drain
     - At the end of step 2, no lookup granted before the block is left in the bank pipeline.
   * - bounds
     - In step 3 the sweep is finished by cycle 4 and the scan, decision included, by cycle 8 (cycles of step 3 counted from 0).
   * - fill share
     - While a fill waits for the SRAM with the response register open, at most two scan reads are granted ahead of it.
   * - progress
     - From every state, a state with no waiting request and no running shootdown can be reached (rumur ``liveness``).

The bounds follow from the frame and the SRAM port. The sweep takes the first slot of each frame, so its two sets are swept in cycles 0 and 4, which is (sets - 1) x frame. Cycle 0 of the scan can be the decision cycle of a fill read, with the response register closed. After that, every scan read and its decision take two cycles, and a fill read and its decision take two more after every second scan read. For r reads the last decision comes in cycle 2r + 2 floor((r - 1) / 2), which is cycle 8 for the three reads of the model. At full size this gives 683 cycles for the sweep and cycle 766 for the last of 256 scan reads, within the 768 cycles that the specification states.

A fill can also go first while the scan is ahead of three cycles a slot. We call 3s - t the scan's lead, for s slots passed in cycle t, and a fill may go first when the lead is at least 2. Take the last such fill, read in cycle t with s slots passed, and let r reads and k skipped slots remain. Its decision cycle plays the part of cycle 0 above, so the last decision comes by cycle t + 1 + 2r + 2 floor((r - 1) / 2) + k. With t at most 3s - 2, this is at most three cycles for each slot of the scan, less 2. That is cycle 766 at full size again, and cycle 7 in the model, one less than the share alone allows. The checker shows that both bounds are tight, since a sweep bound of 3 and a scan bound of 7 fail.

Pipeline results
~~~~~~~~~~~~~~~~

``make model`` runs ``pipeline`` after the two builds of the message model, with the same compiler options, two threads and 300 s time-out, and fails if it reports an error. ``make -C model reservation-rule`` builds ``pipeline_no_reserve``, in which fills keep their place ahead of the scan on the SRAM port, and passes only when the checker reports that the scan ran past its bound. The whole of ``make model`` with that target takes about four minutes.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``pipeline``
     - 5,257,940
     - 12,122,016
     - 124 s
     - no error, liveness holds
   * - ``pipeline_no_reserve``
     - 168,810
     - 334,068
     - 1 s
     - scan runs past its bound (expected)
   * - scan ahead of fills
     - 217,337
     - 445,664
     - 1 s
     - fill passed over by more scan reads than its share (expected)
   * - share only, no lead
     - 4,892,322
     - 11,120,124
     - 123 s
     - no error, fewer states than ``pipeline``
   * - fill first at a lead of 0
     - 291,829
     - 606,616
     - 3 s
     - scan runs past its bound (expected)
   * - scan bound 7
     - 205,033
     - 412,141
     - 2 s
     - scan runs past its bound (expected)
   * - sweep bound 3
     - 14,044
     - 24,635
     - under 1 s
     - sweep runs past its bound (expected)
   * - ``pipeline`` with 2 slots
     - over 21,800,000
     - over 23,900,000
     - stopped at 100 s
     - not finished, 2,500,000 states still queued, so cut to 1 slot

Pipeline findings
~~~~~~~~~~~~~~~~~

The planned replay-queue SRAM port lets fills starve the shootdown scan. The short trace is as follows:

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

The shootdown takes longer because the scan now leaves more of its read opportunities to fills, and it stays within the specification's limits. Two further versions were run once (see `Pipeline results`_). Without the lead the checker finds fewer states, so the lead rule is reached, and a fill that goes first at a lead of 0 instead of 2 runs the scan past its bound.

No other property failed at these sizes.

Pipeline decisions
~~~~~~~~~~~~~~~~~~

These points are not fixed in the specification and the pipeline model relies on them.

* The miss unit has one response register. A fill read and a scan read each claim it for their decision cycle, and the drain answers cancelled or retry only in a cycle with no claim and no pending decision.
* The fill register is freed when its SRAM read is granted, so a new fill can be taken in the same cycle.
* A fill with a fault code is read even while the install register is full, since it never installs. Foreign fills wait in the model like good ones. At one slot the case is not reached.
* The address stage samples the set's valid bit and the read stage samples the word, and compare uses both. A fill or a valid-bit clear in between is therefore seen in the word only, which gives no wrong hit.
* Compare sends a miss to the retry path when the miss queue was full at the start of the cycle, even if the miss unit drains it in that cycle.
* A port's grant and the miss unit's response both look at the port's credits from the start of the cycle. The model flags a credit taken twice, but at these sizes the case is not reached.
* Step 2 also waits until the miss unit's holding, decision, install and response registers hold nothing from before the block. A good fill accepted before the block must be installed before the sweep passes its set, and its ok response must be in a port queue before step 4 marks the queues.
* While a scan has a slot to read, a waiting replay's reserved cycle holds only allocations, and the replay read takes the first cycle that neither the scan nor a fill takes.
