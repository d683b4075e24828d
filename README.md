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

The picture is the placed block of run place-08, drawn by `make picture`:
data ways 0 to 3 and 4 to 7 in mirrored column pairs at the west and east
edges (dark), the tag macros and directory register files against the inner
walls, the mesh port along the north edge (green), the transaction table
(orange) and pipeline (red) in the centre column, the link stage in its fence
at the centre (purple), and the ring and BIST to the south (pink, brown).
After flat synthesis only the registers keep their unit's name, so gates are
grey.

## Status

The bank is **not signed off**. This is the trial netlist: specification,
protocol models, full RTL and testbench, constraints for every mode, and the
flow through placement on a designed floorplan. Scan insertion, clock trees,
routing, GDS and the full `signoff run` are the next pass, so timing below is
at placement with ideal clocks, and power and IR drop have not been run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup WNS -1.1 ps, TNS -1.6 ps at placement, ideal clocks | place-08 |
| hold | 8 ps, SS and FF | not run (no clock tree) | |
| lookup rate | a lookup a cycle, scaled by depth/4 | 100 lookups per 100 cycles at depth 3 (133% of goal) | bench `test=workload` |
| lines out | a line every two cycles | 50 per 100 cycles (133% of goal) | bench `test=workload` |
| lines in | a line every two cycles | 66 per 100 cycles (176% of goal) | bench `test=workload` |
| read-hit latency | first beat within 6 cycles | 6 cycles | bench `test=workload` |
| link crossing | exactly 1 cycle | 1 cycle | bench `test=workload` |
| memory fill rate (plan) | 0.5 lines a cycle | 0.33 lines a cycle, **open** | bench `test=workload` |
| size | about 50,000 placed cells | 62,973 placed (54,060 with the macros after synthesis), **26% over** | place-08 |
| utilization | 53% at the start | 53.0% at floorplan, 55% placed | place-08 |
| SLVT share | at most 28% of cells | 16.1% (10,169 of 62,973) | place-08 |
| static IR drop | 2.4% at peak power (3% at 1.25 times) | not run | |
| macros | 14 | 8 fakeram7_256x256, 2 fakeram7_64x256, 4 fakeregfile_128x64 | |

Bench figures are from `signoff run signoff/komarom_bank.toml --only
lock,design,bench,coverage,mutants,goals` on commit d817895, in which lock,
design, bench, coverage (90% of lines and branches or better) and mutants (27
of 30 and 18 of 20 caught) passed, and the goals stayed open only on the
memory fill rate. The five surviving mutants and why each survives are in
`runs/mutants-01.rst`. Open items stand in `signoff/pending`. A clean clone of
commit ff59070 ran `.ci/run` in 15.6 minutes with every step passing.

## Using the repository

The project needs the machine's `signoff` command (the sign-off, configured in
`signoff/komarom_bank.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, and
`rumur` for the protocol models.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and mutants checks of `signoff`, the
four-state reset check and its proof case, the flow through global placement
with the floorplan check and its proof case, and `signoff --early` on the
placed database, then prints a pass and fail count.

| command | result |
|---|---|
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `global-place`, `place` | one stage each, from `build/` databases (`build/` is a link to a cache folder and is not committed) |
| `make ci-flow` | the flow through global placement and the floorplan check |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make picture` | `doc/layout.png` from the placed database |
| `scripts/run_bench.sh` | every bench run in Verilator, outside `signoff` |

## Contents

| folder | what |
|---|---|
| `doc/` | `plan.rst` (the specification: units, pipeline, memories, clocks, floorplan, grid, budgets), `interface.rst` (ports, messages, registers, resets, orders), `design_review.rst` (review cases and their tests), `integration.rst` (what the chip must provide) |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three macros |
| `tb/` | the self-checking testbench, its reference model, and the four-state reset bench |
| `model/` | the Murphi message and pipeline models |
| `flow/` | ORFS synthesis settings, the constraints of each mode (`flow/sdc/`), and the Tcl stages |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the pending list |
| `scripts/` | CI, the bench runner, the reset and floorplan checks, the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs on which the project's own checks must fail |
