Releases
========

Release 1.2
-----------

Release 1.2 of ``ssf`` is the routed block of run 50, signed off, with the views that chip
integration takes. It replaces release 1.1 (run 46): its ECO repairs hold to 10 ps between
registers and to 5 ps on input ports, removes every wire before repair, and its clock check judges
the macros' clock lead, which misses at FF.

Build
~~~~~

============================  ==================================================================
Release commit                8ea0ed0 (the flow, bench and constraints of 4ebf5b4, the documents
                              of 2e9a101 and run 50's recorded figures; the commits after it
                              change documents, records and the floorplan picture only)
Run                           run 50, ``make signoff`` on a clean clone of 831a2fe, moved to
                              4ebf5b4 and 2e9a101 during global placement (run record
                              Fourteenth full pass)
Sign-off                      SIGNOFF PASS: 28 passed (``make signoff``'s own sign-off step;
                              recorded figures 21 of 21 matched)
Recorded figures              ``signoff run --record`` on the same build: SIGNOFF PASS, 28
                              passed; it wrote ``runs/signoff.csv``
Release bars                  SIGNOFF PASS: 29 passed, locked limits and recorded figures
                              matched (``signoff run --release`` on the same build, from the
                              release commit's checkout)
============================  ==================================================================

``make signoff`` of run 50 ended with status 1, because its clock check missed the macros' clock
lead at FF; every other own check and the sign-off step passed.

Signed off and passing
~~~~~~~~~~~~~~~~~~~~~~

Every check of ``signoff run signoff/ssf.toml``: function (bench with its latency and throughput
goals, coverage of 99.7% of lines and 99.3% of branches with no exclusion, mutants 30 of 30 and 20
of 20, equivalence, RTL match, gate-level simulation of both netlists), layout (routing check, DRC
deck, LVS, grid, static drop of 1.70% on VDD and 2.39% on VSS against 3%, size, the fixed outline
of 37,221.3 um2), timing (setup +10.1 ps at SS and hold +5.0 ps at worst, in the ``func`` and
``shift`` modes at SS, TT and FF; cell slew 0.299 ns at worst and capacitance; clock-pin slew 38.0
ps at TT against 60; port skew 38.4 ps at most against 45). The own checks: flop skew 74.5 ps at SS
and 59.3 ps at FF (target 80), core insertion 345.3 ps at SS (350), 295.7 ps through the divider
(420), the macros' clock 50.2 ps ahead of the flop mean at SS, hold buffers 4.49% of cell area,
SLVT share 9.1%, scan flush of all 16 chains, four-state reset, and the planted faults of each.

Open
~~~~

Nothing that sign-off judges; ``signoff/pending`` is empty. The macros' clock leads the flop mean
by 36.7 ps at FF, under the 40 to 60 ps that the clock check reads "about 50 ps" as (run record
Macro clock lead). The margins are small (setup 10.1 ps, hold 5.0 ps on an input port, 4.7 ps under
the insertion target); the integration notes list what the chip must allow for.

Release 1.1
-----------

Release 1.1 of ``ssf`` is the routed block of run 46, signed off, with the views that chip
integration takes. It replaces release 1.0, which was not signed off.

Build
~~~~~

============================  ==================================================================
Release commit                eb1b2b4 (the flow, bench and constraints of 4064845, the empty
                              pending list of 6ef537c and run 46's recorded figures; the
                              commits after it change documents and pictures only)
Run                           run 46, ``make signoff`` on a clean clone of 4064845 (run record
                              Tenth full pass)
Sign-off                      SIGNOFF PASS: 28 passed (``make signoff``'s own sign-off step;
                              recorded figures 21 of 21 matched)
Recorded figures              ``signoff run --record`` on the same build: SIGNOFF PASS, 28
                              passed; it wrote ``runs/signoff.csv``
Release bars                  SIGNOFF PASS: 29 passed, locked limits and recorded figures
                              matched (``signoff run --release`` on the same build, from the
                              release commit's checkout)
============================  ==================================================================

Run 46's clone was moved from 4064845 to 6ef537c while its second ECO round ran; that commit only
empties the pending list and changes run records, so every stage, the views and the own checks ran
the flow of 4064845, and its own sign-off step read the empty pending list.

Signed off and passing
~~~~~~~~~~~~~~~~~~~~~~

Every check of ``signoff run signoff/ssf.toml``: function (bench with its latency and throughput
goals, coverage of 99.7% of lines and 99.3% of branches with no exclusion, mutants 30 of 30 and 20
of 20, equivalence, RTL match, gate-level simulation of both netlists), layout (routing check, DRC
deck, LVS, grid, static drop of 1.69% on VDD and 2.39% on VSS against 3%, size, the fixed outline
of 37,221.3 um2), timing (setup +11.1 ps at SS and hold +3.9 ps at worst, in the ``func`` and
``shift`` modes at SS, TT and FF; cell slew and capacitance; clock-pin slew 38.3 ps at TT against
60; port skew 39.4 ps at most against 45). The own checks: flop skew 76.4 ps at SS and 61.1 ps at
FF (target 80), core insertion 347.3 ps at SS (350), 295.5 ps through the divider (420), the
macros' clock 50.1 ps ahead of the flop mean at SS, hold buffers 4.26% of cell area, SLVT share
9.1%, scan flush of all 16 chains, four-state reset, and the planted faults of each.

Open
~~~~

Nothing that sign-off judges; ``signoff/pending`` is empty. The margins are small (setup 11.1 ps,
hold 3.9 ps, 2.7 ps under the insertion target), and the macros' clock leads the flop mean by only
36.5 ps at FF; the integration notes list what the chip must allow for.

Release 1.0
-----------

Release 1.0 of ``ssf`` is the routed block of run 38, with the views that chip integration takes. It
comes from the best routed database that closure has reached, now that every miss has had at least
three different attempts (run record Eighth full pass, Where closure stands); closure goes on after
it. The block is **not signed off**: the whole sign-off of the release build ended SIGNOFF OPEN
(25 passed; open: slack, clocks, electrical), and the release bars (``signoff run --release`` on the
same build) ended SIGNOFF FAIL on the same three groups. The misses are listed below, each with its
figure and cause, and stand in ``signoff/pending``.

Build
~~~~~

============================  ==================================================================
Release commit                a7134db (the flow and bench of ec1c335, with run 38's pending list
                              and recorded figures; the commits after it change only documents
                              and records)
Run                           run 38, ``make signoff`` on a clean clone (run record Eighth full
                              pass)
Sign-off                      SIGNOFF OPEN: 25 passed; slack, clocks and electrical open on the
                              pending list; the recorded figures matched (``signoff run`` on the
                              build from run 38's clone moved to the release commit; the
                              ``--record`` run before it, which wrote ``runs/signoff.csv``, gave
                              the same verdict)
Release bars                  SIGNOFF FAIL: 26 passed; slack, clocks and electrical failed on the
                              open items below, which the release bars do not accept as pending;
                              the recorded figures matched
============================  ==================================================================

Run 38 cloned c63b5a0 and was fast-forwarded to ec1c335 during its global route stage; that changed
only ``flow/eco.tcl`` (the rule that keeps the guides of cells that only swapped their threshold
voltage), the bench (two new parts of the hazards case) and a run record, so its ECO, own checks and
sign-off ran the scripts and bench of ec1c335, and every stage before the ECO ran scripts that
ec1c335 holds unchanged. ``make signoff`` ran every stage, the views and every own check; its own
sign-off step was then killed by the kernel's out-of-memory handler, while the ``--record`` and
``--release`` runs shared the machine with it. Those two ran whole on the same build, each in its own
folder. The ``--record`` run read run 34's pending list, whose rows name the same three failing
items. Once the pending list and the recorded figures of run 38 were committed (a7134db), run 38's
clone was moved to that commit and ``signoff run signoff/ssf.toml`` ran whole once more on the same
build: SIGNOFF OPEN (25 passed; open: slack, clocks, electrical), record 21 of 21 matched. That is the
sign-off verdict above. The clone stood outside the project's folder, so
sign-off's comparison with the locked limits was not applicable to the release run; the ``--record``
run, from the project's checkout, passed it.

Signed off and passing
~~~~~~~~~~~~~~~~~~~~~~

- Function: the bench with its latency and throughput goals, coverage (99.7% of lines, 99.3% of
  branches, no exclusion), mutants (30 of 30 and 20 of 20), equivalence of the final netlist to the
  synthesised one, and gate-level simulation of both netlists.
- Layout: sign-off's routing check (no open, short or rule violation), the DRC deck, LVS, static drop
  (1.68% on VDD and 2.40% on VSS against 3%), the size bar and the fixed outline (37,221.3 um2).
- Timing: hold at SS, TT and FF in the ``func`` and ``shift`` modes (+1.6 ps at worst), setup at TT
  and FF, and setup in the ``shift`` mode; port skew within 45 ps of the mean clock arrival at every
  corner (43.9 ps at most).
- Own checks: core insertion (347.0 ps at SS, 239.1 ps at FF), insertion through the divider
  (288.8 ps at SS), the macros' clock 49.0 ps ahead of the flop mean at SS, hold buffers (4.28% of
  cell area), SLVT share (9.3%), scan flush of all 16 chains, four-state reset, and the planted
  faults of each.

Open
~~~~

Each stood in ``signoff/pending`` with its figure and cause until run 46 closed it, and the run
record Eighth full pass lists the attempts behind it.

- Setup in the ``func`` mode at SS: -41.6 ps on 7 of 36,295 endpoints (TNS -0.10 ns), into the
  enable of the tagger's queue-head clock gate through one buffer-driven net of 28 loads at 390 ps of
  slew. Run 34 had a smaller worst slack (-32.9 ps) on 83 endpoints (TNS -0.88 ns).
- Cell slew: 8 pins over 0.32 ns at SS, TT and FF, all on that net.
- Clock-pin slew at TT: 131.2 ps on 19 of 17,460 pins (limit 60 ps), reorder-buffer select registers
  west of the reorder buffer's west column of SRAMs, on leaves whose buffers stand east of it.
- Own clock check at SS: flop skew 88.2 ps (target 80 ps), on the same registers; it passes at FF
  (66.9 ps).

Views
-----

``make views`` builds the hand-off views from the final database into ``build/flow/views``, and
fails when one is missing or empty; ``make signoff`` builds them on the way. They are not kept in the
repository. They are:

- ``ssf.gds``: the routed and filled layout, with the SRAM macros as empty cells, since the kit has
  no layout for them;
- ``ssf.lef``: the abstract, with the pins on their frozen sides and layers, an obstruction on M1 to
  M7 and the M8 and M9 power straps;
- ``ssf_slow.lib`` and ``ssf_fast.lib``: timing models of the ``func`` mode at SS and FF, each
  written in a session with only its own corner loaded;
- ``ssf.v`` and ``ssf_scan_chains.txt``: the scan-inserted netlist and its chain list;
- ``ssf_slow.spef`` and ``ssf_fast.spef``: the parasitics (one extraction rule set serves both);
- ``ssf_func.sdc`` and ``ssf_shift.sdc``: the constraints of each mode, written from the final
  database, with every number resolved;
- ``ssf_clock.rpt``: insertion and skew per sink group at SS and FF.

To build them, check out the release commit and run ``make views`` (or ``make signoff`` for the
views and the whole sign-off); the flow repeats at its pinned thread counts on one machine, though
global route has taken one of two paths on different machines (README, Open). The integration notes
(Hand-off views, Clocks, Known misses and limits) describe each view and the figures of release
1.2.

Known limits
------------

- One-beat reads from a single AXI ID run at half rate, as the specification's performance section
  states.
- The SRAM macros have typical-only timing and power views in the kit. Timing arcs that touch them,
  macro power and the static drop figures are estimates, and the Liberty models carry the same
  estimates.
- The Liberty models cover the ``func`` mode only; shift-mode timing is in ``ssf_shift.sdc`` and is
  not modelled.
- One extraction rule set serves SS and FF, so the two SPEF files are the same and carry no corner
  spread of the wires.
