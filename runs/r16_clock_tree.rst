r16: the mclk tree, insertion delay and skew
============================================

tonlesap_mmu has three clocks. mclk (1.0 GHz) clocks about 19,800 flops and the ten SRAMs: 6,251 flops hang on the free tree, and the rest sit behind 20 clock gates, one for each of the 16 engine ports (409 flops each) and one for each of the 4 banks (1,744 flops each). hclk (160 flops) and tck (81 flops) are small and gave no trouble. Up to run r15 the free mclk tree clocked its flops between 513 and 628 ps at SS (r13: 486 to 649 ps), which takes about 115 ps of a 1 ns cycle before any logic.

r16 looks for the cause in the clock tree stage alone. Every trial starts from r15's stitched database (RTL commit fa177d5), runs the tree stage with four threads and stops there, about 15 minutes a trial. Global routing was not run for any of them.

The clock report
----------------

``scripts/clock_report.tcl`` reads a database at SS with the flow's parasitics (from the global route guides if the database has them, otherwise from placement with the clock wires on M5, as the tree stage estimates them), and walks each clock from its port. Buffers and inverters continue a branch and a clock gate starts a new one. For each clock it prints the late arrival of the active edge at every register and SRAM clock pin, as minimum, mean, maximum and spread for the free branch and for each gated branch (named by its gate, with the arrival at the gate), each SRAM on a line, the three latest and earliest flops with their place and leaf net, and a table of the tree by level (cells, sizes, fanout, wire span and output arrival). It fails when a clock reaches no sink, when a sink hangs on the port's net (no tree), when a sink or a gate has no arrival, or when a section can't be computed.

.. code-block:: text

   make clock-report CLOCK_DB=build/flow/7_cts.odb CLOCK_REPORT=build/flow/reports/clock.rpt
   make clock-report-fails

``make clock-report-fails`` runs it on the stitched database, where every sink still hangs on its port, and passes only when the report fails with ``mclk: no clock tree``.

Reading r15's tree
------------------

The latest free flop, ``u_reg_bridge.shootdown_space[0]``, sits 16 cells below the port. The first 103 ps are the port's driver and two buffers that the tree builder put on the long wire from the pin on the west edge. The next seven cells, 171 ps, are a chain of six delay buffers and the register tree's root buffer, which the tree builder adds to match the free tree to the gated branches. Then come seven levels of the tree itself, 354 ps::

     1   10.4   84.2   40.8   40.8 ^ mclk (in)
     2   14.8   19.4   35.7  103.4 ^ wire32297/Y (BUFx12f_ASAP7_75t_SL)
     1    1.9   11.3   28.4  131.8 ^ delaybuf_22_mclk/Y (BUFx12_ASAP7_75t_L)
     ...
     1    1.3   10.6   23.5  274.2 ^ clkbuf_regs_0_mclk/Y (BUFx12_ASAP7_75t_L)
     ...
    10   34.3   41.1   44.7  528.8 ^ clkbuf_6_46_0_mclk_regs/Y (BUFx12_ASAP7_75t_L)
    10    6.0   23.4   99.1  627.9 ^ clkbuf_leaf_526_mclk_regs/Y (BUFx8_ASAP7_75t_L)

A bank's gated flops take the same first 103 ps, three levels of the gates' own tree (the gate at 224 ps), 43 ps in the gate and five levels below it, and end at about 446 ps. The gated branches set the target that the free tree is delayed to.

The free tree's leaves were small: the tree builder picked clusters of at most 10 flops within 50 um, which gave 749 BUFx8 leaf buffers of 8.3 flops on average and six levels above them.

The spread inside the free tree comes from its edges. The free flops reach from x = 4 to 297 um, but 83% of them lie west of x = 150 um, and the tree builder splits every branch into halves of nearly equal count. No driver of its last level stands east of x = 214 um, and at the west edge leaves were given to drivers 50 to 87 um away although another one stood within 15 to 58 um. So 78 leaf buffers hang 50 to 139 um from their driver on unbuffered wire:

.. list-table::
   :header-rows: 1

   * - leaf buffer to its driver
     - leaf buffers
     - latest flop of a leaf, mean (ps)
   * - 0 to 20 um
     - 501
     - 533
   * - 20 to 50 um
     - 170
     - 548
   * - 50 to 100 um
     - 61
     - 569
   * - 100 to 140 um
     - 14
     - 612

The leaf buffers near x = 290 um clock their flops (``u_reg_bridge`` among them) at 600 to 628 ps.

Before timing repair the free flops' mean came 27 ps after that of the gated flops (549.7 against 522.3 ps), so the delay chain was about one buffer too long. After repair the gated branches were another 19 to 47 ps earlier, because the stage's repair had swapped cells of the gates' tree to SLVT (``clkbuf_0_mclk``, ``clkbuf_1_0__f_mclk`` and ``clkbuf_leaf_2_mclk`` on the way to the bank gates among them).

The clock wires are estimated on M5. In r15's global route the guides of the clock nets lay on M4 (9.2 mm) and M5 (9.7 mm), with 2.4 mm on M6 and almost none on M7, besides the pin access on M2 and M3, so the estimate matches the layers the tree uses and was left as it is.

Trials
------

Each trial has the stage's closing figures (setup and hold over SS and FF, after the stage's repair) and the clock report on its database.

t1: far leaves and the delay chain
    Each leaf buffer farther than 40 um from its driver was given a driver of its own at the centre of those leaves, fed from the old driver's input net, and the delay chain was shortened while the free mean stayed more than half a buffer after the gated mean (one buffer came out). It was stopped before repair, since the branch report already showed the latest free flop at 628.2 ps against 635.9, although the whole free tree had come one delay buffer (24.5 ps) earlier: the long wire had only moved one level up.

t2: larger leaf clusters and a BUFx16f
    Clusters of at most 24 flops within 40 um (``-sink_clustering_size 24 -sink_clustering_max_diameter 40``), BUFx16f as root and in the buffer list, and the shortened delay chain of t1 (one of five buffers came out). The free tree got 264 leaf buffers and one level less, and the tree builder took BUFx16f for most levels and leaves.

t3: t2 with the far leaves fed higher
    The far groups of t1, each then fed as many levels higher as its lateness over the free mean was worth in stages (at most three, five groups went one level up). The free spread before repair fell from 149 to 116 ps. The free mean then lay only 6.8 ps after the gated one, so no delay buffer came out, and after repair the mean over all flops was 11 ps later than in t2. The engine ports' budgets count from that mean, so every input path into a port's gated flops lost the same: the worst path ran from ``eng15_rsp_ready`` into port 15's credit flops, and setup fell to -80.4 ps and -31.4 ns.

t4: t2 with SLVT clock buffers
    The buffer list of t2 in SLVT, so that repair finds no clock cell left to swap and the balance set before repair stays, and each level is faster. After repair the gated branches had moved by 16 ps at most (19 to 47 ps on r15's tree), and no delay buffer came out.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - r15 tree
     - t2
     - t3
     - t4
   * - free tree: min, mean, max (spread)
     - 513.3, 540.3, 628.2 (114.9)
     - 432.5, 474.2, 567.1 (134.6)
     - 443.4, 485.9, 554.7 (111.4)
     - 404.7, 441.2, 527.3 (122.6)
   * - bank branches: min to max
     - 436.2 to 538.8
     - 419.9 to 505.3
     - 426.4 to 512.0
     - 397.1 to 473.7
   * - port branches: min to max
     - 457.7 to 525.9
     - 411.4 to 489.5
     - 420.6 to 499.1
     - 404.1 to 466.8
   * - all mclk flops: min to max (spread)
     - 436.2 to 628.2 (192.0)
     - 411.4 to 567.1 (155.7)
     - 420.6 to 554.7 (134.2)
     - 397.1 to 527.3 (130.2)
   * - SRAMs: min to max
     - 496.4 to 555.3
     - 417.8 to 491.4
     - 437.6 to 526.5
     - 398.9 to 472.2
   * - depth of the free flops (cells)
     - 14 to 16
     - 12 to 14
     - 13 to 15
     - 13 to 15
   * - setup WNS, TNS after the stage
     - -68.4 ps, -8.05 ns
     - -71.9 ps, -7.39 ns
     - -80.4 ps, -31.40 ns
     - -52.3 ps, -11.56 ns
   * - hold after the stage, hold buffers
     - +6.3 ps, 7,290
     - -7.1 ps, 7,495
     - -7.1 ps, 7,317
     - -6.3 ps, 7,012

hclk kept its 6 ps of spread (157 to 164 ps on r15's tree, 137 to 143 ps in t4) and tck its 24 to 27 ps (196 to 223 ps, then 174 to 198 ps).

What is adopted
---------------

The tree stage now builds the trees as in t4: leaves of up to 24 flops within 40 um, SLVT buffers from BUFx4 to BUFx16f with a BUFx16f root, and the delay chain ahead of the free tree shortened by its measured lead at SS. In t4 the chain kept all five buffers, since the free mean before repair lay only 6.8 ps after the gated one (442.7 against 435.9 ps). Every other part of the stage is as before.

Against r15's tree the free flops come about 100 ps earlier (mean 441 against 540 ps, latest 527 against 628 ps), the spread over all mclk flops falls from 192 to 130 ps, and the SRAMs are clocked at 399 to 472 ps instead of 496 to 555 ps. Setup after the stage improves from -68.4 to -52.3 ps, and 278 fewer hold buffers are needed. TNS grows from -8.05 to -11.56 ns. The worst paths now run from port 13's ``replay_full`` into the replay queue's ``decide_onehot`` and from the engine inputs into the ports' credit flops, whose earliest flops are clocked about 30 ps ahead of the mean arrival that the port budgets count from. About 1,080 clock buffers are SLVT now, under one point of the SLVT share of logic cells.

What failed or went unchecked
-----------------------------

- None of the trials went through global routing, so every figure is a placement estimate, and the global route stage's hold repair, which would take up the misses below, was not run. On r15's globally routed database the report reads the free tree at 527.9 to 692.8 ps (all mclk flops 452.0 to 692.8 ps), against 513.3 to 628.2 ps from placement, so routing adds most to the far leaves.
- Hold after the stage misses by 6.3 ps in t4 (7.1 ps in t2 and t3), at FF between flops of bank 1's gated tree that the larger leaf clusters clock 58 ps apart.
- The free flops at the west edge (the replay queue's last slots and ``u_reg_bridge``, 527 ps) are still the latest, since the tree's last drivers do not reach the edges. Feeding them higher (t3) brought the spread in but raised the free mean, and was not taken.
- Bank 3's SRAMs are clocked about 55 ps after the mean of bank 3's flops (73 ps on r15's tree), which their read paths pay for.
- Trial t1 was stopped before repair, so it has no figures after the stage.
- The clock tree paragraph of the floorplan document (Clock trees) still names BUFx4 to BUFx12 and r04's branch figures.
- The other modes, the fast corner's skew and sign-off's clock checks were not looked at.
