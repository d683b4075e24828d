Placement after the allocation fix
==================================

Commit 57b2027 took the P2 fill and the table's send checks off the allocated way and registered
``cfg_bank_id``. The synthesized area did not move (57,430 cells, 7,845 um2), so the outline,
bands and grid stayed those of place-06. The same flow as place-06 then reached:

=====================  ================  ================
figure                 place-06          place-07
=====================  ================  ================
WNS (ps)               -58.4             -4.0
TNS (ps)               -39,817           -4.2
failing endpoints      1,760             1
placed cells           66,482            66,480
SLVT cells             11,520 (17.3%)    10,228 (15.4%)
excepted endpoints     10,368            1,180
place stage (s)        820               549
=====================  ================  ================

The one failing path runs from the egress credit budget of one network,
``u_mesh_port.g_network[2].u_egress.budget[2]``, to the header of another,
``u_mesh_port.g_network[0].u_egress.out_flit[285]``, over 19 gates and 12 buffers. The same
family holds 541 endpoints within 4 ps of zero, and the budget also feeds the table entries and
operations with under 5 ps to spare. Repair has spent the margin, so the clock tree's skew will
decide these paths.

From a clean build directory, ``make ci-flow`` (synthesis to global placement and the floorplan
check) took 12 minutes. ``signoff run --early`` on the placed database passed lock, placement,
sdc, constrained and exceptions. Clocks are ideal, and hold, trees and routing were not run.
