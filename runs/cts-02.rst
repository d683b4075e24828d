Clock tree on calibrated clock wires, chains in leaf order
==========================================================

The core clock tree is still built by ``clock_tree_synthesis`` from the core
clock multiplexer at the block's centre. It now uses five buffer sizes
(``BUFx4`` to ``BUFx16f``), leaves of up to 30 sinks within 50 um, level
balancing across the clock gates and the wider spacing rule on the trunk
only. The 29 clock gates are moved to the centre of the registers they gate
before the tree is built, and each SRAM clock pin gets a ``BUFx12`` of its
own, fed from the net that feeds the nearest register leaf. The scan chains
are then put in leaf order, setup is repaired in a bounded run and hold is
repaired to the SDC's 8 ps.

The run is cts-02: ``flow/cts.tcl`` and ``flow/repair_mode.tcl`` in the
Makefile's ``cts_shift.odb`` sequence, on a copy of ``place.odb`` with 4
threads. The figures of the old flow come from the main chain's ``cts.odb`` to
``cts_shift.odb`` and from final-01. Every "estimate" below is a placement
estimate with the clock wires of the next section, timed at SS, unless the
line says otherwise. cts-02 and the timing of the old databases ran with the
working copy's ``flow/setup.tcl``, which already held the uncommitted signal
wire figures (0.0232 kohm/um, 0.205 fF/um). The tree trials ran before that
change, and it does not touch clock nets.

Why the tree was late and uneven
--------------------------------

The tree stage estimated clock wires with the M5 figures (19.3 ohm/um,
0.172 fF/um). Extraction of final-01 gave its routed clock nets about
31 ohm/um on the trunk nets (M4 and M5 with their vias), 70 ohm/um on the
leaf nets, which the global router keeps on M2 and M3, and about 0.20 fF/um
on both. We timed final-01's own database with three settings and compared
each sink's arrival with the one from its SPEF:

=====================================  ===================  ==============
clock wires in the estimate            SPEF minus estimate  spread (sigma)
=====================================  ===================  ==============
M5 (the old tree stage)                +51.9 ps             11.6 ps
platform default (51 ohm/um, 0.145)    +30.3 ps             11.7 ps
0.031 kohm/um, 0.20 fF/um              +5.1 ps              10.9 ps
=====================================  ===================  ==============

So the tree was built and hold was repaired against a clock about 50 ps
earlier than the routed one. The tree stage and the mode repairs now use the
last row.

The free registers sat eight ``BUFx12`` levels below the multiplexer, in an
H-tree of six levels over 540 leaves of about ten sinks. The H-tree divides
the die without regard to the macros, so a bottom branch can serve a leaf
on the far side of a macro group. The latest registers of final-01, nine
``u_bist.data_group_q`` flops in the east channel, hang on such a branch::

    clkbuf_leaf_451_core_clk_regs  (254.3, 105.8)  fanout  9
    clkbuf_6_42_0_core_clk_regs    (182.5, 129.3)  net HPWL 151.5 um, routed 283.1 um
    u_bist.data_group_q[82]$_DFF_P_/CLK   estimate 516.7 ps, SPEF 635.5 ps

Sign-off's slew misses at TT were on clock pins of the same BIST data
registers, which we did not match pin by pin. The SRAMs
``u_way4`` and ``u_way6`` hung on a leaf of the next branch and were reached
at 594.5 and 606.6 ps. The clock gates had been placed beside their enable
logic, up to 70 um from their registers (``u_datapath.u_data_gate`` at
122.6, 193.3 um, its 256 registers centred on 149.4, 141.2 um).

About 150 ps of every arrival is spent before the first clock buffer. The
port's ``BUFx4`` drives the 95 um net from the ``clk`` pin on the north edge
to the centre, and the ``AO22x2`` multiplexer then sees a 92 ps slew and
takes about 104 ps. Behind a clock gate the path is three buffers to the
gate, the gate (about 34 ps) and three more buffers, which is longer than
the free registers' path, so the tree builder delays the free registers to
match (13 delay buffers in cts-02). Removing them in a trial moved the free
registers' mean from 462.6 to 425.7 ps and the gated ones' from 470.0 to
453.2 ps.

The chains had been stitched by location only, and a shift hop went from
one leaf to another 6,472 times out of 10,933.

Fix
---

- Clock wires are estimated at 0.031 kohm/um and 0.20 fF/um in
  ``flow/cts.tcl`` and ``flow/repair_mode.tcl``.
- The clock gates are moved to their registers' centre and legalized.
- ``clock_tree_synthesis -root_buf BUFx16f -buf_list {BUFx4 BUFx6f BUFx8
  BUFx12 BUFx16f} -sink_clustering_size 30 -sink_clustering_max_diameter 50
  -balance_levels -apply_ndr root_only -repair_clock_nets``.
- Each SRAM clock pin gets its own ``BUFx12`` beside it, fed from the input
  net of the nearest register leaf (4.5 to 61.3 um away).
- ``flow/scan_stitch.tcl`` is sourced again after the tree. It reads each
  chain back from its ports, groups the flops by leaf buffer, orders the
  groups as the location stitch visited them and keeps the flops' order
  within a group. Every chain keeps its flops (720 or 721, and 139 in the
  ring chain), its ports and a last flop that takes no crossing. Hops
  between leaves fell from 6,472 to 843, and 8 buffers that had fed only a
  scan input were removed.
- Setup is repaired after the tree by ``repair_timing -setup -phases WNS
  -max_passes 20``. With the default phases the repair did record moves
  (-183 to -74 ps in its first ten iterations), but it worked through every
  one of about 1,500 violating endpoints at two corners, at 1 to 5 s a move,
  and ``-max_iterations 100`` did not stop it (the count passed 370 in
  about 24 minutes). The WNS phase with a pass bound took 162 s in a trial
  on the tree alone.
- Hold is repaired with no margin beyond the SDC's 8 ps, and the kit's
  ``HB*xp67`` delay cells are allowed for it. The repair chose
  ``HB4xp67`` for 1,580 of its 1,595 cells.

Trials
------

Each trial built the tree alone on the same placed database, with the gates
moved and the calibrated clock wires. The SRAM pins were hung differently
from trial to trial, so only the registers are compared:

=====  =================================================  ==============  =========  ===========
trial  tree                                               registers (ps)  skew (ps)  clock cells
=====  =================================================  ==============  =========  ===========
t1     ``BUFx12`` only, automatic clusters (old options)  449.5 to 547.8  98.2       1,320
t2     five sizes, 30 sinks in 50 um, level balancing     436.6 to 511.8  75.2       603
t3     as t2 with 40 sinks in 60 um                       440.4 to 525.3  84.9       524
t4     as t2 with ``-no_insertion_delay``                 315.1 to 532.5  217.4      579
t5     as t2, ``BUFx8`` root, gates 10 to a cluster       470.0 to 564.2  94.2       597
t6     as t2 without ``-balance_levels``                  436.6 to 520.1  83.6       603
=====  =================================================  ==============  =========  ===========

t2 was kept. Two ways of pulling early leaves later on t2 were tried and
dropped. Smaller leaf buffers moved the skew from 75.2 to 70.0 ps in two
rounds and to 107.1 ps in four, and a ``BUFx4`` ahead of each early leaf,
inserted by ``insert_buffer`` without a location, gave 84.4 ps.

Results
-------

=============================================  ===================  ===================
figure                                         old flow             cts-02
=============================================  ===================  ===================
registers, estimate (``cts_shift.odb``)        443.0 to 524.7 ps    383.4 to 462.6 ps
register skew, estimate                        81.7 ps              79.3 ps
SRAM clock pins, estimate                      up to 544.2 ps       up to 481.0 ps
registers, global routing                      421.8 to 544.0 ps    363.0 to 486.7 ps
register skew, global routing                  122.2 ps             123.7 ps
SRAM clock pins, global routing                up to 563.1 ps       up to 495.3 ps
registers, final-01 SPEF                       454.9 to 635.5 ps    not routed
hold buffers (func, bist, shift)               8,961, 520, 1,194    1,309, 11, 275
hold buffers, total                            10,675               1,595
WNS, func at SS and FF, estimate               -206.9 ps            -113.9 ps
TNS, func at SS and FF, estimate               -58,773 ps           -55,678 ps
worst hold slack, func, estimate               -12.3 ps             0.0 ps
stage time (cts, bist, shift)                  992, 181, 147 s      876, 166, 134 s
=============================================  ===================  ===================

The old flow ran on 8 threads and cts-02 on 4. The old flow's WNS and TNS
are its ``cts_shift.odb`` timed with the calibrated clock wires. It had no
setup repair after the tree, and its own log read -135.0 ps and
-28,630 ps with the M5 wires. The global routing rows come from
``global_route -congestion_iterations 5`` and the kit's layer figures, at
SS, on the old ``cts_shift.odb`` and on cts-02's ``cts.odb``, whose clock is
the same as in its ``cts_shift.odb``.

Hold buffers by the path that they end on, counted in each
``cts_shift.odb``:

=================================  ========  ======
path class                         old flow  cts-02
=================================  ========  ======
scan shift (a scan input)          4,297     132
functional (other register pins)   2,504     539
SRAM inputs                        163       16
ports (either end)                 3,711     908
=================================  ========  ======

On estimates the tree is about 60 ps shorter than the old one. After
global routing 90% of its registers lie within 43 ps (368.8 to 411.7 ps,
the 5th to the 95th percentile), against 36 ps in the old tree.
The skew after global routing comes from four leaves in the macro channels,
80 registers in the latest 20 ps::

    clkbuf_leaf_0_core_clk_regs    ( 48.8, 103.4)  fed from clkbuf_4_2_0 at (125.9, 95.6), net 102.1 um across
    clkbuf_leaf_193_core_clk_regs  ( 49.2,  93.4)  fed from clkbuf_4_1_0 at (124.5, 91.0), net 104.7 um across
    clkbuf_leaf_162_core_clk_regs  (254.0,  98.8)  fed from clkbuf_4_9_0 at (174.3, 109.9), net 116.3 um across
    clkbuf_leaf_146_core_clk_regs  (253.2, 122.3)  fed from clkbuf_4_10_0 at (179.2, 156.3), net 74.7 um across

Their branches cross the data macros, which block M1 to M4, so the routes
run longer than any placement estimate shows. These channels need drivers
of their own on the trunk, which the tree builder does not place. The
insertion delay misses 350 ps by about 130 ps on estimates, because of the
150 ps ahead of the first buffer and the seven stages behind a clock gate.

The worst setup paths after the repair are the P2 decision paths
(``u_pipeline.allocate_way[0]`` to ``u_pipeline.p2_action_q[22]``,
-113.9 ps). Clock gate enables are 5 of the 2,000 worst violating endpoints,
against 16 in the old flow.

Not run or not checked
----------------------

- cts-02 was not routed in detail or extracted, so the SPEF row and the
  plan's budgets on extracted parasitics are open. On every measure that
  was run the skew (79.3 ps on estimates, 123.7 ps at global routing) and
  the insertion delay (481.0 and 495.3 ps) miss the budgets of 58.8 and
  350 ps.
- The shift stage ended at -0.12 ps of hold slack, and the global routing
  run read -22.75 ps at SS before its own repair. Hold at FF after global
  routing was not timed.
- ``scripts/check_scan.sh`` passed on a netlist written from cts-02's
  ``cts_shift.odb`` (16 chains, 10,949 flops, 793 shift cycles). It was not
  run on a routed netlist.
- The gates were moved away from their enable logic, and the gate enable
  paths were not looked at one by one.
- Sign-off was not run. Its clock slew limit at TT was not checked on
  cts-02, since no TT view is loaded in the flow.
