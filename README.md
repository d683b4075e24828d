# Komarom-LLC bank

Komarom-LLC is one bank of the shared last-level cache of a 64-core server
processor: 64 KB in eight ways of 64-byte lines, home for the lines that the
chip's address hash sends to it, and holder of replicas of other banks' hot
lines for the cores of its own cluster. It talks to the mesh over three
networks of 288-bit flits with credits, passes both directions of the
east-west link through one register stage, and is configured over a 100 MHz
register ring with memory BIST behind it. It is built as one flat block in
ASAP7 at 850 MHz, with 14 SRAM macros.

![Routed bank](doc/layout.png)

The picture is the routed block of run route-01, drawn from its GDS by
`make picture`, with the supply layers M8 and M9 hidden: data ways 0 to 3
and 4 to 7 in mirrored column pairs at the west and east edges, the tag
macros and directory register files against the inner walls (the macros are
grey outlines, because the kit's SRAMs have no layout), and the standard
cells and signal wires on M1 to M7 between them.

## Status

The bank is **not signed off**. This pass took the frozen RTL through scan,
clock tree, routing and GDS, and ran the full sign-off once (run
signoff-01). What failed stands in `signoff/pending`, each row with its
figure and cause, and the table below gives the figures.

«STATUS_TABLE»

«STATUS_NOTES»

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
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `final`, `gds` | one stage each, from `build/` databases (`build/` is a link to a cache folder and is not committed) |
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
