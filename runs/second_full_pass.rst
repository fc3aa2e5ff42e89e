Second full pass
================

Run 8 is ``make signoff`` on a clean checkout of 7653e25, the state that run 7 recorded, and run 9 is
``make signoff`` on a clean checkout of 77aec22, which changes the power grid, the hold repair of
the ``shift`` mode paths, the stray sinks of the clock tree and the routing of the ECO stage. Runs 10
and 11 are clock-tree trials from run 9's placement. Every stage ran at four threads, detailed route
and the ECO at eight.

Run 8 repeated run 7 figure for figure up to the ECO (``before slow: setup wns -12.4``, 496 new or
resized cells, ``after slow: setup wns -26.6``), so the flow repeats at fixed thread counts, and a
clean checkout builds the same block as the stages run one by one.

Power grid
----------

Sign-off read 10.6% drop on VDD and 12.3% on VSS in run 7, with an average drop of 25 mV, so the
whole grid was too weak and not only the straps at the macros. The block takes 170 mW in 37,221 um2
(4.6 W/mm2), 124 mW of it in the macros, because sign-off charges each macro its Liberty power plus
the specification's estimate. A trial on run 7's routed layout rebuilt the grid with the signal
wires removed and solved the drop with OpenROAD's ``analyze_power_grid``, with sign-off's power per
instance, layer resistances and feed points. The script of the trial is not kept: it only sized the
grid, and the figure that counts is sign-off's on run 9.

=========================================================  ===========  ===========
Grid                                                       VDD          VSS
=========================================================  ===========  ===========
run 7 (M8 and M9 1.6 um at 25 um, M7 at 21.6 um)           10.62%       12.25%
M8 and M9 2 um at 6.25 um, M7 at 10.8 um, macro M5 straps  2.26%        3.15%
and the first M7 pair at the west edge                     2.28%        3.00%
and M6 at 5.4 um (flow/pdn.tcl)                            1.41%        2.42%
=========================================================  ===========  ===========

The old M8 and M9 covered about 6% of each layer per rail, which alone cost 40 to 50 mV. The rest
came from the macros, which reached M6 through one or two 0.12 um M5 straps each, and from the
write-buffer column and the west edge, which had no M7 strap. The bump columns are now centred on
the die with both rails, because centring one VDD column pushed the last VSS column off the die
with the denser straps.

Global routing of run 7's placement with the new grid still had no overflow, but it took 4.3%,
6.5% and 6.8% of the capacity of M5, M6 and M7, and wire length rose by 3.4%.

Flow changes
------------

* Shift-mode hold. The clock tree, global route and ECO stages time the ``cfg_*`` inputs and
  ``scan_in[15]`` against ``core_clk`` as well as ``cfg_clk`` in hold repair, as the ``shift`` mode
  does.
* Stray sinks. After the tree, a flop more than 40 um from its leaf buffer moves to the nearest leaf
  of its own branch. In run 7 the tree builder left ``u_wbuf.mesh_wdata[118]`` 80 um from its
  leaf, and that pin had the 100 ps clock slew. Twelve flops moved in run 9.
* ECO routing. The ECO removes only the wires of nets on new or resized cells, and every other net,
  the clock tree included, keeps its detailed route. Nets in leftover router violations are routed
  once more, and a full route of the block is the last resort.

Run 9
-----

========================  ==========  =================  =================  ==============================
Stage                     Run time    Setup SS WNS, TNS  Hold FF WNS, TNS   Other
========================  ==========  =================  =================  ==============================
synthesis to placement    19 min      as run 7           as run 7           57% utilization
clock tree                8 min       -9.1, -158         +6.0, 0            558 hold buffers, 12 stray
                                                                            sinks moved
global route, 2 rounds    43 min      -33.2, -101        -61.5, -663        overflow 0, 2,083 more hold
                                                                            buffers, 61% utilization
detailed route            44 min      -27.6, -915        -59.6, -1,415      0 violations after 7 passes
========================  ==========  =================  =================  ==============================

The second round of repair at global route ended with ``RSZ-0064`` (hold not repaired within the
margin), and the full global route after it left scan paths into ``u_rob.select_bank1``,
``u_rob.select_bypass`` and ``u_wbuf.in_data`` up to 61 ps short of hold at FF. Those are shift
paths between flops on different gated branches, and the branches had drifted apart after the
route (see the clock tree below). Setup at SS was 14 ps worse than in run 7 at the same stage. The
denser M5 to M7 straps leave the clock nets less room on M5 to M7, and wire length rose from
810,055 um to 848,241 um after detailed route.

The ECO stage repaired on the route's extraction (setup to +8.4 ps and hold to +5.0 ps on its own
estimates, 486 new or resized cells) and removed the wires of 571 of the 995 changed nets. Its
route of those nets went from 3,908 violations to 219 in two passes, and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_wbuf.in_data\[229\]$_DFF_P_/SI does not have access point
   ECO: detailed route stopped: DRT-1231
   Error: eco.tcl, 180 DRT-1231

The retry looked for the pin in the error's text, which holds only the message ID, so ``make
signoff`` ended at the ECO stage after 135 minutes. The stage now reads the pin from its own log,
removes the wires of the nets on the cells within 2 um of it and routes again, and a route that
still stops or leaves violations gives way to the full route (7716a68). ``make signoff`` then went
on from run 9's routed database in the same checkout.

The resumed ECO met the same DRT-1231, removed the wires of 215 nets around the pin and routed
again: 3,967 violations fell to 182 in 20 passes, and routing the 143 nets in them once more left
182 again, so the stage went on to the full route (108,529 nets). That route also ended with exactly
182 violations after 64 passes, and the flow's extraction after it read:

.. code-block:: text

   ECO: 182 violations after the full route
   after slow: setup wns -52.8 tns -3389.0, hold wns 7.9 tns 0.0 ps
   after fast: setup wns 162.8 tns 0.0, hold wns -18.9 tns -418.6 ps

=====================  =====
Violation              Count
=====================  =====
short                  60
end-of-line keep-out   53
cut spacing table      29
metal spacing          28
end-of-line spacing    6
rect only              6
=====================  =====

By layer they are 75 on M2, 39 on M3, 24 on M4, 20 on V5, 12 on M5, 6 on V3 and 6 on the rest.
Most of them lie along the west edge (x under 10 um, y 80 to 150 um), the rest are scattered. The
route stage of the same run had cleared every violation on this grid in seven passes, and the
count did not move between the route of the changed nets, its second try and the full route. They
most likely come from shapes that no route removes, such as the ECO's new or moved cells against
the straps and their vias, but the report was not traced to cells in this pass. Run 9 is a step back in timing and routing, and its sign-off (with the grid's drop) has not
run. The next pass must place the ECO's cells clear of these shapes, or route the ECO before its
cells move, and then run ``make signoff`` to the end.
(``runs/third_full_pass.rst`` traces them to the ECO's hold buffers crowding the west edge, not to
the straps.)

Clock tree and port skew
------------------------

Sign-off's port skew failed in run 7 on ``u_wbuf.in_data[76]``, 50 ps late at SS against 45 ps.
An OpenSTA session on run 7's final layout at SS sorted the port registers by the clock gate above
them (arrivals from the mean of all clock pins):

.. code-block:: text

   clk                               n 1341 min   -1.5 max   37.2 over 0
   u_rob.u_capture_gate.u_gate       n  256 min  -33.2 max   -9.1 over 0
   u_wbuf.u_in_gate.u_gate           n  288 min  -32.5 max   56.6 over 109
   u_wbuf.u_out_gate.u_gate          n  288 min  -27.5 max   11.6 over 0

All late registers hang on six leaf buffers along the west edge (x = 3 um, y = 39 to 79 um). One
buffer of the write buffer's input branch, ``clkbuf_1_0_0_u_wbuf.in_clock``, drives twelve leaves
over 100 um of that edge, and its routed net has 4.5 kOhm and 62 fF: the leaf buffer behind it
shows 140 ps, most of it wire. With placement estimates after the tree the same registers were
9 to 36 ps early. At global route they were already late (up to +51 ps, 69 over), so a change to the
tree can be judged there.

The gate's 288 sinks span 120 x 146 um. Two trials from run 9's placement cloned every gate whose
sinks span more than 100 um both ways (only ``u_wbuf.u_in_gate`` does), one clone for each other
quadrant of the sinks' box, each taking its quadrant's sinks:

==========================  ============  ==============  ===================  ==================
Global route, SS            Run 9         Run 10: clones  Run 11: clones       Run 7
                                          among sinks     beside the gate
==========================  ============  ==============  ===================  ==================
write buffer input branch   -31 to +69    -4 to +18       -8 to +18            -25 to +51
reorder capture branch      -28 to +62    -16 to +26      -20 to +66           -25 to -4
port registers over 45 ps   300           0               169                  69
setup WNS                   -33.2         -104.7          -192.3               -19.5
hold WNS at FF              -61.5         +5.0            -41.8                -2.1
==========================  ============  ==============  ===================  ==================

The clones cured the branch they were made for in both trials. The reorder buffer's capture branch
(256 sinks over 112 x 76 um) went late in the same way in runs 9 and 11, but not in run 10. The
cause is therefore not one gate. The tree is sized with M5's resistance over Steiner lengths, and
some of its routed nets come out far slower: the same branch was late on the old grid in run 7,
and more so on the denser one in run 9. Setup at global route ranged from -20 to -192 ps over the
four trees, on ingress and tagger paths that no clone drives. The cloning is therefore not in the
flow. The next pass should build the tree with a pessimistic clock wire estimate, or measure the
branches after global route and buffer the slow nets, and judge the tree at global route on port
skew and slack together.

Hold repair with two corners
----------------------------

In one session with both corners loaded, ``cfg_clk`` at FF gets the slow corner's latency up to the
divider: its capture path starts at ``79.71 ^ clk (in)`` with a 95 ps slew, while ``core_clk``
from the same port starts at 35 to 56 ps. The stages therefore see hold into ``cfg_clk`` flops about
100 ps worse at FF than sign-off does, one corner at a time. With the ``core_clk`` budget added to
the ``cfg_*`` inputs and ``scan_in[15]``, hold repair began from -96 ps in the clock tree stage of
run 9 and from -88 ps in an ECO trial on run 7, so part of its buffers went to paths that sign-off
sees about 100 ps better. Hold repair of those paths should run with the fast corner alone.
