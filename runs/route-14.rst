Sixteenth pass: the layout of 7b7f670
=====================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says otherwise. They rest on the typical-only SRAM views, so they are
estimates.

What changed
------------

7b7f670 changes the RTL only: the core registers raise a claim from the
acceptance of a BIST start or array access until BIST runs or the access
is done, and the sequencer does not go live while it is up
(``runs/window-01.rst``). The flow is that of 4bedaa7. Since synthesis
changed, the whole chain ran again from a clean build folder (``make gds``,
stages on 6 threads, detailed route on 14), and no patch or script of an
earlier layout was needed.

The chain (groute-29)
---------------------

==============================  ===================  ===================
                                groute-27 (c68d953)  groute-29 (7b7f670)
==============================  ===================  ===================
func after the tree stage       -48.3 ps, -0.52 ns   -67.4 ps, -1.24 ns
bist after the tree stage       0.0 ps               -18.4 ps, -0.06 ns
after the repair stage          -14.2 ps, TNS -31    -12.7 ps, TNS -39
                                ps, hold +0.1 ps     ps, hold -0.6 ps
overflow                        0                    0
==============================  ===================  ===================

Stage times: synthesis 128 s, global placement 473 s, placement 58 s, the
tree stage 182 + 374 + 161 + 101 s, global route 704 s and its repair
628 s.

route-14: the detailed route
----------------------------

The first attempt was killed by the kernel's out-of-memory killer in its
first optimization iteration, at 45.8 GB resident, while a Verilator build
ran beside it (the router alone peaks at about 44 GB on this block). It
was started again from the same global route with nothing beside it:

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3    4    5    6    7    8    9
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
route-13   35,069  7,004  5,157  214  30   6    5    5    4    4
route-14   34,909  6,799  5,024  213  11   6    6    4    4    4
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===

The stage took 3,506 s. The four violations left are the seam class of
route-07, route-12 and route-13: M4 metal spacing between a way macro and
its stacked neighbour's ``rdata[0]`` pin at y 97.1 um (x 34.3, 56.3, 249.0
and 271.0 um).

The ECO and final stages (final-09)
-----------------------------------

=========================  ======================  ======================
ECO stage's own figures    route-13 (final-08)     route-14 (final-09)
=========================  ======================  ======================
setup WNS, func and bist   -54.2 ps, TNS -361 ps   -23.4 ps, TNS -94.6 ps
                           on 27 endpoints         on 6 endpoints
hold WNS, func             -5.6 ps on 10           -5.0 ps on 52
                           endpoints               endpoints
hold WNS, shift            -3.1 ps on 5 endpoints  -5.9 ps on 9 endpoints
slew misses                59                      144 (191 before the
                                                   slew swaps)
flavor swaps               277 setup and slew, 37  265 setup and slew, 48
                           hold                    hold, 0 shift
stage times                eco 289 s, eco_hold     eco 261 s, eco_hold
                           444 s, eco_shift 185 s  413 s, eco_shift 179 s
=========================  ======================  ======================

The final stage took 168 s.

Sign-off of final-09
--------------------

``RECORD=1 make signoff`` on final-09, with the tree at 33cb0f0 (the RTL and
flow of 7b7f670, the bench of dcfc0bf): ``signoff run
signoff/komarom_bank.toml --out build/signoff/komarom_bank -j 15 --record``
and the own checks. A clean clone's CI ran beside it for its first 20
minutes; the run took 4,932 s. The groups as they ended (seconds from the
start):

============  =======  ==========================================================
group         result   figures
============  =======  ==========================================================
lock, size    PASS     31 s; 59,133 cells synthesized
structure     PASS     7 of 7 (12 listed constant outputs)
design        PASS     14 of 14
equiv         PASS     6 of 6
bench         PASS     17 of 17 (``test=bist`` with the new cases)
coverage      PASS     3 of 3
mutants       PASS     2 of 2, survivors 20, 94 and 108 as before
gatesim       PASS     24 of 24
lvs, rtl      PASS     7 of 7 each
drc           PASS     3 of 3, 685 s
crossings     PASS     9 of 9
placement     PASS     4 of 4; 75,422 cells placed
grid          PASS     7 of 7
parasitics    PASS     3 of 3
electrical    OPEN     10 of 19: slew 136 pins over at SS, 120 at TT, 125 at FF
                       (worst _54831_/B 544 ps), on the pending row
slack         FAIL     65 of 73: the output hold row was stale (output hold
                       passes now); every miss on a pending row: setup func SS
                       -23.4 ps (6 endpoints), bist SS -122.2 ps (33); hold
                       func FF -5.0 ps (52), bist FF -5.9 ps (56); shift hold
                       -4.3, -1.9 and -9.3 ps at SS, TT and FF (4, 1 and 399)
corners       PASS     14 of 14
power         PASS     43.9 mW, 907 s
macros        PASS     15 of 15
ir            PASS     VDD 1.62% (10.2 mV), VSS 1.59% (9.99 mV), 2,533 s
exceptions    PASS     3 of 3
clocks        OPEN     14 of 21, 4,138 s, on the pending rows: port skew 68.0 ps
                       at SS and 60.1 ps at TT against 58.8 (FF passes); clock
                       slew 1,299 of 11,732 pins over 60 ps at TT, worst 493.9
                       ps at u_table.entry_q[1788]/CLK
constrained   PASS     26 of 26
sdc           PASS     34 of 34
routing       OPEN     5 of 6, 4,932 s: the four M4 spacing violations of
                       route-14, on the pending row
goals         OPEN     8 of 9: memory fills 41 per 100 cycles against 50, on
                       the pending row
============  =======  ==========================================================

The verdict: ``SIGNOFF FAIL komarom_bank (not signed off): 23 passed;
failed: slack; open: routing, clocks, electrical, goals``. With the output
hold row removed, ``signoff run --only slack`` on the same database ended
``OPEN slack 65 of 72``. A second full run on the same database with the
pending list of 3556f83 (``signoff run signoff/komarom_bank.toml --out
build/signoff/komarom_bank-2 -j 15``, without ``--record``; a clean clone's
CI ran beside it for 36 minutes) took 6,021 s and ended ``SIGNOFF OPEN
komarom_bank (not signed off): 24 passed; open: routing, slack, clocks,
electrical, goals``, its record group matching ``runs/signoff.csv`` (45 of
45).

Own checks: the scan shift (16 chains, 11,721 flops, 845 cycles), the
four-state reset check and the three proof cases pass; SLVT is 12.09%
(9,122 of 75,422). Utilization reads 53.56% at floorplan, 0.06 points
outside the check's half point (57.61% in the final database). The clock
tree check reads register arrivals 376.9 to 602.0 ps (skew 225.1 ps,
insertion 602.0 ps) and the 14 SRAM clock pins 439.8 to 522.0 ps. The late
registers are the table's entries, the same that carry the worst clock
slew: 434 clock pins arrive after 500 ps, 251 of them ``u_table.entry_q``
(latest ``entry_q[1788]`` at 602.0 ps), then 58 write registers beside
the way macros, 42 datapath stage registers and 45 link registers. On
final-08 the range was 337.0 to 472.5 ps.

What the bist setup miss shows about the ECO stage
--------------------------------------------------

The ECO stage's bist passes (``flow/eco.tcl``, ``flow/eco_hold.tcl``) read
``bist.sdc`` over ``func.sdc`` in the same session, and read ``bist`` figures
equal to func's in every line (-23.4 ps, TNS -94.6 ps). ``read_sdc`` does
not lift a case analysis, so func's hold of the BIST select at 0 stayed in
force and the passes timed func again. A session on final-09 without
parasitics showed it: with both files read, ``report_checks -through`` the
select's output found no path; after ``unset_case_analysis`` on it, the
select's paths to the way macros' write data appeared. Sign-off times bist
in a session of its own and reads -122.2 ps from ``u_bist.test_select`` (in
the south band, clock at 449.5 ps) through 14 cells, three of them
BUFx16f wire buffers across the block, to way 4's ``wd_in[96]`` (clock at
386.9 ps). On final-08 the same blind spot hid less, since bist and func
then shared their worst path. The flow is unchanged in this pass, so the
stage's bist repair has never run on bist paths; the tree stage's bist
repair (``flow/repair_mode.tcl``) reads ``bist.sdc`` alone and is not
affected.

Not done
--------

- The ECO stage's bist sessions were not mended (see above).
- No ``make select-paths`` report on final-09, and no hand-off views.
