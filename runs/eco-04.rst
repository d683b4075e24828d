Eleventh pass: swaps for setup, slew and hold, and the route of b6774d4
=======================================================================

Timing figures are at SS for setup and FF for hold, in func unless a line
says bist, on extracted parasitics. They rest on the typical-only SRAM
views, so they are estimates. None of them is a sign-off figure: no
``signoff run`` ran in this pass.

route-08: the detailed route of groute-18
-----------------------------------------

groute-18 (commit b6774d4: synthesis that keeps every register, tree
buffers that clock nothing removed, 20% repair margins; -35.2 ps, no
overflow) was routed in detail on 14 threads alone on the machine
(``make build/route.odb``). It did not converge:

=========  ===================  ===================
iteration  route-07 violations  route-08 violations
=========  ===================  ===================
0          29,633               29,683
1          5,723                5,972
3          264                  702
4          45                   455
8          5                    364
9 (cap)    5                    about 363
=========  ===================  ===================

It took 18,708 s against route-07's 10,968 s. The report of iteration 8
(``route_drc.rpt-8.rpt``) holds 364 violations: 121 metal spacing, 120
end-of-line keep-out, 76 shorts, 25 end-of-line spacing, 19 cut spacing
and 3 cut shorts. All but four lie in one hotspot between x 160 and 200 um
and y 120 and 140 um, at tag 1's read-data pins (shorts between
``u_pipeline.u_tag1.rdata`` bits on M3, and against VSS on M4) and table
entry 5's gated clock (``u_table.g_entry[5].entry_clk`` shorted to its
neighbours on M3). route-07 had one violation there. So route-08 is not a
candidate for sign-off; the hotspot has to be relieved at placement
(density or padding at tag 1's pin edge, the table entry's clock gate
kept off it) in the next chain, judged at global route.

Swaps for setup, slew and hold (flow/eco_hold.tcl, flow/eco_shift.tcl)
----------------------------------------------------------------------

The ECO stage can only change cells among LVT, RVT and SLVT, since its
router cannot run on this block (``runs/eco-03.rst``). ``repair_design``
and ``repair_timing -hold`` buffer or resize, so the new stages swap
flavors themselves, each swap timed at once and undone if it costs its
cell setup or hold slack below a floor (5 ps and 2 ps), adds a slew miss,
or doesn't improve the endpoint: cells on a path that misses setup go one
flavor faster, drivers of pins over the slew limit go one faster, and
cells on a path that misses hold go one slower. The walk along a path
stops at its startpoint, since a path's pins run on through the launch
clock's tree; a launching register may swap with its own checks timed
again. BIST is read over func; a swap made in bist goes back if func then
reads it short. Shift, whose constraints can't be read over func's, runs
in a session of its own that may change only cells whose every load is a
scan input, a scan output or another such cell.

Two faults were found in a first version, run on route-07 beside the
detailed route and discarded:

- Walking the whole path swapped clock tree buffers slower: hold in bist
  read -45.8 ps in the session after one pass.
- ``sta::worst_slack`` read stale values after swaps that were undone
  (-454.5 ps where the paths read -40.0 ps; on a two-register case -52.8 ps
  where ``report_checks`` read +176.9 ps). The stages now take their
  figures from the paths, and read the SPEF as full RC networks.

Run on route-07 with final-04's 404 setup swaps (the abe4ddd chain, build
of its own, 4 threads; the stage's own figures after the SPEF was read
again, counting all corners):

=====================================  ==========  ==========
figure                                 final-04    eco-04
=====================================  ==========  ==========
setup WNS (ps)                         -40.0       -23.2
setup TNS (ps)                         -679.2      -84.2
failing setup endpoints                45          7
hold WNS, func (ps)                    -11.1       -11.1
hold WNS, bist (ps)                    -27.3       -19.0
slew misses                            517         396
cells changed by this stage            --          304
stage time (eco_hold)                  --          1,460 s
=====================================  ==========  ==========

Setup gained 16.8 ps from 49 swaps faster. 171 drivers went faster for
slew; the 103 pins left are driven by cells already SLVT, and the rest
need buffers. Func hold did not move: its worst path,
``u_pipeline.events_q[5]`` to ``u_core_regs.event_q[5]``, has no cell
left to slow. The shift session (326 s) changed nothing: its worst miss,
-19.0 ps, is the bist path above, on cells that func also reads. The
final stage on the swapped database (final-05, 282 s, a session of its
own that extracts again) read setup -23.23 ps, TNS -84.17 ps and hold
-11.14 ps, as the stage did. final-05 was not signed off.

On route-08 (b6774d4, in ``make build/eco.odb``): extracted -117.5 ps, TNS
-1.21 ns, hold -16.0 ps; after ``flow/eco.tcl``'s 162 swaps the fresh
session read -74.0 ps, and the setup passes took it to -41.0 ps (TNS
-298 ps); slew misses 116 to 75. route-08's 363 routing violations stand
regardless.

Not run in this pass: ``signoff run`` on any database, the handoff views,
and a chain that relieves the hotspot above.
