First placement of the bank
===========================

The first placement of the full RTL (commit 0bf1812 for ``rtl/``, flow at fe1c577) stopped before
global placement, at the constraints check of ``flow/place.tcl``::

    Warning: There are 21 unconstrained endpoints.
      u_mesh_port.g_network[0].u_egress.tail_q[272]$_DFF_P_/D
      ...
    Error: place.tcl, 16 the constraints leave paths untimed

Diagnosis
---------

The 21 flops hold the source node field of the egress headers (flit bits 272 to 278), which the
bank fills from ``cfg_bank_id``. The strap had no input delay, only a ``set_max_delay`` bound, so
every arrival at these flops was unclocked. OpenSTA counts an endpoint whose arrivals are all
unclocked as unconstrained, although the bound applies to it.

Fix
---

``cfg_bank_id`` now takes ``clk`` with an input delay of 0, keeps its bound of one core period
(``-ignore_clock_latency``) and its hold false path. The paths are clocked, so they count as
timed, and the bound still replaces the single-cycle check. ``signoff run --early`` on the placed
database then passed lock, placement (taps), sdc, constrained and exceptions in all three modes.
It found 15 exceptions, 8,280 excepted endpoints and 1.176 ns as the longest bound.

Figures
-------

The second run reached detailed placement with the same RTL.

=========================  ==================  ==================
figure                     place-01            place-02
=========================  ==================  ==================
stage reached              constraints check   placement
synthesized cells          74,628              74,628
placed cells               none                81,183
die (um)                   310.99 x 222.75     310.99 x 222.75
utilization at floorplan   0.529               0.529
utilization placed         none                0.54
worst setup slack (ps)     none                -7.7
setup TNS (ps)             none                -43.4
worst hold slack (ps)      none                +10.3 (ideal clocks)
SLVT cells                 none                9,193 (11.3%)
place stage (s)            about 15                 1,016
=========================  ==================  ==================

Timing is at the slow corner with 5% derates (10% on the SRAM views), ideal clocks and placement
parasitics. The worst path runs from ``u_pipeline.p2_action_q[16]`` through the write-data select
to ``u_datapath.u_way6.u_ram/wd_in[140]``. Clock trees, routing and hold repair were not run.
