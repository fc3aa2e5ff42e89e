First full pass
===============

Run 6 is the frozen RTL (dbdf979 onwards) from a fresh synthesis to GDS, with the fixes that run 5
called for: scan enable and tie cells repaired in placement, the M7 to M9 straps centred, and the
ports of the ``cfg_clk`` scan chain budgeted against ``cfg_clk``. Every stage ran at four threads,
detailed route and the ECO at eight.

========================  ==========  =================  =================  ==============================
Stage                     Run time    Setup SS WNS, TNS  Hold FF WNS, TNS   Other
========================  ==========  =================  =================  ==============================
placement, ideal clocks   2 min       +1.4, 0            -11.1 (ideal)      92,382 cells, SLVT 7.4%, 57.2%
clock tree                8 min       -9.1, -154         +6.2, 0            699 hold buffers
global route, 2 rounds    29 min      -19.5, -111        -2.1, -4           overflow 0, 1,804 more hold
                                                                            buffers, 61% utilization
detailed route            27 min      -12.4, -218        -0.8, -1           0 violations after 7 passes
ECO, incremental route    40 min      -13.9, -190        -1.4, -1           299 router violations
(run 6)
ECO, full route (run 7)   40 min      -26.6, -572        -8.8, -130         0 router violations
========================  ==========  =================  =================  ==============================

Figures up to detailed route are from global-route estimates, after it from the flow's own
extraction. Run 7 is run 6's routed database through the ECO stage as it now stands.

Placement met setup at SS with ideal clocks. The clock tree needed 699 hold buffers, against 8,915 in
run 5, because the ``scan_in[15]`` path no longer asked for an impossible delay.

Global route and a second repair round
--------------------------------------

After the first repair at global route, the full route of the block that follows it left
``rp_bready`` 149 ps short. The input buffer's net had a new route across the block:

.. code-block:: text

   3   31.22  206.83   59.66  780.61 ^ input11879/Y (BUFx2_ASAP7_75t_L)
   9    8.75  183.09  266.12 1046.73 v _108862_/Y (NOR2x1_ASAP7_75t_R)
                                       -149.50   slack (VIOLATED)

Routing again after each repair is needed, because incremental global routing stops inside repair
(GRT-0229). The route stage now runs two rounds of repair and routing. The second round brought the
worst path back to -19.5 ps, on ``rp_rready`` into the reorder buffer's output clock gate, whose
enable sees a 283 ps slew from one buffer on 15 loads.

ECO stage
---------

The ECO stage repairs from the detailed route's own extraction. In the trial on run 5 it stopped
twice before it worked:

* Repair built the changed nets from the global routes loaded from the routed block's guides, and
  stopped with RSZ-0074 (a route that reached one pin of two) or crashed in the global router's
  callback. The guides are now cleared first, so repair estimates those nets from placement, and the
  extraction is read again on top.
* The incremental detailed route stopped with DRT-1231 on the scan-enable pin of an untouched flop
  (``u_check.table_word[63]``).

In run 6 the incremental route of the 249 changed nets ran all 64 passes and left 299 violations
(213 end-of-line keep-outs, 35 shorts, 25 spacing) in a crowded patch of M2 around (62, 182) um,
where new hold buffers sat close together. Sign-off then also found four opens on clock nets. The
stage now removes every signal wire and routes the block in full from a fresh global route. Run 7 did
that on run 6's routed database and came out clean in 30 passes, but every net, the clock tree
too, got a new route, so the slack that repair had aimed at moved:

.. code-block:: text

   before slow: setup wns -12.4 tns -218.3, hold wns 11.4 tns 0.0 ps
   before fast: setup wns 124.1 tns 0.0, hold wns -0.8 tns -1.1 ps
   after slow: setup wns -26.6 tns -572.0, hold wns 12.3 tns 0.0 ps
   after fast: setup wns 153.0 tns 0.0, hold wns -8.8 tns -130.2 ps

The hold misses after it are scan paths into ``u_tagger.channel[0].tag_key``, whose gated branch of
the tree was routed again. The next ECO round should keep the wires of the clock nets and route only
the signal nets again.

The first sign-off run of the layout groups on run 5 found the hold misses that the flow could not
see: scan paths between flops on differently gated branches (7 ps at FF), and ``cfg_*`` inputs in
the ``shift`` mode, which budgets them against ``core_clk`` (8 ps at FF). The ECO's hold repair now
adds the ``core_clk`` budget to the ``cfg_*`` inputs as a second minimum delay.

Sign-off of run 7
-----------------

The whole ``signoff run`` took 19 minutes on run 7 and ended SIGNOFF FAIL before the misses were
listed in ``signoff/pending``: 24 checks passed (among them bench, coverage, mutants, gate
simulation, equivalence, RTL match, structure, crossings, routing, DRC, LVS, grid and power), and
ir, slack, clocks and electrical failed.

.. code-block:: text

   fail setup/func/SS: -0.026628 ns (at least 0), u_rob.remove_tag[0]$_DFF_P_/QN to u_rob.u_order_list.filled[38]$_SDFF_PN0_/D; 40 of 36284 endpoints miss
   fail hold/func/FF: -0.008763 ns (at least 0), u_rob.capture_data[110]$_DFF_P_/QN to u_tagger.channel[0].tag_key[992]$_DFFE_PP_/SI; 29 of 36284 endpoints miss
   fail hold/shift/FF: -0.011575 ns (at least 0), scan_in[15] to u_cfg.request_wdata[17]$_DFFE_PP_/SI; 30 of 53772 endpoints miss
   fail drop/VDD: 10.621 % (at most 3), 74.3 mV at u_wbuf.u_wbuf_ram_1.g_macro.u_macro (133.972, 44.112)
   fail drop/VSS: 12.25 % (at most 3), 85.8 mV at u_rob.u_rob_ram_b0_0.g_macro.u_macro (16.372, 18.72)
   fail port_skew/func/FF/core_clk: 0.06379 ns (at most 0.04545), u_wbuf.in_data[76]$_DFF_P_/CLK at 0.2538, mean 0.19; 123 of 2876 port registers over
   fail slew/func/TT: 100.43 ps (at most 60), u_wbuf.mesh_wdata[118]$_DFF_P_/CLK; 1 of 17460 pins over

The own checks on run 7 (``make check-clock scan-flush reset-x``, with the flow's extraction):

=====================  ===========  ===========  ===========  ============================
Group or figure        SS           FF           Target       Result
=====================  ===========  ===========  ===========  ============================
flop skew              94.7 ps      94.5 ps      80 ps        missed
flop insertion         360.3 ps     274.3 ps     350 ps       missed at SS
macro clock pins       240.9 ps     159.4 ps     50 ps ahead  41.9 ps ahead of the flop mean
                       mean         mean                      at SS
cfg_clk insertion      313.9 ps     210.1 ps     420 ps       met
hold buffers           5.11% of cell area        10%          met
SLVT share             8.5% of cells             28%          met
scan flush             16 chains, every bit                   passed
four-state reset       no unknown control output              passed
=====================  ===========  ===========  ===========  ============================

What the misses call for, in the next pass:

* Static drop. Of 170.5 mW at TT, 123.8 mW is macro power: the internal power of the fakeram and
  fakeregfile Liberty views plus the charges of the specification. The worst drop sits at the macros,
  whose M4 supply pins reach the grid only through the 0.12 um M5 straps at a 5.4 um pitch. Standard-cell
  pins away from the macros still saw up to 56 mV in run 6. The grid needs wider and denser M5 and M6 straps,
  M5 straps over every macro and a closer M7 pitch, which means a new floorplan stage and every stage
  after it.
* Timing after the ECO. The ECO should keep the clock nets' wires and route only the signal nets
  again, and run ``repair_design`` after its route. The shift mode's hold on ``scan_in[15]`` and the
  ``cfg_*`` inputs needs the same second minimum delay in the clock tree and route stages that the
  ECO now uses.
* Clock tree. Flop skew stays near 95 ps from the tree builder's clustering of the gated and ungated
  branches. The tree needs balancing of the gated branches by hand, as the macro clock buffers are,
  before the port skew of 45 ps can be met.

