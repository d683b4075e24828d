Clock tree from a hand-placed trunk, balanced branch by branch
===============================================================

The core clock now enters through a buffer at the ``clk`` pin and reaches the
core clock multiplexer, which sits in the north band below the pin. The
multiplexer drives a single root buffer, and the root drives a trunk of six
hand-placed hubs. The hubs feed 48 branches: five regional drivers for the
free registers, the 29 clock gates and the 14 SRAM buffers.
``clock_tree_synthesis`` builds a tree below each regional driver and each
gate only (``-clk_nets``), and the script then balances the branches against
each other with delay buffers ahead of the early ones.

The run is cts-03, on a copy of the placed database of exp6 (a placement of
an RTL slightly older than the current one), with 4 threads:
``flow/cts.tcl``, ``flow/cts_repair.tcl``, ``flow/repair_mode.tcl`` in bist
and shift, then ``flow/global_route.tcl``, all with ``CORNERS="SS FF"``.
Every figure marked "estimate" uses placement estimates with the clock wires
at 0.031 kohm/um and 0.20 fF/um. The global routing figures come from
``estimate_parasitics -global_routing`` after the stage's own routing. Both
are timed at SS with the 5% derate, as in ``scripts/check_clock_tree.tcl``.

Why attempt 1 was late and uneven
---------------------------------

Attempt 1 (cts-02) measured 123.7 ps of register skew and 495.3 ps of
insertion delay at global routing. Three causes stood out:

- About 150 ps went by before the first clock buffer. The port's net ran
  95 um from the north edge to the multiplexer at the centre, and the
  ``AO22x2`` multiplexer drove the whole first level.
- Two thirds of the sinks are in the north band (7,111 of 10,918 here), so
  their clock ran 95 um down to the multiplexer and the same distance back
  up.
- The tree builder balances gated and free branches coarsely, and its
  H-tree ignores the macros. Leaves and SRAM pins in the macro channels were
  fed from branch buffers in the centre column, across the data macros.

The same flow on this placement gave the table entry registers up to
590.5 ps and ``u_way1`` 660.5 ps at the tree stage (exp6's log).

Tree
----

=============================  ===========  =================  =======================
stage                          cell         place (um)         drives
=============================  ===========  =================  =======================
``clkbuf_port``                BUFx16f SL   at the pin         multiplexer
``u_core_clock_mux.u_mux``     AO22x2 SL    153.2, 196.4       root buffer
``clkbuf_root``                BUFx16f SL   beside it          hubs, nearby branches
``clkbuf_hub_north_west``      BUFx16f SL   75, 195            west of the north band
``clkbuf_hub_north_east``      BUFx16f SL   232, 195           east of the north band
``clkbuf_hub_table``           BUFx16f SL   180, 150           the 16 table gates
``clkbuf_hub_centre``          BUFx16f SL   153, 150           centre column
``clkbuf_hub_west``            BUFx16f SL   100, 100           west macros, south west
``clkbuf_hub_east``            BUFx16f SL   206, 100           east macros, south east
``clkbuf_region_*`` (5)        BUFx16f SL   their centroids    a built tree each
clock gates (29)               ICGx4 SL     their centroids    a built tree each
``clkbuf_sram_*`` (14)         BUFx12 SL    3 um off the pin   one SRAM each
=============================  ===========  =================  =======================

Each branch hangs on the nearest hub, except the table gates, which have a
hub of their own. The free registers are split at y = 181 um (north band)
and y = 97 um, and the north band at the clock pin's x, which gives regions
of 846 to 1,342 registers. The multiplexer and the gates are instantiated as
``AO22x2_ASAP7_75t_R`` and ``ICGx1_ASAP7_75t_R``. The script swaps them for
the SLVT multiplexer and the ``ICGx4`` SLVT gate, which have the same
function. An ``ICGx1`` took 65 to 110 ps to drive the root of a table
entry's tree in the first trial.

An SRAM buffer within 30 um of a leaf of the free register trees is fed from
that leaf's input net, as in attempt 1. This served ``u_dir0``, ``u_dir2``,
``u_dir3`` and both tag macros (7.2 to 29.4 um). The eight data macros and
``u_dir1`` stay on their hubs and are balanced like
the register branches. The tag macros' first delay chains, placed in the
crowded centre column, were spread by legalization and reached their pins
80 to 150 ps late.

Balancing
---------

``clock_tree_synthesis`` balances none of the nets that ``-clk_nets`` gives
it. The script therefore times every branch on placement estimates, takes
the latest register branch's mean arrival as the target and puts about one
``BUFx4`` for every 20 ps short ahead of each branch more than 8 ps early.
It repeats this until no branch is short::

    balance round 1: latest branch mean 371.5 ps, target 371.5 ps, 176 delay buffers added
    balance round 2: latest branch mean 376.6 ps, target 371.5 ps, 32 delay buffers added
    balance round 3: latest branch mean 385.2 ps, target 371.5 ps, 0 delay buffers added

After legalization the branch means lay between 365.6 ps
(``clkbuf_region_south_east``) and 392.0 ps (``u_table.g_entry[13]``).

Trials
------

Each trial built the tree without the balancing and timed every branch on
placement estimates. The table lists the root buffer's output and the
earliest and latest sink:

=====  ================================================  ==========  ================
trial  tree                                              root out    sinks (ps)
=====  ================================================  ==========  ================
t1     multiplexer at the centre, RVT gate and mux       137.6 ps    255.0 to 543.8
t2     as t1 with the SLVT multiplexer and ``ICGx4``     112.1 ps    229.6 to 442.4
t3     as t2 with the multiplexer in the north band      85.1 ps     191.9 to 415.9
=====  ================================================  ==========  ================

In t1 and t2 the north band's branches went through a hub at (153, 186),
whose net also carried the table gates, so the north-east sinks came last.
In t3 the south-east region came last (383.9 ps mean), behind a centre hub
that drove the table gates as well, which is why the table got its own hub
in the run.

Results
-------

=========================================  =================  =================  =================
figure                                     cts-02             exp6               cts-03
=========================================  =================  =================  =================
registers, estimate                        383.4 to 462.6 ps  not measured       349.0 to 419.1 ps
register skew, estimate                    79.3 ps            not measured       70.1 ps
SRAM clock pins, estimate                  up to 481.0 ps     up to 660.5 ps     367.0 to 434.4 ps
registers, global routing                  363.0 to 486.7 ps  not measured       345.0 to 413.0 ps
register skew, global routing              123.7 ps           not measured       68.0 ps
SRAM clock pins, global routing            up to 495.3 ps     not measured       351.0 to 446.7 ps
hold buffers (func, bist, shift)           1,309, 11, 275     1,614, 17, 486     1,103, 722, 411
WNS, TNS after the tree stage, estimate    -113.9, -55,678    -229.2, -373,362   -235.9, -483,090
WNS, TNS at global routing                 not recorded       -336.2, -380,084   -276.1, -465,360
worst hold slack at global routing, SS FF  -22.75 (SS)        -36.5              -57.0
stage time (tree, repair, bist, shift)     876, 166, 134 s    127, 762, 180,     479, 1,140, 318,
                                                              177 s              273 s
global routing time                        not recorded       694 s              1,160 s
=========================================  =================  =================  =================

cts-02 is attempt 1 on an older placement, from its record. exp6 is attempt
1's flow (LVT tree buffers) on the placement used here, run on 8 threads,
from its logs; its SRAM figure is the tree stage's ``report_clock_latency``.
cts-03 ran on 4 threads. Slack and TNS are in ps, at SS and FF, before any
repair at global routing. The global routing run had no overflow
(``global_route -congestion_iterations 12``).

At global routing 90% of the registers lie within 38.5 ps (353.4 to
391.9 ps, the 5th to the 95th percentile, mean 371.8 ps). The ends are
gated branches::

    u_table.entry_q[374]/CLK       413.0 ps  at (259.2, 177.4)  leaf clkbuf_3_7_0_u_table.g_entry[2].entry_clk
    u_mesh_port.g_network[2].u_ingress.g_slot[0].slot_q[98]/CLK
                                   345.0 ps  at (264.9, 215.7)  leaf clkbuf_leaf_0_..._g_slot[0].slot_clk

A table entry's 103 registers are spread over about 120 x 110 um, so its
gate's tree is as wide as a region's, and its far leaves at the east edge
come last. The data macros reached through delay chains came out late
(``u_way4`` and ``u_way6`` at 446 ps, ``u_way0`` and ``u_way2`` at 406 ps),
and they set the insertion delay.

The worst setup path after the repair is the one that attempt 1 lost to skew,
``u_table.entry_q[2029]`` to ``u_table.operation[53]`` (-235.9 ps). Its clock
now arrives at 396.4 ps at launch and 327.3 ps at capture, against 536 and
433 ps before, and most of the 69 ps difference is the 5% derate on a
375 ps tree.

Not run or not checked
----------------------

- The budgets are judged by sign-off on extracted parasitics, and cts-03
  was not routed in detail, extracted or signed off. At global routing the
  skew (68.0 ps) and the insertion delay (446.7 ps) both still miss the
  budgets of 58.8 and 350 ps.
- ``scripts/check_clock_tree.tcl`` with ``ESTIMATE=1`` on cts-03's
  ``cts_shift.odb`` reads ``FAIL clock_tree: register skew 92.3 ps above
  58.8, insertion delay 460.2 ps above 350.0``. Its estimate takes the
  platform's clock wire figures, not the calibrated ones of the table.
- The start database is exp6's placement, not the newer chain's.
- The trunk nets that the script builds get no non-default rule, since
  ``-apply_ndr root_only`` covers only the roots of the trees that the tree
  builder builds. The clock slew limit at TT was not checked.
- The multiplexer and the clock gates are swapped to other masters of the
  same function. The equivalence and structure checks were not run on the
  result, and ``scripts/check_scan.sh`` was not run on this netlist.
- ``test_clk`` now runs about 195 um from the south edge to the
  multiplexer through the port's ``BUFx2``. Shift hold was repaired (411
  buffers), but the net's slew was not looked at.
- bist took 722 hold buffers, against 17 in exp6, mostly on port paths
  (``u_link.west_out_flit``, mesh ingress slots). The port budgets take
  their reference register when the constraints are read, which in both
  repair scripts is before the parasitics are estimated. This was not
  confirmed as the cause.
- TNS after the setup repair is worse than exp6's (-483 against -373 ns),
  although it was better before the repair (-622 against -678 ns). The
  repair's WNS phase was not examined path by path.

Open
----

- The multiplexer was moved from the block's centre, where the plan places
  it, to the north band. This saved 27 ps at the root and about 90 ps on
  the north band's branches (trials t2 and t3). The plan's text was changed
  to match (7aea2d0).
- The insertion delay is set by the latest branches: the table gates, the
  north-east free region and the ingress gates of network 1 (383 to 392 ps
  on estimates). The built trees below the regional drivers take about
  100 to 115 ps of it. Smaller regions, a gate for each group of a table
  entry's registers, and shorter chains ahead of the data macros are the
  next steps to try.
- The balancing added 208 ``BUFx4`` delay buffers.
