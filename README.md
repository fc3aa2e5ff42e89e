# Ingot-SSF security-state filter

`ssf` sits between one x8 PCIe/CXL root port and the SoC mesh. It gives every device request a security
space from its stream ID, checks the target address against eight base/limit regions and a granule
table, and sends accepted requests to the mesh under a new tag. Rejected requests get zero data or an
OKAY write response, and every response leaves in request order for its AXI ID. The block is one flat
ASAP7 level at 1.1 GHz with 18 SRAM macros and about 92,000 standard cells. It is **not signed off**:
release 1.0 (`doc/release.rst`) is run 38, a `make signoff` on a clean checkout that ended SIGNOFF
OPEN. Since the release the flow closes cell slew and clock-pin slew, and its last whole sign-off
(run 43, below) misses only setup at SS, by 4.0 ps on 15 endpoints, with the project's own flop-skew
check still over its target.

<img src="runs/ssf_floorplan.png" width="400" alt="floorplan of the ssf block">

The floorplan picture is run 43's, drawn by `flow/layout_image.py` from its final DEF (macros, cell
density, clock buffers above the leaves and clock gates, pins by side; the local leaf buffers stand
in the channel west of the reorder buffer's SRAMs). The placed layout of run 3 is `runs/ssf_placed.png`, and the routed layout of
runs 9 and 18 is `runs/ssf_routed.png`.

## Targets and results

The figures are those of run 43 unless a row names another run (run record Ninth full pass). Run 40
is `make signoff` on a clean checkout of 1054ae2, fast-forwarded during its detailed route to 2bb8704,
which changed only the ECO stage. Its ECO wrote the routed database again after the stage's
extraction, which drops the router's patches, so its sign-off failed the routing check, the deck and
LVS (fixed in fd2b099); its setup (-9.4 ps) and hold (-2.6 ps at FF) missed too. Run 43 takes run 40's
build from its first ECO round through fd2b099's second ECO round, finish stage and GDS stream in a
folder of its own; `signoff run --record` judged it whole from fd2b099 and renewed
`runs/signoff.csv`, and its only misses besides setup were the pending rows of the two slew checks
that now pass, since removed; a last `signoff run` on it from e6f8e3a ended SIGNOFF OPEN (28 passed;
open: slack; record matched). No whole `make signoff` of fd2b099 from a clean checkout has run yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, 5% OCV | met | -4.0 ps, 15 of 36,295 endpoints (TNS -0.030 ns); release 1.0: -41.6 ps | run 43 sign-off, fd2b099 |
| Hold, func and shift | met at every corner | met, +3.6 ps worst | run 43 sign-off |
| Cell slew | 0.32 ns | none over | run 43 sign-off |
| Port skew | 45 ps from the mean | 40.7 ps at SS, 37.1 at TT, 35.5 at FF; none over | run 43 sign-off |
| Clock-pin slew | 60 ps at TT (sign-off's clock check; the SDC sets no limit of its own) | 37.8 ps; none over (release 1.0: 131.2 ps on 19 pins) | run 43 sign-off |
| Router, routing check, DRC deck, LVS | clean | 0 router violations after each ECO round; routing check, deck and LVS pass | run 43 sign-off |
| Equivalence, RTL match, gate simulation | pass | pass | run 43 sign-off |
| Core skew at flops (own check) | 80 ps or less | 87.0 ps SS, 65.9 ps FF | run 43, `scripts/clock_groups.tcl` |
| Insertion, core flops (own check) | 350 ps or less | 346.8 ps SS, 240.0 ps FF | run 43, `scripts/clock_groups.tcl` |
| Insertion through the divider (own check) | 420 ps or less | 296.6 ps SS | run 43, `scripts/clock_groups.tcl` |
| Macro clock ahead of flop mean | about 50 ps | 48.5 ps SS, 35.7 ps FF | run 43, `scripts/clock_groups.tcl` |
| Hold buffers | under 10% of cell area | 4.25% | run 43, `scripts/cell_mix.tcl` |
| SLVT share | 28% of cells or less | 9.3% | run 43, `scripts/cell_mix.tcl` |
| Utilization, outline | 56% at 1.5:1 | 56.0% of synthesis, 57.2% placed, 61% routed; core 1.499:1 | run 6, 03a13ea |
| Die area (fixed outline) | 37,221.0 to 37,221.6 um2 | 37,221.3 um2, die 158.274 x 235.170 um | run 43 sign-off |
| Synthesized cells, buffers and ties aside | 138,000 or fewer (1.5 times the planned 92,000) | 83,972 (92,123 in all) | run 43 sign-off |
| Static IR drop | 3% per rail | 1.69% VDD, 2.39% VSS | run 43 sign-off |
| Power, sustained workload | (figure only) | 171.0 mW at TT (estimate, typical-only SRAM views) | run 43 sign-off |
| Scan flush, all 16 chains (own check) | every bit | pass (17,458 flops in 16 chains) | run 43, `scripts/scan_flush.sh` |
| Four-state reset (own check) | no unknown control output | pass | run 40, `make reset-x` |
| Accept to mesh issue | 6 cycles or fewer | 6 | bench `latency`, run 43 sign-off |
| Rejected read to first zero beat | 6 cycles or fewer | 6 | bench `latency`, run 43 sign-off |
| Mesh read beat to root port | 5 cycles or fewer | 3 | bench `latency`, run 43 sign-off |
| Read throughput | 32 GB/s or more | 33.96 GB/s | bench `workload`, run 43 sign-off |
| Write throughput | 32 GB/s or more | 33.64 GB/s | bench `workload`, run 43 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 43 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches, no exclusion | run 43 sign-off |

## Closed

The RTL was frozen at dbdf979 and has changed once since, in b799ae0, for timing: the take strobes
of the merge and the outcomes of the slot and write-credit counts are kept nets, so that synthesis
cannot fold a root-port valid into the counters. It behaves the same cycle for cycle (bench figures
unchanged), and the mutants draw that it moved is caught in full after two new bench parts (run
record Mutants). The outline is fixed at a die of 158.274 x 235.170 um and a core of 153.954 x
230.850 um. The bench with its latency and throughput goals, coverage, mutants, equivalence, the
gate-level simulation, LVS, the DRC deck, sign-off's routing check, static drop, hold at every
corner and mode, cell slew, clock-pin slew and port skew pass, as do core insertion, the hold-buffer
and SLVT shares, the insertion through the divider, the scan flush and the four-state reset.

The planned size is 92,000 cells, from the first synthesis at the smallest region count (8), and
sign-off's size bar is 1.5 times that. The first estimate of 50,000 cells is withdrawn, because the
region count moves the size by only about 4% and the rest is per-tag ordering state.

The ECO stage first moves clock leaf buffers by threshold voltage on the routed extraction: a leaf
whose earliest flop arrives more than 78 ps before the block's latest flop at SS, and the leaf of a
setup endpoint under 10 ps where the paths that its flops launch keep 20 ps, take LVT or RVT in
place, within 5 ps of the latest flop and 60 ps of clock-pin slew. It then repairs timing on the
routed block and then routes the whole block again in detail on
the route stage's guides, which every net keeps whose pins the repair left as they were, threshold
voltage swaps in place included; only the other changed nets get a new global route. Before repair
it lists the nets at 90% of the slew limit on the routed extraction, and after repair it buffers
those driven by a gate and splits the loads of those driven by a buffer. It runs twice (`5_3_eco`,
then `5_4_eco` on the first round's extraction, which passes the database on when nothing is left to
repair). The finish stage then moves the logic cells of the worst setup paths to SLVT in place, on
the last round's extraction, since that keeps every wire. The ECO rounds ended with no router
violation in runs 34, 38, 40 and 43 and passed sign-off's routing check (run 40 failed it only
because its database was written after extraction, fixed in fd2b099). That check, in the version
used here, holds nets with a non-default rule to the LEF's spacing rather than to the rule's (its
own note), so the clock trunk rule's double spacing rests on the router, which keeps it for every
net that it routes; the ECO's detailed route routes them all.

## Open

These misses of run 43 stand in `signoff/pending`, each with its figure and cause. None is a fault of
the `signoff` command, so no row begins with `tool:`. Each has had at least three different
attempts (run record Ninth full pass, Where closure stands).

- Setup, -4.0 ps at SS on 15 endpoints (TNS -0.030 ns; release 1.0: -41.6 ps on 7). The worst
  endpoints are the ingress request registers in the west channel, fed from the raw `rp_awvalid`
  and `rp_arvalid` inputs, whose clock arrives 53 ps before the mean that the input budget counts
  from and whose strobe fans out through one long 53-load net; their routed delay came out about
  15 ps above repair's estimate in each ECO round, and the threshold-voltage pass finds no cell on
  them that it may swap. On run 38's tree
  the same ECO met setup at sign-off (+3.1 ps, run 41), where the clock-pin slew missed instead.
- The project's clock check misses flop skew at SS (87.0 ps against 80 ps; 65.9 ps at FF passes):
  reorder-buffer select registers in the west channel arrive 55 ps after the flop mean on their
  clone branches, and the tagger's channel-1 store entries 31 ps before it.
- No whole `make signoff` of the current flow (fd2b099) from a clean checkout has run; run 43 rests
  on run 40's build up to its first ECO round.

`make signoff` fails, as it must until the verdict is SIGNOFF PASS and every own check passes. One-beat reads from a single AXI ID run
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
| `make finish` | clock tree, global and detailed route, two ECO rounds, threshold-voltage pass, fill, GDS and the layout picture |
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
