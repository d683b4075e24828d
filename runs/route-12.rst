Fourteenth pass: CI mended, synthesis buffers removed, and the read-data keep-outs blocked during global placement
==================================================================================================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says otherwise. They rest on the typical-only SRAM views, so they are
estimates.

CI on 138b028
-------------

CI failed on 138b028 (exit 2 after 2,001 s) in three of its nine steps:

- ``reset-x`` and ``reset-x-bad``: Icarus could not build the RTL::

    rtl/komarom_bank.sv:264: syntax error
    rtl/komarom_bank.sv:264: error: Error in property_spec of concurrent assertion item.

  The line is the assertion that d0c74f7 added (``live |-> !test_select``).
  cf1ca41 writes it as the RTL's two other assertions are written,
  ``!(live && test_select)``, which means the same for a property of one
  cycle. ``scripts/check_reset_x.sh`` then passes (408 checks) and still
  fails on its proof case, and the bench still stops on
  ``tests/cases/bist_select_held_live.patch`` (``test=bist``, "BIST select
  high in a live bank" at 56,629 ns).
- ``flow``: the floorplan check read ``FAIL: utilization at floorplan
  0.540, target 0.53`` (0.54008, one point allowed). d0c74f7's netlist
  has 8,874 um2 of cells; f24f875's had 8,831 um2 (53.94%).

Synthesis buffers at floorplan
------------------------------

5,000 of the synthesized cells are buffers that ABC inserted (371 um2:
2,786 BUFx2 SLVT, 1,644 RVT, 303 LVT, and 267 larger). The ORFS floorplan
step removes them (``REMOVE_ABC_BUFFERS``) or unbuffers by timing; our
floorplan stage did neither. cf1ca41 removed them all: the netlist then
started at 8,503 um2 (53.44%), and the chain built from it (6 threads)
read after the placement stage's setup repair the same 0 ps as before, but
after the tree stage's bist repair:

===============================  ==================  ==================  ==================
after the tree stage             b72dace (all kept)  cf1ca41 (all gone)  7a7834c (BIST kept)
===============================  ==================  ==================  ==================
cells at floorplan               8,874 um2 (54.01%)  8,503 um2 (53.44%)  8,589 um2 (53.57%)
func setup WNS, TNS              -39.0 ps, -0.35 ns  -38.3 ps, -3.71 ns  -46.9 ps, -0.37 ns
bist setup WNS, TNS              -39.0 ps, -0.49 ns  -172.3 ps, -17.1 ns -46.9 ps, -0.51 ns
===============================  ==================  ==================  ==================

With every tree gone, the electrical repair (``repair_design`` with the
mode holds lifted) rebuilt the BIST select's net, 1,188 sinks over the
whole block, as 26 load and wire buffers in series (800 ps from the
register to the last of them), and the directory mask selects as chains of
ten BUFx16f. Those nets are constant in func, whose repair never times
them, and the bist stage's setup repair only resizes. 7a7834c keeps the
1,179 buffers whose tree root lies in the combinational fanout of a
``u_bist`` register (up to the next registers and macros) and removes the
other 3,821. bist then starts its repair at -595.8 ps (dir 2's mask) and
ends at the func figure.

The wall at the keep-out's edge
-------------------------------

The read-data keep-outs of b72dace were cut out of the rows only after
global placement. On groute-24's global placement 464 cells (44.0 um2) lay
in tag 1's keep-out and 476 (46.4 um2) in tag 0's, and legalisation pushed
them to its edge: on route-11 the cells in x 170 to 172.5 um, y 135 to
145 um cover that strip almost fully (63% of the 5 um bin x 170 to 175 um,
half of which is keep-out), with 350 pins in 12.5 um2. 117 of route-11's
121 violations lay there, in M2 to M4 shorts and spacing between tag 1's
read and write data and that wall's nets.

7a7834c makes each keep-out a placement blockage during global placement
and cuts its rows at once (``flow/read_pin_keepout.tcl``). After global
placement 40 cells touch tag 1's keep-out and 61 tag 0's, and
legalisation moves only those.

The chain of 7a7834c (groute-26)
--------------------------------

The chain ran from synthesis on 6 threads (``make global-route``, a build
folder of its own): synthesis 134 s, global placement 433 s, the tree
stages 619 s, global routing 560 s and the repair stage 450 s.

=========================  ====================  ====================
after the repair stage     groute-24 (b72dace)   groute-26 (7a7834c)
=========================  ====================  ====================
first global route, WNS    -72.1 ps              -188.9 ps
setup WNS                  -7.9 ps               -11.1 ps
setup TNS                  -8.8 ps               -35.2 ps
hold WNS                   -0.3 ps               +0.2 ps
overflow                   0                     0
wire length                1,939,798 um (first)  1,945,794 um
cells                      72,690                72,662
=========================  ====================  ====================

``make ci`` on a clean clone of 7a7834c, with an empty HOME, passed all
nine steps (views, function, reset-x and its proof case, reset-start and
its proof case, flow with the floorplan check, its proof case, and
``signoff run --early`` on the placed database) in its own build folder,
beside the chain above.

route-12: the detailed route converges
--------------------------------------

groute-26 was routed in detail on 14 threads, alone on the machine
(``make detail-route``):

=========  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3      4    5    6    7    8    9
=========  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===
route-07   29,633  5,723  4,243  264    45   35                  5
route-11   35,684  8,631  6,458  1,313  656  464  268  185  153  121
route-12   33,502  7,020  5,173  278    35   13   13   6    6    5
minutes    15      20     13     7      2    1    1    2    2    2
=========  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===

The stage took 4,031 s (route-11: 5,946 s) and peaked at 44.3 GB. The
five violations left are route-07's class, not tag 1's: M4 metal spacing
between a way macro and its stacked neighbour's ``rdata[0]`` pin at the
seam of a way column (x 34.3, 56.3, 249.0 and 271.0 um at y 97.1 um) and
one at way 5's ``rdata[83]`` (249.0, 100.0 um). Nothing is left at tag 1's
read data.

The ECO and final stages (final-07)
-----------------------------------

``make gds`` on route-12 (6 threads). On the extracted routed block,
before any swap, func read -54.3 ps (TNS -1.48 ns) and hold -14.9 ps; the
stages then changed 322 cells' flavor for setup and slew and 68 for hold
(none in shift):

=========================  ======================  ======================
ECO stage's own figures    route-07 (final-05)     route-12 (final-07)
=========================  ======================  ======================
setup WNS, func and bist   -23.2 ps, TNS -84 ps    -28.2 ps, TNS -44.9 ps
                                                   on 5 endpoints
hold WNS, func             -11.1 ps                -14.9 ps on 30
                                                   endpoints (TNS -140 ps)
hold WNS, shift            -19.0 ps (bist, shift)  -5.9 ps on 3 endpoints
slew misses                396                     35
stage times                                        eco 298 s, eco_hold
                                                   520 s, eco_shift 186 s,
                                                   final 200 s
=========================  ======================  ======================

Before its slew swaps the stage read 50 slew misses, against 517 on
route-07. We have not traced which change of this pass removed them.

A port's name on the wrong net
------------------------------

The first sign-off run on final-07 failed structure and equiv at once::

    FAIL  structure    4 of 7 items passed, 38 s
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (load_slew31435, wire28481)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3]
    FAIL  equiv        5 of 7 items passed, 131 s
            fail registers: 1 of 11732 registers' next states differ from the synthesised netlist: u_core_regs.armed_q
            fail loops: only in the final netlist: the loop through scan_out[3], the loop through net31428

The database was sound. From the tree stage on (``cts.odb``; ``place.odb``
is clean), port ``scan_out[3]`` sits on another net and the name
``scan_out[3]`` on the next segment of the buffer chain behind it, a
repair buffer's renaming. ``write_verilog`` writes that segment under the
port's name, which joins the two in the netlist: a loop through the port,
a second driver on it, and a changed cone for ``armed_q``. a055101 has the
final stage rename such a net (here ``scan_out_3_segment``) before the
database and netlist are written. On the same ECO database the final stage
reads the same timing, and structure (7 of 7) and equiv (6 of 6) then
pass. We stopped that first run after five minutes and ran the sign-off
again on the renamed database.

structure had also listed 30 ``[[allow]]`` names of unread inputs that
match no finding: since b6774d4 synthesis keeps every ingress register, so
the header bits that the bank never reads now reach a register (whose
output nothing reads). a055101 removes those entries.

Sign-off of final-07
--------------------

``signoff run signoff/komarom_bank.toml --out build/signoff/komarom_bank
-j 15 --record`` on final-07 (a055101), alone on the machine but for the
short reports and own checks below; it took 5,394 s. The groups as they
ended (seconds from the start):

============  =======  ==========================================================
group         result   figures
============  =======  ==========================================================
lock, size    PASS     34 s
structure     PASS     7 of 7 (12 listed constant outputs)
design        PASS     14 of 14
bench         PASS     17 of 17
equiv         PASS     6 of 6 (scan_en = 0)
placement     PASS     4 of 4
crossings     PASS     9 of 9
coverage      PASS     3 of 3
gatesim       PASS     24 of 24
mutants       PASS     2 of 2
lvs           PASS     7 of 7
rtl           FAIL     7 of 9: every register and macro item passes; the two
                       pending rows of final-04 are stale ("nothing fails
                       under the pending row ... remove the row"), and are
                       removed; 8 of 39,638 compare points rest on 20,000
                       random cycles
grid          PASS     7 of 7
drc           PASS     3 of 3, 768 s
power         PASS     43.1 mW, 1,194 s
macros        PASS     15 of 15
parasitics    PASS     3 of 3
electrical    FAIL     9 of 19: slew 28 pins over at SS, 24 at TT, 31 at FF
                       (worst _54337_/B 853 ps); port_buffers: 8 scan outputs
                       meet logic with no buffer
slack         OPEN     64 of 72, every miss on a pending row: func SS -28.2 ps
                       (5 endpoints), bist SS -52.2 ps (24), hold func and
                       bist FF -14.9 ps (30), shift -11.6, -8.1 and -24.2 ps
                       at SS, TT and FF, output hold -10.6 ps at FF in shift
corners       PASS     14 of 14
ir            PASS     VDD 1.52% (9.55 mV), VSS 1.45% (9.14 mV), 2,928 s
clocks        FAIL     12 of 21, 4,422 s: port skew 70.1 ps at SS against
                       58.8 (10 of 4,084 port registers); clock slew 1,167 of
                       11,732 pins over 60 ps at TT, worst 286.5 ps at
                       u_table.entry_q[1540]/CLK
constrained   PASS     26 of 26
sdc           PASS
exceptions    PASS     3 of 3 (15 exceptions, 1,160 excepted endpoints)
routing       OPEN     5 of 6, 5,394 s: the five M4 spacing violations of
                       route-12, on the pending row
goals         OPEN     8 of 9: memory fills 41 per 100 cycles against 50, on
                       the pending row; lookups 133%, lines out 133%, lines
                       in 178% of the goals; die area 66,773 um2
============  =======  ==========================================================

The verdict: ``SIGNOFF FAIL komarom_bank (not signed off): 22 passed;
failed: rtl, clocks, electrical; open: routing, slack, goals``. The run
wrote 43 figures to ``runs/signoff.csv`` (synthesized cells 58,628, cell
area 10,833 um2, wire length 1,774,300 um, power 43.111 mW). rtl fails only
on its two stale pending rows, now removed; clocks and electrical fail on
the port skew and the scan outputs' port buffers, new misses now listed
with their causes, beside the clock slew and slew rows.

Against final-04 (abe4ddd), structure, equiv and placement still pass,
rtl's registers and macros now pass, the slew misses fall from 508 to 28,
and setup in func from -40.0 to -28.2 ps. New misses: the scan outputs'
port buffers, which the floorplan stage's buffer removal took away with
the tie buffers, and the port skew, 11 ps over. bist setup is worse
(-52.2 ps): the mask selects of directory 2 run through about 20 BUFx16f
load buffers in series, the chain that final-02 showed at directory 3.

The project's own checks on final-07: ``check-slvt`` passes (12.45%, 9,048
of 72,662 cells); ``check-scan`` shifted all 16 chains (11,721 flops, 845
cycles); ``check-utilization`` fails (53.57% at floorplan, 0.07 points past
its half point; 57.26% final); ``check-clock-tree`` fails (register skew
133.3 ps, insertion 471.1 ps, SRAM clock pins 374.4 to 424.3 ps). All four
are listed in ``signoff/pending`` where they fail.

The BIST select's paths
-----------------------

``scripts/select_paths.tcl`` reports the paths through the select
register's output on final-07, one mode and one corner a session, on the
final stage's extraction (``build/select/``):

======  ======  ==========================================  ==========================================
mode    corner  setup                                       hold
======  ======  ==========================================  ==========================================
bist    SS      3,233 endpoints, worst -46.8 ps (dir 2's    worst +42.6 ps (``u_core_regs.array_addr[0]``
                ``wmask_in[0]``)                            scan input)
bist    FF      worst +372.9 ps (way 4's ``wd_in[31]``)     worst +16.2 ps (the same)
func    SS, FF  no path: held at 0                          no path
======  ======  ==========================================  ==========================================

The select's setup miss in bist is the same chain of load buffers as the
group's worst path, and stands in the setup row of ``signoff/pending``.
The sign-off's own reports show the same paths among bist's worst
(``timing/bist/SS/setup.rpt`` names the select three times).

The own checks' proof cases ran on final-07 too: ``check-scan-bad`` (two
chain faults found) and ``check-targets-bad`` (each target check fails on
its case) passed.

Not run
-------

The hand-off views were not rebuilt from final-07. No ECO could mend the
remaining setup, hold, slew, port skew and port buffer misses, since the
ECO stage only swaps flavors; each needs a change before detailed routing
(buffers kept at the ports and a tree for the directory mask selects at
the floorplan and repair stages, hold buffers on the ingress inputs), which
is a new chain, not started in this pass.
