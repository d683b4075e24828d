Fifteenth pass: port buffers on the scan outputs, a buffer per run of mask pins, and a shift hold margin
========================================================================================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says otherwise. They rest on the typical-only SRAM views, so they are
estimates.

What changed (c68d953)
----------------------

- The placement stage gives each scan output whose net also feeds logic a
  BUFx4 that drives the port alone. final-07 had eight scan outputs
  without one, since the floorplan stage removes synthesis's tie buffers
  (7a7834c). The tree stage's restitch walks back through the buffer and
  moves its input to the new last flop.
- The placement stage gives a net with at least 32 macro input pins a
  BUFx6f for each run of 16 pins along a macro edge, before the electrical
  repair. Two nets qualify, the directory write-mask selects
  (``u_pipeline.u_dir0.macro_write_mask[0]`` and ``[32]``, 128 mask pins
  of two macros each). The repair had strung each as 21 BUFx16f in series
  along the pin row, and bist read -52.2 ps through them on final-07.
- The tree stage's hold repair in shift lowers the mesh inputs' minimum
  input delay and the scan outputs' minimum output delay by 30 ps, in that
  session only.

The chain (groute-27)
---------------------

Built from 7a7834c's ``pdn.odb`` (the stages before it are unchanged), on
6 threads:

==============================  ===================  ===================
                                groute-26 (7a7834c)  groute-27 (c68d953)
==============================  ===================  ===================
buffers of the placement        2,015                1,943
stage's electrical repair
bist after the tree stage       -46.9 ps, -0.51 ns   0.0 ps, 0
func after the tree stage       -46.9 ps, -0.37 ns   -48.3 ps, -0.52 ns
after the repair stage          -11.1 ps, TNS -35    -14.2 ps, TNS -31 ps,
                                ps, hold +0.2 ps     hold +0.1 ps
overflow                        0                    0
==============================  ===================  ===================

On global-route parasitics (our own report sessions, one mode each) bist read
-14.2 ps (the func paths) and hold +0.1 ps, and shift hold -3.7 ps.

The shift margin added nothing: 779 delay cells stand behind the 864 mesh
inputs on both chains' tree stage databases, and the repair found 329
endpoints to mend where groute-26's chain found 323. We have not traced
why the lowered input delays moved none of those paths into the repair.

Split clock leaves, tried and not taken (groute-28)
---------------------------------------------------

The tree builder gathers the sinks that its clusters leave over into one
more leaf, wherever they lie. On the tree stage of groute-26, three snp
ingress slot leaves (``clkbuf_leaf_7`` of each slot's gated clock) spanned
214 um, with registers up to 133 um from their buffer. On final-07 the
clock reached ``g_network[2].g_slot[1].slot_q[282]`` 73 ps after its leaf
buffer, with 218 ps of slew, which is the shift hold miss at that input
and the late register of the port skew miss.

A trial tree stage halved each leaf whose sinks spanned more than 80 um
until every part spanned at most 60 um, and gave each part but the one
nearest the leaf a buffer of the same cell, fed from the leaf's input.
It split 7 leaves with 31 buffers, and no leaf's farthest sink was then
more than 49 um from its buffer (groute-26's tree: 5 over 60 um). On
global-route parasitics:

==============================  =====================  =====================
                                groute-27              groute-28 (trial)
==============================  =====================  =====================
func setup, hold                -14.2 ps, +0.1 ps      -14.6 ps, -5.9 ps
shift hold                      -3.7 ps                -7.9 ps
register clock pin slew at SS   worst 436.2 ps, 1,294  worst 323.2 ps, 1,220
                                over 60 ps             over 60 ps
ingress slot clock arrivals     397.0 to 474.1 ps      373.5 to 470.6 ps
==============================  =====================  =====================

The split buffers stand a level higher than the other leaves of their
clock, so their registers came early and the slots' spread grew; hold
got worse. The worst clock slew is elsewhere: ``u_table.entry_q[811]``
is clocked by ``clkbuf_3_6_0`` of entry 5's gated clock, a tree level
above the leaves, 178 um away. The trial was not routed and its
change is not committed.

route-13: the detailed route
----------------------------

groute-27 was routed in detail on 14 threads, alone on the machine
(``make detail-route``):

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3    4    5    6    7    8    9
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
route-12   33,502  7,020  5,173  278  35   13   13   6    6    5
route-13   35,069  7,004  5,157  214  30   6    5    5    4    4
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===

The stage took 3,839 s. The four violations left are the seam class of
route-07 and route-12: M4 metal spacing between a way macro and its
stacked neighbour's ``rdata[0]`` pin at y 97.1 um (x 34.3, 56.3, 249.0
and 271.0 um). Way 5's ``rdata[83]`` is clean this time.

Names shared by a net and an instance
-------------------------------------

``insert_buffer`` gave each mask tree buffer and the net it drives the
same name (``mask_tree26685`` and so on). The first ECO and final stages
printed 1,000 STA-1652 warnings: SPEF writes a net's inner nodes as
``net:node`` and an instance's pins as ``instance:pin``, so the reader took
the 16 nets' nodes for pins of the buffers and left the nets without
parasitics. 30629b3 has the extraction rename such a net (``_net``
appended), and the ECO and final stages ran again without a warning. The
final stage wrote its database before that rename, so the sign-off's
netlist still named the nets after their buffers and Yosys stopped on
them ("Failed to detect width for identifier"), erroring structure and
crossings at once; we stopped that run. 4bedaa7 renames such nets in the
final stage before the database and netlist are written, and only the
final stage and GDS ran again.

The ECO and final stages (final-08)
-----------------------------------

``make gds`` on route-13 (6 threads). The ECO stage's setup swaps read
-34.1 ps on its own reduced parasitics; the next stage, on the extraction
as the final stage reads it, reads -54.2 ps, and the stages changed 277
cells' flavor for setup and slew and 37 for hold (none in shift):

=========================  ======================  ======================
ECO stage's own figures    route-12 (final-07)     route-13 (final-08)
=========================  ======================  ======================
setup WNS, func and bist   -28.2 ps, TNS -44.9 ps  -54.2 ps, TNS -361 ps
                           on 5 endpoints          on 27 endpoints
hold WNS, func             -14.9 ps on 30          -5.6 ps on 10
                           endpoints               endpoints (TNS -23 ps)
hold WNS, shift            -5.9 ps on 3 endpoints  -3.1 ps on 5 endpoints
slew misses                35                      59
stage times                eco 298 s, eco_hold     eco 289 s, eco_hold
                           520 s, eco_shift 186 s  444 s, eco_shift 185 s
=========================  ======================  ======================

The worst setup path runs from ``u_pipeline.p1_q[90]`` through 24 cells,
all SLVT, to the req egress flit register ``out_flit[47]``, and its capture
clock comes 62 ps before its launch clock (333.5 against 395.5 ps): the
class of final-07's worst path (``p1_q[89]`` into the snp egress flit),
longer by 26 ps on this placement.

Sign-off of final-08
--------------------

``RECORD=1 make signoff`` on final-08 (4bedaa7): ``signoff run
signoff/komarom_bank.toml --out build/signoff/komarom_bank -j 15 --record``
and the own checks, alone on the machine but for the layout picture; the
run took 5,132 s. The groups as they ended (seconds from the start):

============  =======  ==========================================================
group         result   figures
============  =======  ==========================================================
lock, size    PASS     40 s; 58,628 cells synthesized
structure     PASS     7 of 7 (12 listed constant outputs)
design        PASS     14 of 14
equiv         PASS     6 of 6
bench         PASS     17 of 17
coverage      PASS     3 of 3
mutants       PASS     2 of 2
gatesim       PASS     24 of 24
lvs           PASS     7 of 7
rtl           PASS     7 of 7
drc           PASS     3 of 3, 762 s
crossings     PASS     9 of 9
placement     PASS     4 of 4; 72,651 cells placed
grid          PASS     7 of 7
parasitics    PASS     3 of 3
electrical    FAIL     10 of 20: port_buffers passes, and its pending row was
                       stale ("nothing fails under the pending row ... remove
                       the row"), now removed; slew 58 pins over at SS, 45 at
                       TT and FF (worst _51990_/B 444 ps), on the pending row
slack         OPEN     64 of 72, every miss on a pending row: setup func and
                       bist SS -54.2 ps (27 and 29 endpoints), hold func and
                       bist FF -5.6 ps (11), shift -13.5, -7.9 and -11.5 ps at
                       SS, TT and FF, output hold -3.6 ps at FF in shift
corners       PASS     14 of 14
power         PASS     43.0 mW (macros 11.6 mW, clock 5.4 mW), 1,214 s
macros        PASS     15 of 15
ir            PASS     worst rail 1.53% (9.64 mV), 3,251 s
exceptions    PASS     3 of 3
clocks        OPEN     12 of 21, 4,189 s, every miss on a pending row: port
                       skew 71.9 ps at SS against 58.8 (10 of 4,084 port
                       registers); clock slew 1,151 of 11,732 pins over 60 ps
                       at TT, worst 394.0 ps at u_table.entry_q[556]/CLK
constrained   PASS     26 of 26
sdc           PASS     34 of 34
routing       OPEN     5 of 6, 5,132 s: the four M4 spacing violations of
                       route-13, on the pending row
goals         OPEN     8 of 9: memory fills 41 per 100 cycles against 50, on
                       the pending row
============  =======  ==========================================================

The verdict: ``SIGNOFF FAIL komarom_bank (not signed off): 23 passed;
failed: electrical; open: routing, slack, clocks, goals``. electrical
fails only on the stale port-buffer row, which this commit removes; with
it gone every miss of final-08 stands on a pending row. We have not run
the sign-off again to show that.

Against final-07: the port buffers pass, clocks and rtl no longer fail,
hold in func and bist is -5.6 ps against -14.9 ps, output hold -3.6 ps
against -10.6 ps, routing 4 violations against 5. Setup is worse in func
(-54.2 ps against -28.2 ps), about equal in bist (-54.2 against -52.2 ps),
and the slew misses rose from 28 to 58 while the worst fell from 853 to
444 ps.

The own checks: ``reset_x``, ``scan_shift`` (16 chains shifted),
``slvt_share`` (12.51%, 9,092 of 72,651 cells) and the proof cases
``reset_x_bad``, ``scan_shift_bad`` and ``targets_bad`` pass; ``utilization`` (53.57% at
floorplan, 57.23% final) and ``clock_tree`` (register skew 135.5 ps,
insertion 472.5 ps, SRAM clock pins 371.5 to 427.7 ps) fail and are
listed in ``signoff/pending``.

Not run
-------

- ``make select-paths`` on final-08.
- A sign-off run after removing the stale port-buffer row.
- The hand-off views.
