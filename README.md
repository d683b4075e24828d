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

The picture is drawn by `make picture` from the routed database of run
final-03 (commit 6cb51d0, frozen outline): the data ways 0 to 3 and 4 to 7 in mirrored
column pairs at the west and east edges, the tag macros and directory
register files against the inner walls, standard cells coloured by unit
(grey for the glue logic that synthesis left unnamed), and the M8 and M9
supply straps. The mesh ports fill the north band, and the link stage sits
in its fence at the centre.

## Status

The bank is **not signed off**. The last full sign-off is still that of
final-01 (commit 555d20f, `runs/route-03.rst`): `SIGNOFF FAIL` with 17
checks passed, figures in `runs/signoff.csv`, and every miss in
`signoff/pending` with its figure and cause. Those misses are the work of
the closure now under way.

The ninth pass (`runs/route-07.rst`) routed the frozen outline in detail
for the first time: groute-17, a repeat of groute-16 on commit 6cb51d0,
routed with 5 spacing violations left (route-07, 10,968 s on 14 threads,
45.4 GB at its peak), and sign-off's groups ran on its final stage
(final-03):

- Setup -109.7 ps at SS in func and bist (TNS -2.41 ns in func; bist was
  -460.9 ps on final-02), worst a data way's read data into its March
  compare; hold -11.1 ps at FF in func and -27.3 ps in bist and shift;
  508 slew misses at SS. All timing figures are estimates (typical-only
  SRAM views).
- `equiv` and `gatesim` now pass in full (the scan stitch fix and the reset
  fix, first on a routed netlist), as do placement, grid, size,
  structure, crossings, power (39.5 mW), ir (VDD 1.67%, VSS 1.55%,
  estimates), lvs, parasitics and corners; removal and load limits pass.
- `rtl` fails: 3,593 registers and 310 macro inputs, almost all unmatched
  between the RTL and the netlist rather than proved different, while
  `equiv` proves the netlist equal to the synthesised one. Listed in
  `signoff/pending`; not yet traced.
- The ECO stage now routes in a session of its own. On route-07 its
  repair took the extracted block from -109.7 to -27.0 ps (TNS -0.21 ns)
  and hold to +0.04 ps before routing again; its routing session, run
  beside sign-off's groups, was stopped by the kernel for want of memory
  in iteration 0, so the final stage does not read it yet.
- A tree-stage change that balances the SRAM clock buffers fed beside a
  leaf (tag 0 and directories 0 and 2 had been clocked 25 to 57 ps late)
  took the tree stage from -52.1 to -31.7 ps and global routing from
  -184.6 to -135.0 ps, but after the repair stage it left a hold miss of
  -60.2 ps on one clock leaf and 10 edges of overflow (exp-sram).

The seventh pass (`runs/route-06.rst`) routed
groute-11 (commit a1f5646) in detail for the first time since final-01 and
ran part of sign-off on it (final-02):

- Detailed routing ended with 5 violations after iteration 9 (587 on
  route-05), in 13,801 s on 8 threads. LVS found no short, DRC no
  marker on the windows that its deck samples, and the static drop is
  1.62% on VDD and 1.58% on VSS (estimates).
- Setup WNS reads -147.3 ps and TNS -22.2 ns on the extracted block, hold
  -15.1 ps, in the final stage's report. The ECO stage was not run.
- `signoff equiv` failed from the tree stage on, because the scan stitch
  moved a repair buffer's input. f9b436c's fix passes equiv on the tree
  stage's database (eqfix-01) but has not been through a whole chain.
- The data path's writes now land a cycle after their grant from a
  register beside each macro group (0734c34, f24f875, 4e38ccb), which takes
  the write grant off the macro pins and lifts the workload's fill rate to
  0.412 lines a cycle. Physically it is not yet a gain: the registers' short
  paths to the macro data pins need hold buffers, and its chain read
  -202.2 ps after the repair stage (groute-14), against -66.0 ps for
  a1f5646.
- The repair stage at global routing ran its first round on wire-load
  models for the nets it changed. With the router's estimates made first
  (1135fe2), the same chain ends at -108.8 ps, TNS -0.18 ns and hold
  -17.4 ps (exp-r4), against -202.2 ps, -1.77 ns and -129.2 ps.
- The floorplan built each netlist's own outline, so final-02's die is
  67,103 um2 against the frozen 66,772 to 66,773. 7bc6a8b builds the frozen
  outline, in which the current netlist starts at 53.94% utilization.

The eighth pass (`runs/cts-04.rst`) built the frozen outline again from
synthesis on a new machine and changed the tree stage: a clock hub in each
data channel (the even ways' SRAM clocks had detoured round the outer
column), a tree for the ring clock balanced with the core clock's branches
(shift hold buffers 601 to 290), and setup repair in bist after the tree
(bist -442.9 to -29.2 ps at the tree stage). Its chain reads -63.4 ps, TNS
-0.52 ns and hold -15.3 ps after the repair stage at global routing, with
no overflow (groute-16); that is outside the 35 ps at which detailed
routing is to start, and nothing of this pass was routed in detail.

Earlier passes:

- RTL: the reset fault behind the gate-level bench is mended (mesh valid
  and credit outputs and `ring_out_valid` clear asynchronously), a false
  tag parity error found from random starts is mended, and the BIST
  compares beside each macro. The fifth pass registered the way
  multiplexer's selects and the table's free flags a cycle ahead
  (`runs/groute-06.rst`). The sixth pass (`runs/groute-08.rst`) took the
  table's send decision off the data path's engine (1c82bef: placement
  setup WNS from -140.3 to -11.3 ps, place-16 against place-17) and
  selects the table's chosen entry one-hot (a1f5646).
- Flow: pins in bit order, buffered scan inputs, measured wire figures
  (`runs/parasitics-01.rst`), a hand-placed clock trunk with balanced
  branches (`runs/cts-03.rst`), timing-driven global placement, a grid
  that passes the drop limit on both rails on a rebuilt final-01
  (`runs/ir-01.rst`, an estimate), and a repair stage on global-route
  parasitics in two rounds (`flow/groute_repair.tcl`). On 76cf9fa that
  stage took setup WNS from -189.0 to -180.0 ps but left 69 edges of
  overflow (groute-08 and groute-09); on a1f5646 it took -271.1 to
  -66.0 ps with none (groute-10 and groute-11).
- The clock tree misses its budgets: on groute-10's routes the registers
  are clocked between 319.5 and 430.3 ps (skew 110.8 ps against 58.8) and
  the SRAMs up to 419.8 ps (insertion against 350).
- The ECO stage repairs a routed block on its extracted parasitics
  (route-05: WNS -818 to -141 ps, hold to +5 ps) but its incremental
  routing of 7,323 changed nets did not finish (`runs/eco-01.rst`), so the
  final stage does not read it yet.
- The BIST review's two findings are settled: a word written through
  `ARRAY_DATA` to the absent macros 14 and 15 reads back 0, as the
  interface now says (ea9f89f), and test=bist plants stuck bits through
  the SRAM models (ed5f31e), which catches a swap of two macros' fail
  bits (`doc/design_review.rst`).

The best block is final-02 (commit a1f5646): routed, with the figures
above. Sign-off's groups on it ran side by side in `runs/route-06.rst`;
every figure of `signoff/pending` that neither names final-02 nor a later
run still comes from final-01.

The table gives the sign-off figures of final-01 unless a row names a
later run.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup WNS -818.0 ps, TNS -437.9 ns at SS on extracted parasitics (signoff: 2,830 of 24,906 endpoints in `func`), **open**; on a1f5646 placement closes (0.0 ps) and global routing reads -271.1 ps, TNS -9.1 ns, on its estimate; -66.0 ps, TNS -2.07 ns after the repair stage (groute-11); routed and extracted, -147.3 ps, TNS -22.2 ns in the final stage's report (final-02); in the frozen outline, signoff on final-03: -109.7 ps on 161 of 26,173 endpoints, TNS -2.41 ns (estimate) | final-01, 555d20f; place-18, groute-10, groute-11, final-02, a1f5646; final-03, 6cb51d0 |
| hold | 8 ps, SS and FF | -105.3 ps in the final stage's report; signoff: -87.3 ps at SS, -62.5 ps at FF in `func`, **open**; -47.6 ps on global-route parasitics in groute-10 before its repair, -20.0 ps after it (groute-11), -15.1 ps routed in the final stage's report (final-02); signoff on final-03: -11.1 ps at FF in func, -27.3 ps at FF in bist and shift | final-01, 555d20f; groute-10, groute-11, final-02, a1f5646; final-03, 6cb51d0 |
| lookup rate | a lookup a cycle, scaled by depth/4 | 100 lookups per 100 cycles at depth 3 (133% of goal) | bench `test=workload`, 555d20f; the same in CI on 0274ca9 |
| lines out | a line every two cycles | 50 per 100 cycles (133% of goal) | bench `test=workload`, 555d20f; the same in CI on 0274ca9 |
| lines in | a line every two cycles | 66 per 100 cycles (176% of goal) | bench `test=workload`, 555d20f; the same in CI on 0274ca9 |
| read-hit latency | first beat within 6 cycles | 6 cycles | bench `test=workload`, 555d20f; the same in CI on 0274ca9 |
| link crossing | exactly 1 cycle | 1 cycle | bench `test=workload`, 555d20f; the same in CI on 0274ca9 |
| memory fill rate (plan) | 0.5 lines a cycle | 0.412 lines a cycle, **open** (0.33 up to 0274ca9) | bench `test=workload` on 4e38ccb |
| size | about 50,000 placed cells (the plan's first estimate, now corrected in `doc/plan.rst`) | 56,045 cells synthesized from a1f5646 (57,422 from 6a0555f), **over** the estimate | synthesis of a1f5646, the chain of place-18 (`runs/groute-08.rst`) |
| utilization | 53% at the start | 52.96% at floorplan, 56.6% in the final database (`scripts/check_utilization.tcl`) | final-01, 555d20f |
| SLVT share | at most 28% of cells | 13.5% (10,138 of 75,181, `scripts/check_slvt.tcl`) | final-01, 555d20f |
| clock tree (plan) | skew 59 ps, insertion 350 ps at SS | register arrivals 454.9 to 635.5 ps (skew 180.6 ps), SRAM clock pins up to 606.6 ps, on extracted parasitics (`scripts/check_clock_tree.tcl`), **open**; on groute-10's global-route estimate, registers 319.5 to 430.3 ps (skew 110.8 ps) and SRAMs up to 419.8 ps | final-01, 555d20f; groute-10, a1f5646 |
| power | from the workload's peak window | signoff `power` passes on final-01, final-02 and final-03 (39.5 mW on final-03); an estimate, since the SRAM figures are the plan's and the SRAM views typical only | final-01, 555d20f; final-02, a1f5646; final-03, 6cb51d0 |
| static IR drop | 2.4% at peak power (3% at 1.25 times) | signoff `ir` on final-02: VDD 1.62% (10.2 mV), VSS 1.58% (10.0 mV), both within the limit; final-01 had VSS at 3.73%; final-03: VDD 1.67%, VSS 1.55%. Estimates on the plan's SRAM power | final-02, a1f5646; final-01, 555d20f; final-03, 6cb51d0 |
| scan | 16 chains, chain 15 the ring | `scripts/check_scan.sh` shifted all 16 chains (10,949 flops, 793 cycles) on the final netlist | final-01, 555d20f |
| macros | 14 | 8 fakeram7_256x256, 2 fakeram7_64x256, 4 fakeregfile_128x64 | |

The bench figures are from the full run on commit 555d20f, whose `bench`,
`coverage` and `mutants` checks passed. On commit 0274ca9, CI's run of
`signoff run --only lock,design,bench,coverage,mutants` on a clean clone
passed again (17 of 17 bench items, 98.4% of lines and 97.6% of branches,
29 of 30 and 18 of 20 mutants caught). The three survivors and why no input
reaches them are in `runs/mutants-02.rst`, with the test that caught the
replica-bit survivor of a1f5646. On commit c161cb1 the same step passed on a
clean clone with the new data path (98.4% of lines, 97.6% of branches, 29 of
30 and 17 of 20 mutants caught); its four survivors are in
`runs/mutants-03.rst`. The gate-level bench of final-01 failed on
the reset fault now mended; it has not run on a new netlist. The SRAM power
for the power check is an estimate from the stated figures and the bench's
access rates (`doc/plan.rst`, Power grid). A clean clone of commit 0274ca9, the last
commit that changed code, ran `.ci/run` with an empty HOME and passed all
nine steps in 51 minutes (a1f5646's passed in 79 minutes on a loaded
machine).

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
decision, from place-16's and groute-09's paths). At 53% utilization the frozen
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

`make signoff` rebuilds the block from a clean checkout to GDS (about three
hours on eight threads), then runs `signoff run` in full and the project's
own checks with their proof cases (`scripts/signoff.sh`). An own check that
fails counts as open when `signoff/pending` lists its name.

| command | result |
|---|---|
| `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `final`, `gds` | one stage each, from `build/` databases (`build/` is a link to a cache folder and is not committed); a stage whose inputs keep their contents keeps its database, whatever the files' dates (`scripts/restamp.sh`); `global-route` routes, repairs on the routes' parasitics in two rounds and routes again (`flow/groute_repair.tcl`) |
| `make eco` | timing repair on the extracted routed block with the changed nets routed again (`flow/eco.tcl`), not yet read by the final stage, since its incremental routing has not yet finished on a routed block (`runs/eco-01.rst`) |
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
