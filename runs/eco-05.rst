Twelfth pass: final-05 at sign-off, the ECO router's memory, and tag 1's read pins
===================================================================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says otherwise. They rest on the typical-only SRAM views, so they are
estimates.

final-05 in sign-off's timing groups
------------------------------------

final-05 (route-07 with final-04's setup swaps and the swap stages of
eco-04, runs/eco-04.rst) was read by ``signoff run --only
slack,electrical,clocks`` with its own ``--out``, on 6 cores beside the
placement runs below. This is no sign-off run (only three groups ran, and
the other checks of final-04 were not repeated). It confirms the swap
stage's own figures to the picosecond:

==========================  ===================  =====================
item                        final-04 (sign-off)  final-05 (three groups)
==========================  ===================  =====================
setup, func and bist SS     -40.0 ps, 45 paths   -23.2 ps, 7 paths
setup TNS                   -679 ps              -84 ps
hold, func FF               -11.1 ps, 27 paths   -11.1 ps, 26 paths
hold, bist FF               -27.3 ps, 33 paths   -19.0 ps, 29 paths
hold, shift FF              -27.3 ps, 136 paths  -19.0 ps, 57 paths
output hold, shift FF       -4.0 ps              -4.0 ps
slew misses, SS             508                  385
clock slew misses, TT       632                  632
==========================  ===================  =====================

The worst setup path is now tag 0's read data into the pipeline
(``u_pipeline.u_tag0.u_ram/rd_out[23]`` to ``p2_action_q[16]``), and the
worst slew pins ``_54585_/B`` and ``_53397_/B`` read 632 ps. The groups
took 1,519 s (slack, electrical) and 6,604 s (clocks) beside other runs.
Clocks are untouched by swaps, as expected.

The ECO router under jemalloc
-----------------------------

The ECO router's growth (runs/eco-03.rst) might have been the C library's
per-thread arenas holding freed memory rather than data. eco-03's
incremental global route was routed again on 8 threads with jemalloc
preloaded (``LD_PRELOAD=libjemalloc.so.2``, decay at 1 s), and stopped by
a watcher at 30 GB:

=========  ===========================  ==========================
time       eco-03, glibc (8 threads)    jemalloc (8 threads)
=========  ===========================  ==========================
3:25       18.6 GB (10%)
6:00                                    12 GB
8:30                                    24 GB
11:00      40.0 GB at 11:52 (20%)       31 GB (past 10%), stopped
=========  ===========================  ==========================

The growth is the router's data, not the allocator's: the allocator does
not make the ECO routable.

Tag 1's read-data pins
----------------------

route-08's violations (runs/eco-04.rst) lie where the tag macro's read
data leaves it. The 256 ``rd_out`` pins of a ``fakeram7_64x256`` fill
every M4 track of the pin edge from 0.05 to 12.3 um above the macro's
bottom, so the whole bus leaves on M4 and must turn to M3 or M5 within a
few microns. On groute-18 the table's 16 clock gates stand under tag 1
(x 198 to 204 um, y 129 to 132 um), the roots of their 16 trees
(``clkbuf_0_u_table.g_entry[*].entry_clk``, BUFx16f) stand at x 179 to
182.5 um, y 130 to 135 um, and the first level of each tree stands on the
same pin edge higher up (x 179 um, y 165 to 169 um). The table's entry
registers span x 133 to 279 um (10th to 90th percentile), on both sides of
the tag and directory column, so the tree builder's buffers land on the
nearest free sites to their sinks' centres, which is that column's edge.
Most of the route's shorts are between these clock nets and the read-data
bits.

We kept cells out of the band in front of the read-data pins of both tag
macros, 10 um deep from the pin edge and 1 um beyond the pins above and
below, and judged it at global route:

=========================================  ==========================================
run                                        result
=========================================  ==========================================
groute-18 (b6774d4, no keep-out)           0 overflow; -35.2 ps, TNS -0.13 ns,
                                           hold -18.4 ps after the repair stage
groute-19: placement blockage at the       DPL-0033 (135 cells off the rows); with the
macro stage, then rows cut there           rows cut instead: 189 overflow at the first
                                           global route (x 240 to 250 um, y 80 to
                                           100 um), -586.6 ps, TNS -23.3 ns; stopped
                                           in the repair stage at -318 ps
groute-20: rows cut after global           0 overflow and -296.5 ps at the first global
placement (``flow/place.tcl``), 140 taps   route (groute-18: -283.7 ps); after the
and end caps in the band removed           repair stage 13 overflow, -175.4 ps,
                                           TNS -2.05 ns, hold -14.7 ps
=========================================  ==========================================

groute-19's cut before global placement moved the whole placement: the
link flits from the east edge (``input*`` buffers at x 252 to 268 um) to
the link fence cross way 4 and way 5 at y 86 to 98 um on M6, the only
free horizontal layer over the macros, and overflowed there. groute-20
keeps groute-18's global placement, so it differs from it only by the
cells moved out of the two bands. Its tree roots still stand at x 179 to
182.5 um, y 130.4 to 132.8 um, just under the band: the keep-out clears
the pin block, but not the table's trunks along tag 1's edge.

groute-20's repair stage shows how noisy the figure at global route is.
Its second round read 0.0 ps on the first round's parasitics, then the
stage routed every net again and read -175.4 ps, worst on way 5's BIST
compare (``u_way5.u_ram/rd_out[127]`` through an OR4x1 and three wire
buffers into ``u_compare.test_fail``). groute-18 and groute-20 start
within 13 ps of each other and end 140 ps apart, with 0 and 13 overflow
at the way stacks' seams (y 97 to 100 um, x 50 and 240 um, where route-07
also left four spacing violations). Neither keep-out run meets the rule
for starting a detailed route (no overflow, timing nearly met), so none
was routed in this pass.

The repair stage's full route (groute-21)
-----------------------------------------

The repair stage read its parasitics from a SPEF, repaired, then routed
every net again, so each round's gains met new routes for nets it had not
touched. groute-21 repairs groute-20's first global route with
``global_route -start_incremental`` before each round and
``-end_incremental`` after it, so only the changed nets are routed again:

==============================  ============  ============  ============
figure after the repair stage   groute-18     groute-20     groute-21
==============================  ============  ============  ============
setup WNS                       -35.2 ps      -175.4 ps     -9.5 ps
setup TNS                       -0.13 ns      -2.05 ns      -0.04 ns
hold WNS                        -18.4 ps      -14.7 ps      -0.2 ps
overflow                        0             13            0 (see below)
stage time (6 threads)          2,561 s       2,275 s       762 s
==============================  ============  ============  ============

The worst setup paths start at ``bank_id_q[4]`` (into the egress flit of
network 2 and ``u_table.operation[59]``, -9.5 and -8.6 ps). The
incremental routes report no overflow, and no full global route of every
net ran after them. Slew misses stay at global route: a few dozen pins
over 320 ps, worst ``_53531_/B`` at 480.6 ps, and the table's entry clock
pins up to 351.6 ps at SS, the trees of the paragraph above. An early
sign-off on groute-21 (``signoff run --early``) passed placement (taps on
every row, after the 140 removed in the bands), sdc, constrained and
exceptions.

groute-21 meets the rule for starting a detailed route. Its detailed
route (route-09, 14 threads) was started at the close of this pass and
stopped by us early in iteration 2, so that the machine was free for CI
at landing. Its iteration 0 ended after 33 min with 38,304 violations (route-07 29,633,
route-08 29,683), more of them end-of-line keep-outs on M2 (10,479) and
shorts on M3 (1,849, against 695 on route-08), and iteration 1 after
another 46 min with 10,249 (route-07 5,723, route-08 5,972). Early counts
did not foretell convergence on earlier routes (route-07 and route-08
started alike), but these are the highest yet, and their locations were
not read. The next detailed route starts from groute-21 again,
whose database is the committed chain's ``global_route.odb`` (``flow/place.tcl`` and ``flow/groute_repair.tcl`` of
this pass, 6 threads).

An ECO router on a scratch design
---------------------------------

The other way to route an ECO, from the ECO notes of ``signoff help
closing``, is a scratch design in which every unchanged net is special
and only the changed nets are routed. We tried it on final-05's
``eco.odb``. A test ECO (``repair_design`` and func hold repair with the
other cells locked) added 77 slew buffers and 61 hold buffers, moved 150
cells by up to 30.4 um and changed 321 nets; its own estimate read hold
+2.1 ps (from -11.1 ps) and 190 slew misses (from 396), setup unchanged.
The 76,813 other nets became special (2,048,121 shapes) and the changed
nets got guides from a global route of their own, in seconds. The detailed
router's first iteration still covered the whole die: 28 to 30 minutes
and 25.3 GB, against 3.3 GB of routing data, ending with 2,712
violations, all of them involving changed nets (1,205 shorts, most against
fixed wires on M2, M3 and M6). A run of one iteration then stopped with
``[ERROR DRT-0300] Preferred access point is not found`` before writing a
database, so the splice back into the block, the fill and every check of
the result were never run. The scripts were not committed. On this block
an ECO that adds cells therefore still has no router, and the closing
work stays before detailed routing.
