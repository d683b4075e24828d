# Komarom-LLC bank

Komarom-LLC is one bank of the shared last-level cache of a 64-core server
processor: 64 KB in eight ways of 64-byte lines, home for the lines that the
chip's address hash sends to it, and holder of replicas of other banks' hot
lines for the cores of its own cluster. It talks to the mesh over three
networks of 288-bit flits with credits, passes both directions of the
east-west link through one register stage, and is configured over a 100 MHz
register ring with memory BIST behind it. It is built as one flat block in
ASAP7 at 850 MHz, with 14 SRAM macros.

![Placed bank, registers coloured by unit](doc/layout.png)

The picture is the placed block of run place-08, before scan: data ways 0
to 3 and 4 to 7 in mirrored column pairs at the west and east edges (dark),
the tag macros and directory register files against the inner walls, the
mesh port along the north edge (green), the transaction table (orange) and
pipeline (red) in the centre column, the link stage in its fence at the
centre (purple), and the ring and BIST to the south (pink, brown). `make
picture` now draws the routed block from its GDS instead.

## Status

The bank is **not signed off**. The second pass (`runs/route-02.rst`)
repaired the scan enable and the tie cells at placement, built the clock
tree with electrical and hold repair in every mode, and routed globally
with 47 edges of overflow (runs place-10, cts-03 and groute-03). Detailed
routing of that database had brought its violations from 42,982 after the
first iteration to 180 after iteration 12 (about two and a half hours)
when the pass had to land, and it writes nothing before it ends, so there is no routed GDS, no extracted timing, no
power or IR-drop figure and no full `signoff run` yet. Setup repair after
the tree was tried and dropped (it recorded no move in 20 minutes), so
setup is open. Open items stand in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup WNS -135.0 ps, TNS -28.6 ns on placement estimates after the tree; -598.7 ps, TNS -261.1 ns on global-route parasitics before any repair on them, **open** | cts-03, ede4000; groute-03, a65ea2a |
| hold | 8 ps, SS and FF | +8.0 ps on placement estimates after repair in func, bist and shift; -81.1 ps on global-route parasitics, **open** | cts-03, ede4000; groute-03, a65ea2a |
| lookup rate | a lookup a cycle, scaled by depth/4 | 100 lookups per 100 cycles at depth 3 (133% of goal) | bench `test=workload`, db7e408 |
| lines out | a line every two cycles | 50 per 100 cycles (133% of goal) | bench `test=workload`, db7e408 |
| lines in | a line every two cycles | 66 per 100 cycles (176% of goal) | bench `test=workload`, db7e408 |
| read-hit latency | first beat within 6 cycles | 6 cycles | bench `test=workload`, db7e408 |
| link crossing | exactly 1 cycle | 1 cycle | bench `test=workload`, db7e408 |
| memory fill rate (plan) | 0.5 lines a cycle | 0.33 lines a cycle, **open** | bench `test=workload`, db7e408 |
| size | about 50,000 placed cells | 63,152 placed before the tree and 75,195 after it (10,675 hold buffers), besides 6,256 taps, **over** | place-10, cts-03 |
| utilization | 53% at the start | 53.0% at floorplan with scan flops, 56% after the tree | place-10, cts-03 |
| SLVT share | at most 28% of cells | 13.5% (10,138 of 75,181 cells, `scripts/check_slvt.tcl` on the global-route database) | groute-03, a65ea2a |
| clock tree (plan) | skew 59 ps, insertion 350 ps at SS | register arrivals 415.9 to 506.2 ps (skew 90.3 ps), SRAM clock pins 453.2 to 537.0 ps, on placement estimates (`scripts/check_clock_tree.tcl` with `ESTIMATE=1` on the global-route database), **open** | cts-03, a65ea2a |
| static IR drop | 2.4% at peak power (3% at 1.25 times) | not run | |
| scan | 16 chains, chain 15 the ring | 16 chains of 720 or 721 core flops and 139 ring flops; `scripts/check_scan.sh` shifted all 10,949 flops in 793 cycles on the netlist of the global-route database | place-10, groute-03, a65ea2a |
| macros | 14 | 8 fakeram7_256x256, 2 fakeram7_64x256, 4 fakeregfile_128x64 | |

Bench figures are from `signoff run signoff/komarom_bank.toml --only
design,bench` on commit db7e408. Coverage is 97.8% of lines and 97.2% of
branches (commit 0be923e) and runs in CI. Mutants were
last counted on commit d817895 (27 of 30 and 18 of 20 caught;
`runs/mutants-01.rst`). The SRAM power for the power check is an estimate
from the stated figures and the bench's access rates (`doc/plan.rst`,
Power grid). signoff measures port-register skew itself (its `clocks`
check), so the project has no script of its own for it. A clean clone of
commit 15f74cd ran `.ci/run` in about 30 minutes with all seven steps
passing, while detailed routing used 14 of the machine's cores.

## RTL freeze

The RTL is frozen at commit db7e408, whose last change (the egress slots no
longer clock gated) came from the clock-tree timing report described in
`runs/cts-01.rst`. Later RTL changes need a reason from a report, a review
or a failing test, written in the commit. At 53% utilization the frozen
netlist, with its flops swapped to scan flops, gives this outline:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 305.316 | 218.700 | 66,773 |
| core | 303.156 | 216.540 | 65,645 |

## Using the repository

The project needs the machine's `signoff` command (the sign-off, configured in
`signoff/komarom_bank.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, and
`rumur` for the protocol models.

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the power check's SRAM views, runs the lock, design, bench,
coverage and mutants checks of `signoff`, the four-state reset check and its
proof case, the flow through global placement (scan included) with the
floorplan and scan-chain check and its proof case, and `signoff --early` on
the placed database, then prints a pass and fail count.

`make signoff` rebuilds the block from a clean checkout to GDS (about three
hours on eight threads), then runs `signoff run` in full and the project's
own checks with their proof cases (`scripts/signoff.sh`). An own check that
fails counts as open when `signoff/pending` lists its name.

| command | result |
|---|---|
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `final`, `gds` | one stage each, from `build/` databases (`build/` is a link to a cache folder and is not committed); a stage whose inputs keep their contents keeps its database, whatever the files' dates (`scripts/restamp.sh`) |
| `make eco` | timing repair on the extracted routed block with the changed nets routed again (`flow/eco.tcl`), not yet read by the final stage because it has not run on a routed database |
| `make ci-flow` | the flow through global placement and the floorplan check |
| `make signoff` | everything above, then the full sign-off |
| `make check-scan`, `check-targets` | the scan shift simulation, and the utilization, SLVT and clock-tree checks on the final database (`-bad` targets run the proof cases) |
| `make views` | the SRAM views without power groups that the power check reads |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make picture` | `doc/layout.png` from the routed GDS |
| `scripts/run_bench.sh` | every bench run in Verilator, outside `signoff` |

## Contents

| folder | what |
|---|---|
| `doc/` | `plan.rst` (the specification: units, pipeline, memories, clocks, floorplan, grid, budgets), `interface.rst` (ports, messages, registers, resets, orders), `design_review.rst` (review cases and their tests), `integration.rst` (what the chip must provide) |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three macros |
| `tb/` | the self-checking testbench, its reference model, and the four-state reset bench |
| `model/` | the Murphi message and pipeline models |
| `flow/` | ORFS synthesis settings, the constraints of each mode (`flow/sdc/`), and the Tcl stages from floorplan to GDS, scan insertion included |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the pending list |
| `scripts/` | CI, sign-off, the bench runner, the reset, floorplan, scan, utilization, SLVT and clock-tree checks, the SRAM views, the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs on which the project's own checks must fail |
| `tests/scan/` | the scan shift testbench |
