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

The picture is drawn by `make picture` from final-10 (commit 8d0abfb,
route-15, frozen outline, 4 routing violations left, `runs/route-15.rst`):
the data ways 0 to 3 and 4 to 7 in mirrored column pairs at the west and
east edges, the tag macros and directory register files against the inner
walls, standard cells coloured by unit (grey for the glue logic that
synthesis left unnamed), and the M8 and M9 supply straps. The mesh ports
fill the north band, and the link stage sits in its fence at the centre.

## Status

The bank is **not signed off**. The last full sign-off is that of final-10
(`runs/route-15.rst`): the RTL and flow of 8d0abfb, laid out again from
synthesis (route-15), after the ECO and final stages. Its recorded run
ended `SIGNOFF FAIL` (23 passed; failed: clocks, only on its port skew
row, which had gone stale because port skew now passes; open: routing,
slack, electrical, goals). With that row removed, a second full run on
the same database ended `SIGNOFF OPEN` (24 passed; open: routing, slack,
clocks, electrical, goals), which is the state of this commit. Every miss stands in `signoff/pending`
with its figure and cause, and `runs/signoff.csv` holds the recorded run's
figures. All timing, power and drop figures are estimates (typical-only
SRAM views).

- 8d0abfb: the core registers refuse a BIST start or array access decoded
  in the cycle of BIST's done pulse, in which the sequencer starts the
  closing sweep. Taken there, an array access kept rows 1 and 2 of the
  directory from being swept (all LRU ranks 0), and a second BIST start
  ran March beside the sweep. `test=bist` steps the three writes one core
  cycle at a time across the pulse and reads the first directory rows back
  on the ring (`runs/window-02.rst`). Every stage of the flow is scripted
  and ran again from synthesis; no layout patch or ECO script of an
  earlier layout exists outside the flow.
- Routing: 4 violations after iteration 9 (3,419 s on 14 threads), M4
  spacing at the seams of the way columns, route-07's class.
- Setup: -108.9 ps in func on 4 endpoints and in bist on 5, from way 5's
  read data through its BIST compare to `u_way5.u_compare.test_fail`,
  which placement put in the south band, about 100 um from way 5. The ECO
  stage's bist passes read the bist constraints over func's, so they time
  func again; the flow is unchanged in this pass.
- Hold: -6.2 ps at FF in func, -8.3 ps in bist and shift (497 endpoints at
  FF in shift, mostly mesh inputs), and -1.0 ps at TT in every mode. A new
  removal miss of -1.6 ps in shift at SS, from `ring_rst_n` to the ring
  reset synchronizer, has its own pending row.
- Electrical: 30 slew misses at SS, worst 581 ps at a way multiplexer gate
  (final-09: 136, worst 544 ps). Clocks: clock slew 666 pins over 60 ps at
  TT, worst 183.1 ps at a table entry register (final-09: 1,299 pins,
  493.9 ps). Port skew passes at 53.6 ps against 58.8.
- Passed: lock, size, structure, design, equiv, bench, coverage, mutants
  (survivors 20, 94, 108), gatesim, lvs, rtl, drc, crossings, placement,
  grid, parasitics, corners, power (42.2 mW), macros, ir (VDD 1.56%,
  9.80 mV; VSS 1.48%, 9.35 mV), exceptions, constrained and sdc.
- Own checks: SLVT share 12.17% and the scan shift pass; the starting
  utilization is 53.56%, 0.06 points outside the half point; the clock
  tree check reads skew 135.8 ps and insertion 438.3 ps against 58.8 and
  350.

Earlier passes, each with its record:

- Sixteenth (`runs/route-14.rst`, `runs/window-01.rst`,
  `runs/mutants-04.rst`): 7b7f670 kept the go-live decision apart from the
  acceptance of a BIST start or array access; final-09's sign-off read
  setup -23.4 ps in func and -122.2 ps in bist, port skew 68.0 ps, and
  ended `SIGNOFF OPEN`. The bench then gained the victim-choice and array
  merge checks.
- Fifteenth (`runs/route-13.rst`): a buffer at each scan output, a buffer
  per 16 mask pins on the directory mask selects, and nets renamed where
  they carry an instance's name (30629b3, 4bedaa7); final-08's sign-off
  read setup -54.2 ps in func and bist and clock skew 135.5 ps.
- Fourteenth (`runs/route-12.rst`): the read-data keep-outs blocked in
  global placement; route-12 converged to 5 violations, and final-07's
  sign-off failed rtl, clocks and electrical. CI, which failed on 138b028,
  was mended (cf1ca41, 7a7834c, a055101).
- Thirteenth (`runs/route-10.rst`): d0c74f7 changed the RTL, the
  constraints and the sign-off configuration together and was laid out
  from synthesis; route-10 and route-11 stopped at tag 1's read data (541
  and 121 violations).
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

The table gives the sign-off figures of final-10 unless a row names
another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | signoff: setup WNS -108.9 ps in func on 4 of 26,459 endpoints (TNS -0.157 ns) and in bist on 5 of 26,716 (TNS -0.191 ns), **open** (final-09: -23.4 and -122.2 ps; final-01: -818.0 ps); an estimate | final-10, 8d0abfb |
| hold | 8 ps, SS and FF | signoff: -6.2 ps at FF in func, -8.3 ps at FF in bist and shift, -1.0 ps at TT, removal -1.6 ps in shift at SS, output hold met, **open** (final-09: -5.0, -5.9 and -9.3 ps; final-01: -87.3 ps) | final-10, 8d0abfb |
| lookup rate | a lookup a cycle, scaled by depth/4 | 100 lookups per 100 cycles at depth 3 (133% of goal) | bench `test=workload` in the sign-offs of final-09 (7b7f670) and final-10 (8d0abfb) |
| lines out | a line every two cycles | 50 per 100 cycles (133% of goal) | bench `test=workload` in the sign-offs of final-09 (7b7f670) and final-10 (8d0abfb) |
| lines in | a line every two cycles | 66.7 per 100 cycles (178% of goal) | bench `test=workload` in the sign-offs of final-09 (7b7f670) and final-10 (8d0abfb) |
| read-hit latency | first beat within 6 cycles | 6 cycles | bench `test=workload` in the sign-offs of final-09 (7b7f670) and final-10 (8d0abfb) |
| link crossing | exactly 1 cycle | 1 cycle | bench `test=workload` in the sign-offs of final-09 (7b7f670) and final-10 (8d0abfb) |
| memory fill rate (plan) | 0.5 lines a cycle | 0.35 to 0.42 lines a cycle with misses to ways 0 to 3 in turn (the answers whose first beat falls after request 40's and up to request 189's), 0.31 to 0.37 for random sets of an empty bank and 0.32 to 0.38 in a full bank of clean lines, 32 seeds each; the bench figure is 41.0 per 100 cycles, **open** | `runs/fills-01.rst` on 15daeef; the figure: bench `test=workload` in the sign-offs of final-09 (7b7f670) and final-10 (8d0abfb) |
| size | about 50,000 placed cells (the plan's first estimate, now corrected in `doc/plan.rst`) | 59,243 cells synthesized (signoff `size`), **over** the estimate; 72,643 placed and routed, taps, end caps and macros left out | final-10, 8d0abfb |
| utilization | 53% at the start | 53.56% at floorplan, 57.08% in the final database (`scripts/check_utilization.tcl`), **open** by 0.06 points | final-10, 8d0abfb |
| SLVT share | at most 28% of cells | 12.17% (8,839 of 72,643, `scripts/check_slvt.tcl`) | final-10, 8d0abfb |
| clock tree (plan) | skew 59 ps, insertion 350 ps at SS | `scripts/check_clock_tree.tcl`: register arrivals 302.5 to 438.3 ps (skew 135.8 ps), SRAM clock pins 345.4 to 415.1 ps, **open** (final-09: skew 225.1 ps; final-01: 180.6 ps) | final-10, 8d0abfb |
| power | from the workload's peak window | signoff `power` passes, 42.2 mW with the counted SRAM powers of d0c74f7; an estimate, since the SRAM figures are stated powers and the SRAM views typical only (final-09: 43.9 mW) | final-10, 8d0abfb |
| static IR drop | 2.4% at peak power (3% at 1.25 times) | signoff `ir`: VDD 1.56% (9.80 mV), VSS 1.48% (9.35 mV), both within the limit; estimates (final-09: 1.62% and 1.59%; final-01 had VSS at 3.73%) | final-10, 8d0abfb |
| scan | 16 chains, chain 15 the ring | `scripts/check_scan.sh` shifted all 16 chains (11,721 flops, 845 cycles) on the final netlist | final-10, 8d0abfb |
| macros | 14 | 8 fakeram7_256x256, 2 fakeram7_64x256, 4 fakeregfile_128x64 | |

The bench figures are from the full sign-offs of final-09 (run at commit
33cb0f0) and final-10 (8d0abfb), whose `bench`, `coverage`, `mutants` and
`gatesim` checks passed; their three surviving mutants (20, 94 and 108)
are those of `runs/mutants-02.rst` to `runs/mutants-04.rst`. The SRAM power for the power check is an estimate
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
went live ran in a live bank, `runs/window-01.rst`), and 8d0abfb (no BIST start or array access is
taken in the cycle of BIST's done pulse, from a bench case in which an array write taken there left
two directory rows unswept, `runs/window-02.rst`). At 53% utilization the frozen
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

`make signoff` rebuilds the block from a clean checkout to GDS (1 h 42 min
for final-10, an hour of it in detailed routing on 14 threads), then runs `signoff run` in full and the project's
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
