Ninth pass: the frozen outline routed in detail, and the SRAM branches of the tree
==================================================================================

All figures are the stages' own reports at SS with propagated clocks (hold
with SS and FF loaded) on the netlist of 96617b0 in the frozen outline
(305.316 x 218.700 um die), unless a line says otherwise. Every timing
figure rests on the typical-only SRAM views, so it is an estimate.

The chain again on a new machine (place-22, cts-13, groute-17)
--------------------------------------------------------------

The machine of the eighth pass was replaced, so this pass ran the committed
flow (6cb51d0) from synthesis: ``make global-route THREADS=8``. Synthesis
took 192 s, the grid 142 s, global placement 976 s, placement 99 s, the tree
stages 262, 378, 143 and 102 s, global routing 891 s and the repair stage
2,155 s. Every figure equals that of the eighth pass's chain (place-21,
cts-12, groute-16), whose tree stages ran at 7 threads rather than 8: tree
stage func -52.1 ps (TNS -0.51 ns), bist -29.2 ps, 290 hold buffers in
shift, global route -184.6 ps and TNS -1.94 ns, and after the repair stage
-63.4 ps, TNS -0.52 ns, hold -15.3 ps, no overflow and 37,511 um2 of
design area.

The worst setup path after the repair stage is a data way's read data into
its March compare, as on final-02: ``u_datapath.u_way3.u_ram/rd_out[26]``
(239.8 ps from the clock) through the compare's AND tree of seven levels and
five wire buffers to ``u_way3.u_compare.test_fail`` (-63.4 ps). The next are
a table entry into the ``snp`` egress flit (``u_table.entry_q[463]`` to
``out_flit[280]``, -37.0 ps) and three at -31.8 to -27.3 ps.

The SRAM branches of the tree (exp-sram)
----------------------------------------

The tree stage's worst func path in the eighth pass was tag 0's read data
into P2's action register, with tag 0 clocked 78 ps after the capture. On
cts-13's tree database the SRAM clock pins read, on the placement estimate:

==================  =========================================  ===========
SRAM                its clock buffer is fed                    clock pin
==================  =========================================  ===========
directory 0         beside a leaf of the centre region         446.0 ps
directory 2         beside a leaf of the centre region         441.7 ps
tag 0               beside a leaf of the north-west region     413.4 ps
tag 1               beside a leaf of the north-east region     391.5 ps
the other ten       from the nearest hub, balanced             382 to 402 ps
==================  =========================================  ===========

against a balance target of 388.7 ps. The four buffers fed beside a leaf
were taken out of the balancing, and the delay buffers that the balancing
puts ahead of a region's driver delay its leaves' input nets as well, so
those SRAMs came out late. In the trial, each of them is balanced after the
register branches: while its pin is more than 8 ps after the target, its
buffer is fed one level up the region's tree, and if it is then early,
delay buffers go ahead of it as for the other branches. A first attempt
balanced them in the same rounds as the register branches; since the
region's delay buffers came after, it made them later still, and it was
stopped after the tree stage. The second attempt fed directories 0 and 2 and
tag 0 from the root nets of their regions (425.8, 435.4 and 413.9 ps to
384.5, 395.2 and 371.4 ps, then one delay buffer for tag 0), and after
legalization the four read 392.0 to 396.1 ps.

The trial ran from place-22's placement at 7 threads beside the committed
chain at 8:

=======================================  ==========  ==========
figure                                   groute-17   exp-sram
=======================================  ==========  ==========
tree stage setup WNS, func (ps)          -52.1       -31.7
tree stage setup TNS, func (ns)          -0.51       -0.18
bist stage setup WNS (ps)                -29.2       -8.9
hold buffers: tree, bist, shift          1,374, 133, 1,434, 189,
                                         290         295
global route, setup WNS (ps)             -184.6      -135.0
global route, setup TNS (ns)             -1.94       -0.75
after the repair stage, WNS (ps)         -63.4       -53.9
after the repair stage, TNS (ns)         -0.52       -0.18
after the repair stage, hold WNS (ps)    -15.3       -60.2
overflow after repair (edges)            0           10
design area (um2)                        37,511      37,509
=======================================  ==========  ==========

The trial's gain holds through setup repair, but its hold figure is one
clock leaf: in table entry 3's tree a wire buffer that the tree builder's
clock net repair put in (``wire26254``) drives ``u_table.entry_q[576]``
over a wire of 109.6 ps at FF on the global-route estimate, so that scan
hop from entry 6 reads -60.2 ps. The routes of that net were not read
further in this pass. Since the trial left 10 edges of overflow and a
hold miss four times groute-17's, the detailed routing below took
groute-17, the committed flow's database. The change itself is committed
after this record, since it mends the tree stage's worst path at its cause;
the next chain takes it, and its clock leaf and overflow are read there.

Detailed routing of groute-17 (route-07)
----------------------------------------

The detailed routing stage ran on groute-17 with its default of 14 threads
and the machine otherwise idle but for one single-thread timing session. It
took 10,968 s in all (2 h 58 min in the router), and the router's peak was
45.4 GB of the machine's 47 GB: at iteration 1 only 3 to 4 GB stayed free,
so the stage cannot share the machine with another run of any size. The
violations after each iteration were:

=========  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==
iteration  0       1      2      3    4   5   6   7   8   9
=========  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==
count      29,633  5,723  4,243  264  45  35  23  18  18  5
minutes    34      48     27     21   9   11  7   7   0   14
=========  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==

The 5 left after iteration 9 are spacing violations, one on M2 and four on
M4, as on route-06. The block has 1,699,406 um of wire (M2 225,020, M3
385,340, M4 291,273, M5 292,728, M6 367,977, M7 137,066) and 1,044,631
vias; ``check_antennas`` found no violation, and 879,053 filler cells were
placed.

The final stage (final-03) and sign-off's groups on it
------------------------------------------------------

The final stage read route-07 (the ECO stage is not in the chain; see
below) and took 251 s on 8 threads. On its extracted parasitics it reports
setup WNS -109.7 ps and TNS -2.41 ns at SS, hold -11.1 ps, and 37,511 um2 of
design area (57%). The worst path is data way 3's read data into its March
compare, as at global routing: ``rd_out[26]`` drives 59.3 fF over five
sinks, and the first AND4 of the compare's tree reads 309.6 ps from it.
The next are P1's request register into the ``snp`` egress flit
(``u_pipeline.p1_q[91]`` to ``out_flit[280]``, -50.5 ps) and E1 into
two ``rsp`` egress flit bits (-43.4 and -42.6 ps).

Sign-off's groups ran on final-03 side by side from this checkout, each
with its own output folder (``signoff run signoff/komarom_bank.toml --only
GROUPS --out build/so/X -j N``), beside the ECO run below:

==============================================  ===========================================
group                                           result on final-03
==============================================  ===========================================
placement, grid, macros                         pass
size, structure, crossings                      pass
equiv                                           passes in full; fails only on the stale
                                                pending row of final-02's 35 registers,
                                                now removed (the scan stitch fix of
                                                f9b436c, first routed here)
rtl                                             fails: 3,593 of 11,618 registers and 310
                                                of 3,250 macro inputs, nearly all of them
                                                unmatched rather than proved different
                                                (``signoff/pending``); not run on final-02
gatesim                                         passes in full (24 items, both netlists,
                                                random and all-ones starts); fails only
                                                on the stale pending row of final-01's
                                                reset fault, now removed
power                                           pass, 39.5 mW (estimate)
ir                                              pass: VDD 1.67% (10.5 mV), VSS 1.55%
                                                (9.8 mV) against 2.4% (estimates)
lvs                                             pass
parasitics, corners                             pass
slack                                           func SS -109.7 ps on 161 of 26,173
                                                endpoints (TNS -2.41 ns); bist SS
                                                -109.7 ps on 151 (-2.21 ns; -460.9 ps on
                                                final-02); hold at FF -11.1 ps in func
                                                (27 endpoints), -27.3 ps in bist and
                                                shift (``u_bist.row_q[1]`` to tag 0's
                                                ``addr_in[1]``; 33 and 136 endpoints),
                                                -14.7 ps at TT on 2; output hold -4.0 ps
                                                at FF in shift on 2 outputs; removal now
                                                passes (pending row removed)
electrical                                      508 slew misses at SS (627 on final-02),
                                                worst ``_53340_/B`` at 672.4 ps; 287 at TT
                                                and 265 at FF; no load miss any more
                                                (pending row removed)
==============================================  ===========================================

The ECO stage on route-07 (eco-02)
----------------------------------

The earlier session's ECO attempt on final-02 was stopped by the kernel at
46 GB in the router's iteration 0, in the same session as the extraction and
the repairs. The stage is now two sessions: ``flow/eco.tcl`` repairs on the
extracted parasitics, legalizes the new and changed cells with the rest
locked, destroys the wires of every net on them, routes those globally and
writes ``eco_groute.odb``; ``flow/eco_route.tcl`` then runs the detailed
router alone and places filler. Setup repair now uses the WNS phase with a
bound on an endpoint's passes, as in the repair stage after global routing,
and hold repair the constraints' 8 ps with no further margin and with the HB
delay cells, as in the stages before (it had a margin of 5 ps and no HB
cells). The stage ran on a copy of route-07 at 6 threads, beside the
sign-off groups above:

=====================================  ==============================
step                                   result
=====================================  ==============================
start, extracted (both corners)        -109.7 ps, TNS -2.41 ns, hold
                                       -11.1 ps, as in final-03
repair_design                          211 slew misses; 116 buffers
                                       in 207 nets, 29 resized
setup repair (39 s)                    -109.7 to -27.0 ps, TNS to
                                       -0.21 ns, 15 endpoints left;
                                       315 cells resized (311 of them
                                       Vt swaps), 3 pin swaps
hold repair                            60 endpoints, 57 hold buffers,
                                       hold +0.04 ps
nets routed again                      1,284
repair session                         462 s
=====================================  ==============================

These figures are on the extracted parasitics with wire-load models for the
nets that repair changed (EST-0027), so they are optimistic until the block
is routed again. The router's session then read the block (77,169 nets) and
started iteration 0 over the whole die: it reported 10% after 5 minutes at
18 GB, and about 6 minutes later the kernel stopped it for want of memory at
22.7 GB, while sign-off's groups on final-03 held the rest of the machine.
So eco-02 has no routed result, and the final stage still reads route-07.
The router's iteration 0 visits the whole die even when 1,284 of 77,169
nets lost their wires, and it grows as route-07's did, so the routing
session needs the machine alone, as detailed routing does.

The project's own target checks ran on final-03 by their scripts (with the
Makefile's settings given by hand, not through make, since the tree stage
commit after this record makes make rebuild the chain):
``scripts/check_slvt.tcl`` passes with 7,461 of 72,649 cells SLVT (10.27%);
``scripts/check_utilization.tcl`` fails as listed, 53.89% at floorplan
against 53% within half a point (57.14% in the final database);
``scripts/check_clock_tree.tcl`` fails on final-03's SPEF because two clock
nets, the first ``clknet_1_0__leaf_clknet_region_north_east``, have a name
in the SPEF's map but no parasitics of their own, as it failed on
groute-08's SPEF. signoff's ``parasitics`` check passes on the same block;
why the two nets carry no parasitics was not traced.

Not run or open
---------------

- Sign-off's groups ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
  ``routing``, ``goals`` and ``drc`` were still running on
  final-03 when this pass ended, and have no result on it; ``lock``,
  ``design``, ``bench``, ``coverage`` and ``mutants`` were not run on it
  (CI runs them on each commit). No full ``make signoff`` ran, so there is
  no verdict for final-03 and ``runs/signoff.csv`` is unchanged.
- The ECO's routing (above), and with it any final stage after the ECO.
- The cause of the ``rtl`` check's unmatched registers.
- The clock leaf and the overflow of exp-sram.
- The two clock nets without parasitics that stop the clock tree check.
