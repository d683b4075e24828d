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

The picture is drawn by `make picture` from final-09 (commit 7b7f670,
route-14, frozen outline, 4 routing violations left, `runs/route-14.rst`):
the data ways 0 to 3 and 4 to 7 in mirrored column pairs at the west and
east edges, the tag macros and directory register files against the inner
walls, standard cells coloured by unit (grey for the glue logic that
synthesis left unnamed), and the M8 and M9 supply straps. The mesh ports
fill the north band, and the link stage sits in its fence at the centre.

## Status

The bank is **not signed off**. The last full sign-off is that of final-09
(`runs/route-14.rst`): the RTL and flow of 7b7f670, laid out again from
synthesis (route-14), after the ECO and final stages. It ended
`SIGNOFF FAIL` (23 passed; failed: slack, only on its output hold row, which
had gone stale and is now removed; open: routing, clocks, electrical,
goals). A second full run on the same database with the row removed ended
`SIGNOFF OPEN` (24 passed; open: routing, slack, clocks, electrical,
goals), which is the state of this commit. Every miss stands in `signoff/pending` with its figure
and cause, and `runs/signoff.csv` holds the run's figures. All timing,
power and drop figures are estimates (typical-only SRAM views).

- Since final-09 the bench has two more checks, and the RTL and flow are
  unchanged (`runs/mutants-04.rst`). `test=datapath` checks that a miss in
  a full set evicts its way of highest LRU rank while a read of that way in
  another set waits in the job queue, and `test=bist` checks that an array
  write of one word leaves every other word of a data way or tag row whole,
  bit 31 included. Each fails on a one-line fault that had passed every run
  (`tests/cases/mutant_pending_any_slot.patch`,
  `tests/cases/mutant_merge_bit31_dropped.patch`). CI's function step on
  c716e7c passed with the same three surviving mutants. No layout or full
  sign-off was run for this change.
- The pass of final-09 (7b7f670) keeps the go-live decision apart from the acceptance
  of a BIST start or array access. The core registers claim such an access
  from its acceptance until BIST runs or the access is done, and the
  sequencer does not go live meanwhile, so an access taken as the sweep
  ends holds the first credits back. `test=bist` steps the writes one core
  cycle at a time across the first credit return and across the end of a
  BIST run (`runs/window-01.rst`). No earlier layout patch was needed,
  since every stage is scripted and ran again.
- Routing: 4 violations after iteration 9 (3,506 s on 14 threads), M4
  spacing at the seams of the way columns, route-07's class.
- Setup: -23.4 ps in func on 6 endpoints (`u_pipeline.p1_q` into the
  egress flit registers, final-08's class), and -122.2 ps in bist on 33,
  from the BIST select register across the block to way 4's write data.
  The ECO stage's bist passes read the bist constraints over func's, which
  leaves func's hold of the BIST select in force, so they never timed
  these paths. The flow is unchanged in this pass.
- Hold: -5.0 ps at FF in func, -5.9 ps in bist; shift -4.3, -1.9 and
  -9.3 ps at SS, TT and FF on mesh inputs (399 endpoints at FF). Output
  hold passes.
- Electrical: 136 slew misses at SS, worst 544 ps at a way multiplexer gate
  (final-08: 58, worst 444 ps). Clocks: port skew 68.0 ps against 58.8,
  clock slew 1,299 pins over 60 ps at TT, worst 493.9 ps at a table entry
  register.
- Passed: lock, size, structure, design, equiv, bench, coverage, mutants
  (survivors 20, 94, 108), gatesim, lvs, rtl, drc, crossings, placement,
  grid, parasitics, corners, power (43.9 mW), macros, ir (VDD 1.62%,
  10.2 mV; VSS 1.59%, 9.99 mV), exceptions, constrained and sdc.
- Own checks: SLVT share 12.09% and the scan shift pass; the starting
  utilization is 53.56%, 0.06 points outside the half point; the clock
  tree check reads skew 225.1 ps and insertion 602.0 ps against 58.8 and
  350, the table's entry registers being the latest.

The fourteenth pass (`runs/route-12.rst`) mended CI, which failed on
138b028: Icarus could not parse the BIST select assertion (cf1ca41 rewrites it, same property), and the
netlist of d0c74f7 started at 54.01% in the frozen core, outside the
floorplan check's point (the floorplan stage now removes synthesis's
buffers, keeping those in the BIST registers' fanout, 7a7834c). A port
name left on an internal net made the final netlist read as a loop on
`scan_out[3]`; the final stage renames such nets (a055101).

The thirteenth pass (`runs/route-10.rst`) changed the RTL, the
constraints and the sign-off configuration together (d0c74f7): a table
entry's memory write that finds fewer than three `req` credits goes back
to the table, so held `req` egress no longer stops `req` and `snp`
ingress; the BIST select is free in `bist` and held at 0 only in `func`,
with an assertion behind it; and the SRAM powers follow the accesses that
the workload counts at the macros' enables (9.6 mW for the 14 macros).

Earlier passes, each with its record:

- Fifteenth (`runs/route-13.rst`): a buffer at each scan output, a buffer
  per 16 mask pins on the directory mask selects, and nets renamed where
  they carry an instance's name (30629b3, 4bedaa7); final-08's sign-off
  read setup -54.2 ps in func and bist and clock skew 135.5 ps.
- Fourteenth (`runs/route-12.rst`): the read-data keep-outs blocked in
  global placement; route-12 converged to 5 violations, and final-07's
  sign-off failed rtl, clocks and electrical.
- Thirteenth (`runs/route-10.rst`): d0c74f7 laid out from synthesis;
  route-10 and route-11 stopped at tag 1's read data (541 and 121
  violations).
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

The table gives the sign-off figures of final-09 unless a row names
another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | signoff: setup WNS -23.4 ps in func on 6 of 26,459 endpoints (TNS -0.095 ns), -122.2 ps in bist on 33 of 26,716 (TNS -1.04 ns), **open** (final-08: -54.2 ps in both; final-01: -818.0 ps); an estimate | final-09, 7b7f670 |
| hold | 8 ps, SS and FF | signoff: -5.0 ps at FF in func, -5.9 ps in bist, -9.3 ps at FF in shift, output hold met, **open** (final-08: -5.6, -13.5 and -3.6 ps; final-01: -87.3 ps) | final-09, 7b7f670 |
| lookup rate | a lookup a cycle, scaled by depth/4 | 100 lookups per 100 cycles at depth 3 (133% of goal) | bench `test=workload` in the sign-offs of final-08 (4bedaa7) and final-09 (7b7f670) |
| lines out | a line every two cycles | 50 per 100 cycles (133% of goal) | bench `test=workload` in the sign-offs of final-08 (4bedaa7) and final-09 (7b7f670) |
| lines in | a line every two cycles | 66.7 per 100 cycles (178% of goal) | bench `test=workload` in the sign-offs of final-08 (4bedaa7) and final-09 (7b7f670) |
| read-hit latency | first beat within 6 cycles | 6 cycles | bench `test=workload` in the sign-offs of final-08 (4bedaa7) and final-09 (7b7f670) |
| link crossing | exactly 1 cycle | 1 cycle | bench `test=workload` in the sign-offs of final-08 (4bedaa7) and final-09 (7b7f670) |
| memory fill rate (plan) | 0.5 lines a cycle | 0.35 to 0.42 lines a cycle with misses to ways 0 to 3 in turn (the answers whose first beat falls after request 40's and up to request 189's), 0.31 to 0.37 for random sets of an empty bank and 0.32 to 0.38 in a full bank of clean lines, 32 seeds each; the bench figure is 41.0 per 100 cycles, **open** | `runs/fills-01.rst` on 15daeef; the figure: bench `test=workload` in the sign-offs of final-08 (4bedaa7) and final-09 (7b7f670) |
| size | about 50,000 placed cells (the plan's first estimate, now corrected in `doc/plan.rst`) | 59,133 cells synthesized (signoff `size`), **over** the estimate; 75,422 placed and routed, taps, end caps and macros left out | final-09, 7b7f670 |
| utilization | 53% at the start | 53.56% at floorplan, 57.61% in the final database (`scripts/check_utilization.tcl`), **open** by 0.06 points | final-09, 7b7f670 |
| SLVT share | at most 28% of cells | 12.09% (9,122 of 75,422, `scripts/check_slvt.tcl`) | final-09, 7b7f670 |
| clock tree (plan) | skew 59 ps, insertion 350 ps at SS | `scripts/check_clock_tree.tcl`: register arrivals 376.9 to 602.0 ps (skew 225.1 ps), SRAM clock pins 439.8 to 522.0 ps, **open** (final-08: skew 135.5 ps; final-01: 180.6 ps) | final-09, 7b7f670 |
| power | from the workload's peak window | signoff `power` passes, 43.9 mW with the counted SRAM powers of d0c74f7; an estimate, since the SRAM figures are stated powers and the SRAM views typical only (final-08: 43.0 mW) | final-09, 7b7f670 |
| static IR drop | 2.4% at peak power (3% at 1.25 times) | signoff `ir`: VDD 1.62% (10.2 mV), VSS 1.59% (9.99 mV), both within the limit; estimates (final-08: 1.53% and 1.45%; final-01 had VSS at 3.73%) | final-09, 7b7f670 |
| scan | 16 chains, chain 15 the ring | `scripts/check_scan.sh` shifted all 16 chains (11,721 flops, 845 cycles) on the final netlist | final-09, 7b7f670 |
| macros | 14 | 8 fakeram7_256x256, 2 fakeram7_64x256, 4 fakeregfile_128x64 | |

The bench figures are from the full sign-offs of final-08 (commit 4bedaa7)
and final-09 (run at commit 33cb0f0), whose `bench`, `coverage`, `mutants` and `gatesim` checks passed; their three
surviving mutants (20, 94 and 108) are those of `runs/mutants-02.rst` and
`runs/mutants-03.rst`. The SRAM power for the power check is an estimate
from the stated figures and the bench's counted accesses (`doc/plan.rst`,
Power grid).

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
egress stopped all `req` and `snp` ingress, `runs/route-10.rst`), and cf1ca41 (that change's
assertion rewritten in a form that Icarus reads, the same property, from CI's reset-x step,
`runs/route-12.rst`), and 7b7f670 (the bank no longer goes live while it takes a BIST start or
array access, from a bench case in which a BIST start decoded in the last cycle before the bank
went live ran in a live bank, `runs/window-01.rst`). At 53% utilization the frozen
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
| `make select-paths` | the paths through the BIST select register on the final database in func and bist at SS and FF, one session each, into `build/select/` (a report) |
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
