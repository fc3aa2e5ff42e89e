# Ingot-SSF security-state filter

`ssf` sits between one x8 PCIe/CXL root port and the SoC mesh. It gives every device request a security
space from its stream ID, checks the target address against eight base/limit regions and a granule
table, and sends accepted requests to the mesh under a new tag. Rejected requests get zero data or an
OKAY write response, and every response leaves in request order for its AXI ID. The block is one flat
ASAP7 level at 1.1 GHz with 18 SRAM macros and about 92,000 standard cells. It is **not signed off**:
its latest whole sign-off (run 24) ended SIGNOFF FAIL, with the misses listed under Open.

<img src="runs/ssf_floorplan.png" width="400" alt="floorplan of the ssf block">

The floorplan picture is run 18's (macros, cell density, clock buffers above the leaves and clock
gates, pins by side). The placed layout of run 3 is `runs/ssf_placed.png`, and the routed layout of
runs 9 and 18 is `runs/ssf_routed.png`.

## Targets and results

The figures are those of run 24 unless a row names another run. Run 24 is `make signoff` on a clean
checkout of 193aff9 whose ECO stage ran cd82efc's script (`runs/fifth_full_pass.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, 5% OCV | met | -100.7 ps, 146 endpoints (run 18: -52.8 ps, 312 endpoints) | run 24 sign-off, 193aff9 / cd82efc |
| Hold, func and shift | met at every corner | -1.9 ps at FF on 2 endpoints; TT and SS met | run 24 sign-off |
| Cell slew | 0.32 ns | 19 pins over at SS, 4 at TT, 2 at FF | run 24 sign-off |
| Port skew | 45 ps from the mean | 78.8 ps, 31 of 2,876 port registers over | run 24 sign-off |
| Clock-pin slew | 60 ps at TT (sign-off's clock check; the SDC sets no limit of its own) | 65.8 ps on 11 of 17,460 pins | run 24 sign-off |
| Router, routing check, DRC deck, LVS | clean | routing check, deck (77 sampled windows) and LVS pass; the ECO's router report lists 1 violation | run 24 sign-off |
| Equivalence, RTL match, gate simulation | pass | pass | run 24 sign-off |
| Core skew at flops (own check) | 80 ps or less | 107.9 ps SS, 94.5 ps FF | run 24, `make check-clock` |
| Insertion, core flops (own check) | 350 ps or less | 368.9 ps SS, 267.1 ps FF | run 24, `make check-clock` |
| Insertion through the divider (own check) | 420 ps or less | 306.3 ps SS | run 24, `make check-clock` |
| Macro clock ahead of flop mean | about 50 ps | 43.4 ps SS, 31.4 ps FF | run 24, `make check-clock` |
| Hold buffers | under 10% of cell area | 4.74% | run 24, `make check-clock` |
| SLVT share | 28% of cells or less | 9.2% | run 24, `make check-clock` |
| Utilization, outline | 56% at 1.5:1 | 56.0% of synthesis, 57.2% placed, 61% routed; core 1.499:1 | run 6, 03a13ea |
| Die area (fixed outline) | 37,221.0 to 37,221.6 um2 | 37,221.3 um2, die 158.274 x 235.170 um | run 24 sign-off |
| Synthesized cells, buffers and ties aside | 138,000 or fewer (1.5 times the planned 92,000) | 83,929 (91,933 in all) | run 24 sign-off |
| Static IR drop | 3% per rail | 1.45% VDD, 2.43% VSS | run 24 sign-off |
| Power, sustained workload | (figure only) | 171.7 mW at TT (estimate, typical-only SRAM views) | run 24 sign-off |
| Scan flush, all 16 chains (own check) | every bit | pass (17,458 flops in 16 chains) | run 24, `make scan-flush` |
| Four-state reset (own check) | no unknown control output | pass | run 24, `make reset-x` |
| Accept to mesh issue | 6 cycles or fewer | 6 | bench `latency`, run 24 sign-off |
| Rejected read to first zero beat | 6 cycles or fewer | 6 | bench `latency`, run 24 sign-off |
| Mesh read beat to root port | 5 cycles or fewer | 3 | bench `latency`, run 24 sign-off |
| Read throughput | 32 GB/s or more | 33.96 GB/s | bench `workload`, run 24 sign-off |
| Write throughput | 32 GB/s or more | 33.64 GB/s | bench `workload`, run 24 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 24 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches, no exclusion | run 24 sign-off |

## Closed

The RTL is frozen (dbdf979), and the outline is fixed at a die of 158.274 x 235.170 um and a core of
153.954 x 230.850 um. The bench with its latency and throughput goals, coverage, mutants,
equivalence, the gate-level simulation, LVS, the DRC deck, sign-off's routing check and static drop
pass, as do the hold-buffer and SLVT shares, the insertion through the divider, the scan flush and
the four-state reset.

The planned size is 92,000 cells, from the first synthesis at the smallest region count (8), and
sign-off's size bar is 1.5 times that. The first estimate of 50,000 cells is withdrawn, because the
region count moves the size by only about 4% and the rest is per-tag ordering state.

## Open

These misses of run 24 stand in `signoff/pending`, each with its figure and cause. None is a fault of
the `signoff` command, so no row begins with `tool:`.

- Setup after the ECO, -100.7 ps at SS on 146 endpoints, on the ingress registers fed from the
  `rp_*` inputs. Repair had left -0.2 ps in its estimate; the ECO's window route ended with one
  router violation, and the full route that the stage then falls back to lengthened the west-edge
  input nets. Run 18's -52.8 ps is the best of a clean `make signoff` so far.
- Hold, -1.9 ps at FF on 2 endpoints in both modes.
- Cell slew, 19 pins over 0.32 ns at SS, on the same west-edge nets.
- Port skew, 31 write-buffer input registers up to 79 ps after the mean clock arrival (limit 45 ps).
- Clock-pin slew, 65.8 ps at TT on 11 pins (limit 60 ps).
- The project's clock check misses flop skew (107.9 ps at SS, 94.5 ps at FF, target 80 ps) and core
  insertion (368.9 ps at SS, target 350 ps). All of the latest flops are the 31 registers above,
  below one clock gate copy whose registers span 191 um; every other branch ends by 317 ps.

Run 26, a trial of the ECO with a second window round on run 24's route, kept the ECO incremental
and reached setup -15.8 ps at SS, hold met and port skew passed at sign-off, but sign-off's routing
check found 131 spacing violations between new signal wires and the clock trunk nets, which the
router did not report (`runs/fifth_full_pass.rst`). The router keeps the trunk rule's spacing only
while it routes a trunk net. Routing the trunk nets again with the changed nets (run 30) left
violations that the windows did not clear, and the stage fell back to a full route. The ECO stage
now keeps every clock wire and gives the nets it routes guides only on M2 to M4, below the clock
layers; its first trials (runs 32 and 33) had not finished when these records were written, so the
trunk spacing after an incremental ECO is still unproven (`runs/sixth_full_pass.rst`).

The tree stage now splits a clock gate's registers into parts of at least 12 (08da1bf). From run 24's
placement (run 31) that took the flop spread after detailed route from 127.6 to 86.3 ps at SS and
from 114.0 to 74.8 ps at FF, the latest flop from 391.0 to 354.4 ps, and setup before the ECO from
-37.3 to -16.3 ps. These are figures before the ECO, not of a whole sign-off, and no whole `make
signoff` has run on the current commit.

The verdict of run 24 was SIGNOFF FAIL rather than OPEN only because its setup slack and wire length
no longer matched the figures recorded in `runs/signoff.csv` from run 9. A second sign-off of run
24's build with `--record` ended SIGNOFF OPEN and wrote its figures there. The other own checks pass. `make signoff` fails, as it must
until the verdict is SIGNOFF PASS and every own check passes.

One-beat reads from a single AXI ID run at half rate, a limit of the design that the specification
lists. The history of the status is in `runs/status_history.rst`, and the run records are in `runs/`.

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
