Status history
==============

This record keeps the status of the block as the README gave it through run 33. The reports behind it
are in the records of the first to the fourth full pass.

Freeze and the first full pass
------------------------------

The RTL is frozen at dbdf979, and the outline is fixed at a die of 158.274 x 235.170 um (37,221 um2)
and a core of 153.954 x 230.850 um. The first full pass reached a routed, filled GDS, and the whole
sign-off ran on it in both modes at SS, TT and FF. ``make signoff`` on a clean checkout of 7653e25
(run 8) rebuilt every result in 163 minutes and repeated run 7 figure for figure. The block was not
signed off.

Run 18
------

Run 18 is ``make signoff`` on a clean checkout of bba8d74, which was moved to a570011 during its
detailed route. a570011 changes only the ECO stage, which had not started then, so every stage ran
a570011's scripts. The run built every result and ran all own checks and
``signoff run signoff/ssf.toml`` in 285 minutes. It repeated run 9 (the layout of 77aec22 with the
ECO of 7716a68) figure for figure.

Static drop passes (1.44% on VDD and 2.43% on VSS), as do LVS, the deck, sign-off's routing check and
every functional check. Timing after the ECO, cell slew, clock-pin slew and port skew miss, each in
``signoff/pending`` with its figure. The own clock-tree targets miss as well (flop skew 123 ps and
insertion 389 ps at SS). The verdict was SIGNOFF OPEN, because every check that failed did so on a row
of ``signoff/pending``, and the figures recorded in ``runs/signoff.csv`` held. ``make signoff``
fails, as it must until the verdict is SIGNOFF PASS and the own checks pass.

The ECO's route and the clock gates
-----------------------------------

The ECO's repair is lost in its route. The route of its changed nets leaves violations beside the
west-edge port registers, so the stage routes the whole block again, and that moves the slack the
repair had aimed at (setup -27.6 ps before the ECO, -52.8 ps after). A second ECO round on run 9's
ECO database (run 19) took setup to -39.1 ps and met hold, but the route of its changed nets left 3
open clock nets and 17 shorts that sign-off found, so the round is not in the flow. Since a570011
the ECO keeps a route of the changed nets only when that route is clean.

The clock tree is the root of the hold buffers. The registers below three clock gates (write buffer
input, reorder buffer capture and bypass select) are spread over up to 266 um and arrive up to 96 ps
after the flop mean at FF. Splitting the wide gates into local copies (run 21, ``SSF_CLONE_SPAN=120``,
off by default) brought the flop spread after detailed route to 73.5 ps at SS, the latest flop to
327.8 ps and every port register within 45 ps, and it cut the hold miss before the ECO from -59.6 to
-14.0 ps at FF. Setup at SS fell to -127.8 ps on the ingress input paths and the write-response
registers, and the clones go into the flow once that is recovered.

Run 24 and the incremental ECO trials
-------------------------------------

Run 24 is ``make signoff`` on a clean checkout of 193aff9 whose ECO stage ran cd82efc's script. It
ended SIGNOFF FAIL, and OPEN once its figures were recorded: setup -100.7 ps at SS on 146 endpoints
(the ECO's full route lengthened the west-edge input nets after repair had left -0.2 ps in its
estimate), hold -1.9 ps at FF, 19 slew pins at SS, port skew 78.8 ps on 31 write-buffer input
registers, clock-pin slew 65.8 ps on 11 pins, and in the own check a flop skew of 107.9 ps and an
insertion of 368.9 ps at SS. Run 26, an ECO that stayed incremental, reached setup -15.8 ps with hold
and port skew met, but sign-off's routing check found 131 trunk spacing violations that the router had
not reported. Routing the trunk nets with the changed nets (run 30) and holding the new routes below
the clock layers (runs 32 and 33) did not end clean. Run 31 took the tree with parts of 12 to
detailed route: flop spread 86.3 ps and latest flop 354.4 ps at SS, setup -16.3 ps before the ECO.
Runs 34 and 35 replaced the incremental route with a full route on kept guides (run record Seventh
full pass): run 34, ``make signoff`` on a clean checkout, ended SIGNOFF OPEN with setup -32.9 ps on 83
endpoints, 9 slew pins at SS, clock-pin slew 183.1 ps on 36 pins, flop skew 82.4 ps and insertion
350.3 ps at SS, and hold and port skew met. Run 38 (run record Eighth full pass) kept the take strobes
as nets of their own in the RTL, gave sinks across a macro a local leaf, and added a slew pass and a
rule for VT swaps to the ECO: setup -41.6 ps on 7 endpoints, 8 slew pins on one net, clock-pin slew
131.2 ps on 19 pins, flop skew 88.2 ps with insertion met; it is release 1.0.

After the release (run record Ninth full pass), the tree stage gave local leaves also to leaves that
carry the tree builder's dummy loads, and the ECO split the loads of buffer-driven nets near the slew
limit and gained a threshold-voltage pass. Run 41, that ECO on run 38's detailed route, met setup
(+3.1 ps) and hold and had no slew pin over at sign-off. Run 40, ``make signoff`` with both changes,
closed clock-pin slew and cell slew, but its global route left the tagger's hold cone at -133.1 ps,
its ECO ended at -9.4 ps of setup and -2.6 ps of hold at sign-off, and its database, written again
after extraction, failed the routing check, the deck and LVS. Run 43, a second ECO round and the
fixed finish stage on run 40's build, passed every sign-off check but setup (-4.0 ps on 15 endpoints
of the ingress request path), with the own flop-skew check at 87.0 ps.

Run 45 (run record Tenth full pass) tried an ECO with a clock leaf pass on run 40's detailed route:
leaf buffers whose flops arrived early, and the leaves of the last setup endpoints, moved from SLVT
to LVT or RVT in place. It met setup (+11.1 ps) and hold (+3.9 ps) at sign-off, and the own flop
skew came to 76.4 ps at SS. Run 44, ``make signoff`` with that ECO, was lost with its machine in its
second ECO round. Run 46, ``make signoff`` on a clean clone of 4064845, repeated run 40's route and
run 45's ECO and ended SIGNOFF PASS with every own check passing.

Runs 47 and 48 (run records Eleventh and Twelfth full pass) tried hold margins in the ECO on run 46's
detailed route, and run 48's (10 ps between registers, 5 ps on input ports) was kept. The clock
check then judged the macros' clock lead too, which misses at FF (run record Macro clock lead). Run
49, ``make signoff`` for release 1.2, crashed in the tool's setup repair in its second ECO round,
and the ECO now removes the wires before repair (run record Thirteenth full pass). Run 50, a clean
``make signoff`` with that ECO, ended SIGNOFF PASS with every own check but the macro lead at FF
passing, and is release 1.2 (run record Fourteenth full pass).

Routed layout picture
---------------------

``runs/ssf_routed.png`` shows run 18 after the ECO (a570011). It is the same file as run 9's, because
run 18's final DEF repeated run 9's byte for byte. ``flow/layout_image.py`` draws it with the cells in
grey, the macros in blue (mostly under the wiring, along the north edge, in the south-west and along
the east edge), M5 in magenta, M6 in teal and M7 in gold with the grid's straps on the same layers,
and the pins in red.
