Eighth full pass
================

Runs 36 to 38 follow the seventh pass (run record Seventh full pass). Each fix below goes after a
cause that run 34's reports show; none is a sweep of settings. Every stage ran at four threads,
detailed route and the ECO at eight.

Causes read from run 34
-----------------------

Setup. A timing session on run 34's final database with the flow's extraction at SS listed every
violating endpoint: 26 of the 38 start at ``rp_awvalid``, the other 12 at ``u_ingress.alloc_id[2]``
and ``[5]`` into ``u_bresp.u_order_list``. On the ``rp_awvalid`` paths the strobe ``take_write``
reaches ``u_tagger.channel[1].slot_free`` through seven gates after the merge (MAJ, NAND, AOI21,
AO21, AO221, AO21, AO21), because synthesis folded it into the carry chain of the slot count, and the
ingress write-credit count the same way; the 96 stage-1 registers took their select from the full
strobe through four repair buffers. ``alloc_id[2]`` and ``[5]`` sit on the leaf with the slow clock
pins (below), whose late, slow clock also delays their outputs.

Clock-pin slew. The 30 clock pins over 80 ps at SS lie on three leaves: 13 ingress stage-1
registers (172 to 184 ps), 7 write-buffer input registers (114 to 119 ps) and 10 reorder-buffer
select registers (96 to 100 ps). All sit in the 10 um channel between the die's west edge and the
reorder buffer's west column of SRAMs (x = 12.19 to 20.55 um), and each leaf buffer stands east of
that column, at x = 22.9 to 40.5 um. The macros block M1 to M4, and the ingress leaf
``clknet_2_3_0_u_ingress.stage_clock`` was routed 125 um long, 84 um of it on M3, for 13 registers
24 to 33 um from its buffer. The channel was 60% to 76% full at the tree stage, so a leaf buffer
fits there.

Cell slew. Of the nine pins over 0.32 ns at SS, three lie on one net, the scan-out of
``u_rob.capture_data[48]``, which was at 394 ps already in the detailed route's extraction:
``repair_design`` in the ECO reported 33 slew violations and repaired 33 nets, but not that one (a
session that repeated the ECO's repair on run 34's route left it at 394 ps). Four more were at 300 to
319 ps before the ECO, and ``output12628/A`` went from 97 to 339 ps because the ECO's repair swapped
the threshold voltage of one load of its net (``_107899_``, AND2x4 L to SL, in place), which sent the
net to a new global route with 2.7 times its wire capacitance (12.2 to 33.3 fF). The SE pin of
``u_check.u_stage2_gate`` is on a buffer tree of the scan enable (298 ps before the ECO).

Fixes
-----

============  =======================================================================================
Commit        Change
============  =======================================================================================
b799ae0       RTL: the take strobes, both outcomes of the slot counts and of the write-credit count,
              and a stage-1 select that leaves out the strobe's last gate are kept nets, so a
              root-port valid reaches each register through the strobe and one multiplexer. The
              behaviour is the same cycle for cycle (bench figures unchanged). The bench's hazards
              case also sweeps the write pool (run record Mutants, second draw).
7ca32bd       Tree stage: a sink whose straight line to its leaf buffer crosses a macro gets a local
              leaf on its own side, fed from the net above its leaf; a leaf left without registers
              is removed.
c63b5a0       ECO: a net driven by a gate or register whose extracted slew reaches 90% of the limit
              gets a BUFx4f beside its driver. Buffer-driven nets are left to ``repair_design``: a
              buffer at the driver of the scan-enable net slowed its tree to 441 ps in a trial.
d42b533       Bench: same-ID holds beside a nearly full tag pool (run record Mutants).
ec1c335       ECO: a cell that only swapped its threshold voltage in place keeps its nets' guides.
============  =======================================================================================

On run 34's detailed route the slew pass buffered 17 nets, and ``place10004/A`` went from 394 to
43 ps in the placement estimate of the new net.

Run 36: ``make signoff`` of the seventh pass's flow
---------------------------------------------------

Run 36 is ``make signoff`` on a clean clone of 52aea5b (the flow of run 34), started first in the
session as the fallback for release 1.0. It repeated run 34 stage for stage (global route setup
-14.2 ps, TNS -600.7 ps, and hold -33.0 ps at FF; detailed route setup -16.3 ps and hold -26.1 ps at
FF), as the flow's pinned thread counts make it do. It ran beside run 38 at a lower priority and
was stopped in its ECO's detailed route (2,278 violations after the third pass, as in run 34) once
run 38's detailed route had ended clean, to give run 38's ECO the cores; it has no figure after
detailed route of its own, and run 34 stands for it.

Run 37: the local leaves across macros on run 31's placement
------------------------------------------------------------

Run 37 took the tree stage of 7ca32bd (with the old RTL) from run 31's placement through the tree
and global route stages. The tree stage gave 188 sinks across a macro 29 local leaves and removed 20
leaf buffers that had none left. At global route, against run 31 (the same placement without the
rule), from ``scripts/trial_clock_report.tcl`` at SS and the stage's own report:

=========================================  =================  =================
Global route, SS                           Run 31             Run 37
=========================================  =================  =================
flop arrival spread                        94.9 ps            82.4 ps
latest flop                                357.6 ps           343.7 ps
port registers over 45.45 ps from mean     21                 0
setup WNS, TNS (flow)                      -14.2, -600.7 ps   -42.3, -722.8 ps
hold WNS at FF (flow)                      -33.0 ps           -6.1 ps
hold buffers, tree and global route        948 + 739          1 + 502
total global-route wire                    1,023,386 um       1,015,881 um
=========================================  =================  =================

The clock figures and hold improved. Setup got worse on two causes: the enable of
``u_tagger.channel[0].u_head_icg`` (-42.3 ps, through a NOR2x1 of 204 ps at SS on a net that the
repair left alone), and the ingress request registers in the west channel, whose clock now arrives
earlier, so that the raw ``rp_awvalid`` paths into them have less time. The second is what the RTL
change of b799ae0 shortens, so the rule went into run 38 together with it.

Run 38: ``make signoff`` with the fixes
---------------------------------------

Run 38 is ``make signoff`` on a clean clone of c63b5a0, fast-forwarded during its global route stage
to ec1c335, which changed only the ECO stage (the VT-swap rule), the bench and the mutants record; so
its ECO and sign-off ran the scripts and bench of ec1c335.

=========================================  =====================  =====================
Flow's figures                             Run 34 (= run 36)      Run 38
=========================================  =====================  =====================
placement setup (repair's estimate)        +0.3 ps                -0.0 ps
tree stage setup, SS                       -50.8 ps               -19.7 ps
global route setup, SS (WNS, TNS)          -14.2, -600.7 ps       +1.7 ps, 0
global route hold, FF                      -33.0 ps               -28.3 ps
hold buffers, tree and global route        948 + 739              483 + 275
flop spread / latest flop, SS (trial       94.9 / 357.6 ps        103.9 / 362.6 ps
report at global route)
port registers over 45.45 ps (same)        21                     0
detailed route setup, SS (WNS, TNS)        -16.3, -513.1 ps       -21.0, -33.2 ps
detailed route hold, FF                    -26.1 ps               -26.3 ps
detailed route wire length                 830,775 um             803,036 um
=========================================  =====================  =====================

The tree stage gave 190 sinks across a macro 22 local leaves and removed 21 leaf buffers. Global
route met setup with 1.7 ps to spare, short of the 20 ps margin that the closure plan asks for
before detailed route; the run went on because it is this session's only whole run with the fixes.
After detailed route the worst endpoint is again the enable of ``u_tagger.channel[0].u_head_icg``
(-21.0 ps); the ingress request registers are within 2.1 ps, and TNS fell from -513 to -33 ps.

The latest flops at global route are reorder-buffer select registers in the west channel
(``select_bypass``, ``select_bank0`` and ``select_bank1`` copies, up to 362.6 ps), on leaves fed
across the reorder buffer's west column: some of those feeding nets carry a new local leaf across
the macro, others were routed across it by the tree builder.

Run 38's ECO repaired 75 slew violations that ``repair_design`` found (35 buffers), setup to
+11.6 ps in its estimate (15 buffers, 32 resized cells, 28 of them VT swaps) and 73 hold endpoints
(27 buffers); the slew pass then put 34 buffers on 37 nets at 90% of the limit. 218 cells were new or
resized, 26 of them VT swaps in place, so 369 nets took a new global route (535 in run 34) and 104,573
kept their guides. The detailed route went from 28,987 violations to 0.

.. code-block:: text

   after slow: setup wns -41.6 tns -102.9, hold wns 8.5 tns 0.0 ps
   after fast: setup wns 139.1 tns 0.0, hold wns 1.6 tns 0.0 ps
   u_tagger.channel[0].u_head_icg.u_gate/ENA   -41.58 (VIOLATED)
   u_tagger.channel[0].write_ptr[1]$_SDFFE_PN0P_/D   -24.50 (VIOLATED)
   max slew: place11270/A 393.62 (and 27 more pins of the same net)

Setup came out 53 ps below repair's estimate, all of it in ``u_tagger.channel[0]``'s queue head. The
path runs from ``recent_low[3]`` through ``place11271`` (BUFx6f), which drives 28 loads over a box of
28 x 45 um, into a NOR2x1 of 222 ps, and on to the head gate's enable. That net had 30.3 fF of wire
and 302 ps of slew at its far loads in the detailed route's extraction, and 34.8 fF and 390 ps after
the ECO, whose repair had swapped several of its loads to SLVT (larger pins) and which routed it
again on its guides. The slew pass leaves buffer-driven nets alone, and ``repair_design`` judged it
from its placement estimate, so nothing repaired it. Wire length after the ECO: 800,101 um (run 34:
827,800 um).

Run 38's own clock check (``make check-clock`` inside ``make signoff``):

=======================================  ======================  ======================
Own clock check                          Run 34                  Run 38
=======================================  ======================  ======================
flop skew, SS / FF (80 ps)               82.4 / 73.9 ps          88.2 / 66.9 ps
latest flop, SS / FF (350 ps)            350.3 / 256.6 ps        347.0 / 239.1 ps
macro mean ahead of flop mean, SS        36.7 ps                 49.0 ps
through the divider, SS (420 ps)         313.8 ps                288.8 ps
hold buffers (10%)                       4.94%                   4.28%
SLVT share (28%)                         9.2%                    9.3%
=======================================  ======================  ======================

Run 38's sign-off
-----------------

Three sign-off runs judged run 38's build: ``make signoff``'s own run (with run 34's pending list
and recorded figures, as committed in its checkout), a ``signoff run --record`` in its own folder
from the project's checkout, which renewed ``runs/signoff.csv`` (commit a7134db), and
``signoff run --release`` in its own folder, started beside the other two; the record run finished
first, so the release run's record check compared with the renewed file. ``make signoff``'s own
run was killed by the kernel's out-of-memory handler (9.7 GB resident) while the three shared the
machine. Once the pending list and the record of run 38 were committed (a7134db), run 38's clone was
moved to that commit and ``signoff run`` ran whole on the build once more: SIGNOFF OPEN (25 passed;
open: slack, clocks, electrical), record 21 of 21 matched. ``.ci/run`` on a clean clone of a7134db
passed in 24 min 31 s.

.. code-block:: text

   --record:  SIGNOFF OPEN ssf (not signed off): 25 passed; open: slack, clocks, electrical
   --release: PASS  record       21 of 21 items passed, 0 s
              SIGNOFF FAIL ssf (not signed off): 26 passed; failed: slack, clocks, electrical
   OPEN  slack  fail setup/func/SS: -0.041575 ns (at least 0), u_tagger.channel[0].recent_low[3]$_DFF_P_/QN
                to u_tagger.channel[0].u_head_icg.u_gate/ENA; 7 of 36295 endpoints miss, by 0.1029 ns in all
   OPEN  electrical  fail slew/func/SS: 8 pins over; worst place11270/A 0.3936 ns (at most 0.32)
   OPEN  clocks  fail slew/func/TT: 131.21 ps (at most 60), u_rob.select_bypass[152]$_DFF_P_/CLK;
                19 of 17460 pins over

=======================================  ====================================  ====================================
Sign-off                                 Run 34                                Run 38
=======================================  ====================================  ====================================
setup at SS (func)                       -32.9 ps, 83 endpoints, TNS -0.88 ns  -41.6 ps, 7 endpoints, TNS -0.10 ns
hold, every corner and mode              met (+4.2 ps)                         met (+1.6 ps)
cell slew over 0.32 ns, SS / TT / FF     9 / 1 / 1 pins                        8 / 8 / 8 pins, all on one net
port skew (45 ps), SS / TT / FF          44.7 / 42.6 / 43.9 ps                 43.9 / 40.1 / 38.6 ps
clock-pin slew at TT (60 ps)             183.1 ps, 36 pins                     131.2 ps, 19 pins
routing check, deck, LVS, equivalence    pass                                  pass
static drop, VDD / VSS (3%)              1.43% / 2.55%                         1.68% / 2.40%
power, workload at TT                    172.1 mW                              171.1 mW
wire length                              827,800 um                            800,102 um
synthesized cells, buffers and ties      83,929 (91,933)                       83,972 (92,123)
aside (all)
=======================================  ====================================  ====================================

The own checks of ``make signoff`` passed except the flop skew at SS (table above): the scan flush
of all 16 chains (17,458 flops), the planted chain fault, the four-state reset and the planted faults
of the own checks. Bench, coverage (99.7% of lines, 99.3% of branches), mutants (30 of 30, 20 of 20),
equivalence and gate simulation pass.

Both setup and slew now rest on one net, ``net11271`` from ``place11271`` (above). The clock-pin
slew and the flop skew rest on three leaves of the reorder buffer's select registers in the west
channel, ``clknet_4_1__leaf_u_rob.select_bypass_clock_clone1`` and the two ``clknet_4_11`` leaves:
each leaf buffer stands at x = 23 um, east of the column, and its registers at x = 5 to 7 um; the
rule for sinks across a macro passed over them because each leaf also drives one of the tree
builder's dummy loads (``clkload522`` on the first), an inverter or buffer cell that the rule took
for a lower level of the tree.

Where closure stands
--------------------

=========================  ==========================  ==============================================  ==============================================
Miss                       Best figure                 Attempts                                        Cause and next step
=========================  ==========================  ==============================================  ==============================================
setup, SS                  -32.9 ps, 83 endpoints      setup margins, no gate cloning (193aff9); the   one buffer-driven net of 28 loads at 390 ps of
                           (run 34); -41.6 ps, 7       tree with parts of 12 (08da1bf); the ECO on     slew in the tagger's queue head (run 38). Next:
                           endpoints, TNS -0.10 ns     kept guides (ef665b9); kept take strobes        the ECO's slew pass sizes up or splits the
                           (run 38)                    (b799ae0)                                       drivers of buffer-driven nets over 90% of the
                                                                                                       limit (sizing up alone took this net from 302
                                                                                                       to 286 ps on run 38's detailed route)
cell slew                  8 pins, one net (run 38)    slew margin in the ECO's repair; the ECO on     as for setup
                                                       kept guides; the slew pass and kept guides for
                                                       VT swaps (c63b5a0, ec1c335)
clock-pin slew, TT         131.2 ps, 19 pins (run 38)  local leaves for far sinks (193aff9); leaf      three leaves that the across-macro rule passed
                                                       moves (run 29); local leaves for sinks across   over for their dummy loads. Next: the rule
                                                       a macro (7ca32bd)                               leaves ``clkload`` cells out of its test
flop skew, SS (own)        82.4 ps (run 34); 88.2 ps   clock gate copies (runs 21, 24); local leaves;  the same west-channel leaves
                           (run 38)                    parts of 12; leaf moves; local leaves across
                                                       macros
=========================  ==========================  ==============================================  ==============================================

Core insertion at SS, missed by 0.3 ps in run 34, passes in run 38 (347.0 ps). Every miss above has
had at least three different attempts, so release 1.0 is cut from run 38 (release notes), the build
whose misses rest on the fewest causes and endpoints; its setup WNS is 8.7 ps worse than run 34's.

The review cases that these fixes touch ran in run 38's sign-off and passed: the bench runs ``tags``
(design review DR-1, the tag and slot taken at accept) and ``hazards`` (DR-3, same-ID holds), now with
both tag pools swept and the nearly full pools, and ``latency``, which still measures 6 cycles from
accept to mesh issue.

Run 39: dummy loads in the rule for sinks across a macro
--------------------------------------------------------

The tree stage's rule (7ca32bd) took any buffer or inverter on a leaf for a lower level of the tree,
and the tree builder's dummy loads (a buffer or inverter whose output drives nothing) are such
cells; that is how run 38's three west-channel leaves escaped it. The rule now leaves dummy loads
on their leaf, and a leaf whose registers all go to local leaves is removed with its dummy loads.
Run 39 took the changed tree stage from run 38's placement: 357 sinks across a macro on 53 local
leaves, 43 leaves removed, the three leaves of run 38's clock-pin slew among them (190 sinks on 22
local leaves in run 38). The stage's own report gave setup -26.5 ps at SS (run 38: -19.7 ps) and
hold met at FF (+5.9 ps) on placement estimates. Run 39 stopped there at the end of the session:
nothing after the tree stage was measured, and release 1.0 does not contain this change.
