# Ingot-SSF security-state filter

`ssf` sits between one x8 PCIe/CXL root port and the SoC mesh. It gives every device request a security
space from its stream ID, checks the target address against eight base/limit regions and a granule
table, and sends accepted requests to the mesh under a new tag. Rejected requests get zero data or an
OKAY write response, and every response leaves in request order for its AXI ID. The block is one flat
ASAP7 level at 1.1 GHz with 18 SRAM macros and about 91,000 standard cells.

<img src="runs/ssf_routed.png" width="240" alt="routed ssf block: tables along the north edge, reorder buffer south-west, write buffer east, M5 to M9 wiring">

The picture is run 7 after the ECO stage (commit 03a13ea): macros in blue, M5 to M7 signal and
clock wiring over the cells, and the M8 and M9 straps. The stream and granule tables sit along the
north edge, the reorder buffer in two columns in the south-west and the write buffer along the east
edge.

## Status

The RTL is frozen (dbdf979), and the outline is fixed at a die of 158.274 x 235.170 um (37,221 um2)
and a core of 153.954 x 230.850 um. The first full pass reached a routed, filled GDS with no router
violation, and the whole sign-off ran on it in both modes at SS, TT and FF. `make signoff` on a
clean checkout of 7653e25 (run 8) rebuilt every result in 163 minutes and repeated run 7 figure for
figure. The block is **not signed off**: `signoff run signoff/ssf.toml` ends SIGNOFF OPEN, and every
miss stands in `signoff/pending` with its figure. The misses are timing after the ECO's full
re-route, clock-pin slew and port skew, static IR drop, and the project's own clock-tree targets.
Their causes are in `runs/first_full_pass.rst`.

The second pass (run 9, from 77aec22) has a denser grid up to M9, hold repair of the `shift` mode's
input paths in every stage, and an ECO that keeps the routed wires of untouched nets. Its ECO put
148 of its 384 hold buffers into a 12 um strip along the west edge, beside the port registers, and
every route of it, the full route too, ended with 182 router violations, most of them there; the flow read
-52.8 ps of setup at SS and -18.9 ps of hold at FF after it. The third pass (runs 12 to 17) tried
padding the ECO's cells and routing only the changed nets: 164 to 213 violations stayed, and one
route left nets unrouted, so the ECO stage again falls back to a full route (c94eb0b). No run since
run 8 has reached sign-off, so the table and `signoff/pending` still show run 7, and sign-off's
drop on the denser grid is not measured yet. A clock tree built with M3's wire resistance, which is
what its leaf nets are routed on, took the hold miss after detailed route from -59.6 to -23.9 ps at
FF in a trial (run 16) and brought more port registers within 45 ps, but lost 45 ps of setup; it is
not in the flow yet. The records are `runs/second_full_pass.rst` and `runs/third_full_pass.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, 5% OCV | met | -26.6 ps, 40 endpoints (TT +100 ps, FF +146 ps) | run 7, 03a13ea |
| Hold, func and shift, FF | met | -8.8 ps func, -11.6 ps shift (SS -6.9 ps, TT -7.6 ps in shift) | run 7, 03a13ea |
| Router and DRC deck | clean | 0 router violations; deck clean (0 judged markers) | run 7, 03a13ea |
| LVS, equivalence, RTL match, gate simulation | pass | pass | run 7, 03a13ea |
| Core skew at flops (own check) | 80 ps or less | 94.7 ps SS, 94.5 ps FF | run 7, 03a13ea |
| Insertion, core flops (own check) | 350 ps or less | 360.3 ps SS, 274.3 ps FF | run 7, 03a13ea |
| Insertion through the divider (own check) | 420 ps or less | 313.9 ps SS | run 7, 03a13ea |
| Macro clock ahead of flop mean | about 50 ps | 41.9 ps SS | run 7, 03a13ea |
| Clock-pin slew | 60 ps (sign-off's clock check; the SDC sets no limit of its own) | 100 ps at TT on one pin of 17,460 | run 7, 03a13ea |
| Hold buffers | under 10% of cell area | 5.11% | run 7, 03a13ea |
| SLVT share | 28% of cells or less | 8.5% | run 7, 03a13ea |
| Utilization, outline | 56% at 1.5:1 | 56.0% of synthesis, 57.2% placed, 61% routed; core 1.499:1 | run 6, 03a13ea |
| Static IR drop | 3% per rail | 10.6% VDD, 12.3% VSS (1.41% and 2.42% in a trial of the 77aec22 grid on run 7's layout, not sign-off's figure) | run 7, 03a13ea |
| Power, sustained workload | (figure only) | 170.5 mW at TT, 123.8 mW of it in the macros | run 7, 03a13ea |
| Scan flush, all 16 chains (own check) | every bit | pass | run 7, 03a13ea |
| Four-state reset (own check) | no unknown control output | pass | `make reset-x`, 03a13ea |
| Accept to mesh issue | 6 cycles or fewer | 6 | bench `latency`, 03a13ea |
| Rejected read to first zero beat | 6 cycles or fewer | 6 | bench `latency`, 03a13ea |
| Mesh read beat to root port | 5 cycles or fewer | 3 | bench `latency`, 03a13ea |
| Read throughput | 32 GB/s or more | 33.96 GB/s | bench `workload`, 03a13ea |
| Write throughput | 32 GB/s or more | 33.64 GB/s | bench `workload`, 03a13ea |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 7 sign-off, 03a13ea |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches, no exclusion | run 7 sign-off, 03a13ea |

Known limits are listed in the specification: one-beat reads from a single AXI ID run at half rate,
and the block has about 92,000 cells against the plan's 50,000. The size check passes only because
the locked limits give 100,000 as the planned size (sign-off allows 1.5 times that), while the
statement of work plans about 50,000 cells, which would allow 75,000. The block misses that reading
(83,929 logic cells in synthesis), and the limit is left as locked.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the
block off. It also needs OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and rumur for `make model`. The ASAP7 platform of the flow provides the cells and
the fakeram and fakeregfile macro views.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, bench and coverage, mutants, flow through placement, floorplan and constraint checks, early sign-off |
| `make bench` | `signoff run signoff/ssf.toml --only lock,design,bench,coverage` |
| `make place` | synthesis and the own stages through placement under `build/flow/` |
| `make finish` | clock tree, global and detailed route, ECO, fill, GDS and the layout picture |
| `make views` | LEF, netlist, SPEF and a Liberty model per corner of the finished block |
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
| `runs/` | run table, run records and the layout picture |
