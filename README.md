# Komarom-LLC bank

Komarom-LLC is one bank of the shared last-level cache of a 64-core server
processor: 64 KB in eight ways of 64-byte lines, home for the lines that the
chip's address hash sends to it, and holder of replicas of other banks' hot
lines for the cores of its own cluster. It talks to the mesh over three
networks of 288-bit flits with credits, passes both directions of the
east-west link through one register stage, and is configured over a 100 MHz
register ring with memory BIST behind it. It is built as one flat block in
ASAP7 at 850 MHz, with 14 SRAM macros.

![Bank floorplan with cells by unit](doc/layout.png)

The picture is drawn by `make picture` from route-11 (commit b72dace,
frozen outline, 121 routing violations left, `runs/route-10.rst`): the data ways 0 to 3 and 4 to 7 in mirrored
column pairs at the west and east edges, the tag macros and directory
register files against the inner walls, standard cells coloured by unit
(grey for the glue logic that synthesis left unnamed), and the M8 and M9
supply straps. The mesh ports fill the north band, and the link stage sits
in its fence at the centre.

## Status

The bank is **not signed off**. The last full sign-off is that of final-04
(commit abe4ddd, `runs/eco-03.rst`), the first in the frozen outline:
`SIGNOFF FAIL` with 22 checks passed, failing on slack, electrical,
clocks, routing, rtl and the memory fill goal (`clocks` and `goals` also on
two stale pending rows, since removed). Every miss stands in
`signoff/pending` with its figure and cause, and `runs/signoff.csv` holds
the run's figures.

final-04 is route-07 (the detailed route of the frozen outline,
`runs/route-07.rst`) after the ECO stage, which now changes cells only
between LVT, RVT and SLVT:

- Setup: -40.0 ps at SS in func and bist on 45 endpoints (TNS -0.68 ns),
  from -109.7 ps on final-03, after 404 threshold swaps. The worst path is
  E1 into the `rsp` egress flit over a long wire. An estimate, as are all
  timing figures here (typical-only SRAM views).
- Hold: -11.1 ps at FF in func on 27 endpoints, -27.3 ps in bist and
  shift (BIST's row register into tag 0's address), and -4.0 ps of output
  hold on `scan_out[15]` in shift; 508 slew misses at SS.
- An ECO that adds or moves cells cannot be routed on this block: its
  router passed 45 GB a fifth of the way through its first iteration and
  was stopped. So hold, slew and the router's five spacing violations
  wait for a chain that closes them before detailed routing.
- Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
  structure, crossings, placement, macros, grid, power (39.6 mW), ir (VDD
  1.68%, VSS 1.55%), drc, lvs, corners, parasitics, sdc, constrained and
  exceptions; the die area goal (66,773 um2) and the port skew now pass.
  Power and drop are estimates on the plan's SRAM figures.
- Clock slew: 632 clock pins over 60 ps at TT, worst 201.5 ps in the
  table's entry leaves, whose buffers stand far from their registers.
- `rtl` fails because synthesis merges, recodes and ties off registers
  that the RTL keeps; a synthesis that keeps them passed the check on its
  own netlist. The two clock buffers that drive nothing, which stop the
  clock tree check, come from the tree stage. Both fixes are committed
  after final-04 and have been run through global routing only
  (groute-18: -35.2 ps, TNS -0.13 ns, hold -18.4 ps, no overflow after the
  repair stage, `runs/eco-03.rst`).

The eleventh pass (`runs/eco-04.rst`, no sign-off run) added ECO stages
that swap flavors for setup, slew and hold (`flow/eco_hold.tcl`) and for
hold in shift (`flow/eco_shift.tcl`). On route-07 with final-04's swaps
they read setup -23.2 ps (TNS -84 ps, from -40.0 ps), bist hold -19.0 ps
(from -27.3 ps) and 396 slew misses (from 517), func hold unchanged at
-11.1 ps: the stage's own estimates, not sign-off figures. The detailed
route of b6774d4 (route-08) did not converge: 364 violations after
iteration 8 in one hotspot at tag 1's read-data pins, so b6774d4's chain
has no database fit for sign-off.

The thirteenth pass (`runs/route-10.rst`) changed the RTL, the
constraints and the sign-off configuration together (d0c74f7). A table
entry's memory write that finds fewer than three `req` credits goes back
to the table, which offers it again only with three free, so held `req`
egress no longer stops `req` and `snp` ingress (a new bench case fails
without it). The BIST select register is free in `bist`, where it
switches, and held at 0 only in `func`, the live bank, with an assertion
behind it. The SRAM powers follow the accesses that the workload now counts
at the macros' enables, with its peak lines spread over all eight ways
(9.6 mW for the 14 macros, from 7.8 mW). The block was laid out again from
synthesis: with the table's clock trees moved off tag 1's pin edge
(23ef948) global route read -6.2 ps, TNS -13.9 ps and hold -0.1 ps with no
overflow (groute-23). Neither detailed route converged. Tag 1's read data
meets its 1,280 load pins at the macro's corner, and route-10 left 541
violations there after four iterations. Extending the keep-out below the
corner (b72dace, groute-24) only moved the hotspot to the keep-out's edge
(route-11: 121 violations after nine iterations, 117 of them there). So this chain has no database fit for sign-off. On route-11 without
the ECO stage (final-06) power (43.07 mW) and IR drop (VDD 2.01%, VSS
1.70%) pass with the new SRAM powers; the timing reports of the select's
paths wait for a routed database. The
function checks (lock, design, bench, coverage, mutants) pass on d0c74f7.

Earlier passes, each with its record:

- Twelfth (`runs/eco-05.rst`): final-05 in sign-off's slack, electrical
  and clocks groups (setup -23.2 ps, hold -11.1 and -19.0 ps, 385 slew
  misses), two ECO routers that failed on this block, and the repair
  stage's incremental routes (groute-21, route-09).
- Ninth (`runs/route-07.rst`): the frozen outline routed in detail
  (route-07, 5 spacing violations, 10,968 s on 14 threads, 45.4 GB peak);
  sign-off groups on final-03, where `equiv` and `gatesim` first passed on
  a routed netlist.
- Eighth (`runs/cts-04.rst`): a clock hub in each data channel, a ring
  clock tree balanced with the core's, and setup repair in bist after the
  tree (groute-16: -63.4 ps, hold -15.3 ps, no overflow).
- Seventh (`runs/route-06.rst`): a1f5646 routed in detail (final-02) and
  the write registers beside each macro group, which lifted the bench's
  memory fill figure to 41.2 per 100 cycles.
- RTL: the reset fault behind the gate-level bench is mended, the BIST
  compares beside each macro, the way multiplexer's selects and the table's
  free flags are registered a cycle ahead (`runs/groute-06.rst`), and the
  table's send decision is off the data path's engine (`runs/groute-08.rst`).
- Flow: pins in bit order, buffered scan inputs, measured wire figures
  (`runs/parasitics-01.rst`), a hand-placed clock trunk with balanced
  branches (`runs/cts-03.rst`), a grid that passes the drop limit on both
  rails (`runs/ir-01.rst`), and repair on global-route parasitics in two
  rounds.
- The BIST review's findings are settled (`doc/design_review.rst`).

The table gives the sign-off figures of final-04 unless a row names
another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | signoff: setup WNS -40.0 ps at SS in func and bist on 45 of 26,173 endpoints, TNS -0.68 ns, **open** (final-03: -109.7 ps; final-01: -818.0 ps); an estimate | final-04, abe4ddd |
| hold | 8 ps, SS and FF | signoff: -11.1 ps at FF in func, -27.3 ps at FF in bist and shift, output hold -4.0 ps in shift, **open** (final-01: -87.3 ps) | final-04, abe4ddd |
| lookup rate | a lookup a cycle, scaled by depth/4 | 100 lookups per 100 cycles at depth 3 (133% of goal) | bench `test=workload` in the sign-off of final-04, abe4ddd |
| lines out | a line every two cycles | 50 per 100 cycles (133% of goal) | bench `test=workload` in the sign-off of final-04, abe4ddd |
| lines in | a line every two cycles | 66.3 per 100 cycles (177% of goal) | bench `test=workload` in the sign-off of final-04, abe4ddd |
| read-hit latency | first beat within 6 cycles | 6 cycles | bench `test=workload` in the sign-off of final-04, abe4ddd |
| link crossing | exactly 1 cycle | 1 cycle | bench `test=workload` in the sign-off of final-04, abe4ddd |
| memory fill rate (plan) | 0.5 lines a cycle | 0.401 lines a cycle with misses to ways 0 to 3 in turn, from the 145 answers inside the bench figure's span (the figure, 41.2 per 100 cycles, counts 149), and 0.344 to 0.382 with fills on one or two ways, **open** | bench `test=workload` on 4e38ccb (0.401) |
| size | about 50,000 placed cells (the plan's first estimate, now corrected in `doc/plan.rst`) | 58,983 cells synthesized (signoff `size`), **over** the estimate; 58,729 with the synthesis that keeps every register | final-04, abe4ddd; groute-18 |
| utilization | 53% at the start | 53.89% at floorplan, 57.14% in the final database (`scripts/check_utilization.tcl`), **open** | final-04, abe4ddd |
| SLVT share | at most 28% of cells | 10.83% (7,865 of 72,649, `scripts/check_slvt.tcl`) | final-04, abe4ddd |
| clock tree (plan) | skew 59 ps, insertion 350 ps at SS | `scripts/check_clock_tree.tcl` stops on two clock buffers that drive nothing (final-04, **open**); the last figures, on final-01, were register arrivals 454.9 to 635.5 ps (skew 180.6 ps) and SRAM clock pins up to 606.6 ps | final-04, abe4ddd; final-01, 555d20f |
| power | from the workload's peak window | signoff `power` passes, 39.6 mW; an estimate, since the SRAM figures are the plan's and the SRAM views typical only. With d0c74f7's counted SRAM powers (9.6 mW for the macros against 7.8 mW) it passes at 43.07 mW on final-06, route-11 without the ECO stage (121 routing violations left) | final-04, abe4ddd; final-06, b72dace |
| static IR drop | 2.4% at peak power (3% at 1.25 times) | signoff `ir`: VDD 1.68% (10.6 mV), VSS 1.55% (9.8 mV), both within the limit; estimates on the plan's SRAM power (final-01 had VSS at 3.73%); with d0c74f7's SRAM powers (1.2 mW instead of 0.75 mW on each directory file) VDD 2.01% (12.7 mV) and VSS 1.70% (10.7 mV), both within the limit | final-04, abe4ddd; final-06, b72dace |
| scan | 16 chains, chain 15 the ring | `scripts/check_scan.sh` shifted all 16 chains (11,578 flops, 835 cycles) on the final netlist | final-04, abe4ddd |
| macros | 14 | 8 fakeram7_256x256, 2 fakeram7_64x256, 4 fakeregfile_128x64 | |

The bench figures are from the full sign-off of final-04 (commit abe4ddd),
whose `bench`, `coverage`, `mutants` and `gatesim` checks passed; its three
surviving mutants (20, 94 and 108) are those of `runs/mutants-02.rst` and
`runs/mutants-03.rst`. The SRAM power for the power check is an estimate
from the stated figures and the bench's access rates (`doc/plan.rst`, Power
grid).

## RTL freeze

The RTL is frozen at commit db7e408, whose last change (the egress slots no
longer clock gated) came from the clock-tree timing report described in
`runs/cts-01.rst`. Later RTL changes need a reason from a report, a review
or a failing test, written in the commit. Since the freeze there have been
these, each with its reason in its commit message: d64297c (the reset fault
of the gate-level bench), 28fda90 (a false tag parity error in a
random-start bench run), 6a0555f and 17ea3af (the BIST compare beside each
macro, from the setup and routing reports of final-01, then in one module),
6cc8f57 (a select that Icarus could not build), d6403ae, 9313a5b and
ce30127 (the way selects and the table's free flags a cycle ahead, from
groute-05's paths), 381ee00 (the free-flag assertion from the first reset
on, from CI's random-start runs), and 1c82bef and a1f5646 (the table's send
decision, from place-16's and groute-09's paths), and the commit after
9f7baae (the table's constant operation fields taken past their register,
from the rtl check of final-04, `runs/eco-03.rst`), and d0c74f7 (a table entry's memory
write handed back to the table while `req` egress is held, from a bench case in which held `req`
egress stopped all `req` and `snp` ingress, `runs/route-10.rst`). At 53% utilization the frozen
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
proof case, the bench from all-ones and random register starts
(`scripts/check_reset_start.sh`) and its proof case, the flow through global placement (scan included) with the
floorplan and scan-chain check and its proof case, and `signoff --early` on
the placed database, then prints a pass and fail count.

`make signoff` rebuilds the block from a clean checkout to GDS (about five
hours, most of it in detailed routing on 14 threads), then runs `signoff run` in full and the project's
own checks with their proof cases (`scripts/signoff.sh`). An own check that
fails counts as open when `signoff/pending` lists its name.

| command | result |
|---|---|
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `final`, `gds` | one stage each, from `build/` databases (`build/` is a link to a cache folder and is not committed); a stage whose inputs keep their contents keeps its database, whatever the files' dates (`scripts/restamp.sh`); `global-route` routes, repairs on the routes' parasitics in two rounds and routes again (`flow/groute_repair.tcl`) |
| `make eco` | timing repair of the extracted routed block by threshold swaps alone: setup repair (`flow/eco.tcl`), then swaps for setup, slew and hold in func and bist (`flow/eco_hold.tcl`) and for hold in shift (`flow/eco_shift.tcl`), all made on the routed database in a last session (`flow/eco_apply.tcl`); the final stage reads its database (`runs/eco-03.rst`, `runs/eco-04.rst`) |
| `make ci-flow` | the flow through global placement and the floorplan check |
| `make signoff` | everything above, then the full sign-off |
| `make check-scan`, `check-targets` | the scan shift simulation, and the utilization, SLVT and clock-tree checks on the final database (`-bad` targets run the proof cases) |
| `make views` | the SRAM views without power groups that the power check reads |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make picture` | `doc/layout.png` from a database (`PICTURE_DB`, default `build/final.odb`): macros, cells by unit and the M8 and M9 straps |
| `make handoff`, `check-handoff` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode, reports) in `build/handoff/` from the final database and sign-off's run, and a check of each (`-bad` runs the proof cases); see `doc/integration.rst` |
| `scripts/run_bench.sh` | every bench run in Verilator, outside `signoff` |

## Contents

| folder | what |
|---|---|
| `doc/` | `plan.rst` (the specification: units, pipeline, memories, clocks, floorplan, grid, budgets), `interface.rst` (ports, messages, registers, resets, orders), `design_review.rst` (review cases and their tests), `integration.rst` (what the chip must provide) |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three macros; a row written with 0xfa01_7bad or 0xfa01_7c1e in word 0 (bits 30:8 of word 1 zero) plants or clears a stuck bit in that macro, which test=bist uses to check the fail bits |
| `tb/` | the self-checking testbench, its reference model, and the four-state reset bench |
| `model/` | the Murphi message and pipeline models |
| `flow/` | ORFS synthesis settings, the constraints of each mode (`flow/sdc/`), and the Tcl stages from floorplan to GDS, scan insertion included |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the pending list |
| `scripts/` | CI, sign-off, the bench runner, the reset, floorplan, scan, utilization, SLVT and clock-tree checks, the SRAM views, the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs on which the project's own checks must fail |
| `tests/scan/` | the scan shift testbench |
