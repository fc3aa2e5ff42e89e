Eleventh full pass
==================

Run 47 follows run 46 (run record Tenth full pass), which signed the block off with small margins.
It is a trial of the ECO stage of e171e06 on run 46's detailed route, in a clone of its own whose
build folder took run 46's databases through ``5_2_route`` (stages before the ECO not run again),
followed by the finish stage, the views, every own check and ``signoff run signoff/ssf.toml``.
The ECO rounds ran at eight threads, every other stage at four. The last section records what
bounds the time of ``make ci``.

Cause read from run 46
----------------------

Sign-off of run 46 read its worst hold at FF on west-edge input ports in the ``shift`` mode, and
the same paths in ``func`` (+4.1 ps):

.. code-block:: text

   Startpoint: mesh_bid[4] (input port clocked by core_clk)
   Endpoint: u_bresp.capture_id[4]$_DFF_P_
      0.2046 ^ u_bresp.capture_id[4]$_DFF_P_/CLK   (leaf clkbuf_leaf_197_clk_regs, BUFx12f_ASAP7_75t_R)
      0.0039   slack (MET)
   Startpoint: rp_awaddr[26] (input port clocked by core_clk)
   Endpoint: u_ingress.aw_skid[61]$_DFF_P_
      0.0041   slack (MET)

The capture leaf is one that the ECO's clock leaf pass had moved to RVT, which made the capture
clock later than the mean that the input budgets count from, and the ECO's hold repair then stopped
at its margin of 5 ps (3.9 ps at sign-off). Flat timing of a chip that holds a block reads hold
inside the block a few ps worse than the block alone, so a margin of 4 ps leaves the chip little.
A timing session on run 46's final database with sign-off's extraction, scan enable free and the
flow's constraints, counted the endpoints at FF under each margin:

==================  ==========
hold slack at FF     endpoints
==================  ==========
under 6 ps                   7
6 to 8 ps                   90
8 to 10 ps                 325
==================  ==========

About 420 endpoints, so a margin of 10 ps costs a few hundred hold buffers against the 8,656 of run
46.

The clock leaf pass listed as leaves only SLVT and LVT buffers (weakness listed in run record
Tenth full pass), so its second round left out the leaves that its first round had moved to RVT.

Fix
---

============  =======================================================================================
Commit        Change
============  =======================================================================================
e171e06       ECO hold repair at a margin of 10 ps (was 5 ps). The clock leaf pass lists RVT leaf
              buffers too, so its second round counts their flops in its arrival range and can step
              the buffer above leaves that stay early.
465c571       CI: the constraint check's ``func`` and ``shift`` runs are two parts beside the other
              placed checks; global placement at eight threads (see below).
============  =======================================================================================

Run 47
------

Run 47 cloned e171e06 into a ``/var/cache`` folder, took run 46's databases and logs through
``5_2_route`` with their extraction into its build folder, and ran ``make signoff``, which rebuilt
both ECO rounds, the finish stage, the GDS, the views, every own check and the sign-off. Round 1's
clock pass repeated run 46's (153 buffers). The ECO logs:

.. code-block:: text

   round 1
   ECO clock pass: 1065 leaves, 17256 flops, late arrival at SS 253.7 to 347.3 ps, floor 269.3 ps, ceiling 342.3 ps
   ECO clock pass: 153 clock buffers changed their threshold voltage, late arrival at SS 267.2 to 347.3 ps
   ECO: 624 new or resized cells
   ECO: 104117 nets keep their guides, 1202 take a new global route
   ECO: 0 router violations
   after slow: setup wns -7.7 tns -11.8, hold wns 17.1 tns 0.0 ps
   after fast: setup wns 138.8 tns 0.0, hold wns 6.6 tns 0.0 ps
   round 2
   ECO clock pass: 1065 leaves, 17256 flops, late arrival at SS 267.2 to 347.9 ps, floor 269.9 ps, ceiling 342.9 ps
   ECO clock pass: buffer clkbuf_2_1__f_u_tagger.channel\[1\].store_clk_clone1 above early leaves (237 flops)
     BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_L, 269.9..280.8 -> 275.8..287.0 ps
   ECO clock pass: 25 clock buffers changed their threshold voltage, late arrival at SS 267.2 to 347.9 ps
   ECO: 125 new or resized cells
   ECO: 105194 nets keep their guides, 243 take a new global route
   ECO: 0 router violations
   after slow: setup wns 1.1 tns 0.0, hold wns 17.5 tns 0.0 ps
   after fast: setup wns 152.8 tns 0.0, hold wns 8.1 tns 0.0 ps
   finish: ECO VT pass: round 1, 1 endpoints under the margin, no cell left to swap

Round 2 now counts the RVT leaves of round 1 (1065 leaves and 17,256 flops in both rounds, where
run 46's round 2 logged 983 leaves and 16,075 flops), and the step above early leaves took a buffer over 237 ``u_tagger.channel[1]``
store flops, which run 46's round 2 had passed over as driving a non-leaf. Round 2 changed 25
clock buffers against run 46's 6.

The worst setup path at sign-off is a root-port input again, and it carries one of the new hold
buffers:

.. code-block:: text

   Startpoint: rp_arvalid (input port clocked by core_clk)
   Endpoint: u_ingress.req_stream[7]$_DFF_P_
      0.0206    1.1085 v hold24252/Y (BUFx2_ASAP7_75t_SL)
      0.0050   slack (MET)

The input paths into the ingress request registers are short in the fast corner and long in the
slow one, so a hold buffer that lifts their hold at FF to 10 ps costs them about 20 ps of setup at
SS, which the repair then won back only in part. The higher margin fits the block's internal paths,
and the input ports' hold rests on the port budgets, which the chip sets.

``make signoff``'s own checks and sign-off on run 47's build (the clone stood outside the
project's folder, so its sign-off had no locked limits to compare):

.. code-block:: text

   SS       flops     17256     246.6     267.6     323.1    76.5     346.7
   SS       macros       31     196.1     217.4     233.2    37.0     249.5
   FF       flops     17256     162.2     180.0     223.9    61.7     239.8
   FF       macros       31     129.6     143.5     158.0    28.4     169.1
   hold_buffers 9217, 672.0 um2 = 4.53% of cell area (limit 10%)
   SIGNOFF PASS ssf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==========================================  ======================  ======================
Item                                        Run 46 (4064845)        Run 47 (e171e06 ECO)
==========================================  ======================  ======================
setup, func, SS (sign-off)                  +11.1 ps                +5.0 ps
worst setup path                            u_ingress.alloc_id[1]   rp_arvalid to
                                            to u_rob.u_order_list.  u_ingress.req_stream[7]
                                            is_head[110]
hold, worst (sign-off)                      +3.9 ps (shift, FF)     +8.1 ps (func and shift, FF)
hold at TT / SS (sign-off)                  +9.8 / +13.6 ps         +11.8 / +17.5 ps
port skew, SS / TT / FF (45 ps)             39.4 / 36.3 / 35.0 ps   39.7 / 36.7 / 35.5 ps
clock-pin slew, TT (60 ps)                  38.3 ps                 37.0 ps
cell slew, worst (0.32 ns)                  0.292 ns                0.296 ns
flop skew, SS / FF (own, 80 ps)             76.4 / 61.1 ps          76.5 / 61.7 ps
latest flop, SS / FF (own, 350 ps)          347.3 / 240.1 ps        346.7 / 239.8 ps
macro lead, SS / FF (own, about 50 ps)      50.1 / 36.5 ps          50.2 / 36.5 ps
hold buffers (own, 10%)                     8,656, 4.26%            9,217, 4.53%
cells, cell area                            103,762, 14,806.4 um2   104,325, 14,847.3 um2
wire length                                 798,377 um              798,880 um
static drop VDD / VSS (3%)                  1.69% / 2.39%           1.69% / 2.39%
power at TT (estimate)                      170.8 mW                170.8 mW
verdict                                     SIGNOFF PASS            SIGNOFF PASS
==========================================  ======================  ======================

Run 47 trades 6.1 ps of setup for 4.2 ps of hold and keeps every other figure. Run 46 stays
release 1.1, since run 47 is no ``make signoff`` from a clean checkout: its stages before the ECO
are run 46's, which runs 40 and 46 repeated line for line and run 44 did not (run record Tenth full
pass). The next run keeps the 10 ps margin for paths between registers and repairs the input ports
to the former 5 ps, which should return most of the setup that the ingress inputs lost.

CI time
-------

``make ci`` on a clean clone of f940d78, beside run 46, took 30 min 8 s (parts below), against an
aim of 20 minutes. Placement is the critical path, and inside it global placement:

.. code-block:: text

   lint               pass   0 min 01 s
   bench              pass   1 min 47 s
   mutants            pass   3 min 20 s
   place              pass  26 min 32 s
   check-floorplan    pass   0 min 44 s
   early              pass   2 min 15 s
   check-constraints  pass   3 min 36 s

Synthesis took 2 min 45 s, the floorplan stages 2 min 27 s, global placement 18 min 25 s, scan
stitching 19 s and detailed placement with its repair 2 min 41 s (times of run 46's databases).
Global placement is timing driven, and each of its two timing iterations runs a buffering pass over
about 85,000 driver pins, which took about eight minutes each and hardly shortened with more
threads. The stages were run again from run 46's floorplan at four and at eight threads:

=================  ==========  ==========
Stage              4 threads   8 threads
=================  ==========  ==========
global placement   1187 s      1137 s
scan stitching     17 s        16 s
placement          202 s       191 s
=================  ==========  ==========

Each stage wrote a database equal to run 46's (equal md5 sums) at both thread counts, so global
placement now runs at eight threads, and the two constraint-check modes (1 min 58 s each) run as
parts of their own beside each other. ``make ci`` on a clean clone of e171e06, with nothing else
running on the machine:

.. code-block:: text

   lint                    pass   0 min 02 s
   bench                   pass   1 min 34 s
   mutants                 pass   3 min 26 s
   place                   pass  27 min 49 s
   check-floorplan         pass   0 min 44 s
   check-constraints-func  pass   1 min 57 s
   check-constraints-shift pass   1 min 58 s
   early                   pass   2 min 38 s
   total                         30 min 27 s

Global placement took 19 min 31 s there at eight threads, against 18 min 25 s at four in run 46
and 19 min 47 s at four in the trial above, so the stage's time varies by about a minute from run
to run on this machine and the eight threads gain nothing that shows. The split of the constraint
check saved its second mode (about 2 minutes), which the longer placement took back. The aim of 20
minutes is not met. Global placement alone takes 18 to 20 minutes, and meeting the aim would need
it without its timing iterations, which left the slow corner 69 ps short after repair when it was
tried (comment in ``flow/global_place.tcl``), while the placement that CI checks must be the one
that the sign-off flow builds. Timing-driven global placement stays, and CI time is listed as open.
