r24: the ECO stage's routing run, far clock pins and the four-state check's reader
==================================================================================

Run r24 is the flow of r23 on a new machine, with three changes to the ECO stage and one to the four-state check. It ran in one clone, in three invocations: ``make route`` (started at commit 978b429, 19:21 UTC), ``make signoff`` at commit 545feba (21:42 UTC, stopped in the ECO stage's routing run) and ``make signoff`` at commit 39bc909 (22:08 UTC). The commits between 978b429 and 39bc909 change the ECO stage, ``flow/flow.mk``'s comments and ``tests/xcheck.mk`` only, so no stage up to detailed routing changed its inputs (the stages' content stamps did not change and make did not run them again). The machine was new and had no swap space; a 24 GB swap file was added by hand before the run, outside the project, as for r23.

The ECO stage's routing run
---------------------------

r23's routing run cleared the guides of every net that kept its wire, and its router's first pass drew 2.45 million markers a third of the way in. The first change (commit d7613b9) kept the guides of every net. Run at 545feba on r24's routed database, the first pass again reported no violation at 10% and 20% and then 2,466,057 at 30%, with 42 GB resident and 21 GB of swap after 13 minutes, and it was stopped. The guides were therefore not the cause, and the cause is still not known: the same call of ``detailed_route`` routes the block clean from the global route in the route stage, and only the database with its routed wires kept fails.

The stage now destroys every signal wire before the router runs and routes the whole block again from the guides of every net (commit 39bc909), as the tool's notes report for an ECO that then routed clean. This costs a whole detailed route.

Far clock pins
--------------

On r23, the 9 clock pins over sign-off's 60 ps slew limit at TT were ``u_reset_ctrl.reset[18]`` (90.9 ps) and 8 registers of ``clknet_leaf_74_mclk_regs``. Read on r24's ``7_cts.odb`` (the same tree as r23's), the tree builder hung ``reset[18]``, at (342.0, 62.4) um, on the level-5 branch net ``clknet_5_30_0_mclk_regs``, whose buffer stands at (247.8, 61.8) um, 95 um away; and ``clknet_leaf_74`` drives 16 registers beside its buffer at (120.3, 58.9) um and 8 more at x = 86 to 91 um, 40 to 47 um away across the replay queue. None of them moved after the tree: they stand where placement put them. At global route, with estimated parasitics, these pins read 115 ps and 86 to 88 ps of slew at TT. Across the tree, 32 register clock pins stand more than 40 um from their driver.

The ECO stage now moves each register clock pin that stands more than 40 um from its driver, on the tree builder's nets, to the nearest leaf buffer of the same tree within half that distance and with fewer than 30 pins, or, where no such leaf exists, gives the far pins of one net a BUFx4 of their own at their centre (``rehang_far_clock_sinks`` in ``flow/eco_common.tcl``). It runs before the extraction, so the changed nets lose their wires and are timed without wire until the repair estimates them. On r24 it moved 27 pins and added 3 buffers, one of them beside ``reset[18]``. The move made hold before repair slightly worse (FF -32.8 ps against -29.0 ps on r23's routed database, SS -17.6 ps against -6.1 ps), which the repair then works on.

The four-state check's reader error
-----------------------------------

``make xcheck`` stopped on r23 because Yosys's Verilog reader rejects the ``string`` variables of the planted-fault option that the SRAM's bench model gained for the memory BIST runs. The elaboration only needs the SRAM's ports, so it now reads the SRAM as a black box from the platform's Liberty, and only Icarus reads the bench model (commit 8e6eed2). ``make xcheck`` then passed on the RTL (every control output known on every edge up to 1,029.5 ns) and ``make xcheck-fails`` failed on ``inv_valid`` as it must.
