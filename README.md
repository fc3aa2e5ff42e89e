# Ingot-SSF security-state filter

`ssf` sits between one x8 PCIe/CXL root port and the SoC mesh. It gives every device request a security
space from its stream ID, checks the target address against eight base/limit regions and a granule
table, and sends accepted requests to the mesh under a new tag. Rejected requests get zero data or an
OKAY write response, and every response leaves in request order for its AXI ID. The block is one flat
ASAP7 level at 1.1 GHz with 18 SRAM macros and about 91,000 standard cells.

<img src="runs/ssf_routed.png" width="240" alt="routed ssf block after the ECO of run 18: M5 to M7 wiring and the grid's straps over the cells, pins on the edges">

The picture is run 18 after the ECO (a570011; the same file as run 9's, whose final DEF run 18
repeated byte for byte), drawn by
`flow/layout_image.py`: cells in grey, macros in blue (mostly under the wiring, along the north
edge, in the south-west and along the east edge), M5 in magenta, M6 in teal and M7 in gold with the
grid's straps on the same layers, and the pins in red.

## Status

The RTL is frozen (dbdf979), and the outline is fixed at a die of 158.274 x 235.170 um (37,221 um2)
and a core of 153.954 x 230.850 um. The first full pass reached a routed, filled GDS, and the whole
sign-off ran on it in both modes at SS, TT and FF; `make signoff` on a clean checkout of 7653e25
(run 8) rebuilt every result in 163 minutes and repeated run 7 figure for figure. The block is
**not signed off**.

The table shows the latest whole sign-off: run 18, `make signoff` on a clean checkout of bba8d74,
moved to a570011 during its detailed route (a570011 changes only the ECO stage, which had not
started; every stage ran a570011's scripts). It built every result, ran all own checks and
`signoff run signoff/ssf.toml` in 285 minutes, and repeated run 9 (the layout of 77aec22 with the
ECO of 7716a68) figure for figure. Static drop passes (1.44% and 2.43%), as do LVS, the deck,
sign-off's routing check and every functional check. Timing after the ECO, cell slew, clock-pin
slew and port skew miss, each in `signoff/pending` with its figure, and the own clock-tree targets
miss (flop skew 123 ps, insertion 389 ps at SS). The verdict was SIGNOFF OPEN: every check that
failed did so on a row of `signoff/pending`, and the figures recorded in `runs/signoff.csv` held;
`make signoff` fails, as it must until the verdict is SIGNOFF PASS and the own checks pass.

The ECO's repair is lost in its route: the route of its changed nets leaves violations beside the
west-edge port registers, so it routes the whole block again, which moves the slack that repair had
aimed at (setup -27.6 ps before, -52.8 ps after). A second ECO round on run 9's ECO database (run
19) took setup to -39.1 ps and met hold, but the route of its changed nets left 3 open clock nets
and 17 shorts that sign-off found, so it is not in the flow; since a570011 the ECO keeps a route of
the changed nets only when that route is clean. The clock tree is the root of the hold buffers: the
registers below three clock gates (write buffer input, reorder buffer capture and bypass select)
are spread over up to 266 um and arrive up to 96 ps after the flop mean at FF. Splitting the wide gates
into local copies (run 21, `SSF_CLONE_SPAN=120`, off by default) brought the flop spread after
detailed route to 73.5 ps at SS, the latest flop to 327.8 ps and every port register within 45 ps,
and cut the hold miss before the ECO from -59.6 to -14.0 ps at FF, but setup at SS fell to
-127.8 ps on the ingress input paths and the write-response registers; it goes into the flow once
that is recovered. The records are `runs/first_full_pass.rst` to `runs/fourth_full_pass.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, 5% OCV | met | -52.8 ps, 312 endpoints (TT +98 ps, FF +154 ps) | run 18 sign-off, a570011 |
| Hold, func and shift, FF | met | -18.9 ps at FF, 78 endpoints, func and shift (TT -5.4 ps, SS +7.9 ps) | run 18 sign-off, a570011 |
| Router and DRC deck | clean | sign-off's routing check 0 shorts, 0 violations, 0 opens; deck clean on its 77 sampled windows (82,096 markers in unjudged rules); the ECO's router report listed 164 violations | run 18 sign-off, a570011 |
| LVS, equivalence, RTL match, gate simulation | pass | pass | run 18 sign-off, a570011 |
| Core skew at flops (own check) | 80 ps or less | 123.4 ps SS, 124.1 ps FF | run 18, a570011 |
| Insertion, core flops (own check) | 350 ps or less | 389.4 ps SS, 303.1 ps FF | run 18, a570011 |
| Insertion through the divider (own check) | 420 ps or less | 314.6 ps SS | run 18, a570011 |
| Macro clock ahead of flop mean | about 50 ps | 43.5 ps SS | run 18, a570011 |
| Clock-pin slew | 60 ps (sign-off's clock check; the SDC sets no limit of its own) | 184.8 ps at TT on 7 pins of 17,460 | run 18 sign-off, a570011 |
| Hold buffers | under 10% of cell area | 6.26% | run 18, a570011 |
| SLVT share | 28% of cells or less | 8.4% | run 18, a570011 |
| Utilization, outline | 56% at 1.5:1 | 56.0% of synthesis, 57.2% placed, 61% routed; core 1.499:1 | run 6, 03a13ea |
| Static IR drop | 3% per rail | 1.44% VDD, 2.43% VSS | run 18 sign-off, a570011 |
| Power, sustained workload | (figure only) | 171.9 mW at TT, 123.8 mW of it in the macros | run 18 sign-off, a570011 |
| Scan flush, all 16 chains (own check) | every bit | pass (17,458 flops in 16 chains) | run 18, a570011 |
| Four-state reset (own check) | no unknown control output | pass | `make reset-x`, 03a13ea |
| Accept to mesh issue | 6 cycles or fewer | 6 | bench `latency`, 03a13ea |
| Rejected read to first zero beat | 6 cycles or fewer | 6 | bench `latency`, 03a13ea |
| Mesh read beat to root port | 5 cycles or fewer | 3 | bench `latency`, 03a13ea |
| Read throughput | 32 GB/s or more | 33.96 GB/s | bench `workload`, 03a13ea |
| Write throughput | 32 GB/s or more | 33.64 GB/s | bench `workload`, 03a13ea |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 18 sign-off, a570011 |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches, no exclusion | run 18 sign-off, a570011 |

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
