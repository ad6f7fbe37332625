Interface of tonlesap_mmu
=========================

This page states what can be seen at the ports and registers of tonlesap_mmu, the second-level TLB and shootdown unit of one group of 16 engines. A testbench written from it alone must be able to check every outcome. Where two requests can meet on one address or resource, the outcome is given, or the page says that the order is free. Field layouts are also in ``rtl/tonlesap_pkg.sv``.

Ports
-----

Every functional port except the AHB-Lite slave is timed on the rising edge of ``mclk``. A valid/ready transfer takes place at a rising edge where both are high. The unit never drops ``*_valid`` or changes its data until the transfer has taken place, and the engines and the walker must do the same.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``engN_req_valid``, ``engN_req_ready``
     - in, out
     - 1
     - mclk
     - request from engine N (N = 0 to 15)
   * - ``engN_req_data``
     - in
     - 72
     - mclk
     - request, see `Request`_
   * - ``engN_rsp_valid``, ``engN_rsp_ready``
     - out, in
     - 1
     - mclk
     - response to engine N
   * - ``engN_rsp_data``
     - out
     - 40
     - mclk
     - response, see `Response`_
   * - ``ptw_req_valid``, ``ptw_req_ready``
     - out, in
     - 1
     - mclk
     - walk request to the page walker
   * - ``ptw_req_data``
     - out
     - 72
     - mclk
     - walk request, the request layout with the walk ID as tag
   * - ``ptw_fill_valid``, ``ptw_fill_ready``
     - in, out
     - 1
     - mclk
     - fill from the page walker
   * - ``ptw_fill_data``
     - in
     - 128
     - mclk
     - fill, see `Fill`_
   * - ``inv_valid``
     - out
     - 1
     - mclk
     - invalidate broadcast, high for exactly one cycle
   * - ``inv_data``
     - out
     - 32
     - mclk
     - invalidate word, see `Invalidate`_
   * - ``inv_ack``
     - in
     - 16
     - mclk
     - one acknowledgment per cycle high, bit N from engine N
   * - ``ahb_*``
     - in, out
     -
     - hclk
     - AHB-Lite slave, see `Registers`_
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, high while any enabled interrupt status bit is set
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     -
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - shift clocks
     - scan; ``scan_en`` must be 0 in functional operation
   * - ``mclk``, ``mrst_n``
     - in
     - 1
     -
     - main clock (1.0 GHz) and its active-low reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock (400 MHz) and its active-low reset

Formats
-------

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 71:27
     - vpn
     - virtual page number (57-bit VA, 4 KiB pages)
   * - 26:11
     - space
     - address-space ID
   * - 10:8
     - access
     - bit 0 write, bit 1 execute, bit 2 reserved (passed to the walker only)
   * - 7:0
     - tag
     - engine's own tag, returned in the response

A read needs no permission. A write needs the write permission and an execute needs the execute permission. An engine must not reuse a tag while a request with that tag is outstanding.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 39:32
     - tag
     - the request's tag
   * - 31:4
     - ppn
     - physical page number (40-bit PA), zero unless status is ok
   * - 3:2
     - perm
     - bit 0 writable, bit 1 executable, zero unless status is ok
   * - 1:0
     - status
     - 0 ok, 1 fault, 2 cancelled, 3 retry

A walk request carries the request's vpn, space and access, and the walk ID (0 to 255) in the tag field.

Fill
~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:120
     - walk_id
     - the walk request's walk ID
   * - 119:104
     - space
     - the walk request's space
   * - 103:59
     - vpn
     - the walk request's vpn
   * - 58:31
     - ppn
     - translation
   * - 30:29
     - perm
     - bit 0 writable, bit 1 executable
   * - 28:25
     - fault_code
     - 0 no fault, 1 to 7 replayable fault, 8 to 15 fatal fault
   * - 24:0
     - reserved
     - ignored

Invalidate
~~~~~~~~~~

``inv_data[15:0]`` is the space ID being shot down. ``inv_data[31:16]`` is a sequence number, 0 for the first invalidate after an mclk reset and one more for each later one (modulo 65,536).

Fault record
~~~~~~~~~~~~

A fault record is 128 bits, read as four words (FAULT_DATA0 holds bits 31:0).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 44:0
     - vpn
   * - 60:45
     - space
   * - 63:61
     - access
   * - 67:64
     - engine
   * - 71:68
     - fault_code
   * - 79:72
     - tag (the request's own tag, not its walk ID)
   * - 127:80
     - zero

Translation
-----------

Every accepted request gets exactly one response on its own engine's response port. Responses to one engine can leave in another order than their requests, since a hit can overtake a miss. The tag tells them apart.

Hit and miss
~~~~~~~~~~~~

The unit holds up to 2,048 translations. A request hits when a valid entry has its space and vpn. A hit whose entry has the permission that the access needs is answered with status ok, the entry's ppn and its perm. Without contention, the response is valid in the sixth cycle after the request's transfer (the transfer's edge ends cycle 0, and ``engN_rsp_valid`` is high in cycle 6). The limit is 8 cycles.

The entry of a page lives in bank ``vpn[1:0]`` and set ``vpn[9:2]``, and each set holds two entries. A fill installs its entry in an empty place of the set if there is one, else in place of the entry of the set that was hit or installed less recently. So after pages A and B of one set are installed and A is hit, a fill of a third page C of that set replaces B, and a later request for A hits while one for B walks. A shootdown, an mclk reset, BIST, an uncorrectable error or a permission miss empties places.

A hit without the needed permission removes every matching entry and is handled as a miss. A miss sends a walk request to the walker, unless the unit has no free walk slot (of 256) or no room to queue the miss. It then answers with status retry, and the engine may send the request again later.

Fills
~~~~~

A fill answers the walk request with its walk ID. It is accepted only if that walk is still outstanding and the fill's space and vpn equal the walk request's. Any other fill is taken off the port (``ptw_fill_ready`` high) and dropped, and the dropped-fill count (DROP_COUNT) is incremented. The outcome of an accepted fill depends on its fault code:

.. list-table::
   :header-rows: 1

   * - fault_code
     - outcome
   * - 0
     - the translation is installed, and the request is answered with status ok, the fill's ppn and perm (whatever the access; a permission the access lacks shows in perm)
   * - 1 to 7
     - a fault record is written, interrupt status FAULT is set, and the request is parked without a response until a replay or a shootdown
   * - 8 to 15
     - a fault record is written, interrupt status FAULT is set, and the request is answered with status fault

When the fault buffer already holds 256 records, a new fault sets the overflow flag and interrupt status OVERFLOW instead of writing a record and setting FAULT. The request is parked or answered as above.

While the engines take their responses, interrupt status FAULT or OVERFLOW is set within 24 hclk cycles of the fill's transfer, and several faults close together can set it once. A dropped fill is counted in DROP_COUNT, and a fault record is held in FAULT_COUNT, within the same 24 hclk cycles. A fill that is taken while a response of the miss unit waits for an engine that takes none can be checked only after that response has left. A fill that is checked after step 1 of a shootdown of its space gets its request answered cancelled and installs or records nothing.

The walker must drop every outstanding walk, and every fill it has not yet presented, when ``mrst_n`` is asserted, and must not run walks during memory BIST. Otherwise a fill from before a reset could answer a later request in the same slot.

Replay
~~~~~~

A write to the REPLAY register re-issues every parked request. Each engine's parked requests go through that engine's own request path in the order in which they faulted, ahead of the engine's new requests. A replayed request is answered like a new one, except that a miss walks again under its original walk ID, and a second replayable fault parks it again (with a new fault record). While replayed requests of an engine are being issued, that engine's ``engN_req_ready`` can stay low.

Shootdown
~~~~~~~~~

A write of a space ID to the SHOOTDOWN register starts a shootdown of that space. Only one runs at a time. It ends with done, which clears STATUS.BUSY and sets interrupt status DONE and STATUS.LAST_SPACE. In between, in this order:

1. A request for the space that is accepted more than 8 mclk cycles after the AHB write's data phase ends, and whose response leaves before the shootdown's last ``inv_ack`` pulse, is answered with status cancelled, and no walk is started for it. A response that leaves later may be a normal one. A request accepted earlier may be answered normally or cancelled.
2. Every request for the space that was accepted before the shootdown and is still unanswered (walking or parked) is answered with status cancelled. A fill that later arrives for such a walk is dropped and counted. Fault records of the space are marked cancelled (FAULT_COUNT.HEAD_CANCELLED shows it for the head record).
3. Every entry of the space is removed.
4. Once every response for the space that was produced before step 1 has left the unit, ``inv_valid`` is high for one cycle with the space and the sequence number. From then until done, a response for the space can only be cancelled.
5. The unit waits for one ``inv_ack`` pulse from every engine after the invalidate. An engine must acknowledge only once its first-level TLB holds no translation of the space and its own accesses to the space have finished. A pulse that no shootdown is waiting for, or a second pulse from one engine, is ignored and counted (DROP_COUNT).
6. Done. Requests for the space are translated normally again.

From the AHB write to ``inv_valid`` takes at most 1,100 mclk cycles while requests to other spaces run and the engines take their responses, and those requests are still accepted at two or more per cycle over the four banks. A write to SHOOTDOWN while a shootdown runs ends with an AHB ERROR and changes nothing.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports send requests to one bank (bank = vpn[1:0]) in one cycle
     - the bank takes one a cycle in round-robin order over the 16 ports, so a waiting request is taken within 16 of that bank's lookup cycles; the order between ports is free
   * - one engine's requests to different banks
     - they can be answered in any order
   * - a request and a fill for one set
     - order free: the request may miss and walk again, but never returns a translation other than one the walker gave for its space and vpn
   * - two misses on one space and vpn
     - each walks on its own and is answered from its own fill
   * - a fill and a shootdown on one space
     - a fill checked before step 1 installs its entry, which step 3 removes; a fill checked after step 1 gets its request answered cancelled and installs or records nothing
   * - replayed and new requests of one engine
     - the replayed ones are issued first
   * - a second shootdown while busy
     - AHB ERROR, no effect
   * - REPLAY during a shootdown
     - requests for the space being shot down are answered cancelled, the others are replayed
   * - a fault-record read and a new fault
     - the head record does not change until FAULT_POP
   * - FAULT_POP and a new fault while the fault buffer is full
     - order free: the fault is recorded if the pop comes first, and sets the overflow flag otherwise
   * - a write of 1 to an IRQ_STATUS bit in the cycle in which the bit is set
     - the bit stays set

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[7:0]``. Only single-word transfers are supported (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0); bursts are taken as a series of single transfers, and ``ahb_hburst`` and ``ahb_hprot`` are ignored. An unmapped offset, a write to a read-only register, another size or an unaligned address ends with an ERROR response (two cycles, ``ahb_hresp`` high) and has no effect. IDLE and BUSY transfers get a zero-wait OKAY.

A register marked *local* is served in the hclk domain with no wait state. A register marked *mclk* needs the mclk domain, so its transfer inserts wait states (``ahb_hreadyout`` low) until mclk has answered, typically 6 to 12 hclk cycles. Such a transfer ends with an ERROR, and no effect, when the mclk logic is in reset as it starts or is reset before it ends. Every field reads 0 after reset unless the table states otherwise.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ID
     - read, local
     - 0x544C0001
   * - 0x04
     - STATUS
     - read, local
     - [0] BUSY, [1] RELOAD (after an hclk reset, until BUSY has been reloaded from mclk), [2] MCLK_READY (mclk logic out of reset), [31:16] LAST_SPACE (space of the last shootdown that finished or was aborted)
   * - 0x08
     - IRQ_STATUS
     - read, write 1 to clear, local
     - [0] DONE, [1] ABORTED, [2] FAULT, [3] OVERFLOW
   * - 0x0C
     - IRQ_ENABLE
     - read and write, local
     - the same bits
   * - 0x10
     - SHOOTDOWN
     - write, local; read gives the last space written
     - [15:0] space. A write while BUSY, RELOAD or not MCLK_READY ends with ERROR. After an hclk reset during a shootdown, a read gives the running shootdown's space once RELOAD clears.
   * - 0x14
     - REPLAY
     - write, mclk; reads 0
     - any value re-issues every parked request
   * - 0x18
     - FAULT_COUNT
     - read, mclk
     - [8:0] records held, [16] OVERFLOW flag, [24] HEAD_CANCELLED
   * - 0x1C
     - FAULT_POP
     - write, mclk; reads 0
     - [0] discard the head record (no effect when empty), [16] clear the OVERFLOW flag
   * - 0x20 to 0x2C
     - FAULT_DATA0 to 3
     - read, mclk
     - the head record, 32 bits each; zero when empty. Records are held in the order of their fills.
   * - 0x30
     - ECC_INJECT
     - write, mclk; read gives the fields of the last value written and 0 elsewhere
     - [6:0] first bit, [14:8] second bit, [16] flip the first, [17] flip the second
   * - 0x34
     - ECC_COUNT
     - read, mclk
     - [15:0] corrected, [31:16] uncorrectable, both saturating
   * - 0x38
     - DROP_COUNT
     - read, mclk
     - [15:0] dropped fills, [31:16] ignored acknowledgments, both saturating

``ahb_irq`` changes at the same hclk edge as IRQ_STATUS and IRQ_ENABLE, so it is low at the first hclk edge after a write that clears the last enabled status bit.

A write to SHOOTDOWN that is accepted ends OKAY with no wait state and sets BUSY in the same cycle, so a second write on the next transfer gets ERROR. BUSY is cleared only by done or by an abort.

A write to ECC_INJECT arms the next entry installed by a fill, in any bank: its stored 128-bit codeword has the chosen bits inverted, then the injection disarms itself. With both flags set and the same bit named twice, the bit is inverted twice and the entry is stored clean. An mclk reset disarms a pending injection, and the register keeps its value.

A single flipped bit is corrected on every later hit (ECC_COUNT corrected counts each one), and the response is unchanged. Two flipped bits make the entry uncorrectable. It is removed by the first lookup of its set that is not cancelled, of any page, or by a sweep, and ECC_COUNT uncorrectable counts each lookup or sweep read that removes one. A request for the entry's own page is then handled as a miss.

The mclk counters and the fault buffer are cleared by an mclk reset.

Resets
------

Each of the three resets can be asserted alone, at any time, and the other domains keep working. ``mrst_n`` must stay low for at least 4 mclk cycles, and ``hresetn`` for at least 4 hclk cycles.

mclk logic (``mrst_n``, or memory BIST)
  Inside the unit the reset starts within 4 mclk cycles of ``mrst_n`` falling (or of the BIST select being set) and lasts until at least 16 mclk cycles after ``mrst_n`` rises. While it lasts, ``engN_req_ready``, ``engN_rsp_valid``, ``ptw_req_valid``, ``ptw_fill_ready`` and ``inv_valid`` are low, and ``inv_ack`` is ignored. It clears every entry, walk slot, parked request, fault record, counter and the invalidate sequence number. A running shootdown is aborted: BUSY clears, STATUS.LAST_SPACE takes its space and interrupt status ABORTED is set, and software must write it again. STATUS.MCLK_READY is low from within 4 hclk cycles of the reset starting until it ends. A transfer that needs mclk ends with ERROR. In the first cycle that ``engN_req_ready`` is high again, a request is accepted and handled normally. The engines share ``mrst_n`` with the unit, so a request accepted in the cycles before the internal reset starts is lost along with the engine's own record of it. Memory BIST is run with the engines and the walker idle: a request outstanding when the select is set is never answered.

hclk logic (``hresetn``)
  The registers return to their reset values, and ``ahb_irq`` is low from the second rising hclk edge after ``hresetn`` falls. A transfer whose address phase is in the first hclk cycle after ``hresetn`` rises is taken and answered normally: a write to IRQ_ENABLE takes effect, and a transfer that needs mclk waits for it as usual. A transfer in progress is lost, as AHB resets the master too. A SHOOTDOWN or REPLAY write that has ended before ``hresetn`` falls is carried out once. One that ``hresetn`` cuts is carried out once or not at all. Either way a shootdown is of the space written. A running shootdown runs to its end. Whether DONE and STATUS.LAST_SPACE are set for a shootdown that ends during an hclk reset is free, and BUSY is reloaded clear either way. STATUS.RELOAD is set until BUSY has been reloaded from mclk (within 8 hclk cycles after ``hresetn`` rises while mclk runs), and a write to SHOOTDOWN ends with ERROR until then. The mclk logic is not disturbed.

TAP (``trst_n``)
  The TAP controller goes to Test-Logic-Reset and the BIST select clears, even with ``tck`` stopped. Reaching Test-Logic-Reset through ``tms`` clears the select too. If the select was set, the mclk logic leaves its BIST reset as above.

Test access port
----------------

The instruction register is 4 bits and captures 0b0001. The IDCODE is 0x17A01001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0b0001
     - 32-bit IDCODE (selected after reset)
   * - BIST_CONTROL
     - 0b1000
     - 1 bit: the BIST select, captured at Capture-DR and set at Update-DR
   * - BIST_STATUS
     - 0b1001
     - 12 bits, read only: [0] done, [1] any fail, [11:2] fail of each SRAM (bank 0 way 0, bank 0 way 1, and so on to bank 3 way 1, then replay queue, fault buffer)
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

Setting the BIST select holds the mclk logic in reset and runs March C- on all ten SRAMs in parallel at the mclk rate. The test ends within 2,600 mclk cycles of the select being set, and a capture of BIST_STATUS two or more tck cycles after that reads done. BIST_STATUS must be read while the select is still set, since it reads zero once the select is cleared. Clearing the select ends the test and releases the mclk logic after its 16-cycle reset. The SRAM contents are then undefined, but every entry, slot and record is empty, so no state from before the test is visible.

Scan
----

With ``scan_en`` high, every mclk and hclk flip-flop is on one of 24 chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at up to 100 MHz. No chain mixes clocks. The TAP is not on a chain.
