# Ingot-SSF security-state filter

`ssf` sits between one x8 PCIe/CXL root port and the SoC mesh. It gives every device request a security
space from its stream ID, checks the target address against eight base/limit regions and a granule
table, and sends accepted requests to the mesh under a new tag. Rejected requests get zero data or an
OKAY write response, and every response leaves in request order for its AXI ID. The block is one flat
ASAP7 level at 1.1 GHz with 18 SRAM macros and about 92,000 standard cells. It is **signed off**:
run 50, a `make signoff` on a clean checkout that ran the flow of 4ebf5b4, ended SIGNOFF PASS, and
the recorded figures below are its own. Every own check passed but one: the macros' clock leads the
flop mean by 36.7 ps at FF, under the 40 to 60 ps that the clock check reads "about 50 ps" as (see
Open). It is release 1.2 (`doc/release.rst`), whose release bars (`signoff run --release`) passed on
the same build (29 passed); releases 1.1 (run 46) and 1.0 (run 38) came before it, and 1.0 was not signed
off.

<img src="runs/ssf_floorplan.png" width="400" alt="floorplan of the ssf block">

The floorplan picture is run 50's, drawn by `flow/layout_image.py` from its final DEF (macros, cell
density, clock buffers above the leaves and clock gates, pins by side; the local leaf buffers stand
in the channel west of the reorder buffer's SRAMs). The placed layout of run 3 is `runs/ssf_placed.png`, and the routed layout of
runs 9 and 18 is `runs/ssf_routed.png`.

## Targets and results

The figures are those of run 50 (run record Fourteenth full pass): `make signoff` on a clean clone
of 831a2fe, moved to 4ebf5b4 and then 2e9a101 during global placement, from synthesis through both
ECO rounds, the finish stage, the views and every own check to `signoff run signoff/ssf.toml`, which
ended SIGNOFF PASS (28 passed, recorded figures matched). `signoff run --record` on the same build
wrote `runs/signoff.csv` (SIGNOFF PASS, 28 passed, 8ea0ed0). Figures that run 50 did not measure
name their run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, 5% OCV | met | +10.1 ps (release 1.1: +11.1 ps; release 1.0: -41.6 ps) | run 50 sign-off, 4ebf5b4 |
| Hold, func and shift | met at every corner | met, +5.0 ps worst (func, FF, on an input port; +10.4 ps between registers in run 48) | run 50 sign-off |
| Cell slew | 0.32 ns | none over; worst 0.299 ns at SS | run 50 sign-off |
| Port skew | 45 ps from the mean | 38.4 ps at SS, 35.4 at TT, 34.2 at FF; none over | run 50 sign-off |
| Clock-pin slew | 60 ps at TT (sign-off's clock check; the SDC sets no limit of its own) | 38.0 ps; none over (release 1.0: 131.2 ps on 19 pins) | run 50 sign-off |
| Router, routing check, DRC deck, LVS | clean | 0 router violations after each ECO round; routing check, deck and LVS pass | run 50 sign-off |
| Equivalence, RTL match, gate simulation | pass | pass | run 50 sign-off |
| Core skew at flops (own check) | 80 ps or less | 74.5 ps SS, 59.3 ps FF | run 50, `scripts/clock_groups.tcl` |
| Insertion, core flops (own check) | 350 ps or less | 345.3 ps SS, 238.4 ps FF | run 50, `scripts/clock_groups.tcl` |
| Insertion through the divider (own check) | 420 ps or less | 295.7 ps SS, 202.0 ps FF | run 50, `scripts/clock_groups.tcl` |
| Macro clock ahead of flop mean (own check, read as 40 to 60 ps) | about 50 ps | 50.2 ps SS; **missed at FF**, 36.7 ps | run 50, `scripts/clock_groups.tcl` |
| Hold buffers | under 10% of cell area | 4.49% (9,145 buffers, 666.8 um2) | run 50, `scripts/cell_mix.tcl` |
| SLVT share | 28% of cells or less | 9.1% | run 50, `scripts/cell_mix.tcl` |
| Utilization, outline | 56% at 1.5:1 | 56.0% of synthesis, 57.2% placed (run 6, 03a13ea); 60.7% routed (run 46); core 1.499:1 | runs 6 and 46 |
| Die area (fixed outline) | 37,221.0 to 37,221.6 um2 | 37,221.3 um2, die 158.274 x 235.170 um | run 50 sign-off |
| Synthesized cells, buffers and ties aside | 138,000 or fewer (1.5 times the planned 92,000) | 83,972 (92,123 in all) | run 50 sign-off |
| Static IR drop | 3% per rail | 1.70% VDD, 2.39% VSS | run 50 sign-off |
| Power, sustained workload | (figure only) | 170.8 mW at TT (estimate, typical-only SRAM views) | run 50 sign-off |
| Scan flush, all 16 chains (own check) | every bit | pass (17,458 flops in 16 chains) | run 50, `scripts/scan_flush.sh` |
| Four-state reset (own check) | no unknown control output | pass | run 50, `make reset-x` |
| Accept to mesh issue | 6 cycles or fewer | 6 | bench `latency`, run 50 sign-off |
| Rejected read to first zero beat | 6 cycles or fewer | 6 | bench `latency`, run 50 sign-off |
| Mesh read beat to root port | 5 cycles or fewer | 3 for a line's first beat; a later beat can take 5 (Ports and registers, section Ordering) | bench `latency`, run 50 sign-off |
| Read throughput | 32 GB/s or more | 33.96 GB/s | bench `workload`, run 50 sign-off |
| Write throughput | 32 GB/s or more | 33.64 GB/s | bench `workload`, run 50 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 50 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches, no exclusion | run 50 sign-off |

## Closed

The RTL was frozen at dbdf979 and has changed once since, in b799ae0, for timing: the take strobes
of the merge and the outcomes of the slot and write-credit counts are kept nets, so that synthesis
cannot fold a root-port valid into the counters. It behaves the same cycle for cycle (bench figures
unchanged), and the mutants draw that it moved is caught in full after two new bench parts (run
record Mutants). The outline is fixed at a die of 158.274 x 235.170 um and a core of 153.954 x
230.850 um. The bench with its latency and throughput goals, coverage, mutants, equivalence, the
gate-level simulation, LVS, the DRC deck, sign-off's routing check, static drop, setup and hold at
every corner and mode, cell slew, clock-pin slew and port skew pass, as do the own checks: flop skew,
core insertion, the insertion through the divider, the hold-buffer and SLVT shares, the scan flush
and the four-state reset (run 50). The macros' clock lead passes at SS only (see Open).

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
violation in runs 34, 38, 40, 43, 46 and 50 and passed sign-off's routing check (run 40 failed it only
because its database was written after extraction, fixed in fd2b099). That check, in the version
used here, holds nets with a non-default rule to the LEF's spacing rather than to the rule's (its
own note), so the clock trunk rule's double spacing rests on the router, which keeps it for every
net that it routes; the ECO's detailed route routes them all.

## Open

`signoff/pending` is empty: nothing that sign-off judges is open. What stays open or thin:

- Margins are small. Setup at SS is +10.1 ps and hold +5.0 ps (an input port at FF, whose repair
  margin is 5 ps; between registers the ECO repairs to 10 ps, because flat timing at the chip level
  reads hold inside a block a few ps worse than the block alone). Core insertion is 345.3 ps against
  350 ps and flop skew 74.5 ps against 80 ps at SS. The ECO's clock leaf pass moves no leaf past the
  latest flop less 5 ps, so it leaves the insertion as the tree stage built it.
- The ECO removes every wire before repair, since the tool's setup repair crashed on a routed block
  in run 49 (run record Thirteenth full pass). Run 50 took the other global route path and finished
  with the same moves as before; whether run 49's path now finishes was not run.
- The macros' clock leads the flop mean by 50.2 ps at SS but only 36.7 ps at FF (run 50). The clock
  check reads "about 50 ps" as 40 to 60 ps at each corner and fails at FF, so `make signoff` ends
  with that own check missed. The lead is buffer delay
  that shrinks with the tree at FF, and a larger lead at SS would take most of the 12.6 ps of setup
  left on the worst path into an SRAM. A tree aimed 7 ps earlier moved the macros only 3.4 ps at SS
  and 2.0 ps at FF (run record Macro clock lead).
- CI takes about 30 minutes (30 min 27 s on an idle machine at e171e06) against an aim of 20.
  Timing-driven global placement alone takes 18 to 20 minutes, at four threads or eight.
- Global route takes one of two paths in its second repair round from the same placement and tree:
  runs 40, 46 and 50 took one, runs 44 and 49 the other, and a repeat of run 49's stage on its machine
  matched it line for line, so the stage repeats on one machine. What differs between those
  sessions was not found (run record Thirteenth full pass).
- Paths through the SRAMs are estimates, since the macros have typical-only timing views.

One-beat reads from a single AXI ID run at half rate, a limit of the design that the specification
lists. The history of the status is in `runs/status_history.rst`, and the run records are in
`runs/`.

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
