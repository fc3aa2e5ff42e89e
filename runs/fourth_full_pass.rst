Fourth full pass
================

Runs 18 to 21 follow the third pass (``runs/third_full_pass.rst``). Run 18 is ``make signoff`` on a
clean checkout; runs 19 to 21 are trials from run 9's or run 18's databases. Every stage ran at four
threads, detailed route and the ECO at eight.

Run 18: make signoff from a clean checkout
------------------------------------------

Run 18 is ``make signoff`` on a clean checkout of bba8d74, started at 08:15 and ended at 13:00
(285 minutes). During its global and detailed route the checkout was moved to a commit with the
second ECO round (below; the history no longer holds it) and back, and then to a570011, which changes only the ECO stage; no stage
started on a file that differed from a570011's, so every stage ran a570011's scripts. Up to the
detailed route it repeated run 9 to the last digit (global route: setup -33.2 ps, TNS -101.0 ps,
hold -61.5 ps at FF; detailed route: -27.6 ps, -914.7 ps, -59.6 ps). Its ECO took the same path as
run 17's and then, under a570011, the full route:

.. code-block:: text

   ECO: 486 new or resized cells
   ECO: wires of 571 of 995 changed nets removed
   ECO: detailed route stopped: DRT-1231
   ECO: wires of 215 nets around u_wbuf.in_data\[229\]$_DFF_P_/SI removed
   ECO: 164 violations after the route of the changed nets
   ECO: wires of 108604 nets removed for a full route
   ECO: 164 violations after the full route
   after slow: setup wns -52.8 tns -3389.0, hold wns 7.9 tns 0.0 ps
   after fast: setup wns 162.8 tns 0.0, hold wns -18.9 tns -418.6 ps

Its final DEF and layout picture are byte for byte run 9's (the router's report of the same full
route listed 164 violations here and 182 in run 9). The own checks and the sign-off:

.. code-block:: text

   SS       flops     17256     235.8     286.8     359.2   123.4     389.4
   FF       flops     17256     156.1     193.2     280.2   124.1     303.1
   SS       divided     204     288.8     291.0     293.7     5.0     314.6
   CLOCK_GROUPS FAIL
   hold_buffers 12898, 940.3 um2 = 6.26% of cell area (limit 10%)
   slvt_cells 8998 = 8.4% (limit 28%)
   RESET_X PASS
   SCAN_FLUSH PASS
   SCAN_FLUSH NEGATIVE PASS (chain 3 fault found)
   OWN_CHECK_FAULTS PASS
   PASS  lvs          7 of 7 items passed, 521 s
   OPEN  electrical   7 of 13 items passed, 966 s
   OPEN  slack        31 of 36 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  routing      6 of 6 items passed, 1568 s
   OPEN  clocks       8 of 13 items passed, 1984 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN ssf (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that failed (setup at SS, hold at TT and FF in both modes, cell slew, port skew and
clock-pin slew) did so on a row of ``signoff/pending`` with run 9's figures, which are run 18's
too, and the figures recorded in ``runs/signoff.csv`` held. ``make signoff`` ended with exit 2,
as it must while the verdict is not SIGNOFF PASS and the own clock check fails (flop skew 123.4 ps
against 80, insertion 389.4 ps against 350 at SS).

Second ECO round (run 19)
-------------------------

Run 9's ECO ended in a full route of the block, which moved the slack that its repair had aimed at
(-27.6 ps of setup before the ECO, -52.8 ps after). Run 19 ran the ECO stage a second time, on run
9's ECO database and its extraction, in a checkout of bba8d74 with the stage's file names moved one
stage on. Its repair found 661 setup endpoints (-52.8 ps), 77 slew nets and 159 hold endpoints
(its hold repair, with the scan enable free, started at -30.1 ps), made 330 new or resized cells
(200 hold buffers), and its route of the 465 changed nets finished without a full route:

.. code-block:: text

   ECO: 330 new or resized cells
   ECO: wires of 465 of 719 changed nets removed
   ECO: 118 violations after the route of the changed nets
   after slow: setup wns -39.1 tns -754.5, hold wns 13.4 tns 0.0 ps
   after fast: setup wns 163.9 tns 0.0, hold wns 0.8 tns 0.0 ps

``make signoff`` then built the final layout, the views and the GDS from it and ran the own checks
and ``signoff run signoff/ssf.toml``. Timing gained, the layout did not:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 408 s
           fail shorts: 17 shorts: _013563_ to net27673, _068446_ to net27586, ...
           fail opens: 3 of 109123 nets open: clknet_6_47__leaf_clk_regs (clkbuf_leaf_57_clk_regs/A on M1
           at 34.209 162.730 um does not reach clkload24/A), clknet_6_35__leaf_clk_regs (...)
   FAIL  parasitics   0 of 3 items passed, 473 s
   FAIL  drc          3 of 4 items passed, 791 s
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (34.12, 156.44) in ssf, ...
   FAIL  routing      3 of 22 items passed, 1428 s
   FAIL  slack        35 of 37 items passed, 478 s
           fail setup/func/SS: -0.039069 ns (at least 0), u_rob.pick_tag[1]$_SDFFE_PN0P_/QN to
           u_rob.u_select_bypass_gate.u_gate/ENA; 123 of 36284 endpoints miss, by 1.276 ns in all
   SIGNOFF FAIL ssf (not signed off): 20 passed; failed: routing, drc, lvs, parasitics, slack, record; ...

==========================================  ==============================  ==============================
Figure (sign-off)                           Run 9                           Run 19
==========================================  ==============================  ==============================
setup at SS, func                           -52.8 ps, 312 endpoints         -39.1 ps, 123 endpoints
hold at FF                                  -18.9 ps, 78 endpoints          met (+3.8 ps)
cell slew over 0.32 ns, SS / TT / FF        92 / 34 / 26 pins               42 / 17 / 37 pins
port skew at FF (limit 45 ps)               87 ps, 376 registers            88 ps, 376 registers
clock-pin slew at TT (limit 60 ps)          185 ps, 7 pins                  185 ps, 7 pins
routing check, LVS, deck                    pass                            fail: 3 opens, 17 shorts
router's own report                         182 violations                  118 violations
==========================================  ==============================  ==============================

All of run 19's shorts, opens and spacing violations lie between x = 26 and 36 um and y = 153 and
166 um, beside the west-edge port registers. The three open nets are clock nets whose cells the
round left as they were (same names, masters and places on both databases), so the route of the
changed nets altered wires that it was not given. The router's report of the changed-net route was
real there, while the 182 violations in the report of run 9's full route were not seen by sign-off's routing
check, the deck or LVS. The round was written as a stage of its own and taken out again before
any stage of run 18 read it; the history does not hold it. What it left in the flow is a570011: the ECO keeps a route of the changed nets only
if that route ends with no violation, and otherwise routes the whole block as in run 9.

The full route of run 9's ECO was also measured against its detailed route with
``scripts/route_detours.py``, which lists nets of up to six loads routed over 2.5 times their half
perimeter plus 20 um. On run 9's ``5_2_route.odb``, then on its ``6_final.odb``:

.. code-block:: text

   routed nets 108395, wire 865420 um; detoured nets 36, 3461 um over their half perimeter

   routed nets 108819, wire 873837 um; detoured nets 67, 7104 um over their half perimeter
   by tile (x, y of its lower left corner in um): (0, 40) 24, (120, 40) 17, (0, 80) 10, (100, 40) 7, ...
      245.8 um over   49.7 um, 1 loads  net12620 at (8.1, 83.8)
      219.9 um over   55.2 um, 1 loads  u_wbuf.u_wbuf_ram_2.read_data\[56\] at (129.8, 63.7)

The detours sit along the west edge and at the pin edges of the SRAMs on the east side, where the
slew misses are (``_099133_/A``, 0.54 ns, is on ``u_rob.select_bank1[133]``, whose 37 um net
doubled its wire in the ECO's full route).

Clock gate clones (runs 20 and 21)
----------------------------------

``scripts/clock_gate_branches.tcl`` lists, for each clock gate, the arrival at its clock pin and at
the registers below it. On run 9's final layout at FF (extracted), against a flop mean of 207.0 ps:

.. code-block:: text

   gate                                 clock_ps  regs mean_ps  min_ps  max_ps  late span_um
   u_rob.u_capture_gate.u_gate             108.4   271   247.7   161.4   279.2   191   187.1
   u_rob.u_select_bank1_gate.u_gate        120.1   269   205.8   189.8   249.2     0   153.1
   u_rob.u_select_bypass_gate.u_gate       120.2   268   234.5   190.1   278.9   116   140.4
   u_tagger.channel\[0\].u_tag_icg.u_gate  108.0  1999   211.4   180.6   236.3     0   169.3
   u_wbuf.u_in_gate.u_gate                  96.6   306   260.2   151.8   303.1   225   266.4
   u_wbuf.u_out_gate.u_gate                110.0   299   188.4   182.8   194.6     0   187.7

('late' counts registers more than 45.45 ps after the flop mean; 'span' is the half perimeter of
their box.) Every register that sits that late is below one of three gates, whose registers the
placer spread over up to 266 um: the write buffer's 256-bit input register, the reorder buffer's
capture register and its bypass select. The other 27 gates keep their registers within 52 to
103 ps of the gate. These three branches are where the port-skew misses and the scan hold misses
of run 9 come from.

A trial in the tree stage (``SSF_CLONE_SPAN``, off by default in ``flow/cts.tcl``) splits each gate
whose registers span more than that many um into parts cut at the median of the longer side, gives
every part after the first a copy of the gate on the same clock, enable and test enable, and puts
each gate at the centre of its part. Both trials started from run 18's placement (the same as run
9's).

Insertion, hold buffers, setup and hold are the stages' own reports (both corners in one session);
``scripts/trial_clock_report.tcl`` measured the arrivals with the global routes. Run 18's figures
at global route are run 9's to the last digit.

=========================================  ==============  ===================  ===================
Global route                               Run 18 (run 9)  Run 20: span 60 um   Run 21: span 120 um
=========================================  ==============  ===================  ===================
clock gates added                          none            64                   18
stray sinks moved in the tree stage        12              43                   44
flop mean arrival after the tree, SS (ps)  327.4           366.9                314.8
hold buffers in the tree stage             558             9,597                18
hold buffers at global route               2,083           2,123                1,583
setup WNS, TNS at SS (ps)                  -33.2, -101     -109.7, -14,809      -111.2, -7,528
hold WNS at FF (ps)                        -61.5           -41.3                -21.8
flop late-arrival spread, SS / FF (ps)     132.0 / 124.5   148.7 / 133.5        81.6 / 71.1
flop latest arrival at SS (ps)             395.5           426.4                342.4
port registers over 45.45 ps, SS / FF      298 / 390       165 / 27             14 / 14
design area (um2), utilization             21,766, 61%     21,865, 62%          21,547, 61%
global-route overflow                      0               0                    0
=========================================  ==============  ===================  ===================

At 60 um (run 20) the gates' clock pins landed on the tree between 265 and 382 ps at SS
(placement estimate on the tree stage's database), the tree stage's hold repair put in 9,597
buffers, and its setup at global route was the worst of the three. At 120 um (run 21) only the
wide gates were split (the write buffer's input gate into six parts, the capture gate into four,
nine others into two or three), the tree came out shorter and tighter than any so far, hold repair
in the tree stage needed 18 buffers, and 14 port registers lay more than 45 ps from the mean at
global route. Its setup miss at global route is on the ingress input registers: the
stage's second repair round had met setup (+0.2 ps), and the final global route then left
``rp_awvalid`` to ``u_ingress.req_stream[0]`` 111 ps short, 159 ps of it on the wire of
``clone23531``, a gate copy that the repair had made, while the register's clock arrived 46 ps
before the mean that the input budget counts from.

Run 21 went on through the detailed route stage (at six threads, beside run 18's ECO), which left
no violation. With the route's extraction (setup and hold from the stage's report, arrivals from
``scripts/trial_clock_report.tcl``), against run 18's route, which is run 9's:

=========================================  ==============  ===================
Detailed route, extracted                  Run 18 (run 9)  Run 21: span 120 um
=========================================  ==============  ===================
setup WNS, TNS at SS (ps)                  -27.6, -915     -127.8, -11,042
hold WNS at FF (ps)                        -59.6           -14.0
flop late-arrival spread, SS / FF (ps)     128.4 / 128.2   73.5 / 65.2
flop latest arrival, SS / FF (ps)          387.4 / 300.0   327.8 / 231.7
port registers from the mean at SS (ps)    -35.4 to 79.8   -29.8 to 40.5
port registers over 45.45 ps, SS / FF      273 / 381       0 / 0
router violations                          0               0
=========================================  ==============  ===================

The clock of run 21 meets the flop skew target (80 ps) and the core insertion target (350 ps) in
this measure, which takes every core_clk flop and the global routes' or extraction's delays (the
own check ``scripts/clock_groups.tcl`` has not run on it), and no port register is out. Setup is
the price: of the 403 endpoints that miss at SS, 229 are ``u_bresp`` registers fed from
``u_ingress.alloc_id`` (worst -33.9 ps, launched at 286 ps and captured at 252 ps), 91 are
``u_ingress`` registers fed from the ``rp_*`` inputs (worst -127.8 ps), and the rest lie in
``u_rob`` and ``u_tagger``. The first kind lost a skew that had favoured it. In the second, the
worst path (``rp_awvalid`` to ``u_ingress.req_stream[0]``) starts from the input budget, which
counts from the clock reference at 303 ps, and ends on a register clocked at 245 ps, with 165 ps
on ``clone23531``, a gate copy that the global-route stage's repair had made and whose output
net was routed long.

Run 21's ECO stage (a570011, six threads) started from that route. Its repair took setup from
-127.8 ps to -19.5 ps in the placement estimate of the changed nets (TNS -141 ps, 92 endpoints
left) with 254 resized cells, 30 buffers and 6 gate copies, and hold needed 53 buffers (47
endpoints), against 384 in run 9's ECO. The route of the changed nets ended with 298 violations,
and the stage began the full route of the block, as a570011 has it. It was stopped in the
detailed route of that full route, at the end of the session's time for runs, so run 21 has no
figure after the ECO.


Next steps
----------

- Clock gate clones at 120 um into the flow, once the setup that they expose is recovered before
  the ECO: the ingress input registers clocked before the reference, and the repair's gate copies
  on long wires in the global-route stage's last route (run 21).
- The ECO's full route moves slack and lengthens nets beside the west-edge port registers and the
  SRAMs' pin edges (run 9: 67 detoured nets against 36 after detailed route). With the hold
  buffers that a tighter tree no longer needs (53 in run 21's ECO against 384), the route of the
  changed nets may end clean; a570011 keeps it only then.
- The stray-sink move of the tree stage hung ``u_ingress.rp_arready`` on a leaf 43 um away (the
  clock-pin slew miss); with clones it moved 44 sinks (run 21), whose clock-pin slew after routing
  has not been measured.
- Cell slew after the ECO (92 pins at SS) comes with the detoured nets above; the ECO's repair has
  no routed view of the nets it creates.
