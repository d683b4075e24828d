Seventeenth pass: the layout of 8d0abfb
=======================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says otherwise. They rest on the typical-only SRAM views, so they are
estimates.

What changed
------------

8d0abfb changes the RTL only: the core registers refuse a BIST start or
array access decoded in the cycle of BIST's done pulse
(``runs/window-02.rst``). The flow is that of 7b7f670. Since synthesis
changed, the whole chain ran again from a clean build folder (``make gds``,
stages on 6 threads, detailed route on 14). No layout patch or ECO script
of an earlier layout exists outside the flow, so none was carried over.

The chain (groute-30)
---------------------

==============================  ===================  ===================
                                groute-29 (7b7f670)  groute-30 (8d0abfb)
==============================  ===================  ===================
func after the tree stage       -67.4 ps, -1.24 ns   -42.5 ps, -0.20 ns
bist after the tree stage       -18.4 ps, -0.06 ns   -31.9 ps, -0.10 ns
after the repair stage          -12.7 ps, TNS -39    -87.7 ps, TNS -285
                                ps, hold -0.6 ps     ps, hold -0.2 ps
overflow                        0                    0
==============================  ===================  ===================

The repair stage could not mend way 5's BIST compare: its worst endpoint
is ``u_datapath.u_way5.u_compare.test_fail`` throughout. Synthesis gave
3,799 buffers to remove and 1,184 to keep (final-09: 3,776 and 1,168),
and the placement moved the transaction table towards the centre and west
of the core (compare ``doc/layout.png`` with its earlier version).

Stage times: synthesis 96 s, global placement 323 s, placement 41 s, the
tree stage 134 + 202 + 106 + 69 s, global route 463 s and its repair
334 s. This machine ran every stage faster than the one of route-14.

route-15: the detailed route
----------------------------

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3    4    5    6    7    8    9
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
route-14   34,909  6,799  5,024  213  11   6    6    4    4    4
route-15   31,743  6,313  4,380  100  8    6    6    4    4    4
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===

The stage took 3,419 s and peaked at 44.0 GB. A bench build ran beside it
for its first ten minutes, before the router's peak. The four violations
left are the seam class of route-07 to route-14, M4 metal spacing between
a way macro and its stacked neighbour's ``rdata[0]`` pin at y 97.1 um (x
34.3, 56.3, 249.0 and 271.0 um), the same four as route-14.

The ECO and final stages (final-10)
-----------------------------------

=========================  ======================  ======================
ECO stage's own figures    route-14 (final-09)     route-15 (final-10)
=========================  ======================  ======================
setup WNS, func            -23.4 ps, TNS -94.6 ps  -108.8 ps, TNS -157.2
                           on 6 endpoints          ps on 4 endpoints
hold WNS, func             -5.0 ps on 52           -6.2 ps on 16
                           endpoints               endpoints
hold WNS, shift            -5.9 ps on 9 endpoints  -8.3 ps on 11
                                                   endpoints
slew misses                144 (191 before the     31 (55 before the slew
                           slew swaps)             swaps)
flavor swaps               265 setup and slew, 48  323 setup, 84 setup,
                           hold, 0 shift           slew and hold, 0 shift
stage times                eco 261 s, eco_hold     eco 221 s, eco_hold
                           413 s, eco_shift 179 s  412 s, eco_shift 134 s
=========================  ======================  ======================

The ECO stage's bist passes still read ``bist.sdc`` over ``func.sdc`` and
so time func again (``runs/route-14.rst``); its bist figures equal its func
figures. The final stage took 138 s.

Sign-off of final-10
--------------------

``RECORD=1 make signoff`` on final-10 at 8d0abfb: ``signoff run
signoff/komarom_bank.toml --out build/signoff/komarom_bank -j 15 --record``
and the own checks. A clean clone's CI ran beside it for its first 40
minutes. A first attempt was stopped after 17 minutes, once its slack
group showed a removal miss that no pending row named, and started again
with the row added. The groups of the second attempt as they ended
(seconds from the start):

============  =======  ==========================================================
group         result   figures
============  =======  ==========================================================
lock, size    PASS     30 s; 59,243 cells synthesized
structure     PASS     7 of 7
design        PASS     14 of 14
equiv         PASS     6 of 6
placement     PASS     4 of 4
bench         PASS     17 of 17 (``test=bist`` 711,521 cycles)
coverage      PASS     3 of 3
mutants       PASS     2 of 2, 29 of 30 caught (18 of 20 in control logic),
                       survivors 20, 94 and 108 as before
lvs, rtl      PASS     7 of 7 each
crossings     PASS     9 of 9
drc           PASS     3 of 3, 753 s
gatesim       PASS     24 of 24, 810 s
power         PASS     42.2 mW (final-09: 43.9 mW)
parasitics    PASS     3 of 3
electrical    OPEN     10 of 19: slew 30 pins over at SS, 17 at TT, 18 at FF
                       (worst _62027_/B 581 ps), on the pending row
slack         OPEN     63 of 72, every miss on a pending row: setup func and
                       bist SS -108.9 ps (4 and 5 endpoints); hold func FF
                       -6.2 ps (16), bist FF -8.3 ps (27), TT -1.0 ps in every
                       mode; shift FF -8.3 ps (497); removal shift SS -1.6 ps
                       (2 of 11)
corners       PASS     14 of 14
grid          PASS     7 of 7
ir            PASS     VDD 1.56% (9.80 mV), VSS 1.48% (9.35 mV), 2,240 s
macros        PASS     15 of 15
exceptions    PASS     3 of 3
clocks        FAIL     18 of 22, 3,255 s: port skew passes (53.6 ps at SS
                       against 58.8), so its pending row was stale; clock
                       slew 666 of 11,732 pins over 60 ps at TT, worst 183.1
                       ps at u_table.entry_q[1733]/CLK, on the pending row
constrained   PASS     26 of 26
sdc           PASS     34 of 34
routing       OPEN     5 of 6, 4,095 s: the four M4 spacing violations of
                       route-15, on the pending row
goals         OPEN     8 of 9: memory fills 41 per 100 cycles against 50, on
                       the pending row
============  =======  ==========================================================

The verdict: ``SIGNOFF FAIL komarom_bank (not signed off): 23 passed;
failed: clocks; open: routing, slack, electrical, goals``. The port skew
row was then removed from ``signoff/pending``, and a second full run on the
same database (``signoff run signoff/komarom_bank.toml --out
build/signoff/komarom_bank-2 -j 15``, without ``--record``; a clean clone's
CI of 56e6ca2 ran beside it for 34 minutes) took 3,924 s and ended
``SIGNOFF OPEN komarom_bank (not signed off): 24 passed; open: routing,
slack, clocks, electrical, goals``, with the same setup, hold and power
figures. That clean clone's CI passed 9 of 9.

Own checks: the scan shift (16 chains, 11,721 flops, 845 cycles), the
four-state reset check (408 checks) and the proof cases pass; SLVT is
12.17% (8,839 of 72,643). Utilization reads 53.56% at floorplan, 0.06
points outside the check's half point (57.08% in the final database). The
clock tree check reads register arrivals 302.5 to 438.3 ps (skew 135.8 ps,
insertion 438.3 ps) and the 14 SRAM clock pins 345.4 to 415.1 ps (final-09:
376.9 to 602.0 ps).

What was not run
----------------

No ECO was tried on final-10 beyond the flow's own stages. The setup miss
at way 5's compare needs buffers or a new placement, and the removal miss
needs the ECO stage's shift pass to consider the reset input's buffer. Both
are left for the closure work.
