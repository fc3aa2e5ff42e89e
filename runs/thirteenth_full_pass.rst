Thirteenth full pass
====================

Run 49 was the first attempt at release 1.2: a clean clone of 5e0688d in a ``/var/cache`` folder,
moved to 1b2cee0 during global placement (the commits between them change only scripts and
documents), then ``make signoff``. It stopped in the second ECO round with a crash of the tool, and
has no sign-off.

Global route repeats on one machine
-----------------------------------

Synthesis, floorplan, placement and the tree stage logged as run 46 did. Global route's second
repair round then took run 44's path, not run 46's:

==============================  =====================  =====================  =====================
Stage (own reports)             Run 46                 Run 44                 Run 49
==============================  =====================  =====================  =====================
global route, second repair     78 cells resized       74 cells resized       74 cells resized,
                                                                              5 buffers
global route, setup at SS       -133.1 ps              -48.8 ps (TNS -194.7)  -48.8 ps (TNS -194.7)
global route, hold at FF        -15.0 ps               -15.2 ps               -15.2 ps
detailed route, setup at SS     -181.2 ps              -60.6 ps (TNS -742.6)  -60.6 ps (TNS -742.6)
detailed route, hold at FF      n/a                    -16.3 ps               -16.3 ps
detailed route, violations      0                      0                      0
==============================  =====================  =====================  =====================

The global route stage was run a second time from run 49's tree stage database, on the same machine
at four threads, and its log matched run 49's line for line. So the stage repeats on one machine,
and runs 44 and 49 took one path where runs 40 and 46, run in other sessions, took the other. What
differs between those sessions was not found.

First ECO round
---------------

The first round found 459 hold endpoints and inserted 479 hold buffers, 598 new or resized cells in
all, and 1131 nets took a new global route. Its route had 0 violations. After it, setup at SS was
-10.8 ps (``u_ingress.req_addr[3]``, then ``u_rob.u_order_list.filled[36]`` to ``[42]`` at -5 to
-4 ps) and hold at FF +5.9 ps.

Second ECO round: crash
-----------------------

Five minutes into the second round, in the first iteration of setup repair (WNS -12.454 ps, 62
endpoints), the tool stopped with signal 11:

.. code-block:: text

   grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
   rsz::Rebuffer::rebufferPin(...)
   rsz::BufferMove::doMove(...)

``make signoff`` stopped there. Three sessions on run 49's first-round database repeated the round:

======================================================  ===============
Session                                                 Result
======================================================  ===============
as the stage, with ``-verbose``                         same crash
do-not-touch on all 1645 nets with a port, during       same crash
setup repair
``-skip_buffering`` added to the setup repair           crashed too
======================================================  ===============

Cause
-----

``repair_timing`` of this OpenROAD sets its parasitics source to the detailed route whenever
``design_is_routed`` holds, whatever estimate was made before. Under that source, rebuffering builds
its trees from the global router's routes and pins, and the ECO session has not run the global
router, so it has no data for the net. The ECO stage removed every wire only later, before its own
global route, so the repair saw a routed block.

``scripts/probe_routed_repair.sh`` shows this on the flow's example design gcd. It routes the
design, tightens its clock to 55% of the period, and runs the ECO's setup repair (same options,
guides cleared, placement estimate and extraction read on top) twice:

.. code-block:: text

   probe_routed_repair: keep: design_is_routed 1, exit 2, crashed yes in grt::GlobalRouter::getPinGridPositions, repair finished no
   probe_routed_repair: remove: design_is_routed 0, exit 0, crashed no, repair finished yes
   probe_routed_repair: PASS (crash with wires kept, repair finished with wires removed)

With the wire removal taken out of its Tcl script, the probe reported ``remove: design_is_routed 1
... crashed yes`` and FAIL. With the ECO's options left out, the repair of the kept wires crashed as
well, in ``GlobalRouter::addDirtyNet`` under a pin swap.

Fix
---

============  =======================================================================================
Commit        Change
============  =======================================================================================
4ebf5b4       The ECO stage removes every wire before repair, not before its global route, and stops
              if the block still counts as routed. Repair then estimates the nets it changes from
              placement, with the extraction read on top for every other net, as the stage's
              comments already said. Before it, in runs up to 49, the repair of both rounds ran
              under the detailed-route source; what that source gave the nets it changed was not
              read.
============  =======================================================================================

The fix changes the first round as well, so its figures in the next run are not a repeat of run
49's. Release 1.2 needs a whole ``make signoff`` of 4ebf5b4 or later.
