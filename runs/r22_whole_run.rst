r22: the whole run from a clean checkout
========================================

r22 is ``make signoff`` in a fresh clone with an empty build folder, on the frozen RTL (bc18bf1) and the flow as it stood at commit 23f6468: the grid with the VSS rail fix of run r21, the port-register step of run r20 and global route's hold repair bounded. It is the first whole run of this design. Its purpose was to time the whole run on this machine (15 cores, 48 GiB) against the 6 h 30 min of the closure plan and to take every sign-off figure from one database. It carries no ECO stage, since that stage was written while r22 ran.

Global route stopped three times
--------------------------------

The first invocation ran synthesis to the tree in 36 minutes and then stopped in global route. The resizer's hold repair stalled at -67.0 ps on ``u_miss_unit.allocate_word[11]`` (TNS -3.6 ns) for about 1,200 rounds and 980 buffers, and the next timing query after it, ``get_property`` on a timing path in the stage's round of extra hold buffers, stopped the timer on an internal assertion (``sta::TableBlock<sta::Edge>``), as in run r19::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 980 hold buffers.
   .../stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]
   Signal 6 received
    7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

The clone was then brought forward, one flow file at a time, and ``make signoff`` was run again in it. Each time only global route and what follows ran again, since the earlier stages' inputs were unchanged:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - change to global route
     - result
   * - 1
     - 23f6468
     - hold repair bounded
     - stalled hold repair, then the assertion (53 min 2 s from the start)
   * - 2
     - 8cb5bea
     - no hold repair, extra hold buffers on input pins kept
     - the assertion right after the setup repair (4 min 44 s)
   * - 3
     - 06e852a
     - cells that drive nothing removed first (one placement buffer, six emptied leaf buffers)
     - the same assertion at the same place (4 min 51 s)
   * - 4
     - 3c0cf0d
     - no round of extra hold buffers
     - global route finished in 359 s

A change to the shared procedures between the second and third invocations also put the earlier stages' stamps out of date. The grid stage's database was deleted before the run was stopped. It was built again with the same inputs, the stamps were written again from unchanged content, and the databases of the later stages were marked current by hand (their inputs had not changed). Commit 3c0cf0d is on the branch ``run-r22``, whose only difference from 06e852a is global route.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure (SS and FF, parasitics from global route)
     - before repair
     - after the setup repair
   * - setup WNS, TNS
     - -161.0 ps, -30.3 ns
     - -76.6 ps, -8.59 ns
   * - hold WNS, TNS
     - -132.5 ps, -33.8 ns
     - -132.5 ps, -33.9 ns (no hold repair)

r21, on the same placement and tree, started global route at -90.3 ps and -31.7 ps of hold, and the first invocation of r22 at -111.3 ps and -86.8 ps. The difference comes from the clock wires. The worst hold paths of r22 end at the miss unit's ``cancel_slot`` registers at the west end of the die, which the fast corner clocks at 506 ps against a mean of about 268 ps. Their leaf buffer is fed by ``clkbuf_5_2_0_mclk_regs``, a tree buffer in bank 0's channel at (120.9, 84.1) um that drives 17 leaf buffers spread from x = 5 to 121 um, and whose global route is 388 um long. On M5 at 19 ohm/um that wire alone is several hundred ps of RC, and how long the router makes it changes from run to run. The tree stage estimates it as a Steiner tree on M5, so it cannot see this.

Detailed route and final stage
------------------------------

The router ended with no violation after 8 passes in 5,213 s on 12 threads (r18: 5,334 s), with 1.36 m of wire (nothing on M1, M8 or M9), 1,815,133 vias and no antenna violation. Its peak was 48.9 GB resident, above the machine's 47 GB, so up to 19 GB went to swap during the first two passes::

   [INFO DRT-0199]   Number of violations = 71756.
   [INFO DRT-0199]   Number of violations = 14891.
   [INFO DRT-0199]   Number of violations = 12548.
   [INFO DRT-0199]   Number of violations = 773.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

The final stage took 45 s and wrote a 303 MB database, and the GDS was streamed in 17 s.

The ECO stage on r22
--------------------

r22's flow had no ECO stage. The stage's repair (``flow/eco.tcl`` up to its routing step) was run on r22's routed database in ``build/eco_r22`` beside sign-off, on 3 threads, with the nets it changes timed on placement estimates. Its own report:

.. code-block:: text

   Before repair
     slow  setup  -117.9 ps  TNS  -10216.1 ps  hold   -30.8 ps  TNS  -888.3 ps
     fast  setup   170.3 ps  TNS       0.0 ps  hold  -120.9 ps  TNS -29550.5 ps
     failing endpoints: setup 426, hold 750
     pins over their limit: slew 268, capacitance 0

   After repair, estimated (changed nets on placement parasitics, not routed)
     slow  setup   -21.7 ps  TNS    -111.6 ps  hold    15.9 ps  TNS     0.0 ps
     fast  setup   186.3 ps  TNS       0.0 ps  hold   -83.4 ps  TNS -2898.3 ps
     failing endpoints: setup 13, hold 138
     pins over their limit: slew 33, capacitance 0

   cells added 3306, resized 295

The hold repair took 760 s and stopped at its 100 passes with 138 endpoints short at FF, worst the miss unit's ``cancel_slot`` registers (-83.4 ps) and bank 1's ``read_lookup``, whose clocks come late through the long tree net described above. Setup is left on the replay queue's SRAM address and the shootdown sequencer's ``shootdown_done_space`` (-21.7 ps). The routing step was not run, because sign-off held the machine.

Sign-off
--------

The views took about 15 minutes, and ``signoff run -j 15`` about 70 minutes (05:59 to 07:10), of which the three constraint audits, side by side, took 52 minutes and the routing check 63 minutes. The own scripts then took 3 minutes. The verdict::

   SIGNOFF FAIL tonlesap_mmu (not signed off): 21 passed; failed: gatesim, routing, record;
     open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result on r22
     - on r18 (s05), where it was read
   * - size, placement, structure, design, equiv, rtl, crossings, macros, grid, drc, lvs, power, parasitics, corners, bench (17 of 17), coverage, mutants, goals
     - pass
     - the physical ones passed; the others were not run
   * - sdc, constrained, exceptions
     - pass (the audits side by side, 52 min)
     - pass
   * - routing
     - passes every item; it fails only because the pending row no longer has anything under it, so the row goes
     - had not reported
   * - clocks
     - 30 of 33: clock pin slew 100.1 ps at TT against 60 at ``u_reset_ctrl.reset[18]`` (6 pins); the registers on port paths meet the 50 ps bound at every corner
     - port registers up to 119 ps from the mean (510 over 50 ps)
   * - slack
     - setup -117.9 ps at SS (394 endpoints, TNS -9.55 ns), output setup -31.8 ps (32), hold -120.9 ps at FF (693, TNS -29.2 ns), -79.6 ps at TT, -30.8 ps at SS
     - setup -122.6 ps, hold -8.5 ps
   * - electrical
     - 230 slew pins at SS, worst the inputs of mclk leaf buffers 47 and 48 at 650 ps
     - 113 at SS
   * - ir
     - VDD 2.64% (16.6 mV at two tree buffers at the west end of a row beside the replay queue's SRAM), VSS 2.28%
     - VDD 2.11%, VSS 3.38%
   * - gatesim
     - 22 of 24: the workload run with seed 3 fails on both netlists, 100 fills in a 710-cycle sweep against the bench's bound of more than 100
     - not run
   * - record
     - 9 figures missing from ``runs/signoff.csv``, since ``make signoff`` did not pass ``--record`` (it does now)
     - not run
   * - lock
     - not applicable, since the clone had no lock folder beside it
     - not run

The own scripts pass: the layout check with its one listed miss (148,128 logic cells against 100,000; 52.74% final utilization, 7.95% SLVT), scan shift on every chain of the final netlist (24 chains, 1,239 shift cycles), the four-state check on the RTL and on the final netlist, and every failing case.

Run time
--------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - synthesis to the clock tree (first invocation)
     - 36 min 50 s
   * - global route (fourth invocation)
     - 6 min
   * - detailed route
     - 1 h 26 min 53 s
   * - final stage, GDS, views, sources check
     - about 16 min
   * - sign-off
     - about 70 min
   * - own scripts
     - about 3 min
   * - one pass in all
     - 3 h 37 min 47 s

The fourth invocation, from global route to the end, took 3 h 0 min 57 s, with 48.9 GB peak (the router). The three stopped global routes and the restarts between them cost another 1 h 24 min of wall time, so the clock read 4 h 25 min from the first start to the end. The ECO stage, which the flow now has, adds its repair (about 20 minutes on r22) and a second pass of the router over the whole block.

Views check on r22
------------------

``make views-check`` was run afterwards on r22's views, from the current checkout with ``FLOW_DIR`` and ``VIEWS_DIR`` on the clone's build folder and the three corners side by side (about 9 minutes). It fails at every corner in the same way as on r18 (``runs/r18_views_check.rst``):

.. code-block:: text

   corner ff: 4362 port slacks compared, 99 ports untimed in both, tolerance 3.0 ps
   dir  check   count  over  worst flat  worst model  model-flat from                                to
   in   setup    1367  1367       164.2        178.3             +4.1 ahb_hwdata[16]            +1471.1 hresetn
   in   hold     1365  1365       -10.9          5.0             +4.2 ahb_hwdata[16]              +22.4 scan_in[2]
   out  setup     815   815       194.4        188.5             -6.4 eng7_rsp_data[20]            -5.3 eng12_req_ready
   out  hold      815   815        39.7         56.4            +10.6 ahb_hresp                  +185.1 eng4_rsp_data[15]

At SS the model is 6 to 33 ps optimistic on input checks (without the reset inputs) and up to 345 ps on output hold (``ahb_hrdata[11]``), and 10 to 14 ps pessimistic on output setup.

What failed or went unchecked
-----------------------------

- The whole run was not one invocation, and the flow changed during it, so the run time is given per stage and as the sum of one pass through every stage. The earlier stages' databases were marked current by hand after a stamp change that left their inputs as they were.
- The flow as it now stands (SLVT clock gates, setup repair at global route, the ECO stage) has not had a whole run. The ECO stage's routing step has not run to its end on any database.
- The tree net that clocks the west end late (``clkbuf_5_2_0_mclk_regs``, 388 um of global route to 17 leaf buffers from x = 5 to 121 um) is the cause to take on next: the tree stage sees it as a Steiner estimate, and global route stretches it by a different amount in each run.
- The views check was run on r22's views after the run, not by it.
- ``make bist-netlist`` was not run on r22's netlist. Sign-off's gate simulation ran the BIST run on it with four seeds and passed.
- The lock check was not applicable in the clone, which had no lock folder beside it.
