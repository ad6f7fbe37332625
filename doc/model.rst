Protocol model
==============

The translation, replay and shootdown protocol of tonlesap_mmu is checked in Murphi with rumur before the RTL of the miss unit, replay queue and shootdown sequencer is written. The model in ``model/messages.m`` works at the level of messages. Each rule takes one message or does one step of one unit, and every unit keeps its own tables (slot states, per-engine faulted lists, the set's valid bits and replacement state, the fault buffer and the sequencer's step). The walker is outside the unit and answers each walk with a good fill, a replayable fault or a fatal fault, in any order. A translation changes only when the driver remaps a page, which it follows with a shootdown of the space.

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
* Cycle timing, the 8-cycle sweep frame and the replay-queue SRAM port order. These belong to a pipeline model that has not been written yet.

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
