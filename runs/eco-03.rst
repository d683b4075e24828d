Tenth pass: an ECO on the routed block, by threshold swaps
==========================================================

All figures are at SS for setup and FF for hold, with propagated clocks, on
route-07 (the detailed route of groute-17, commit 6cb51d0, frozen outline),
unless a line says otherwise. Every timing figure rests on the typical-only
SRAM views, so it is an estimate. The machine and its databases survived
from the ninth pass, so no stage before the ECO ran again: the tree-stage
change of 06843d7 (exp-sram) was reverted first, which makes the committed
chain the one that built route-07, and every stage stamp up to route-07
checked as current.

The ECO's router on the routed block
------------------------------------

The ECO of 9e8b0ce repairs the extracted block with buffers and resizing,
destroys the wires of every net on a changed cell and routes those nets
again. On the ninth pass its router was stopped by the kernel beside
sign-off's groups. This time it ran alone, at 8 threads, after two
additions to the repair session: the two region clock buffers that drive
nothing (below) were removed, and the BIST mode was repaired as well, by
reading its constraints over func's (they differ only in the held BIST
select).

=====================================  ======================================
step                                   result
=====================================  ======================================
start, extracted                       -109.7 ps, TNS -2.41 ns, hold -11.1 ps
repair_design                          211 slew misses; 116 buffers, 29 resized
func setup repair                      -109.7 to -27.0 ps (315 resized, 311 of
                                       them threshold swaps, 3 pin swaps)
func hold repair                       60 endpoints, 57 buffers, +0.04 ps
bist, read over func                   setup -49.1 ps, hold -27.3 ps
bist setup and hold repair             setup +0.57 ps (42 resized), hold
                                       +0.04 ps (9 buffers)
legalization                           567 cells, at most 32.3 um
nets routed again                      1,395
repair session                         637 s
=====================================  ======================================

Shift could not be repaired in the same session: its constraints read over
func's stop at ``link_east_in_flit[0] already has an input delay with a
reference pin, which OpenSTA can't replace or unset``.

The router then read the block with every wire of route-07 and started
iteration 0 over the whole die, as the detailed route does:

==============  ======================  ===================
progress        ECO router, 8 threads   route-07, 14 threads
==============  ======================  ===================
10%             18.6 GB at 3:25         13.0 GB at 1:54
20%             40.0 GB at 11:52        25.3 GB at 4:32
peak            44.9 GB, 1 GB free      45.4 GB (iteration 1)
==============  ======================  ===================

With the ECO's router past the first stage's peak at a fifth of its first
iteration, and the machine down to 1 GB, we stopped it. On this block and
machine an ECO that moves or adds a cell cannot be routed; the
alternative in the ECO notes of ``signoff help closing``, routing the changed nets in a scratch design in which every
other net is special, has not been tried. So the ECO stage (abe4ddd) now
changes only what needs no routing.

Threshold swaps (eco-03, final-04)
----------------------------------

ASAP7's LVT, RVT and SLVT cells share footprint and pin shapes, so a swap
between them leaves every wire valid. The stage runs setup repair with the
``vt_swap`` move alone, in the bounded WNS phase, first in func and then in
bist (read over func), on route-07's extracted parasitics. The resizer has
the global router follow each swap: without the router's grid the first
swap crashed (``grt::GlobalRouter::addDirtyNet`` under
``odb::dbInst::swapMaster``), and with it, started by
``global_route -start_incremental``, every swapped cell's nets lost their
wires. A first full run found this only at the final stage: 1,062 nets of
two or more pins had no wire, and its figures (setup -2.3 ps, hold
-40.6 ps) were those of missing parasitics. So the repair session now only
writes its swaps (``eco_swaps.txt``), and a second session
(``flow/eco_apply.tcl``) makes them on route-07 with ``swapMaster`` and
stops if any net loses its wire. A pass that slowed cells on hold paths by
swaps the other way ran only on that broken database and was dropped.

================================  ==========  ==========
figure                            final-03    final-04
================================  ==========  ==========
cells swapped                     --          404
setup WNS, SS (ps)                -109.7      -40.0
setup TNS, SS (ns)                -2.41       -0.68
hold WNS, FF (ps)                 -11.1       -11.1
design area (um2)                 37,511      37,511
================================  ==========  ==========

The repair session's own estimate was -27.0 ps after func and -4.2 ps after
bist: the resizer re-estimates the nets of a swapped cell, so its figures are
optimistic against extraction. The stage took 361 s and the swaps 8 s; the
final stage 223 s.

The worst setup path of final-04 is E1 into the ``rsp`` egress flit
(``u_datapath.e1_q[64]`` to ``g_network[2].u_egress.out_flit[38]``,
-40.0 ps): a buffer driving 33 sinks and 53.9 fF, then 190.2 ps into one
OA211 over a long wire, with the capture clocked 61.8 ps before the launch.
The next four are the same start into other bits of that flit and its tail
(-38.5 to -30.1 ps). Only a buffer can mend that wire, so it waits for an
ECO that can route.

Two clock buffers that drive nothing
------------------------------------

The clock tree check (``scripts/check_clock_tree.tcl``) failed on final-03
because two clock nets have no parasitics. They have no sinks:
``clkbuf_1_0__f_clknet_region_north_east`` and
``clkbuf_1_0__f_clknet_region_north_west`` (BUFx16f) are level-one buffers
of two regions' register trees whose sinks the tree stage later moved to
other buffers, so their output nets hold the driver alone and extraction
writes nothing for them. The check is right to fail: each is a 16x clock
buffer on a region's root net that clocks nothing. The buffer ECO above
removed them; the swap ECO cannot, since the wire that fed each would stay
as a stub. The fix belongs in the tree stage, which now removes a clock
buffer left without sinks (groute-18 below).

The clock leaf of exp-sram
--------------------------

The hold miss of -60.2 ps in exp-sram was read on its global-route database.
Table entry 3's leaf ``clkbuf_3_7_0`` feeds one wire buffer, ``wire26254``
at (204.1, 131.0) um, which drives 12 registers of entry 3 at 229 to 247 um
and 185 to 191 um, about 90 um away, with 42.2 fF and a slew of 329.5 ps at
FF on that route. route-07 has the same buffer in the same place, so the
leaf's buffer and its wire buffer stand far from their registers in both
trees, and only exp-sram's routing of that net made it a hold miss. The
next chain should place each leaf's buffers at its sinks before the tree is
routed.

The rtl check's unmatched registers
-----------------------------------

The ``rtl`` check failed on final-03 with 3,593 registers and 310 macro
inputs unmatched. Traced on the synthesised netlist of the current RTL with
Yosys, the cause is our synthesis, not the check:

- ``opt_merge`` joins registers with the same inputs under one name (29 of
  them: E1's set and line bits, the job queue's ``set`` field, three
  networks' egress header bits, one P2 action bit). None has a reset, so the
  merge holds only after the first load and can't be proved from free start
  states.
- The FSM pass recodes ``u_bist.state_q`` to one-hot and leaves the old
  state as anonymous flops (``_97293_`` to ``_97295_``), and the memory pass
  copies the counters' address flops into a read port (``_97296_`` to
  ``_97298_``).
- ``operation_q``'s ``is_home`` and ``source`` fields are loaded with
  constants and have no reset, so synthesis ties them off.

Nearly all of the 3,592 unmatched registers read one of these, directly or
through the macros. A synthesis with ``-nofsm -nordff``, a ``keep`` on every
flop before mapping, and the constant fields taken past the register in the
RTL passed every register and macro item of the check on its synthesised
netlist (``rtl`` then fails only on its two pending rows, which it says to
remove). That run also kept 118 flops that nothing reads and added about
70 um2. The bench passes on that RTL (``design`` and ``bench``, 17 of 17).
None of this is in final-04: it changes synthesis, so it went into the chain
below.

The next chain through global routing (groute-18)
-------------------------------------------------

The fixes above that need a new chain ran from synthesis to the repair stage
at global routing in a build of their own at 6 threads, beside sign-off:
the synthesis settings and RTL edit for ``rtl``, the removal of tree buffers
that clock nothing (it removed the two region buffers of final-03 and, with
them, their regions' now empty root buffers), and slew and load margins of
20% for ``repair_design`` in the repair stage.

=======================================  ==========  ==========
figure                                   groute-17   groute-18
=======================================  ==========  ==========
synthesised cells                        58,997      58,729
utilization at floorplan                 53.89%      53.95%
tree stage setup WNS, func (ps)          -52.1       -15.5
bist stage setup WNS (ps)                -29.2       -6.7
global route, setup WNS (ps)             -184.6      -283.7
after the repair stage, WNS (ps)         -63.4       -35.2
after the repair stage, TNS (ns)         -0.52       -0.13
after the repair stage, hold WNS (ps)    -15.3       -18.4
overflow after repair (edges)            0           0
design area (um2)                        37,511      37,687
=======================================  ==========  ==========

groute-18 is within 3% of the period, where detailed routing may start, but
it still has slew misses on the global-route estimate after the repair stage
(worst 555 ps at ``_56276_/B``). Among them are scan enable pins of the table
(370 ps): the stage repairs slew in func, where case analysis holds the scan
enable, so those nets are never repaired there. Its stages took 251 s
(synthesis), 1,113 s (global placement), 1,068 s (tree stages), 1,042 s
(global routing) and 2,561 s (repair) beside sign-off. It was not routed in
detail in this pass.

Sign-off of final-04
--------------------

``RECORD=1 make signoff`` ran on final-04 alone on the machine but for the
chain above (15 jobs, 2 h 31 min), the first full sign-off since final-01 and
the first in the frozen outline. Its verdict::

    SIGNOFF FAIL komarom_bank (not signed off): 22 passed; failed: clocks, goals;
    open: rtl, routing, slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``clocks`` and ``goals`` fail only on two pending rows that no longer hold:
the port skew now passes, and so does the die area (66,773 um2, in the frozen
outline). Both rows are removed after this run. What stays open:

==============  ===========================================================
check           final-04
==============  ===========================================================
slack           setup -40.0 ps at SS in func and bist (45 endpoints); hold
                -11.1 ps at FF in func, -27.3 ps in bist and shift, output
                hold -4.0 ps in shift
electrical      508 slew misses at SS in every mode, worst 672 ps
clocks          632 of 11,589 clock pins over 60 ps at TT, worst 201.5 ps
                at ``u_table.entry_q[230]/CLK``
routing         route-07's 5 spacing violations (one M2 at tag 1, four M4
                at the way macros' read data pins)
rtl             unmatched registers, as on final-03
goals           memory fills 41.2 per 100 cycles against 50
==============  ===========================================================

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, power (39.6 mW), ir (VDD
1.68%, VSS 1.55%), drc, lvs, corners, parasitics, sdc, constrained and
exceptions. Power and drop are estimates on the plan's SRAM figures. Of the
project's own checks, reset_x, scan_shift, slvt_share and the three bad-input
cases pass; utilization and clock_tree are open as listed.

Not run or open
---------------

- Hold: the ECO leaves it as route-07 had it (-11.1 ps in func at FF; -27.3
  ps in bist and shift on final-03), since only buffers can mend it.
- Slew: 508 misses at SS on final-03; swaps do not mend them.
- Routing: route-07's five spacing violations stay.
- The buffer ECO's routing, above; the scratch-design routing of changed nets
  has not been tried.
- groute-18 was not routed in detail, so the synthesis and tree fixes have
  no routed or signed-off result yet; leaf buffers far from their
  registers are not yet moved.
