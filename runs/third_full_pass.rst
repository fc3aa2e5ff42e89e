Third full pass
===============

Runs 12 to 17 follow run 9 (``runs/second_full_pass.rst``). Run 12 is ``make signoff`` on a clean
checkout of 5c268a1, runs 15 and 17 are ``make signoff`` from run 9's routed database with the ECO
stages of 6afa462 and 161b304, and runs 13, 14 and 16 are trials. None reached sign-off.
Every stage ran at four threads, detailed route and the ECO at eight, except where the text says
otherwise.

ECO routing
-----------

Run 9's ECO left 182 router violations in every route, the full route of the block included. This
pass tested two causes, and neither cleared them.

**Capacity adjustments (not the cause).** The route stage sets the per-layer capacity held back in
global routing (0.50 on M2, 0.30 on M3, 0.15 on M4 to M7). 5c268a1 moved these settings into one
procedure in ``flow/load.tcl`` that the ECO stage calls too, on the reading that the ECO's global
routes had run without them. That reading was wrong: the database keeps the adjustments on its
technology layers, and run 9's ``5_1_grt.odb`` reads back M2 0.5, M3 0.3 and M4 to M7 0.15, so
run 9's ECO had routed with them. c94eb0b corrects the note; the procedure stays, since it states
the values in one place.

Run 12, a clean checkout of 5c268a1, repeated run 9 to the figure at the clock tree (flop mean
arrival 327.4 ps, 12 stray sinks, setup -9.1 ps, hold +6.0 ps at FF) and at the start of both
rounds of global-route repair (``worst slack max -320.8``, then ``-114.1``). Its ECO would have
repeated run 9's on the same routed database, so run 12 was stopped in global route, and run 13
ran the ECO stage of 5c268a1 on run 9's routed database directly:

.. code-block:: text

   ECO: 486 new or resized cells
   ECO: wires of 571 of 995 changed nets removed
   [INFO DRT-0199]   Number of violations = 3976.
   ...
   ECO: 164 violations after the route of the changed nets

Run 13 was stopped there.

**Crowded hold buffers.** A comparison of run 9's routed database before and after its ECO found
424 new cells: 384 hold buffers, 28 ``wire`` buffers of ``repair_design``, 9 rebuffers and 3 slew
buffers, with 62 cells resized and 12 moved. 148 of the hold buffers (and 4 other new cells) lie in
the 12 x 80 um strip along the west edge from y = 80 to 160 um, beside the port registers of the
write buffer and the reorder buffer, where the placed cells already covered 64.9% of the area
against 46 to 57% further in. Of the 182 violations, 54 lie within 0.5 um of a new cell, 23 within
2 um, 58 within 5 um and 47 further away; most are M2 shorts between a new net and an old one. The
ECO's hold repair went after the scan paths into ``u_rob.select_bank1``, ``u_rob.select_bypass``
and ``u_wbuf.in_data`` (-59.6 ps at FF before the ECO), whose clock branches had drifted apart in
the route (see the clock tree below). 6afa462 gave each new cell one free site on either side in
legalization.

Run 15 went on from run 9's routed database in a checkout of 6afa462 with ``make signoff``. The
stage databases up to the detailed route were copied from run 9; their stages' inputs differ from
run 9's only by the procedure that 5c268a1 moved into ``flow/load.tcl``, and run 12 showed that
this changes no figure. Its ECO repaired as run 9's did (486 new or resized cells), legalized the
padded cells with a total displacement of 1,627 um against 1,243 um unpadded, met the same
DRT-1231 on ``u_wbuf.in_data[229]/SI``, and its routes of the changed nets left 213 violations,
213 again after the second route of the nets in them. The full route that followed stopped in its
global route:

.. code-block:: text

   ECO: 213 violations after the second route
   ECO: wires of 108520 nets removed for a full route
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Padding made the route of the changed nets worse (213 against 164) and the full global route
overflow, so 161b304 took it out again, together with the two later steps: the second route of
the violation nets, which never changed the count, and the full route.

Run 17 ran the ECO of 161b304 on run 9's routed database, in the same checkout after run 15:

.. code-block:: text

   ECO: detailed route stopped: DRT-1231
   ECO: wires of 215 nets around u_wbuf.in_data\[229\]$_DFF_P_/SI removed
   ECO: 164 violations after the route of the changed nets
   Error: eco.tcl, 201 design has unrouted nets after the ECO

The route of the changed nets left nets unrouted, which the stage refuses, so ``make signoff``
ended there after 58 minutes. c94eb0b brings the full route back for a route that stops or leaves
an unrouted net; in run 9 that route finished with 182 violations. It has not run on c94eb0b.

The ECO therefore still has no clean route on this grid. What the runs show is that the hold
buffers crowd the west edge because the clock branches there drift apart between the tree and the
route, so the next pass should take the hold miss down before the ECO (the tree below), rather
than route the ECO harder.

Clock tree
----------

``scripts/clock_wire_layers.py`` summed the routed clock wire of run 9 per layer:

.. code-block:: text

   clock nets 1258 routed, 0 without wires, 38333 um
     M2 9711 um, M3 14651 um, M4 2433 um, M5 6473 um, M6 5020 um, M7 44 um
      212.1 um  clknet_1_0_0_u_wbuf.in_clock  M2 0.4, M3 1.4, M4 2.6, M5 148.5, M6 59.2
      171.9 um  clknet_leaf_7_clk_regs  M2 17.4, M3 107.6, M4 44.8, M5 2.0

The trunks keep to M5 and M6, but 24,362 of the 38,333 um lie on M2 and M3: the leaf nets, which
drive the registers, were routed on the signal layers despite ``set_routing_layers -clock M5-M7``,
which the global router applies to the clock nets that drive no register. The tree builder sizes
every wire with M5's resistance (``set_wire_rc -clock -layer M5``, 19 ohm/um), while the leaves are
routed on M3 (36 ohm/um) and M2 (46 ohm/um), about twice that, and in a share that differs from
leaf to leaf.

Two trials from run 9's placement rebuilt the tree and ran the global-route stage. Insertion, hold
buffers, setup and hold are the stages' own reports (both corners in one session);
``scripts/trial_clock_report.tcl`` measured the arrivals at SS with the global routes:

=======================================  ============  ==================  ===================
Global route                             Run 9         Run 14: clusters    Run 16: tree built
                                                       of 12 within 25 um  with M3's RC
=======================================  ============  ==================  ===================
flop mean arrival after the tree (ps)    327.4         349.0               338.8
setup WNS, TNS at SS (ps)                -33.2, -101   -209.8, -13,404     -68.6, -6,704
hold WNS at FF (ps)                      -61.5         -62.5               -9.1
flop late-arrival spread at SS (ps)      132.0         240.7               100.9
port registers, offset from mean (ps)    -40.7 to 78.1 -103.3 to 137.4     -61.4 to 37.2
port registers over 45.45 ps             298           383                 80
hold buffers in the tree stage           558           1,309               36
hold buffers at global route             2,083         772                 569
=======================================  ============  ==================  ===================

Smaller sink clusters (run 14) added a level of buffers, spread the arrivals further and needed
extra global-route iterations to clear overflow; they are out. Building the tree with M3's
resistance (run 16, ``set_wire_rc -clock -layer M3`` around ``clock_tree_synthesis`` only) brought
the spread and the port registers closer than any tree so far and left hold nearly met after the
final global route, but setup at SS lost 35 ps, worst on the enable of
``u_tagger.channel[0].u_head_icg`` and on ``u_ingress`` input registers. In its tree stage, hold repair
stopped early (``RSZ-0064``, 36 buffers, -47.9 ps left at FF, setup -15.4 ps at SS); the global
route stage's repair then met hold to -9.1 ps with 569 buffers.

Run 16 went on through the detailed route stage (at six threads, beside run 17), which left no
violation. With the route's extraction (setup and hold from the stage's report, arrivals from
``scripts/trial_clock_report.tcl`` at SS), against run 9's route:

=======================================  ============  ==================
Detailed route, extracted                Run 9         Run 16
=======================================  ============  ==================
setup WNS, TNS at SS (ps)                -27.6, -915   -73.0, -7,907
hold WNS at FF (ps)                      -59.6         -23.9
flop late-arrival spread at SS (ps)      128.4         113.7
port registers, offset from mean (ps)    -35.4 to 79.8 -54.1 to 59.6
port registers over 45.45 ps             273           171
=======================================  ============  ==================

The tree of run 16 is the better clock (less spread, fewer port registers out, less than half the
hold miss), but its setup miss is eight times run 9's in total, and the ECO would have to carry that. It
is left for the next pass, with setup repair of the clock-gate enables and ingress inputs that it
exposes.

Sign-off of run 9
-----------------

Run 9's ``make signoff`` had built the final layout, the views and the GDS before its session ended
in the own checks. ``signoff run signoff/ssf.toml`` then ran on that layout in its checkout
(7716a68), in 24 minutes, together with the own checks on its final database:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 809 s
           fail pending/drop/VDD: nothing fails under the pending row ssf:ir:drop/VDD: remove the row
   PASS  routing      6 of 6 items passed, 1121 s
   OPEN  clocks       8 of 13 items passed, 1438 s
   FAIL  record       19 of 21 items passed, 0 s
   SIGNOFF FAIL ssf (not signed off): 23 passed; failed: ir, slack, record; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==========================================  ==============================  ==============================
Figure                                      Run 7                           Run 9
==========================================  ==============================  ==============================
setup at SS, func                           -26.6 ps, 40 endpoints          -52.8 ps, 312 endpoints
hold at FF, func and shift                  -8.8 / -11.6 ps                 -18.9 ps, 78 endpoints
hold at TT                                  met in func, -7.6 ps in shift   -5.4 ps, 2 endpoints
cell slew over 0.32 ns (SS)                 6 pins                          92 pins, worst 0.629 ns
clock-pin slew at TT (limit 60 ps)          100 ps, 1 pin                   185 ps, 7 pins
port skew at FF (limit 45 ps)               64 ps, 123 registers            87 ps, 376 registers
static drop VDD / VSS (limit 3%)            10.6% / 12.3%                   1.44% / 2.43%
routing check, deck, LVS                    pass                            pass
flop skew / insertion at SS (own check)     94.7 / 360.3 ps                 123.4 / 389.4 ps
hold buffers, SLVT (own check)              5.11%, 8.5%                     6.26%, 8.4%
scan flush, 16 chains (own check)           pass                            pass
power at TT                                 170.5 mW                        171.9 mW
wire length                                 810,110 um                      856,473 um
==========================================  ==============================  ==============================

The grid does what the trial said: 1.44% and 2.43%, against 1.41% and 2.42% in the trial on run 7's
layout. Sign-off's routing check read 0 shorts, 0 violations and 0 opens on the layout whose ECO
report listed 182 router violations, and the deck passed on its 77 sampled windows, with 82,096
markers in the rules it does not judge (35,059 in run 7). The router's own report and sign-off
therefore disagree; the router's count is the stricter one and stays in the records. The worst
clock-pin slew sits on ``u_ingress.rp_arready``, the flop that the tree stage's stray-sink move hung
on ``clknet_leaf_7_clk_regs``, 43 um from that leaf's buffer, and that leaf was routed 172 um, mostly
on M3: the stray-sink move made that pin worse. ir failed only on run 7's pending rows, which no
longer had a miss under them, and record on the figures recorded from run 7. ``signoff/pending``
now holds run 9's misses, and ``runs/signoff.csv`` the figures that a ``--record`` run of the slack
and routing checks on the same layout renewed (setup and hold slack, wire length; the other figures
lay within 2% of run 7's and were not renewed).

State after this pass
---------------------

No run of this pass reached sign-off on its own; the last whole sign-off is run 9's, above, and
``signoff/pending`` and the README's target table hold its figures. ``make signoff`` on c94eb0b is
expected to repeat run 9 up to the ECO and then take the full route of run 9 (182 violations); it
has not run.

Next steps, in order:

* Hold before the ECO: adopt the tree of run 16 (``set_wire_rc -clock -layer M3`` around the tree
  builder) and win back its setup at the clock-gate enables (``u_tagger.channel[0].u_head_icg``) and
  the ``u_ingress`` input registers, judged at global route on setup, hold at FF and port skew
  together with ``scripts/trial_clock_report.tcl``.
* ECO: with fewer hold buffers the route of the changed nets should not crowd the west edge; if it
  still does, hold repair at the port registers should be bounded there (fewer buffers per path,
  or delay cells of larger delay).
* Stray sinks: move a flop only to a leaf that is nearer than the limit, and judge the leaf's routed
  length rather than the distance to its buffer (``u_ingress.rp_arready`` above).
* Then ``make signoff`` to the end from a clean checkout, and ``signoff/pending`` and the README
  from its output.
