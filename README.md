# Ingot-SSF security-state filter

`ssf` sits between one x8 PCIe/CXL root port and the SoC mesh. It gives every device request a security
space from its stream ID, checks the target address against eight base/limit regions and a granule
table, and sends accepted requests to the mesh under a new tag. Rejected requests get zero data or an
OKAY write response, and every response leaves in request order for its AXI ID. The block is one flat
ASAP7 level at 1.1 GHz with 18 SRAM macros and about 92,000 standard cells. It is **not signed off**:
release 1.0 (`doc/release.rst`) is run 38, a `make signoff` on a clean checkout, whose whole sign-off
ended SIGNOFF OPEN with the misses listed under Open, and whose
release bars (`signoff run --release`) ended SIGNOFF FAIL on those misses.

<img src="runs/ssf_floorplan.png" width="400" alt="floorplan of the ssf block">

The floorplan picture is run 38's (macros, cell density, clock buffers above the leaves and clock
gates, pins by side). The placed layout of run 3 is `runs/ssf_placed.png`, and the routed layout of
runs 9 and 18 is `runs/ssf_routed.png`.

## Targets and results

The figures are those of run 38 unless a row names another run. Run 38 is `make signoff` on a clean
checkout of c63b5a0, fast-forwarded during its global route stage to ec1c335, which changed only the
ECO stage, the bench and a run record. Its own sign-off step was killed by the kernel's
out-of-memory handler while two more sign-off runs shared the machine; those two ran whole on the
same build: `signoff run --record` (SIGNOFF OPEN, which renewed `runs/signoff.csv`) and `signoff
run --release` (SIGNOFF FAIL, record matched). A last `signoff run` on the same build from the
release commit a7134db ended SIGNOFF OPEN with the record matched. The sign-off figures below are
theirs (run record Eighth full pass).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, 5% OCV | met | -41.6 ps, 7 of 36,295 endpoints (TNS -0.10 ns) | run 38 sign-off, ec1c335 |
| Hold, func and shift | met at every corner | met, +1.6 ps worst | run 38 sign-off |
| Cell slew | 0.32 ns | 8 pins over at SS, TT and FF, all on one net | run 38 sign-off |
| Port skew | 45 ps from the mean | 43.9 ps at SS, 40.1 at TT, 38.6 at FF; none over | run 38 sign-off |
| Clock-pin slew | 60 ps at TT (sign-off's clock check; the SDC sets no limit of its own) | 131.2 ps on 19 of 17,460 pins | run 38 sign-off |
| Router, routing check, DRC deck, LVS | clean | 0 router violations after the ECO; routing check, deck and LVS pass | run 38 sign-off |
| Equivalence, RTL match, gate simulation | pass | pass | run 38 sign-off |
| Core skew at flops (own check) | 80 ps or less | 88.2 ps SS, 66.9 ps FF | run 38, `make check-clock` |
| Insertion, core flops (own check) | 350 ps or less | 347.0 ps SS, 239.1 ps FF | run 38, `make check-clock` |
| Insertion through the divider (own check) | 420 ps or less | 288.8 ps SS | run 38, `make check-clock` |
| Macro clock ahead of flop mean | about 50 ps | 49.0 ps SS, 36.2 ps FF | run 38, `make check-clock` |
| Hold buffers | under 10% of cell area | 4.28% | run 38, `make check-clock` |
| SLVT share | 28% of cells or less | 9.3% | run 38, `make check-clock` |
| Utilization, outline | 56% at 1.5:1 | 56.0% of synthesis, 57.2% placed, 61% routed; core 1.499:1 | run 6, 03a13ea |
| Die area (fixed outline) | 37,221.0 to 37,221.6 um2 | 37,221.3 um2, die 158.274 x 235.170 um | run 38 sign-off |
| Synthesized cells, buffers and ties aside | 138,000 or fewer (1.5 times the planned 92,000) | 83,972 (92,123 in all) | run 38 sign-off |
| Static IR drop | 3% per rail | 1.68% VDD, 2.40% VSS | run 38 sign-off |
| Power, sustained workload | (figure only) | 171.1 mW at TT (estimate, typical-only SRAM views) | run 38 sign-off |
| Scan flush, all 16 chains (own check) | every bit | pass (17,458 flops in 16 chains) | run 38, `make scan-flush` |
| Four-state reset (own check) | no unknown control output | pass | run 38, `make reset-x` |
| Accept to mesh issue | 6 cycles or fewer | 6 | bench `latency`, run 38 sign-off |
| Rejected read to first zero beat | 6 cycles or fewer | 6 | bench `latency`, run 38 sign-off |
| Mesh read beat to root port | 5 cycles or fewer | 3 | bench `latency`, run 38 sign-off |
| Read throughput | 32 GB/s or more | 33.96 GB/s | bench `workload`, run 38 sign-off |
| Write throughput | 32 GB/s or more | 33.64 GB/s | bench `workload`, run 38 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 38 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches, no exclusion | run 38 sign-off |

## Closed

The RTL was frozen at dbdf979 and has changed once since, in b799ae0, for timing: the take strobes
of the merge and the outcomes of the slot and write-credit counts are kept nets, so that synthesis
cannot fold a root-port valid into the counters. It behaves the same cycle for cycle (bench figures
unchanged), and the mutants draw that it moved is caught in full after two new bench parts (run
record Mutants). The outline is fixed at a die of 158.274 x 235.170 um and a core of 153.954 x
230.850 um. The bench with its latency and throughput goals, coverage, mutants, equivalence, the
gate-level simulation, LVS, the DRC deck, sign-off's routing check, static drop, hold at every
corner and mode, and port skew pass, as do core insertion, the hold-buffer and SLVT shares, the
insertion through the divider, the scan flush and the four-state reset.

The planned size is 92,000 cells, from the first synthesis at the smallest region count (8), and
sign-off's size bar is 1.5 times that. The first estimate of 50,000 cells is withdrawn, because the
region count moves the size by only about 4% and the rest is per-tag ordering state.

The ECO stage repairs timing on the routed block and then routes the whole block again in detail on
the route stage's guides, which every net keeps whose pins the repair left as they were, threshold
voltage swaps in place included; only the other changed nets get a new global route. It ended with
no router violation in runs 34 and 38 and passed sign-off's routing check. That check, in the
version used here, holds nets with a non-default rule to the LEF's spacing rather than to the rule's
(its own note), so the clock trunk rule's double spacing rests on the router, which keeps it for
every net that it routes; the ECO's detailed route routes them all.

## Open

These misses of run 38 stand in `signoff/pending`, each with its figure and cause. None is a fault of
the `signoff` command, so no row begins with `tool:`. Each has had at least three different
attempts (run record Eighth full pass, Where closure stands).

- Setup, -41.6 ps at SS on 7 endpoints (TNS -0.10 ns; run 34 had -32.9 ps on 83 endpoints). The
  worst path runs into the enable of the tagger's queue-head clock gate through one buffer-driven
  net of 28 loads whose slew is 390 ps; the ECO's repair judged it from its placement estimate,
  and the ECO's slew pass leaves buffer-driven nets alone.
- Cell slew, 8 pins over 0.32 ns at SS, TT and FF, all on that net.
- Clock-pin slew, 131.2 ps at TT on 19 pins (limit 60 ps; run 34: 183.1 ps on 36): reorder-buffer
  select registers in the channel west of the reorder buffer's west column of SRAMs, on three
  leaves whose buffers stand east of the column. The tree stage gives sinks across a macro a local
  leaf, but passed over these leaves because each also drives one of the tree builder's dummy
  loads. The tree stage after the release (000f858) no longer does; that change is measured at the
  tree stage only (run 39).
- The project's clock check misses flop skew at SS (88.2 ps against 80 ps; 66.9 ps at FF passes),
  on the same west-channel registers.

`make signoff` fails, as it must until the verdict is SIGNOFF PASS and every own check passes; in run
38 its own sign-off step was also killed for memory (above). One-beat reads from a single AXI ID run
at half rate, a limit of the design that the specification lists. The history of the status is in
`runs/status_history.rst`, and the run records are in `runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off. Only SIGNOFF PASS signs the
block off. The constraints source `/opt/signoff/sdc.tcl`, which comes with it. The project also needs
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), and rumur (Debian package `rumur`) for
`make model`. The ASAP7 platform of the flow provides the cells and the fakeram and fakeregfile macro
views.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, bench and coverage, mutants, flow through placement, floorplan and constraint checks, early sign-off |
| `make bench` | `signoff run signoff/ssf.toml --only lock,design,bench,coverage` |
| `make place` | synthesis and the own stages through placement under `build/flow/` |
| `make finish` | clock tree, global and detailed route, ECO, fill, GDS and the layout picture |
| `make views` | the hand-off views in `build/flow/views` (LEF, netlist, SPEF, a Liberty model at SS and FF, the SDC of both modes) and the GDS `build/flow/6_final.gds` |
| `make signoff` | everything above from a clean checkout, the own checks, then `signoff run signoff/ssf.toml`; fails unless every own check passes and the verdict is SIGNOFF PASS |
| `make check-clock` | insertion and skew per sink group at SS and FF, SLVT share and hold-buffer area |
| `make scan-flush` | scan shift through all 16 chains of the final netlist in Icarus |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make scan-flush-negative`, `make own-check-faults` | the own checks on planted faults, which they must report |
| `make model` | both Murphi models of the ordering protocol (a few minutes, outside CI) |

`build/` is scratch. It can be a link to a cache folder, and `make` rebuilds everything in it from
the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `macros/` | behavioural models of the four macro types with the pins of their LEF views |
| `tb/` | testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes, scan ports |
| `flow/` | synthesis settings and the own Tcl stages |
| `scripts/` | lint and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout pictures |
