Sixth pass: the table's send path and the repair at global routing
==================================================================

This pass ran the fifth pass's flow again from synthesis on a new machine,
read the paths of each stage, and changed the two places that they named:
the transaction table's send decision, which hung behind the data path's
engine and fanned its chosen entry out across the table, and the repair on
global-route parasitics, which now runs in two rounds. Nothing was routed in
detail, because setup is still far from met at global routing. All figures
are the stages' own reports at SS with propagated clocks unless a line says
otherwise; the chains ran with 8 threads.

The chain of 76cf9fa (place-16 to groute-09)
--------------------------------------------

The chain on commit 76cf9fa with the two-round repair stage of cde78c1
(folder ``wt-chainC``) repeated place-15 and cts-06 exactly, as runs at a
fixed thread count should:

=========================================  ===========  ===========
figure                                     place-15,    place-16,
                                           cts-06       cts-07
=========================================  ===========  ===========
cells after synthesis                      57,499       57,499
placement setup WNS                        -140.3 ps    -140.3 ps
placement setup TNS                        -146.9 ns    -146.9 ns
placement hold WNS                         15.7 ps      15.7 ps
tree stage setup WNS                       -202.5 ps    -202.5 ps
tree stage setup TNS                       -275 ns      -275.4 ns
tree stage hold WNS (SS and FF)            -1.4 ps      -1.38 ps
=========================================  ===========  ===========

Global routing (groute-08) then had no overflow, and the repair stage
(groute-09) ran its two rounds:

==========================================  ===========  ===========
figure                                      groute-08    groute-09
==========================================  ===========  ===========
setup WNS, global-route estimate            -189.0 ps    -180.0 ps
setup TNS                                   -196.7 ns    -173.8 ns
hold WNS, SS and FF loaded                  -104.7 ps    -83.2 ps
hold WNS, SS alone                                       -41.9 ps
overflow (edges)                            0            69
wire length                                 1,673,326    1,688,175
                                            um           um
design area                                 37,347 um2   37,464 um2
stage time                                  830 s        2,879 s
==========================================  ===========  ===========

The rounds, as ``groute_repair.log`` gives them:

- Round 1 read groute-08's SPEF at -179.5 ps, repaired 69 slew nets and
  swapped 599 cells to SLVT (setup WNS -94.6 ps on the SPEF), then added
  755 hold buffers and routed again with 21 edges of overflow. The new
  routes read -348.3 ps: worse than before the repair.
- Round 2 read those routes at -335.0 ps, buffered 99 nets, resized 299
  cells (15 up, 284 to SLVT) to -157.0 ps on the SPEF, added 143 hold
  buffers and routed again: -180.0 ps and 69 edges of overflow.

So the stage gained 9 ps of WNS and 23 ns of TNS for 48 minutes, and it
brought back overflow that the first routing did not have. On groute-06 the
same repair had gained 77 ps in one round (groute-07), and the second round
was judged from that run. Why round 1 here lost 170 ps after routing again
is not known: the database between the rounds was not kept, so its paths
could not be read. Repair on cells that have no parasitics of their own
until the next routing is the likeliest cause. The stage stays in the flow
with this record, and the overflow is one more reason why detailed routing
did not start.

Clock arrivals at global routing
--------------------------------

On groute-08's routes (SS, 5% derate, ``estimate_parasitics
-global_routing``), the 10,913 register clock pins are reached between
360.3 and 522.9 ps (skew 162.7 ps against the plan's 58.8) and the SRAM
clock pins up to 503.7 ps (insertion against 350). Most registers lie
between 390 and 440 ps. The tails are the link stage (360 to 412 ps) and 49
table entry registers behind one gate at 480 to 523 ps. The project's own
check (``scripts/check_clock_tree.tcl``) did not give a figure on the
router's SPEF, since two clock leaf nets have no parasitics in it (the first
is ``clknet_1_0__leaf_clknet_region_north_east``); it rightly fails on that.

The paths
---------

At placement (place-16, ideal clocks) the worst path ran from
``u_datapath.e1_q[99]`` (the E1 job's read bit) through the engine's start
decision, ``fill_pending`` and the table's send decision into
``u_table.entry_q`` (32 cells, -140.3 ps). groute-07 had shown the same
cone from ``bank_id_q`` through P2's fill decision.

At global routing after the repair (groute-09), 130 of the 300 worst paths
run from ``u_datapath.queue_valid_q[0]`` to the mesh egress flits and 133
to the egress tail slots: the queue's term of ``fill_pending``, then the
table's send decision, then the chosen entry's fields into the egress
slots. The worst (-180.0 ps) has 34 stages; twelve of them are a chain of
buffers (place19332 to place19326, 340 ps) that carries the chosen entry's
index to the sixteen-way selects of the entry fields all over the table.
Its launch clock arrives 61 ps after its capture clock.

What went in
------------

- 381ee00: the table's free-flag assertion is checked from the first reset
  on. From all-ones and random starts it fired at time 0, before any reset,
  and stopped 17 of the 24 reset-start runs in CI.
- 1c82bef: a fill that P2 wants holds the table's snoops back from P2 on,
  whether or not it has room, commits or starts, so the table's send
  decision starts from registers.
- a1f5646: the table's chosen entry as a one-hot vector that gates each
  entry's fields beside the entry, in place of an index that selects among
  all sixteen.
- 0274ca9: a bench check for a new surviving mutant of the replica bit
  (``runs/mutants-02.rst``).

The chains of 1c82bef and a1f5646 (place-17 to groute-10)
----------------------------------------------------------

The chain of 1c82bef (``wt-chainD``) was stopped in its tree stage to free
the cores for the next one, after its placement (place-17) had shown what
the send decision cost. The chain of a1f5646 (``wt-chainE``) ran on:

=========================================  ===========  ===========  ===========
figure                                     place-16     place-17     place-18
=========================================  ===========  ===========  ===========
commit                                     76cf9fa      1c82bef      a1f5646
cells after synthesis                      57,499                    56,045
placement setup WNS                        -140.3 ps    -11.3 ps     0.0 ps
placement setup TNS                        -146.9 ns    -0.03 ns     0
placement hold WNS                         15.7 ps      15.8 ps      15.5 ps
design area after placement                36,936 um2   36,775 um2   36,771 um2
placement stage time                       1,610 s      2,318 s      216 s
=========================================  ===========  ===========  ===========

=========================================  ===========  ===========
figure                                     cts-07,      cts-08,
                                           groute-08    groute-10
=========================================  ===========  ===========
tree stage setup WNS                       -202.5 ps    -28.3 ps
tree stage setup TNS                       -275.4 ns    -2.8 ns
tree stage hold WNS (SS and FF)            -1.4 ps      0.0 ps
global routing setup WNS                   -189.0 ps    -271.1 ps
global routing setup TNS                   -196.7 ns    -9.1 ns
failing setup endpoints, global routing    1,712 or     381
                                           more
global routing hold WNS (SS and FF)        -104.7 ps    -47.6 ps
global routing hold WNS (SS alone)                      -24.6 ps
overflow                                   0            0
register clock arrivals, global routing    360.3 to     319.5 to
                                           522.9 ps     430.3 ps
SRAM clock arrivals, global routing, max   503.7 ps     419.8 ps
=========================================  ===========  ===========

The send decision was most of the block's setup misses: without it the
placement closes, and TNS at global routing falls from -197 to -9 ns. The
worst paths are now few and of two kinds (groute-10, SS, global-route
estimate):

- ``u_way3.u_ram`` to its own compare's ``test_fail`` register (-271.1 ps),
  through the AND tree of the March compare. Its cells are ``AND4x1`` and
  ``AND5x1`` driving 19 to 24 fF at 285 to 390 ps of slew, and the compare
  register is clocked 89 ps before the macro. ``u_way5`` reads -100.4 ps.
- The data macros' write data, from ``u_datapath.context_busy`` through the
  write grant, a 66-load buffer tree and the group multiplexer to ``wd_in``
  of ways 4 to 7 (-182 to -203 ps, 156 endpoints) and ways 1 and 3 (-118
  and -53 ps). The last cell before the east macros (``AO21x1``) takes
  304 ps for its wire.

Both are cells sized for placement's wire estimates on wires that routing
made long, which is what the repair stage at global routing is for, and the
write path also has the depth of the write arbitration in front of it.

The repair stage on groute-10 (groute-11)
-----------------------------------------

Here the two rounds did what they were meant to do, and left no overflow:

==========================================  ===========  ===========
figure                                      groute-10    groute-11
==========================================  ===========  ===========
setup WNS, global-route estimate            -271.1 ps    -66.0 ps
setup TNS                                   -9.1 ns      -2.07 ns
failing setup endpoints                     381          142
hold WNS, SS and FF loaded                  -47.6 ps     -20.0 ps
hold WNS, SS alone                          -24.6 ps     -6.4 ps
overflow (edges)                            0            0
wire length                                 1,742,649    1,736,446
                                            um           um
design area                                 37,255 um2   37,344 um2
stage time                                  771 s        1,558 s
==========================================  ===========  ===========

- Round 1 read the SPEF at -268.4 ps, buffered 107 slew nets (89
  buffers), swapped 586 cells to SLVT (-2.8 ps on the SPEF) and added 528
  hold buffers. Routed again: -181.5 ps on the new estimate.
- Round 2 read those routes at -165.8 ps, buffered 114 nets (145
  buffers), resized 355 cells (3 up, 352 to SLVT) to -6.2 ps on the SPEF
  and added 37 hold buffers. Routed again: -66.0 ps.

The stage's own lines for the second round::

    [INFO RSZ-0038] Inserted 145 buffers in 114 nets.
    [INFO RSZ-0051] Resized 355 instances: 3 up, 0 up match, 0 down, 352 VT
    wns max -6.16
    [INFO RSZ-0032] Inserted 37 hold buffers.
    Total          8114297       2740841           33.78%             0 /  0 /  0
    tns max -2066.58
    wns max -65.95

Each round gives back most of what it promised once the block is routed
again, since the cells it adds and resizes have no parasitics of their own
in the reduced SPEF. On groute-09 the first round had even lost ground;
here both gained.

The 142 endpoints that still fail are the data macros' write data: from
``u_pipeline.allocate_way``, ``u_pipeline.p2_action_q`` and
``u_datapath.context_busy`` through the write grant and the group
multiplexer to ``wd_in`` of ways 5, 7 and 1 (-66 to -46 ps), and, at
-18 ps, P2's reuse count through the fill decision to the egress slots.
-66 ps is 5.6% of the period, above the 3% at which detailed routing
should start, so the block was not routed in detail.

Two more rounds on groute-11
----------------------------

To see whether more rounds converge, the same stage ran twice more on a
copy of groute-11 (exp-r3, 6 threads, SPEF written from groute-11's routes):

=====================  ==============  ==============  ==============
after                  setup WNS       setup TNS       hold WNS (SS
                                                       and FF)
=====================  ==============  ==============  ==============
groute-11              -66.0 ps        -2.07 ns        -20.0 ps
round 3 and routing    -111.0 ps       -7.43 ns
round 4 and routing    -96.2 ps        -1.57 ns        -19.7 ps
=====================  ==============  ==============  ==============

Each round repaired to -7 and -19 ps on its SPEF and lost 80 to 100 ps
when routed again, and overflow stayed at 0. WNS moves by tens of ps from
round to round without converging, so more rounds are not the fix; the
stage stays at two.

What is left
------------

- The write data of the data macros. The grant that selects one of three
  staged lines for each group is decided in the cycle of the write, from
  the contexts and the way that P2 allocates, and the selected 256 bits
  then cross the block to the east ways. Deciding the grant a cycle ahead,
  as d6403ae did for the read side, is the next RTL change to try.
- The clock tree: 110.8 ps of register skew and 430.3 ps of insertion on
  groute-10's estimate, against 58.8 and 350.
- The repair stage's give-back after routing again (80 to 100 ps a round
  here), and the hold that it leaves at FF (-20.0 ps with both corners
  loaded).
