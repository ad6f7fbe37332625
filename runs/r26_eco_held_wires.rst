r26: ECO trials that route only the changed nets, on r25's routed database
==========================================================================

Run r26 is not a whole run. It is four trials of the ECO stage on r25's routed database (``9_route.odb`` of the r25 clone, which repeats r24 exactly), run one after another in scratch folders outside the checkout on 12 threads, and a set of two-minute tests of the router's crash that ended them. Its aim was to cut the whole run's second full detailed route (1 h 47 min on r25) and to keep the setup that the repair reaches (+30.5 ps at SS before routing on r25, -64.0 ps after the routing run routed the whole block again).

None of the trials gave a routed database, so the flow goes back to r25's routing run (commit 49f6ede). The held-wire routing run tried here is in commit ba379f5 (``flow/eco_route.tcl``, and ``hold_kept_wires``, ``release_held_wires`` and ``release_wires_over`` in ``flow/eco_common.tcl``). One change of this run stays in the flow: the hold endpoints that the repair leaves get a buffer of their own (below). It has been run only in the ECO stage's repair run, not yet followed by a routing run.

The trials
----------

Figures from each trial's ``eco.rpt`` and the router's log. "Markers" is the router's count after each pass.

.. list-table::
   :header-rows: 1

   * - trial
     - what the routing run kept
     - nets routed
     - result
   * - 1
     - every kept net's wire as ordinary wire, with the guides that the route stage routed it from (saved before the ECO stage's global route and restored after it)
     - the whole block: track assignment placed 740,953 vertical and 531,985 horizontal wires, as for a fresh route
     - no markers at 10% and 20% of the first pass (38.5 GB at 20%; the route stage's first pass had 33.7 GB there); killed by the kernel for lack of memory at 44.7 GB resident, with the clocks audit and a 4 GB test beside it. It showed that the router rips up and routes every net again when the wires are kept as ordinary wire.
   * - 2
     - every kept net held: its wire detached, its shapes (3,189,616 boxes for 146,327 nets, made in 17 s) a special wire of the net, the net special with no guides
     - 5,859 (the nets that the repair changed); track assignment 41,379 and 30,243 wires
     - markers 10,773, 2,499, 1,732, 553, 386, 375, 346, 340, 339 and 339 (300 of them M2 shorts); stopped in pass 10 after 50 min (peak 48.2 GB with the clocks audit beside it). The new cells' pins lay under held M2 wire.
   * - 3
     - as trial 2, and every net with a shape on M1 or M2 (or a via from them) over a new or resized cell, widened by 0.1 um, lost its wire
     - 14,038 (5,809 changed by the repair, 8,158 over the 2,891 new or resized cells, and nets that had no wire on the routed database)
     - markers 39,101, 11,180, 8,763, 1,032, 210, 73, 54, 52, 52: a stall, stopped by hand to add rounds
   * - 4 (commit ba379f5)
     - as trial 3, with up to three rounds, each of 10 passes, in which the nets that a marker names are released and routed again
     - 14,038 in the first round
     - markers 39,101 ... 52, 52, 20 after 10 passes; the router then stopped with signal 11 in its database writer (``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``), 3,501 s into the run, 48.9 GB peak

In trials 2 to 4 the router's first pass took 10 to 15 minutes, against 26 minutes for the whole block in the route stage. Memory did not fall with the number of nets routed: 41 GB at 30% of the first pass with 5,859 nets, against 37.7 GB there in the route stage.

The crash
~~~~~~~~~

A test in a scratch folder reads trial 3's placed database, holds every wired net as above, marks every other net special but 20, and runs ``detailed_route -droute_end_iter 1``. It routes the 20 nets with no marker in about 80 s and then stops with the same signal 11 in ``updateDbAccessPoints``, so the crash can be met in two minutes. Marking the held nets' pins special as well changed nothing. With ``-no_pin_access`` the router stopped earlier, on an assertion of a pin access index out of range in ``drt::io::GuideProcessor::coverPins``. Both point at pin access for pins on special signal nets, which the router does not compute and its writer still reads. The cause in the router was not looked at further, and the router is the installed tool, which the project does not change.

A last test keeps the signal nets ordinary. Every kept net's shapes go onto one new special net (``eco_held``), its wire is detached, its pins are disconnected and its guides cleared; the other nets but 20 have their pins disconnected too. The router then routed the 20 nets in two passes (54 markers after the first, 6 after the second, in 16 minutes and under 10 GB). It wrote its result without a crash, and every pin and wire was put back: afterwards, only the 12,955 nets that the test had left unrouted lacked a wire. This way of holding wires has not yet been tried on the whole ECO.

Hold endpoints that the repair leaves
-------------------------------------

On r24 and r25, ``repair_timing -hold`` left 14 endpoints at FF (-19.3 ps, RSZ-0064), all scan inputs in bank 2, the shootdown sequencer and the register bridge. Their drivers also drive functional paths that have less than the repair's 30 ps of setup margin. ``mend_hold_endpoints`` (``flow/eco_common.tcl``) now gives each endpoint still failing hold at FF a BUFx2_ASAP7_75t_R ahead of that pin alone, so the driver's other loads keep their timing, and does so again for an endpoint that still fails, up to four rounds. It reads the endpoints from ``report_checks -format end``.

On r25's routed database, in trial 3's repair run (582 s, 5.7 GB):

.. code-block:: text

   hold endpoints left by the repair, each given a buffer of its own: 21 buffers
     round 1: eco_hold_0 (BUFx2_ASAP7_75t_R) ahead of u_shootdown_seq.shootdown_done_space[15]$_DFFE_PP_/SI, hold -19.3 ps at FF
     ...
     round 2: eco_hold_20 (BUFx2_ASAP7_75t_R) ahead of u_shootdown_seq.shootdown_done_space[13]$_DFFE_PP_/SI, hold -0.1 ps at FF

   After repair, before routing (changed nets estimated from placement)
     slow  setup    30.5 ps  TNS       0.0 ps  hold    19.9 ps  TNS     0.0 ps
     fast  setup   200.6 ps  TNS       0.0 ps  hold     0.1 ps  TNS     0.0 ps
     failing endpoints: setup 0, hold 0
     pins over their limit: slew 0, capacitance 0

The step stops at a slack of zero, so these endpoints keep only 0.1 ps before routing; a routing run can take that away, and the step keeps no margin (a weakness, listed here). Setup did not change. A trial of the step on the routed database before any repair (2 rounds, 740 buffers for 660 failing endpoints) took FF hold from -29.0 to -25.1 ps and its TNS from -3.53 to -0.07 ns, with setup at SS unchanged at -61.3 ps.

Time
----

The trials ran from 11:41 to 14:48 UTC. The clocks audit of r25's final database (``signoff run --only clocks``, to read which two clock items fail) ran beside trials 1 to 3 and was stopped after 1 h 50 min, before its verdict, to give trial 4 the machine's memory; so which two clock items fail is still not known.

What comes next
---------------

- The whole run's time: the ECO stage's routing run still routes the whole block again. The next thing to try is the hold of the last test: held shapes on one special net, with the held nets' pins disconnected during routing. Its first run should be on the changed nets of trial 3, with the rounds of trial 4.
- Setup: with the whole block routed again, the -64.0 ps of r25 stands.
- Hold: the new step removes the 14 endpoints before routing; what is left after the routing run is not known until a run has both.

No layout picture: no trial wrote a routed database.
