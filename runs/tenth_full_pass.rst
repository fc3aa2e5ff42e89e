Tenth full pass
===============

Runs 44 to 46 follow run 43 (run record Ninth full pass). Every stage ran at four threads, detailed
route and the ECO rounds at eight. Runs 44 and 46 are whole ``make signoff`` runs on clean clones;
run 45 is a trial of the ECO stage on run 40's detailed route in a folder of its own.

Cause read from run 43
----------------------

Run 43 missed two targets: setup at SS (-4.0 ps on 15 endpoints) and the own flop skew at SS
(87.0 ps against 80 ps). A timing session on its last ECO round with that round's extraction, and a
listing of every core flop's clock arrival by the leaf buffer that drives it (the own clock check's
mid-points of early and late arrival at SS), gave one cause for both:

* The earliest flops were the store entries of ``u_tagger.channel[1]`` (977 flops from 236 to
  247 ps, on the leaves below one SLVT clock gate two levels under the root), the u_check stage-2
  registers and 82 bank-0 select registers of ``u_rob``; the latest were 18 west-channel bypass and
  bank-1 select registers of ``u_rob`` on their clone branches (321 to 323 ps). The spread between
  the 0.1% and the 99.9% flop was 77 ps; the tails made the rest.
* The setup endpoints were ingress request registers whose leaf (``clkbuf_2_0__f_u_ingress.
  stage_clock_local_buffer3``, 13 flops) sat 14 ps before the flop mean, while every path that
  those registers launch had 169 ps or more of slack, and hold into them at FF had 12 ps or more.

Every leaf buffer of the tree is SLVT. In the same session a leaf swapped in place from SLVT to LVT
added 5.7 ps to ``u_ingress.req_prot[2]``'s clock at SS, and to RVT 15.5 ps; the clock pin slew at
SS stayed under 30 ps on every such leaf.

Fix
---

============  =======================================================================================
Commit        Change
============  =======================================================================================
4064845       ECO: a clock leaf pass (``flow/eco_clock.tcl``) before each round's repair, on the
              extraction the round reads. A leaf buffer whose earliest flop arrives more than 78 ps
              (late arrival at SS) before the block's latest flop takes the first of LVT and RVT
              that brings it inside that window, or RVT; a buffer that drives only leaves, one of
              them still early, takes a step too. The leaf of each setup endpoint under 10 ps takes
              a step when that raises the endpoint's slack and every path its flops launch keeps
              20 ps. No leaf passes the latest flop less 5 ps, and no clock pin's slew at SS passes
              60 ps. A swap keeps the cell's footprint and pins, so every net keeps its guides.
============  =======================================================================================

Run 45: the new ECO on run 40's detailed route
----------------------------------------------

Run 45 ran both ECO rounds of 4064845, the finish stage and the GDS stream on run 40's detailed
route (``/var/cache`` folder of its own; the databases of run 40 linked in).

.. code-block:: text

   round 1
   ECO clock pass: 1065 leaves, 17256 flops, late arrival at SS 253.7 to 347.3 ps, floor 269.3 ps, ceiling 342.3 ps
   ECO clock pass: 153 clock buffers changed their threshold voltage, late arrival at SS 267.2 to 347.3 ps
   ECO: 162 new or resized cells; 104575 nets keep their guides, 282 take a new global route
   ECO: 0 router violations
   after slow: setup wns -37.0 tns -37.0, hold wns 6.2 tns 0.0 ps
   after fast: setup wns 144.3 tns 0.0, hold wns -3.3 tns -3.3 ps
   round 2
   ECO clock pass: 6 clock buffers changed their threshold voltage, late arrival at SS 267.9 to 345.8 ps
   ECO: 25 new or resized cells; 104829 nets keep their guides, 45 take a new global route
   ECO: 0 router violations
   after slow: setup wns 9.3 tns 0.0, hold wns 16.0 tns 0.0 ps
   after fast: setup wns 147.7 tns 0.0, hold wns 4.8 tns 0.0 ps
   finish: ECO VT pass: round 1, no setup endpoint under the margin

Round 1 left one endpoint, the enable of ``u_tagger.channel[0].u_head_icg`` (-181.2 ps before the
ECO, -37.0 ps after it), whose cone's routed delay again came out well above repair's estimate;
round 2 repaired it on round 1's extraction. The own clock check on round 1 and on round 2:

==========================================  ==============  ==============  ==============
Own check (``scripts/clock_groups.tcl``)    Run 40 round 1  Run 45 round 1  Run 45 round 2
==========================================  ==============  ==============  ==============
flop skew, SS / FF (80 ps)                  86.4 / 66.1 ps  75.6 / 60.5 ps  76.4 / 61.1 ps
latest flop, SS / FF (350 ps)               345.3 ps SS     345.8 / 239.2   347.3 / 240.1
macro mean ahead of flop mean, SS           48.7 ps         50.3 ps         50.1 ps
through the divider, SS (420 ps)            295.1 ps        294.0 ps        295.5 ps
==========================================  ==============  ==============  ==============

``signoff run --only slack,electrical,clocks`` on run 45's final database (the other checks did not
run on this build):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ssf:slack:setup/func/SS: remove the row
   PASS  clocks       13 of 13 items passed
   figures: period_ns=0.909 setup_slack_ns=0.011149 hold_slack_ns=0.003942

Setup met at sign-off (+11.1 ps at SS), hold too (+3.9 ps), clock-pin slew and cell slew passed;
the one failure is the pending row of run 43, which then no longer applies.

Global route does not repeat
----------------------------

Run 44's placement and tree stage logs match run 40's line for line (same placement, 1_synth.v equal
but for source paths), and so does global route's first repair round; its second repair round then
took another path (run 40: 78 cells resized, setup -133.1 ps after its route; run 44: 74 cells,
-48.8 ps). The runs were at the same thread count. Run 46, a clean clone of 4064845 on a new
machine, then repeated run 40's global route to the line (78 cells resized, 276 hold buffers in the
second round, setup -133.1 ps with TNS -2,297.7 ps at SS, hold -15.0 ps at FF), so run 44 is the
one that strayed; what made it stray was not found, and its build is lost. A run's figures
after global route are therefore a forecast of another run of the same commit only where both
match, and run 45 stood as a trial of the ECO, not as a preview of run 44.

Run 44: ``make signoff`` cut off in the second ECO round
--------------------------------------------------------

Run 44 cloned db87e07 and was moved to 4064845 during its detailed route; the commits between them
change only the ECO stage, so its ECO ran the clock leaf pass. The machine was shut down while its
second ECO round ran, and the build was lost with it, so run 44 has no sign-off. Its logs up to then:

==============================  =====================  =====================
Stage (own reports)             Run 40                 Run 44
==============================  =====================  =====================
global route, second repair     78 cells resized       74 cells resized
global route, setup at SS       -133.1 ps              -48.8 ps (TNS -194.7)
global route, hold at FF        n/a                    -15.2 ps
detailed route, setup at SS     -181.2 ps              -60.6 ps (TNS -742.6)
detailed route, hold at FF      n/a                    -16.3 ps
ECO round 1, clock pass         n/a                    138 leaf and parent buffers changed
ECO round 1, repair             n/a                    187 new or resized cells (24 by threshold
                                                       voltage only), 314 nets with a new global
                                                       route, 0 router violations
after ECO round 1, setup SS     -37.0 ps (run 45)      -13.8 ps, one endpoint
after ECO round 1, hold FF      -3.3 ps (run 45)       -10.9 ps, one endpoint
==============================  =====================  =====================

After its first round, run 44 had one setup endpoint left (the enable of
``u_tagger.channel[0].u_head_icg``, as in run 45) and one hold endpoint at FF (the scan input of
``u_rob.select_bank0[239]``); the clock pass had raised the earliest leaf from 253.6 ps to 267.3 ps
with the latest at 346.2 ps. Run 46 repeats the whole run from a clean clone of 4064845.

A weakness of the clock leaf pass
---------------------------------

The pass lists as leaves only the buffers whose master is an SLVT or LVT buffer, so in the second
round the leaves that the first round moved to RVT drop out of its list: the arrival range and flop
count that round 2 logs leave their flops out, and the step for a buffer above early leaves sees
such a parent as driving a non-leaf. The swaps of round 2 are still bounded by the same ceiling and
slew limit, and the own clock check reads every flop, so the effect is a pass that may do less in
round 2 than it could; it is listed here and not changed.

Run 46: ``make signoff`` on a clean clone of 4064845
----------------------------------------------------

Run 46 cloned 4064845 on a new machine and ran ``make signoff`` from an empty build. Its pending
list was emptied (6ef537c) while its second ECO round ran, on run 45's sign-off; that commit changes
no flow file. Placement, the tree stage, global route and detailed route repeated run 40's logs
(detailed route: setup -181.2 ps, TNS -3,656.6 ps at SS, hold -18.0 ps at FF), and both ECO rounds
repeated run 45's lines above, clock pass included (153 and 6 clock buffers, 162 and 25 new or
resized cells, 0 router violations).

The own checks of ``make signoff`` on run 46's final database:

.. code-block:: text

   corner   group     sinks    min_ps   mean_ps    max_ps skew_ps latest_ps
   SS       flops     17256     247.2     268.8     323.6    76.4     347.3
   SS       macros       31     197.5     218.7     234.5    37.0     250.8
   SS       divided     204     259.2     266.2     275.9    16.7     295.5
   FF       flops     17256     163.0     180.7     224.1    61.1     240.1
   FF       macros       31     130.3     144.2     158.6    28.2     169.8
   FF       divided     204     172.4     177.5     188.0    15.6     201.2
   SS CLOCK_GROUPS PASS
   FF CLOCK_GROUPS PASS
   cells 103762, area 14806.4 um2
   slvt_cells 9485 = 9.1% (limit 28%)
   hold_buffers 8656, 631.1 um2 = 4.26% of cell area (limit 10%)
   CELL_MIX PASS
   RESET_X PASS
   trace: 17458 flops listed in 16 chains, 5852 buffers and 0 inverters between stages, 0 errors
   OWN_CHECK_FAULTS PASS

``signoff run signoff/ssf.toml --record`` on run 46's build, from the project's checkout at 6ef537c
(empty pending list):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc, lvs, ir, power, grid, gatesim, equiv, rtl, mutants, coverage, bench (each whole)
   SIGNOFF PASS ssf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ======================  ======================
Item                                        Run 43 (fd2b099)        Run 46 (4064845)
==========================================  ======================  ======================
setup, func, SS (sign-off)                  -4.0 ps, 15 endpoints   +11.1 ps
worst setup path                            rp_awvalid to           u_ingress.alloc_id[1] to
                                            u_ingress.req_prot[2]   u_rob.u_order_list.is_head[110]
hold, worst (sign-off)                      +3.6 ps                 +3.9 ps (shift, FF)
port skew, SS / TT / FF (45 ps)             40.7 / 37.1 / 35.5 ps   39.4 / 36.3 / 35.0 ps
clock-pin slew, TT (60 ps)                  37.8 ps                 38.3 ps
flop skew, SS / FF (own, 80 ps)             87.0 / 65.9 ps          76.4 / 61.1 ps
latest flop, SS / FF (own, 350 ps)          346.8 / 240.0 ps        347.3 / 240.1 ps
macro lead, SS (own, about 50 ps)           48.5 ps                 50.1 ps
hold buffers (own, 10%)                     4.25%                   4.26%
SLVT share (own, 28%)                       9.3%                    9.1%
wire length                                 796,709 um              798,377 um
power at TT (estimate)                      171.0 mW                170.8 mW
verdict                                     SIGNOFF OPEN (slack)    SIGNOFF PASS
==========================================  ======================  ======================

Run 43's worst endpoints, the ingress request registers fed from ``rp_awvalid``, are no longer the
worst at SS: the clock leaf pass moved their leaf (``clkbuf_2_0__f_u_ingress.stage_clock_local_buffer3``)
to RVT in round 1, which took the endpoint it was chosen for from -1.6 to +12.2 ps on the round's
extraction. The worst setup path at SS is now a reorder-buffer order-list register fed from the
ingress allocation ID (+11.1 ps).

``make signoff``'s own sign-off step, from run 46's clone at 6ef537c, and the release bars, from
the project's checkout at eb1b2b4 (run 46's figures recorded), on the same build:

.. code-block:: text

   make signoff:  PASS  record       21 of 21 items passed
                  SIGNOFF PASS ssf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   --release:     SIGNOFF PASS ssf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone stood outside the project's folder, so its sign-off had no locked limits to compare; the
``--record`` and ``--release`` runs, from the project's checkout, passed the lock check. Run 46 is
release 1.1 (release notes).
