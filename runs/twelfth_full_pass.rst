Twelfth full pass
=================

Run 48 follows run 47 (run record Eleventh full pass), whose ECO repaired hold to 10 ps and lost
6.1 ps of setup on root-port inputs to the new hold buffers. It is a trial of the ECO stage of
796fcc2 on run 46's detailed route, set up as run 47 was: a clone of its own in a ``/var/cache``
folder, whose build folder took run 46's databases, logs and extraction through ``5_2_route``
(stages before the ECO not run again), then ``make signoff``, which rebuilt both ECO rounds, the
finish stage, the GDS, the views, every own check and the sign-off. The ECO rounds ran at eight
threads, every other stage at four.

Cause read from run 47
----------------------

Run 47's worst setup path at sign-off (+5.0 ps) was ``rp_arvalid`` to
``u_ingress.req_stream[7]`` through the hold buffer ``hold24252``. Its first ECO round found 506
hold endpoints under the margin of 10 ps and inserted 517 hold buffers, where run 46's first round
at 5 ps found 50 and inserted 55. The input ports' minimum delay of 0 ps is the bound that the
integration notes give the chip for every input, so a margin on top of it guards against the
chip's own timing of the port path, which the block cannot see, while the 10 ps margin for paths
between registers guards against the chip's flat timing inside the block.

Fix
---

============  =======================================================================================
Commit        Change
============  =======================================================================================
796fcc2       ECO hold repair at 10 ps on paths between registers and 5 ps on input ports. For the
              repair only, the minimum delay of every data input is raised by 5 ps against the same
              reference pins that the constraints chose (``set_input_delay`` without ``-add_delay``
              replaces the delay of its clock and keeps the maximum), and set back to 0 afterwards.
              The stage stops with an error if raising the delays moves the setup slack.
============  =======================================================================================

A timing session on run 46's detailed route showed the mechanism on two ports before the stage used
it: on ``rp_arvalid`` the hold slack at FF went from 39.32 to 44.32 ps and back to 39.32 ps, with
the setup slack unchanged; on ``cfg_wdata[0]``, against ``cfg_clk``, from 126.71 to 131.71 ps. A
second minimum delay set with ``-add_delay`` on a clock that already has one keeps the smaller of
the two (43.30 ps stayed 43.30 ps), so the ECO makes the ``core_clk`` delay of the ``cfg_*`` inputs
and ``scan_in[15]`` at the raised value and merges it back to 0 after the repair.

Run 48
------

The ECO logs:

.. code-block:: text

   round 1
   before slow: setup wns -181.2 tns -3656.6, hold wns 10.8 tns 0.0 ps
   before fast: setup wns 137.7 tns 0.0, hold wns -18.0 tns -63.6 ps
   input minimum delays raised by 5 ps: slow: setup wns 12.4 tns 0.0, hold wns 10.1 tns 0.0 ps
   input minimum delays raised by 5 ps: fast: setup wns 151.6 tns 0.0, hold wns -18.0 tns -63.6 ps
   [INFO RSZ-0046] Found 454 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 464 hold buffers.
   ECO: 571 new or resized cells
   ECO: 104170 nets keep their guides, 1096 take a new global route
   ECO: 0 router violations
   after slow: setup wns -47.2 tns -60.9, hold wns 5.0 tns 0.0 ps
   after fast: setup wns 152.7 tns 0.0, hold wns -3.8 tns -3.8 ps
   round 2
   input minimum delays raised by 5 ps: slow: setup wns 11.9 tns 0.0, hold wns 12.9 tns 0.0 ps
   input minimum delays raised by 5 ps: fast: setup wns 154.1 tns 0.0, hold wns 3.3 tns 0.0 ps
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 85 hold buffers.
   ECO: 107 new or resized cells
   ECO: 105161 nets keep their guides, 207 take a new global route
   ECO: 0 router violations
   after slow: setup wns 5.8 tns 0.0, hold wns 15.9 tns 0.0 ps
   after fast: setup wns 141.4 tns 0.0, hold wns 6.5 tns 0.0 ps
   finish: ECO VT pass: round 1, 1 endpoints under the margin, no cell left to swap

Round 1 inserted 53 fewer hold buffers than run 47's (464 against 517), the input-port paths that
now stop at 5 ps. Its route missed setup by 47.2 ps on the enable of
``u_tagger.channel[0].u_head_icg``, on a net that the router had already taken the long way in run
46's detailed route:

.. code-block:: text

   net _058831_ (driver _111925_ at x 124 um, loads at x 121 and 141 um)
                       driver                wire cap   slack at the gate enable, SS
   run 46, 5_2_route   NOR2x1_ASAP7_75t_L    23.6 fF    -181.2 ps
   run 47, 5_3_eco     NOR2x2_ASAP7_75t_R     5.1 fF     +59.7 ps
   run 48, 5_3_eco     NOR2x2_ASAP7_75t_R    22.1 fF     -47.2 ps

Both first rounds resized the driver in the same way, and the repair judged the changed net from its
placement, where the loads are 20 um apart. Run 47's route of the net came out short and run 48's
took the detour again, so the estimate held in one and not in the other. This is the gap that the
second round exists for: it repairs on the first round's extraction.

Round 2 repaired the gate enable on the first round's extraction and routed clean. The own checks
of ``make signoff`` on run 48's build:

.. code-block:: text

   SS       flops     17256     247.3     268.1     321.8    74.5     345.3
   SS       macros       31     197.2     217.9     235.8    38.5     251.9
   FF       flops     17256     163.3     180.5     222.6    59.3     238.4
   FF       macros       31     130.5     143.8     159.4    29.0     170.7
   cells 104256, area 14842.7 um2
   slvt_cells 9483 = 9.1% (limit 28%)
   hold_buffers 9145, 666.8 um2 = 4.49% of cell area (limit 10%)
   CLOCK_GROUPS PASS, CELL_MIX PASS, RESET_X PASS, SCAN_FLUSH PASS

Sign-off was run by ``signoff run signoff/ssf.toml -D flow=<run 48's build>`` from the project's
checkout at 796fcc2, beside the sign-off that ``make signoff`` runs at its end, so that its locked
limits were compared too:

.. code-block:: text

   SIGNOFF PASS ssf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup, func, SS:   0.0101  rp_arvalid to u_ingress.req_stream[3] (through hold24180)
   hold, FF (func and shift):   0.0050  rp_awuser[1] to u_ingress.aw_skid[1]
   hold, FF, worst between registers:   0.0104  u_cfg.stage_limit[5] to u_cfg.stage_limit[6]
   hold, TT:   0.0105 (func), 0.0109 (shift)

==========================================  ======================  ======================  ======================
Item                                        Run 46 (4064845)        Run 47 (e171e06 ECO)    Run 48 (796fcc2 ECO)
==========================================  ======================  ======================  ======================
setup, func, SS (sign-off)                  +11.1 ps                +5.0 ps                 +10.1 ps
hold, worst (sign-off)                      +3.9 ps (shift, FF)     +8.1 ps (FF)            +5.0 ps (input port, FF)
hold between registers, FF (sign-off)       not read                not read                +10.4 ps
clock-pin slew, TT (60 ps)                  38.3 ps                 37.0 ps                 38.0 ps
port skew, SS / TT / FF (45 ps)             39.4 / 36.3 / 35.0 ps   39.7 / 36.7 / 35.5 ps   38.4 / 35.4 / 34.2 ps
cell slew, worst (0.32 ns)                  0.292 ns                0.296 ns                0.299 ns
flop skew, SS / FF (own, 80 ps)             76.4 / 61.1 ps          76.5 / 61.7 ps          74.5 / 59.3 ps
latest flop, SS / FF (own, 350 ps)          347.3 / 240.1 ps        346.7 / 239.8 ps        345.3 / 238.4 ps
macro lead, SS / FF (own, about 50 ps)      50.1 / 36.5 ps          50.2 / 36.5 ps          50.2 / 36.7 ps
hold buffers (own, 10%)                     8,656, 4.26%            9,217, 4.53%            9,145, 4.49%
cells, cell area                            103,762, 14,806.4 um2   104,325, 14,847.3 um2   104,256, 14,842.7 um2
wire length                                 798,377 um              798,880 um              798,730 um
static drop VDD / VSS (3%)                  1.69% / 2.39%           1.69% / 2.39%           1.70% / 2.39%
power at TT (estimate)                      170.8 mW                170.8 mW                170.8 mW
verdict                                     SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS
==========================================  ======================  ======================  ======================

Run 48 keeps 10.4 ps of hold between registers at FF, as run 47 aimed at, and gets back all but 1
ps of the setup that run 47 lost (+10.1 ps against run 46's +11.1 ps). The input ports stop at
their margin of 5 ps (+5.0 ps at sign-off), which is 1.1 ps more than run 46's +3.9 ps. Port skew
(38.4 ps at SS, on ``u_bresp.rp_bid[0]``) and cell slew (0.299 ns at SS, on ``_156589_/B``) were
read from the sign-off's report afterwards and are in the table; the routing, deck, LVS,
equivalence and gate-simulation checks passed in the same sign-off, and their figures were not read
into this record. Run 48 is no ``make signoff`` from a
clean checkout: its stages before the ECO are run 46's, so it is not a release, and release 1.2
needs a whole ``make signoff`` of 796fcc2 or later.
