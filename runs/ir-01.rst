Static IR drop: the ground rail and the strap pitches (ir-01)
=============================================================

The bank's grid is built by ``flow/pdn.tcl``. Rails run on M1 and M2, the
M5 to M7 straps share their layers with signals, and the M8 and M9 straps
carry only supply. It is fed at the bumps (50 um pitch, VDD where column
plus row is even), at five points on each pad's own M9 strap
(``signoff/komarom_bank.bumps.toml``). signoff's ``ir`` check on final-01
passed VDD and failed VSS against the 2.4% limit (15.1 mV), although both
nets had the same 60 feed points::

    drop/VDD: 2.3708 % (at most 2.4), 14.9 mV at clkbuf_6_21_0_core_clk_regs (145.746, 216.81)
    drop/VSS: 3.7276 % (at most 2.4), 23.5 mV at wire8640 (203.688, 132.3)

Every figure in this record rests on the plan's SRAM power and on the
typical-only SRAM views, as the power check notes, so all of them are
estimates.

Where the ground net loses
--------------------------

The feeds are symmetric, with 12 bumps and 60 points on each net and a pair
of M9 straps under each bump column. The routed database
(``build/final.odb``) gives the two nets nearly the same grid:

==============================  ==========  ==========
final.odb                       VDD         VSS
==============================  ==========  ==========
M1 and M2 rail segments         1,037       1,040
M2 to M5 via stacks             12,329      12,346
M5, M6, M7 straps               57, 40, 28  57, 41, 28
M8, M9 straps                   9, 6        8, 6
M4 to M5 vias on SRAM pins      6,576       6,628
M7 to M8, M8 to M9 vias         252, 54     224, 48
==============================  ==========  ==========

The SRAM supply pins are alternating M4 stripes, and each macro has as many
M5 pickups on VSS as on VDD (44 of each on a directory register file, 763
and 770 on an outer data way). We found two real differences, and each one
explains one of the drops.

First, eight via stacks are missing, all of them on VSS. Every crossing of
a rail with an M5 strap of its own net has an M2 to M5 stack (V2, V3 and
V4), except on the ground rail at y = 132.3 um, at x = 104.0 to 120.2 um
under tag0 and x = 185.0 to 201.2 um under tag1. The rows end 2 um below
the tag SRAMs, whose halo starts at y = 132.304 um. The last rail (132.291
to 132.309 um) therefore reaches 5 nm into the halo, and pdngen leaves out
that rail's stacks. It does so silently, because the stage log has no PDN
warning and a rerun of ``flow/pdn.tcl`` on ``pins.odb`` printed none
either. East of the last stack at x = 179.5 um, the rail carries its cells'
current on M1 and M2 alone, and signoff's voltages along it climb to the
worst point::

    FILLER_485_3301,VSS,M1,179.3880,132.3000,0.003523
    FILLER_485_3445,VSS,M1,187.1640,132.3000,0.012315
    wire3282,VSS,M1,194.7240,132.3000,0.019290
    wire8640,VSS,M1,203.6880,132.3000,0.023484

The same rail under tag0 is fed from both ends and stays at 5.7 mV.

Second, VSS has no M8 strap in the north band. The M8 pairs stood beside
each bump row, and the top bump row ends at y = 185 um, 34 um short of the
die's edge. Repeated at 50 um, the pattern gave VDD a ninth strap at
y = 216 to 218 um, while the matching VSS strap (220 to 222 um) fell outside
the die. With the stacks restored (run e01 below), VSS still dropped
21.1 mV at the north edge against 14.7 mV on VDD, so both causes had to go.

The fix
-------

``flow/pdn.tcl`` now differs in three ways:

- The core grid keeps out of a halo 0.1 um inside the 2 um placement halo,
  so the eight stacks are built. Nothing else in the grid moves for it.
- M8 and M9 are dense, since they carry only supply. M9 pairs come every
  12.5 um (a quarter of the bump pitch), one of them still under each bump
  column, and M8 pairs every 8.33 um (a sixth), so both nets have M8 in the
  north and south bands. The feed points are where they were, and
  ``signoff/komarom_bank.bumps.toml`` is unchanged.
- M6, M7 and M8 pairs leave equal margins at both ends of the core. With
  the old fixed offsets, a wider M6 pitch left one net's nearest M6 strap
  10 um below the top row, where the port buffers stand (runs e04 and e05
  below, 3.32% and 2.82% on VDD at ``output2856``).

Strap pitches
-------------

We chose the pitches on OpenROAD's PDNSim, run on each trial grid with the
instance power of final-01's sign-off and the same feed points. On the
final-01 grid it read 2.34% for VDD and 3.69% for VSS, where signoff
reads 2.37% and 3.73%. That is close enough to rank grids, and the chosen
grid was then run through signoff. Each trial grid was built by ``flow/pdn.tcl`` on a copy of
``final.odb`` without its supply wiring and pins, with the pitches set in a
copy of ``flow/settings.tcl``. The trial databases are in the cache folder
``ir/`` beside ``build/``, one folder per run.

The cost of a grid is the share of routing tracks that its M5 to M7 straps
block, counted for each layer as a pair's width plus one minimum wire and
two minimum spacings, over the pitch, and added up over the three layers.
M5 stays at 5.4 um, because a directory register file is only 8.36 um wide
and must be crossed by an M5 strap of each net.

====  ===================================  ===========  ========  ========  ======
run   grid                                 M6, M7 (um)  VDD est.  VSS est.  tracks
====  ===================================  ===========  ========  ========  ======
r00   final-01's, rebuilt                  5.4, 10.8    2.34%     3.69%     34.4%
e01   halo only                            5.4, 10.8    2.34%     3.35%     34.4%
e02   halo, M9 25 um, M8 12.5 um           5.4, 10.8    1.84%     1.63%     34.4%
e03   as e02                               5.4, 21.6    2.19%     1.87%     27.9%
e05   as e02                               10.8, 10.8   2.82%     1.95%     27.3%
e04   as e02                               10.8, 21.6   3.32%     2.29%     20.7%
e06   halo, M9 12.5 um, M8 8.33 um         5.4, 10.8    1.41%     1.30%     34.4%
e07   as e06, with equal margins           10.8, 10.8   1.47%     1.64%     27.3%
e10   as e07                               10.8, 16.2   1.64%     1.84%     22.9%
e08   as e07                               10.8, 21.6   1.83%     2.05%     20.7%
e09   as e07                               16.2, 16.2   1.91%     1.75%     20.5%
e13   as e07                               16.2, 21.6   2.17%     1.87%     18.4%
e12   as e07                               21.6, 16.2   2.87%     2.80%     19.4%
====  ===================================  ===========  ========  ========  ======

The target was 2.16% on both rails, a tenth of the limit below it. e09 is
the cheapest grid under it, with M6 and M7 both at 16.2 um, and it leaves
more room than e08 at nearly the same cost. The worst points of the late
trials all lie in the north band, at its clock buffers and port buffers, so
the north edge is what sets the pitches.

Sign-off of the new grid
------------------------

Both grids were built by the committed ``flow/pdn.tcl`` on the same copy of
``final.odb``, s1 with the settings as they are and s2 with M6 and M7 at
16.2 um, and then run through signoff::

    signoff run signoff/komarom_bank.toml --only ir -D build=/var/cache/komarom/ir/s2-pitch \
        --out /var/cache/komarom/ir/s2-pitch/signoff -j 2

Its items for s2::

    drop/VDD: 1.9321 % (at most 2.4), 12.2 mV at u_mesh_port.g_network[2].u_egress.tail_q[70]$_DFF_P_ (156.195, 207.63)
    drop/VSS: 1.7624 % (at most 2.4), 11.1 mV at clkbuf_leaf_251_core_clk_regs (161.19, 207.9)
    fail pending/drop/VSS: nothing fails under the pending row komarom_bank:ir:drop/VSS: remove the row

========  ===========================  ===========  ===============  ===============  ======
run       grid                         M6, M7 (um)  VDD              VSS              tracks
========  ===========================  ===========  ===============  ===============  ======
final-01  before                       5.4, 10.8    2.37%, 14.9 mV   3.73%, 23.5 mV   34.4%
s1        new ``pdn.tcl``              5.4, 10.8    1.26%, 7.92 mV   1.22%, 7.7 mV    34.4%
s2        new ``pdn.tcl`` and pitches  16.2, 16.2   1.93%, 12.2 mV   1.76%, 11.1 mV   20.5%
========  ===========================  ===========  ===============  ===============  ======

A rebuild of the old grid by the same method (r00) gave signoff's final-01
figures to the digit. The drop maps of s2 are ``doc/ir_vdd.png`` and
``doc/ir_vss.png``, drawn from its ``ir`` output by
``scripts/ir_picture.py``::

    $PYTHON_EXE scripts/ir_picture.py /var/cache/komarom/ir/s2-pitch/signoff/ir VDD "ir-01 s2-pitch" doc/ir_vdd.png

The pitches of s2 are settings, so they take effect when
``flow/settings.tcl`` gets ``set strap_m6 {0.288 0.096 16.2}`` and
``set strap_m7 {0.544 0.224 16.2}``. Until then the flow builds s1, which
passes with more room but keeps the old routing cost. Once a new final
passes, the pending row for ``ir:drop/VSS`` must go, as signoff says.

What was not checked
--------------------

- The new grid was built over final-01's signal routing, which was routed
  around the old straps and can short the new ones. signoff's ``ir`` does
  not judge that, but the grid must be built and routed by the flow from
  the ``pdn`` stage on before any other check means anything. ``routing``,
  ``drc``, ``lvs`` and ``grid`` were not run on it. No signal pin overlaps
  a new strap.
- The denser M8 and M9 were not run through the DRC deck. M8 stays at 2 um
  with 2.33 um gaps, and M9 at 4 um with 2.5 um gaps.
- The M9 straps beside a bump's own pair now pass partly under its pad,
  although only the pad's own strap is fed, as before. M8 no longer lines
  up with the bump rows, and the plan's Power grid section still describes
  the old pattern.
- Current density was not judged, since ASAP7's LEF gives no limits.
- Power after a new placement and routing will differ from final-01's. The
  sweep and both sign-off runs use final-01's netlist and activity.
