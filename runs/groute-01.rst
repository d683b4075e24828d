Global routing reserve
======================

Global routing of the clock-tree trial database (the pre-scan netlist of
``runs/cts-01.rst``) with the platform's reserve of 25% on every layer ran
for 14 minutes and ended with congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1048422   477613     45.56%         5 /  1 /  1773
    M4       1027144   470438     45.80%         8 /  0 / 13391
    M6       1060272   566079     53.39%        11 /  0 / 18472
    M7       1069390   159540     14.92%         0 /  3 /   217
    Total    6807183  2689429     39.51%        26 / 12 / 34710
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow was horizontal and sat over the inner macro columns of both
groups (x from 50 to 100 um and from 200 to 250 um), at the heights of the
data macros' pin rows. The data macros block M1 to M4, so M6 is the only
horizontal layer that crosses them, and it carries the link, the write data
out of the channels and the read data towards the centre. M7 and M5, the
vertical layers above, were 15% and 34% used. Most of the run went into
taking the clock tree's wide-spacing rule off congested clock nets one at a
time (GRT-0273), each followed by a fresh start of the overflow iterations.

The fix keeps more of the upper layers, where detailed routing has the
easiest time, and drops the clock rule: reserves of 0.3, 0.25, 0.15, 0.15,
0.1 and 0.1 on M2 to M7 in ``flow/global_route.tcl``, and
``-apply_ndr none`` for the tree in ``flow/cts.tcl``.

=====================  ================  =================
figure                 25% on M2 to M7   graded reserve
=====================  ================  =================
M4 overflow            13,391            7
M6 overflow            18,472            9
total overflow         34,710            22
M6 usage               53.4%             50.1%
runtime                13 min 39 s       14 min 29 s
=====================  ================  =================

Both runs used ``-allow_congestion`` and few iterations (3 and 10), so they
measure the demand and not the final routing. The block's own global route
is in ``runs/route-01.rst``.
