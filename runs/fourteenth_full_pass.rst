Fourteenth full pass
====================

Run 50 is release 1.2: a clean clone of 831a2fe in a ``/var/cache`` folder, ``make signoff`` with
its build folder empty, moved during global placement to 4ebf5b4 (the ECO's wires removed before
repair, run record Thirteenth full pass) and then to 2e9a101 (records and documents only). So every
stage after synthesis and the floorplan ran the flow of 4ebf5b4, and those two stages do not differ
between the commits. The ECO rounds and the detailed route ran at eight
threads, every other stage at four, on this session's machine.

Stages
------

Global route took run 46's path this time, and every stage up to the ECO logged as run 46:

==================================  =========================  =========================
Stage (own reports)                 Run 46                     Run 50
==================================  =========================  =========================
global route, second repair         78 cells resized           78 cells resized
global route, setup at SS           -133.1 ps (TNS -2,297.7)   -133.1 ps (TNS -2,297.7)
global route, hold at FF            -15.0 ps                   -15.0 ps
detailed route, setup at SS         -181.2 ps                  -181.2 ps (TNS -3,656.6)
detailed route, hold at FF          n/a                        -18.0 ps
==================================  =========================  =========================

The ECO of 4ebf5b4 removed the wires of 104,659 nets before repair in round 1 and of 105,204 in
round 2, and from there logged the same counts and slacks as run 48, the ECO of 796fcc2 on run 46's
detailed route (run record Twelfth full pass), whose repair ran under the detailed-route source:

.. code-block:: text

   round 1
   [INFO RSZ-0046] Found 454 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 464 hold buffers.
   ECO: 571 new or resized cells
   ECO: 104170 nets keep their guides, 1096 take a new global route
   ECO: 0 router violations
   after slow: setup wns -47.2 tns -60.9, hold wns 5.0 tns 0.0 ps
   after fast: setup wns 152.7 tns 0.0, hold wns -3.8 tns -3.8 ps
   round 2
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 85 hold buffers.
   ECO: 107 new or resized cells
   ECO: 0 router violations
   after slow: setup wns 5.8 tns 0.0, hold wns 15.9 tns 0.0 ps
   after fast: setup wns 141.4 tns 0.0, hold wns 6.5 tns 0.0 ps

On this path, then, the source that the repair runs under changed none of its moves. Whether run
49's path, where the second round crashed, now finishes was not run.

Own checks
----------

.. code-block:: text

   corner   group     sinks    min_ps   mean_ps    max_ps skew_ps latest_ps
   SS       flops     17256     247.3     268.1     321.8    74.5     345.3
   SS       macros       31     197.2     217.9     235.8    38.5     251.9
   SS       divided     204     259.3     266.3     276.1    16.8     295.7
   SS       lead     50.2 ps ahead of the flop mean (40 to 60)
   FF       flops     17256     163.3     180.5     222.6    59.3     238.4
   FF       macros       31     130.5     143.8     159.4    29.0     170.7
   FF       divided     204     173.1     178.3     188.8    15.6     202.0
   FF       lead     36.7 ps ahead of the flop mean (40 to 60)
   clock_groups: macro lead 36.7 ps outside 40 to 60 ps
   cells 104256, area 14842.7 um2
   slvt_cells 9483 = 9.1% (limit 28%)
   hold_buffers 9145, 666.8 um2 = 4.49% of cell area (limit 10%)
   CLOCK_GROUPS FAIL (FF), CELL_MIX PASS, RESET_X PASS, SCAN_FLUSH PASS, OWN_CHECK_FAULTS PASS

Every own check passed but the macros' clock lead at FF, the listed miss of run record Macro clock
lead, so ``make signoff`` ended with status 1 after its sign-off step.

Sign-off
--------

Three runs of ``signoff run signoff/ssf.toml -D flow=<run 50's build>/flow``:

=================================================  ==========================================
Run                                                Verdict
=================================================  ==========================================
``make signoff``'s own step, in the clone          SIGNOFF PASS, 28 passed; recorded figures
                                                   21 of 21 matched
``--record``, from the project's checkout          SIGNOFF PASS, 28 passed; wrote
                                                   ``runs/signoff.csv`` (8ea0ed0)
``--release``, from the checkout of 8ea0ed0        SIGNOFF PASS, 29 passed; lock and
                                                   recorded figures matched
=================================================  ==========================================

Figures of the ``--record`` run's report:

.. code-block:: text

   setup/func/SS : 0.010075 ns (at least 0), rp_arvalid to u_ingress.req_stream[3]$_DFF_P_/D
   hold/func/FF : 0.005021 ns (at least 0), rp_awuser[1] to u_ingress.aw_skid[1]$_DFF_P_/D
   hold/shift/FF : 0.005048 ns (at least 0), rp_awuser[1] to u_ingress.aw_skid[1]$_DFF_P_/D
   hold/func/SS : 0.012515 ns (at least 0), mesh_rid[4] to u_rob.capture_tag[4]$_DFF_P_/D
   slew/func/TT : 37.96 ps (at most 60), u_rob.capture_data[253]$_DFF_P_/CLK; 0 of 17460 pins over
   port_skew/func/SS/core_clk : 0.038423 ns (at most 0.04545), u_bresp.rp_bid[0]$_SDFFE_PN0P_/CLK
   port_skew/func/TT/core_clk : 0.035408 ns
   port_skew/func/FF/core_clk : 0.034173 ns
   slew/func/SS : 0 pins over; worst _156589_/B 0.2993 ns (at most 0.32)
   drop/VDD : 1.6953 % (at most 3); drop/VSS : 2.3907 % (at most 3)
   cells : 83972 cells (at most 1.38e+05), buffers and ties aside; 92000 planned
   lines : 99.658 %; branches : 99.256 %; mutants 30 of 30, 20 of 20
   routing rules : 0 violations; drc deck : ran 258 rules; lvs : 7 of 7 items passed
   equiv : 17460 of 17460 registers' next states proved equal to the synthesised netlist
   total : 170.8 mW on the run test=workload, mode func, corner TT

These are run 48's figures to the figure shown there, so the tables of run record Twelfth full pass
describe run 50 too. The worst hold between registers at FF, which run 48 read as +10.4 ps, was not
read for run 50.

The floorplan picture ``runs/ssf_floorplan.png`` is run 50's, drawn by ``flow/layout_image.py``
from its final DEF.
