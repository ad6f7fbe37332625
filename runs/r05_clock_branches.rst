r05: clock branches, SRAM clock buffers and state machines kept
================================================================

r05 reruns the flow from synthesis with the fixes that run r04 and sign-off run s01 called for. The RTL is unchanged (commit f532afc). It was judged at the clock tree. Its placement ran beside r04's detailed routing, which held most of the machine's memory, and its clock tree beside sign-off run s02.

What changed
------------

- Synthesis keeps the RTL's state encoding (``SYNTH_ARGS = -noabc -nofsm``). In s01 the check ``rtl`` left 119 RTL registers without a partner and 12,877 registers' next states unproved, starting from the AHB slave's data phase, which Yosys had recoded one-hot.
- The func and BIST constraints time ``scan_in[23]`` and ``scan_out[23]`` against hclk, the clock of that chain. In r04 the worst setup path after the tree (-654 ps) was ``scan_in[23]`` timed against mclk.
- Scan stitching goes by clock branch, then by place (``doc/floorplan.rst``, Scan chains). Each ``scan_out`` is held low outside shift by an AND gate with ``scan_en``.
- Each SRAM gets a clock buffer of its own at the nearest leaf buffer of the free tree, instead of hanging on that buffer's input net.
- Timing repair after the tree was tried: setup on the worst 5% of the failing endpoints, then hold with a 10 ps margin. It was taken out again (below).

Diagnosis in r04
----------------

We read r04's tree again at SS with placement parasitics, with the procedure that now writes the stage's report ``cts_branches.rpt`` (the free tree's branch counts the SRAMs with its flops). The tree builder treats the 20 clock gates as macro sinks and balances them against the free tree with delay buffers. That balance was fair: the branches' mean latencies lay between 421 and 479 ps. The outliers were the flops of two leaf buffers whose input nets also carried SRAM clock pins. Their leaf buffer ``clkbuf_leaf_440_mclk_regs`` took 352 ps, with an input slew of 806 ps, so its flops were clocked at 778 ps, and the SRAMs of banks 2 and 3 at 799 ps. That gave the worst real setup path (SRAM read data into the syndrome flops of bank 3, -166 ps) and the worst hold paths (bank 3's fill flops into ``u_miss_unit.fill_flip``, -393.5 ps at global route).

.. code-block:: text

   12   92.4   24.7   40.6  425.3 ^ clkbuf_6_43_0_mclk_regs/Y (BUFx12_ASAP7_75t_L)
    9    5.6   48.7  352.3  777.6 ^ clkbuf_leaf_440_mclk_regs/Y (BUFx8_ASAP7_75t_L)
                48.7    0.2  777.9 ^ u_miss_unit.fill_flip[10]$_SDFFCE_PN0N_/CLK (SDFHx1_ASAP7_75t_L)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - synthesized instances
     - 137,326
     - 137,639
   * - placed WNS, TNS (ideal clocks)
     - -44.5 ps, -0.57 ns
     - -24.6 ps, -2.42 ns
   * - instances after stitching (logic cells)
     - 145,548 (137,451)
     - 145,446 (137,349)
   * - scan chains
     - 23 of 842 to 844, 1 of 162
     - 23 of 842 to 843, 1 of 160
   * - mclk branch means at SS (min to max of the 21)
     - 421 to 479 ps
     - 499 to 561 ps
   * - latest mclk flop at SS
     - 778 ps
     - 640 ps
   * - SRAM clock pins at SS
     - up to 799 ps
     - within the free tree's 504 to 640 ps
   * - hold WNS, TNS after the tree, before repair
     - -355.5 ps, -153.2 ns
     - -98.1 ps, -62.9 ns
   * - setup WNS, TNS after the tree and electrical repair
     - -654.1 ps, -109.9 ns (``scan_in[23]`` first, then -166 ps)
     - -175.0 ps, -87.8 ns (4,525 endpoints)

The check ``rtl`` on r05's netlist
----------------------------------

To see what keeping the state encoding gains, we ran the final stage on r05's placed database with ideal clocks (``FINAL_TRIAL=1``) and ``signoff run --only rtl`` on it (15 minutes, against 63 in s01). Every output now matches the RTL, and every RTL register has a partner. 280 of 19,875 registers still differ, all of them in the banks' sweep logic, and the check traces every difference to four flops that synthesis created without a name, one on each bank's gated clock (``_252887_`` to ``_252890_`` in the synthesized netlist):

.. code-block:: text

   fail registers: 280 of 19875 registers' next states differ from the RTL: gen_bank[0].u_bank.sweep_active, gen_bank[0].u_bank.sweep_read_pending, ...
   note: 4 registers of the final netlist have no partner: _252887_, _252888_, _252889_, _252890_
   note: every difference comes through those registers

Which RTL register each of them stands for is not yet known. The next step is to keep the flops' names through synthesis, or to list them under ``[[retimed]]`` once they are found.

Timing repair
-------------

After electrical repair, 4,525 endpoints failed setup (WNS -175 ps, TNS -87.8 ns), most of them in the replay queue's slot states and the banks' update logic, which were already the slowest paths at placement. ``repair_timing -setup -repair_tns 5`` took several seconds an endpoint: in a first attempt (with ``-repair_tns 50``) it brought WNS from -175 to -87 ps in 80 endpoints and 10 minutes without moving TNS, and a second attempt at 5% had not ended after 50 minutes beside the sign-off run. We took timing repair out of the clock tree and global route stages again, so the flow ends in bounded time, and it stays the first open item of timing closure.

What failed or went unchecked
-----------------------------

- r05 was not taken past the clock tree, so its global route, detailed route and sign-off figures do not exist. The clock tree stage of the committed flow (SRAM buffers, branch report, no timing repair) ran only up to the start of timing repair in r05; its legalisation and the stage's closing report did not run.
- Setup and hold repair after the tree, above.
- The four unnamed bank flops in the check ``rtl``.
