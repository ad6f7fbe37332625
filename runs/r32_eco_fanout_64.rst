r32: the ECO stage with 64 loads a net, on r28's routed database
================================================================

Run r32 takes run r28's route-stage database (RTL of commit 4700d3a, die 371.52 x 185.76 um) through the ECO stage of commit 8f36228: r30's stage with the electrical repair's fanout limit back at 64 loads a net, slew margin 35%. It ran outside ``make``, as the ECO stage's three OpenROAD sessions in a build folder holding only a copy of ``9_route.odb``. The repair session ran on 4 threads beside r30's sign-off, with ``flow/eco.tcl`` then differing from the commit's in comments only; the routing and figures sessions ran on 12 threads with nothing beside them. The final stage, the views and sign-off did not run: **this run has no sign-off verdict**, and its figures are the ECO stage's own, from its extraction after routing (on r29 they matched sign-off's setup and hold to 0.1 ps).

Figures
-------

From ``build/flow/reports/eco.rpt``:

.. code-block:: text

   clock pins more than 40 um from their driver: 22 changes
   early group registers more than 40 um from their buffer: 1 buffer copies

   After the clock pin moves, before repair
     slow  setup   -32.9 ps  TNS    -288.1 ps  hold   -13.2 ps  TNS   -25.5 ps
     fast  setup   145.9 ps  TNS       0.0 ps  hold   -34.3 ps  TNS -7613.1 ps

   repair_design: 88 fanout violations, 1,125 buffers in 767 nets (r30 at 32 loads: 1,481 and 3,618 in 2,021)
   hold endpoints under 5 ps after the repair, each given a buffer of its own: 168 buffers

   After repair, before routing (changed nets estimated from placement)
     slow  setup    17.1 ps  TNS       0.0 ps  hold    27.0 ps  TNS     0.0 ps
     fast  setup   157.3 ps  TNS       0.0 ps  hold     5.0 ps  TNS     0.0 ps
     pins over their limit: slew 0, capacitance 0

   clock buffers beyond a rail's end via: 132 of 1220 moved; after legalization: 0
   cells added 3995, resized 1093
   detailed_route          6914.6 s  peak  46.7 GB
   nets unwired again after a router stop 0, router violations 0

   After repair
     slow  setup   -13.7 ps  TNS     -43.1 ps  hold    -4.5 ps  TNS    -9.8 ps
     fast  setup   195.4 ps  TNS       0.0 ps  hold   -25.1 ps  TNS -1135.5 ps
     failing endpoints: setup 5, hold 276
     pins over their limit: slew 0, capacitance 0

The routing run ended with no violation after 7 passes (73,215, 14,537, 12,534, 613, 51, 4, 0), 1,414,495 um of wire and 1,899,933 vias. Stage times: 1,181 s on 4 threads (6.3 GB), 6,979 s and 290 s on 12 threads (48.9 and 4.4 GB; up to 12 GB of swap in the routing run).

.. list-table::
   :header-rows: 1

   * - figure (ECO stage's own after routing, except r25)
     - r25 (sign-off)
     - r28
     - r30
     - r32
   * - setup at SS
     - -64.0 ps
     - +14.7 ps
     - -98.8 ps
     - -13.7 ps (5 endpoints, ``u_req_xbar.bank_lookup_north``)
   * - hold at FF
     - -18.1 ps
     - -8.4 ps
     - -18.0 ps
     - -25.1 ps (276 endpoints)
   * - hold at SS
     - met
     - +7.6 ps
     - +6.9 ps
     - -4.5 ps
   * - pins over the slew limit (SS and FF together)
     - 0 / 18 (SS / FF)
     - 39
     - 7
     - 0

The fanout limit took setup from -98.8 to -13.7 ps. Hold after routing is now the worst figure: the repair left +5.0 ps at FF and the routing run took it to -25.1 ps, against +5.0 to -8.4 ps on r28. The worst endpoints are ``u_miss_unit.walk_count[1]`` (-25.1 ps), the scan input of ``u_shootdown_seq.sequence_number[6]`` (-20.1 ps), ``u_replay_queue.release_held[13]``'s scan input and ``u_miss_unit.fill_held[111..118]``. Since r28 the stage has gained the early group's copy, the clock buffers moved off rail ends after the repair (132 of them, among them the free tree's delay buffers ``delaybuf_*_mclk``, each 2 to 5 um) and the 35% slew margin; which of them moves the hold was not read.

One path was read after the run, in a session of its own with the fast corner alone and a fresh extraction of ``10_eco.odb`` (``report_checks -path_delay min -format full_clock_expanded``). The endpoint ``u_miss_unit.walk_count[1]`` is an input path from ``ptw_req_ready``, whose budget counts from the reference register's clock (240.7 ps at FF); the register itself is clocked at 306.7 ps, through ``clkbuf_5_8_0_mclk_regs`` (69.9 fF of load) and ``clkbuf_leaf_99_mclk_regs`` (62.9 ps at FF). That session read -11.2 ps there, against the ECO stage's -25.1 ps with both corners loaded; sign-off times one corner at a time, so the stage's own hold figure may be pessimistic here, which only a sign-off run can settle. ``u_miss_unit.fill_held[111]`` is an input path from ``ptw_fill_data[111]`` with the same reference.

.. image:: r32_route.png

The picture is of ``10_eco.odb`` (routed, before fill), with the route stage's display settings.

Not run: the final stage, the views, sign-off, the own scripts. Clock items, IR and the sign-off's own slew figures are not known for this layout.
