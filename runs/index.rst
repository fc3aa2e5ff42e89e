Runs
====

Each row is one run of the flow or of a sign-off group that decided something. Figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty. Before the clock
tree, clocks are ideal, so the hold column is only a preview. Area is the standard-cell area from
the placer's report, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 10 10 10 18

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 1
     - before 810a565, ``REGIONS`` = 16
     - placement
     - -8.9
     - -46.6
     - -9.8 (ideal)
     - not run
     - not run
     - 19,620 um2, 57%
   * - 2
     - 810a565 with the finished tagger, ``REGIONS`` = 16
     - placement
     - +1.0
     - 0
     - -5.9 (ideal)
     - not run
     - not run
     - 88,149 cells, 56.7%
   * - 3
     - 9bbfa8a, ``REGIONS`` = 8
     - placement
     - +0.7
     - 0
     - -7.4 (ideal)
     - not run
     - not run
     - 20,151 um2, 91,129 cells, 56.7%
   * - 4
     - run 2's placement
     - global route
     - -73.1
     - -3,284
     - -7.0 (FF)
     - 0
     - 213 (detailed-route trial, stopped)
     - 86,732 cells, 8,217 hold buffers (4.27%)

   * - 5
     - stale netlist from before ae57039 (``REGIONS`` = 16)
     - detailed route; ECO trial stopped
     - -4.5
     - -10.6
     - -16.8 (FF)
     - 0
     - 0 (router)
     - 89,342 cells after placement, 60% at global route
   * - 6
     - frozen RTL, dbdf979 onwards
     - GDS, sign-off (incremental ECO route)
     - -13.9
     - -190
     - -1.4 (FF)
     - 0
     - 299 (router after ECO)
     - 92,382 cells placed, 61% at global route
   * - 7
     - run 6 to detailed route, ECO of 03a13ea
     - GDS, whole sign-off
     - -26.6
     - -572
     - -8.8 (FF), -11.6 (shift FF)
     - 0
     - 0 (router and deck)
     - 14,808 um2 of cells, 105,016 placed cells, 60.7%
   * - 8
     - 7653e25, clean checkout
     - GDS, whole sign-off (``make signoff``, 163 min)
     - -26.6
     - -572
     - -8.8 (FF), -11.6 (shift FF)
     - 0
     - 0 (router and deck)
     - as run 7, figure for figure
   * - 9
     - 77aec22, clean checkout; ECO of 7716a68
     - GDS, whole sign-off (run in the third pass)
     - -52.8
     - -3,970
     - -18.9 (FF), -5.4 (TT)
     - 0
     - 0 after detailed route, 182 in the ECO's router report; sign-off's routing check and deck 0
     - 21,766 um2 design area at global route, 61%
   * - 10
     - run 9's placement, ``u_wbuf.u_in_gate`` cloned among its sinks
     - global route (trial)
     - -104.7
     - -8,523
     - +5.0 (FF)
     - 0
     - not run
     - port registers within 45 ps at global route
   * - 11
     - run 9's placement, clones beside the gate
     - global route (trial)
     - -192.3
     - -12,385
     - -41.8 (FF)
     - 0
     - not run
     - 169 port registers over 45 ps at global route
   * - 12
     - 5c268a1, clean checkout
     - global route (stopped: its ECO would repeat run 9's)
     - -320.8, then -114.1 (start of the two repair rounds)
     - not reached
     - -64.8, then -72.6 (start of the two repair rounds)
     - not reached
     - not run
     - as run 9 at the clock tree and in both repair rounds
   * - 13
     - run 9's route, ECO of 5c268a1
     - ECO route of the changed nets (trial, stopped)
     - not measured
     - not measured
     - not measured
     - 0
     - 164 (router)
     - 424 new cells as run 9
   * - 14
     - run 9's placement, sink clusters of 12 within 25 um
     - global route (trial)
     - -209.8
     - -13,404
     - -62.5 (FF)
     - 0
     - not run
     - flop spread 240.7 ps, 383 port registers over 45 ps
   * - 15
     - run 9's route, ECO of 6afa462
     - ECO (stopped: GRT-0116 in the full route)
     - not measured
     - not measured
     - not measured
     - congestion in the ECO's full global route
     - 213 (router, changed nets)
     - as run 9
   * - 16
     - run 9's placement, tree built with M3's RC
     - detailed route (trial, six threads)
     - -73.0
     - -7,907
     - -23.9 (FF)
     - 0
     - 0 (router)
     - global route: -68.6 ps, hold -9.1 ps at FF, 80 port registers over 45 ps; 21,704 um2, 61%
   * - 17
     - run 9's route, ECO of 161b304
     - ECO (stopped: unrouted nets after the route of the changed nets)
     - not measured
     - not measured
     - not measured
     - 0
     - 164 (router, changed nets)
     - as run 9
   * - 18
     - bba8d74, clean checkout, moved to a570011 before its ECO
     - GDS, whole sign-off
     - -52.8
     - -3,970
     - -18.9 (FF), -5.4 (TT)
     - 0
     - 0 after detailed route, 164 in the ECO's router report (full route); sign-off's routing check and deck 0
     - 21,766 um2 design area at global route, 61%; repeats run 9
   * - 19
     - run 9's ECO database, a second ECO round (bba8d74's ECO script)
     - GDS, whole sign-off (trial)
     - -39.1
     - -1,276
     - +3.8 (FF)
     - not measured
     - 118 (router); sign-off: 3 open clock nets, 17 shorts, deck and LVS fail
     - as run 9, 330 new or resized cells
   * - 20
     - run 18's placement, clock gate clones at 60 um (64 copies)
     - global route (trial)
     - -109.7
     - -14,809
     - -41.3 (FF)
     - 0
     - not run
     - flop spread 148.7 ps (SS), 165 port registers over 45 ps; 9,597 hold buffers in the tree stage; 21,865 um2, 62%
   * - 21
     - run 18's placement, clock gate clones at 120 um (18 copies)
     - ECO (trial, stopped in the full route)
     - -127.8 (detailed route)
     - -11,042
     - -14.0 (FF)
     - 0
     - 0 (router, detailed route)
     - flop spread 73.5 ps (SS), no port register over 45 ps; global route -111.2 ps; 21,547 um2, 61%
   * - 22
     - run 18's placement, tree stage of four variants (copies at 120 um, 20 ps margin, no gate cloning)
     - clock tree (trials)
     - -9.7 to -22.7
     - -21 to -111
     - -20.1 to -39.5 (FF)
     - not run
     - not run
     - variant d (local leaves for far strays) taken into 193aff9; 18 to 489 hold buffers
   * - 23
     - run 18's placement, 193aff9
     - global route (trial, detailed route stopped)
     - -17.4
     - -797
     - -34.1 (FF)
     - 0
     - not run
     - repeated by run 24 to the last digit; 21,612 um2, 61%
   * - 24
     - clean checkout of 193aff9, ECO of cd82efc
     - GDS, whole sign-off
     - -100.7 (sign-off)
     - -6,885
     - -1.9 (FF)
     - 0
     - 1 (router after the ECO's full route)
     - 104,680 cells, 14,843 um2 of cells; flop skew 107.9 ps (SS); SIGNOFF FAIL (record), else open items only
   * - 25
     - run 21's detailed route, ECO of 193aff9
     - ECO route of the changed nets (trial)
     - not measured
     - not measured
     - not measured
     - 0
     - 143 (router, changed nets)
     - window route trials stopped (DRT-1231, memory)
   * - 26
     - run 24's detailed route, ECO with two window rounds
     - ECO (trial), sign-off of its layout
     - -15.8 (sign-off)
     - -693
     - met (FF, TT)
     - 0
     - 0 (router); sign-off routing check: 131 spacing violations to clock trunk nets
     - incremental ECO (43, 1, 0 violations); SIGNOFF FAIL (routing), port skew passed
   * - 27
     - run 26's layout, nets of the 131 spacing violations routed again
     - detailed route (trials, stopped for memory)
     - not measured
     - not measured
     - not measured
     - 0
     - a (signal nets): 16 at pass 3; b (with their trunk nets): 2,971 to 18
     - the router checks trunk spacing only while it routes the trunk net
   * - 28
     - run 24's placement, tree stage with parts of 12 registers
     - clock tree (trial)
     - -50.8
     - -210
     - -22.3 (FF)
     - not run
     - not run
     - 22 gate copies; own flop spread 65.4 ps at SS in the placement estimate (run 24: 76.9)
   * - 29
     - clean checkout of ce01ccd, tree stage of 0172856 (parts of 12, leaf moves)
     - detailed route (stopped at the ECO)
     - -70.4
     - -2,004
     - -67.6 (FF)
     - 0
     - 0
     - own flop spread 161.5 ps at SS after detailed route (run 24: 127.6); leaf moves turned off
   * - 30
     - run 24's detailed route, ECO of fd6e251 (trunk nets routed again)
     - ECO (trial, stopped at its full route)
     - not measured
     - not measured
     - not measured
     - 0
     - 29, 8, 3 (changed nets, windows)
     - the retry after DRT-1231 left the removed nets unrouted
   * - 31
     - run 28's tree stage
     - detailed route
     - -16.3
     - -513
     - -26.1 (FF)
     - 0
     - 0
     - own flop spread 86.3 ps at SS, 74.8 ps at FF, latest flop 354.4 ps; parts of 12 taken into 08da1bf
   * - 32
     - run 24's detailed route, ECO of 1ce1ea1 (clock wires kept, guides on M2 to M4)
     - ECO route (trial, unfinished)
     - not measured
     - not measured
     - not measured
     - congestion reported
     - 23 (changed nets); window route stopped on DRT-1231 after 19,553 and 417; retry 262 after four passes
     - stopped at the end of its session without a result; the stage was replaced (runs 34, 35)
   * - 33
     - run 31's detailed route, ECO of 1ce1ea1
     - ECO route (trial, unfinished)
     - -7.7 (repair estimate)
     - not measured
     - +5.0 (repair estimate, FF)
     - congestion reported
     - 2,999 and 91, then DRT-1231; retry 5,057 to 165 after four passes
     - 268 changes (48 hold buffers); stopped at the end of its session without a result
   * - 34
     - clean checkout of be5a1d2, ECO of ef665b9
     - GDS, whole sign-off
     - -32.9 (sign-off)
     - -876
     - +4.2 (sign-off)
     - 0
     - 0 (router after the ECO)
     - the layout, figures and own checks of run 35; SIGNOFF OPEN (25 passed; open: slack, clocks, electrical), record matched; ``--release`` SIGNOFF FAIL on the same items
   * - 35
     - run 31's detailed route, ECO of ef665b9
     - GDS, whole sign-off (own folder)
     - -32.9 (sign-off)
     - -876
     - +4.2 (sign-off)
     - 58 (ECO's global route, allowed)
     - 0
     - 105,133 cells, 14,885 um2 of cells; routing check, deck and LVS pass; port skew passes; clock-pin slew 183.1 ps (36 pins); flop skew 82.4 ps, latest flop 350.3 ps (SS); its --record is runs/signoff.csv
   * - 36
     - clean checkout of 52aea5b (run 34's flow)
     - ECO's detailed route, stopped
     - -16.3 (detailed route)
     - -513
     - -26.1 at FF (detailed route)
     - 0
     - 2,278 (ECO pass 3, stopped)
     - repeated run 34 stage for stage; stopped to give run 38 the cores (run record Eighth full pass)
   * - 37
     - run 31's placement, tree stage of 7ca32bd
     - global route
     - -42.3
     - -723
     - -6.1 at FF
     - 0
     - n/a
     - local leaves for sinks across a macro: flop spread 82.4 ps and latest flop 343.7 ps at SS, no port register over 45.45 ps (trial report at global route)
   * - 38
     - clean checkout of c63b5a0, ECO of ec1c335
     - GDS, whole sign-off
     - -41.6 (sign-off)
     - -103
     - +1.6 (sign-off)
     - 0
     - 0 (router after the ECO)
     - 92,123 cells, 14,817 um2 of cells, 800,102 um of wire; clock-pin slew 131.2 ps (19 pins), 8 slew pins on one net, flop skew 88.2 ps and latest flop 347.0 ps at SS; ``--record`` SIGNOFF OPEN, ``--release`` SIGNOFF FAIL; release 1.0
   * - 39
     - run 38's placement, tree stage with dummy loads left out of the across-macro rule
     - tree stage
     - -26.5 (estimate)
     - -426
     - +5.9 at FF (estimate)
     - n/a
     - n/a
     - 357 sinks on 53 local leaves, 43 leaves removed, run 38's three leaves of the clock-pin slew among them; stopped at the end of the session
   * - 40
     - clean checkout of 1054ae2, ECO of 2bb8704
     - GDS, whole sign-off
     - -9.4 (sign-off)
     - -93
     - -2.6 at FF (sign-off)
     - 0
     - 0 (router after the ECO); sign-off's routing check, deck and LVS fail on a database written after extraction
     - 92,123 cells, 14,803 um2 of cells, 796,830 um of wire; clock-pin and cell slew pass; flop skew 86.4 ps at SS; global route -133.1 ps and detailed route -181.2 ps in the tagger's hold cone (run record Ninth full pass)
   * - 41
     - run 38's detailed route, ECO and finish of 2bb8704 (threshold-voltage pass run on the ECO's result)
     - GDS, sign-off of slack, electrical and clocks only
     - +3.1 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0 (router after the ECO)
     - no cell-slew pin over; clock-pin slew 129.9 ps on 19 pins (run 38's tree)
   * - 42
     - run 40's tree database, global route with up to four repair rounds
     - global route
     - -96.5
     - -1,337
     - -19.2 at FF
     - 0
     - n/a
     - routes after rounds 2 to 4: -133.1, -69.2, -96.5 ps; not converging, change dropped
   * - 43
     - run 40's first ECO round, second ECO round and finish of fd2b099
     - GDS, whole sign-off
     - -4.0 (sign-off)
     - -30
     - +3.6 (sign-off)
     - 0
     - 0 (router after the second round)
     - 796,709 um of wire; clock-pin slew 37.8 ps at TT, no cell-slew pin over, routing check, deck and LVS pass; flop skew 87.0 ps at SS; ``--record``: open only in setup, besides the two pending rows that it showed as passing
   * - 44
     - clean checkout of db87e07, ECO of 4064845 (clock leaf pass)
     - second ECO round; cut off when the machine was shut down
     - -13.8 (after ECO round 1)
     - n/a
     - -10.9 at FF (after ECO round 1)
     - 0
     - 0 (router after ECO round 1)
     - global route -48.8 ps, detailed route -60.6 ps; 138 clock buffers changed in round 1 (run record Tenth full pass)
   * - 45
     - run 40's detailed route, both ECO rounds and finish of 4064845
     - GDS, sign-off of slack, electrical and clocks only
     - +11.1 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 (router after each round)
     - flop skew 76.4 ps SS, 61.1 ps FF; latest flop 347.3 ps SS; electrical and clocks pass
   * - 46
     - clean checkout of 4064845
     - GDS, whole sign-off
     - +11.1 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 (router after each ECO round); routing check, deck and LVS pass
     - 103,762 cells, 14,806 um2 of cells, 798,377 um of wire; flop skew 76.4 ps SS, latest flop 347.3 ps SS; global and detailed route as run 40, ECO as run 45; SIGNOFF PASS (run record Tenth full pass)
   * - 47
     - run 46's detailed route, both ECO rounds and finish of e171e06 (hold margin 10 ps, RVT leaves listed)
     - GDS, whole sign-off
     - +5.0 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 (router after each ECO round); routing check, deck and LVS pass
     - 104,325 cells, 14,847 um2 of cells, 798,880 um of wire; flop skew 76.5 ps SS, latest flop 346.7 ps SS; hold buffers 4.53%; SIGNOFF PASS; worst setup rp_arvalid to u_ingress.req_stream[7] through a new hold buffer (run record Eleventh full pass)
   * - 48
     - run 46's detailed route, both ECO rounds and finish of 796fcc2 (hold margin 10 ps between registers, 5 ps on input ports)
     - GDS, whole sign-off
     - +10.1 (sign-off)
     - 0
     - +5.0 (sign-off; +10.4 between registers)
     - 0
     - 0 (router after each ECO round); routing check, deck and LVS pass
     - 104,256 cells, 14,843 um2 of cells, 798,730 um of wire; flop skew 74.5 ps SS, latest flop 345.3 ps SS; hold buffers 4.49%; SIGNOFF PASS, 29 passed with the lock compared (run record Twelfth full pass)
   * - 49
     - clean checkout of 5e0688d, moved to 1b2cee0 during global placement
     - second ECO round; the tool crashed in setup repair
     - -10.8 (after ECO round 1)
     - n/a
     - +5.9 at FF (after ECO round 1)
     - 0
     - 0 (router after ECO round 1)
     - global and detailed route as run 44 (-48.8 and -60.6 ps); signal 11 in the global router under a setup rebuffer, fixed in 4ebf5b4 (run record Thirteenth full pass)
   * - 50
     - clean checkout of 831a2fe, moved to 4ebf5b4 and 2e9a101 during global placement
     - GDS, whole sign-off (release 1.2)
     - +10.1 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (router after each ECO round); routing check, deck and LVS pass
     - 104,256 cells, 14,843 um2 of cells, 798,729 um of wire; global route as run 46; ECO figures as run 48; flop skew 74.5 ps SS, latest flop 345.3 ps SS; macro lead 36.7 ps at FF missed; SIGNOFF PASS (run record Fourteenth full pass)

Records
-------

.. toctree::
   :maxdepth: 1

   first_synthesis
   workload_throughput
   mutants
   trial_placement
   clock_tree_trial
   routing_trial
   first_full_pass
   second_full_pass
   third_full_pass
   fourth_full_pass
   fifth_full_pass
   sixth_full_pass
   seventh_full_pass
   eighth_full_pass
   ninth_full_pass
   tenth_full_pass
   eleventh_full_pass
   twelfth_full_pass
   macro_clock_lead
   thirteenth_full_pass
   fourteenth_full_pass
   status_history
