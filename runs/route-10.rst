Thirteenth pass: the memory-write hand-back laid out, and tag 1's read data at detailed routing
===============================================================================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says otherwise. They rest on the typical-only SRAM views, so they are
estimates.

A new chain from synthesis
--------------------------

d0c74f7 changes the RTL (a table entry's memory write goes back to the
table when it finds fewer than three ``req`` credits), the constraints (the
BIST select is free in ``bist``) and the sign-off's SRAM powers, so the
block was laid out again from synthesis in the frozen outline, at 6 threads
(``make global-route``, build folder of its own). Synthesis took 123 s,
global placement 662 s, and the stages from the tree to the end of the
repair stage 30 to 35 minutes.

In the tree stage the bist setup repair, which the select's new paths now
reach, started from TNS -45.9 ns and ended at WNS -30.2 ps, TNS -0.48 ns,
the same worst path as func.

The tree builder again centred all 16 of the table's trees on tag 1's
read-data pins: roots at x 178 to 179.2 um, y 147.7 to 149.6 um, first
levels at x 179.2 um, y 175 to 180 um, and the table's hub at x 179.2 um,
where route-08 did not converge. 23ef948 moves the table's roots and upper
levels out of a 15 um band in front of each tag macro's pin edge after the
tree is built (51 buffers, all at tag 1), and the hub to x 165 um. On the
same placement:

=========================  ====================  ====================
after the repair stage     groute-22 (d0c74f7)   groute-23 (23ef948)
=========================  ====================  ====================
setup WNS                  -19.9 ps              -6.2 ps
setup TNS                  -48.6 ps              -13.9 ps
hold WNS                   +0.3 ps               -0.1 ps
overflow                   0                     0
stage time                 549 s                 378 s
=========================  ====================  ====================

``signoff run --early`` on groute-23's database passed lock, placement
(taps), sdc (34 items), constrained (26) and exceptions (3), with 84,437
timed endpoints, 15 exceptions and 1,160 excepted endpoints.

The BIST select's paths
-----------------------

A timing session on groute-23 with global-route parasitics, one mode a
session, reported the paths through the select register's output
(``u_bist.test_select$_SDFF_PN0_/QN``):

======  ======  ==========================================  ====================================
mode    corner  setup                                       hold
======  ======  ==========================================  ====================================
bist    SS      3,233 endpoints, worst -2.7 ps (way 4       worst +42.3 ps
                ``wd_in[11]``)
bist    FF      worst +394.3 ps                             worst +15.7 ps (``u_bist.bist_done``
                                                            scan input)
func    SS, FF  none: held at 0                             none
======  ======  ==========================================  ====================================

func holds the select at 0, so none of these paths appears there; an
assertion in ``komarom_bank`` checks in every bench run that the select is
0 whenever the bank is live. The sign-off's own timing reports of both
modes at both corners come with the next routed database.

route-10: tag 1's read data again
---------------------------------

groute-23 was routed in detail on 14 threads, alone on the machine:

=========  ======  =====  =====  =====  ===  =============
iteration  0       1      2      3      4    5
=========  ======  =====  =====  =====  ===  =============
route-07   29,633  5,723  4,243  264    45   35
route-08   29,683  5,972         702    455
route-10   34,550  7,591  6,071  1,072  541  538 at 90%
minutes    16      19     11     10     6    (stopped)
=========  ======  =====  =====  =====  ===  =============

The report after iteration 4 (``route_drc.rpt-4.rpt``) places 534 of the
541 violations in x 172 to 182 um, y 128.5 to 134.2 um: under tag 1's
read-data pins and below the keep-out, which ends 1 um under the pins
(y 133.35 um). They are end-of-line keep-out (219), shorts (170), metal
spacing (67), end-of-line spacing (47) and cut spacing (29) on M2 and M3,
between ``u_pipeline.u_tag1.rdata`` bits (473 of the sources), unnamed
logic nets and the tag's write data. The table's clock nets are now 36 of
the sources, where on route-08 they were the main partner.

The read data's loads sit right there: the 256 bits have 1,280 cell pins,
with the median at x 173.6 um, y 129.6 um (10th to 90th percentile x 153.6
to 182.5 um, y 123.9 to 140.1 um). So the bus leaves the pins on M4
through the keep-out, turns south at the macro's corner and meets all its
loads in a few square microns. The cells there cover only 32% of the area
(x 155 to 183 um, y 115 to 134.3 um); the congestion is the pins, not the
cell area. We stopped the route in iteration 5.

The keep-out below the corner (groute-24, route-11)
---------------------------------------------------

b72dace extends each read-data keep-out to 6 um below its macro
(tag 1: x 172.49 to 182.49 um, y 128.30 to 147.62 um; tag 0 likewise at
x 122.83 to 132.83 um), which takes 158 taps and end caps out with the
rows. On groute-23's global placement:

=========================  ====================  ====================
after the repair stage     groute-23 (23ef948)   groute-24 (b72dace)
=========================  ====================  ====================
setup WNS                  -6.2 ps               -7.9 ps
setup TNS                  -13.9 ps              -8.8 ps
hold WNS                   -0.1 ps               -0.3 ps
overflow                   0                     0
slew misses before repair  328                   364
=========================  ====================  ====================

``signoff run --early`` on groute-24 passed lock, placement (taps, 72,690
cells on rows), sdc (34 items), constrained (26) and exceptions (3); the
last three ran beside the route below.

groute-24 was routed in detail (route-11) on 14 threads, alone:

=========  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3      4    5    6    7    8    9
=========  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===
route-10   34,550  7,591  6,071  1,072  541
route-11   35,684  8,631  6,458  1,313  656  464  268  185  153  121
minutes    15      20     13     12     7    5    6    6    6    7
=========  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===

The report after iteration 4 shows the hotspot moved, not gone: 656
violations, of which about 400 lie along the keep-out's west edge (x 168
to 172 um, y 132 to 148 um) and most of the rest under it (x 172 to
184 um, y 124 to 132 um). The sources are again tag 1's read data (505),
unnamed logic nets (547) and the tag's write data (132). The loads simply
gather at the new edge. After iteration 9 the router stopped with 121, 117 of them in x 160 to
185 um, y 120 to 150 um (shorts 29, end-of-line keep-out 54, spacing and
end-of-line 30, cut spacing 8, on M2 to M4), against route-08's 364. The
stage took 5,946 s and the router peaked at 46.0 GB. So the fault is the
density of the read data's
1,280 load pins, not the cells in front of the pins, and a fix has to
spread those loads (padding them, or a lower placement density over the
corner), judged by a detailed route. That was not tried in this pass. The layout picture of route-11 (the
README's) shows a large part of the transaction table placed right of the
link fence, against dir 3 and up to tag 1's corner, so the table's logic
shares that corner with the read data's loads.

For the power and drop checks alone, the final stage ran on route-11
without the ECO stage (final-06, in a scratch folder, 8 threads). Its own
extracted timing reads func setup -51.1 ps (TNS -0.49 ns) and hold
-9.4 ps; it is not a sign-off candidate.

Three attempts on this one class (route-08, no keep-out; route-10, the
keep-out and the table's trees moved; route-11, the keep-out extended)
have not routed it, so the class stands in ``signoff/pending`` with its
figures. The last converged route remains route-07 (5 violations, on the
RTL before d0c74f7).

Power and drop with the counted SRAM powers
-------------------------------------------

``signoff run --only power,ir -D build=`` final-06's folder, with its own
``--out`` on 12 cores (332 s and 767 s), passed both with the SRAM powers
of d0c74f7 (0.507, 0.38 and 1.2 mW, 9.6 mW for the 14 macros against
7.8 mW):

==================  ===================  ======================
figure              final-04 (abe4ddd)   final-06 (b72dace)
==================  ===================  ======================
power, func SS      39.6 mW              43.07 mW
drop, VDD           1.68%                2.01% (12.7 mV)
drop, VSS           1.55%                1.70% (10.7 mV)
limit               2.4%                 2.4%
==================  ===================  ======================

Both worst points are at ``clkbuf_delay_179`` (204.96, 130.4 um), under tag
1 beside dir 3, where the table's clock gates stand next to the directory
files that now draw 1.2 mW each. The grid needs no change. These are
estimates: the SRAM power is the stated figure times the counted rates,
and the route has 121 violations left.

Not run
-------

No ECO or GDS stage ran on route-10 or route-11, and no full sign-off ran
in this pass. The sign-off's timing reports of the BIST select's paths
wait for a routed database fit for sign-off. ``signoff run --only
lock,design,bench,coverage,mutants`` on d0c74f7 passed: bench 17 of 17,
coverage 3 of 3, mutants 2 of 2 with the known survivors 20, 94 and 108
(``runs/mutants-03.rst``). The power check's workload run on final-06's
netlist counted the macros' accesses as the RTL bench does (the peak window
and its figures were found), but the gatesim check itself has not run.
