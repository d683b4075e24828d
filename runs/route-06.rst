Seventh pass: the first detailed route since final-01, and the write registers
=============================================================================

This pass routed groute-11 (commit a1f5646) in detail and took it through
the final stage and most of sign-off, and it changed the data path's write
side in three commits. All figures are the stages' own reports at SS with
propagated clocks unless a line says otherwise. Every figure rests on the
typical-only SRAM views, so the timing figures are estimates.

Detailed routing of groute-11 (route-06, final-02)
--------------------------------------------------

The detailed routing stage ran on groute-11 with 8 threads (the stage's
default is 14). It took 13,801 s and up to 40 GB of memory, which is more
than the machine can spare for a second run beside it. The violations after
each iteration were:

=========  ======  =====  =====  ====  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3     4    5    6    7    8    9
=========  ======  =====  =====  ====  ===  ===  ===  ===  ===  ===
count      28,695  4,921  3,743  141   55   34   8    7    7    5
=========  ======  =====  =====  ====  ===  ===  ===  ===  ===  ===

against 42,982 and 587 on route-03, before the BIST compare moved beside the
macros. The block has 1,581,255 um of wire and 971,217 vias, and
``check_antennas`` found no violation. The final stage on it (final-02) reads:

==============================  =============  ==================
figure                          groute-11      final-02, extracted
                                (estimate)
==============================  =============  ==================
setup WNS                       -66.0 ps       -147.3 ps
setup TNS                       -2.07 ns       -22.2 ns
hold WNS                        -20.0 ps       -15.1 ps
design area                     37,464 um2     37,344 um2 (57%)
==============================  =============  ==================

The worst paths are a data way's read data into its March compare
(``u_datapath.u_way5.u_ram`` to ``u_way5.u_compare.test_fail``, -147.3 ps)
and the write data behind the write grant (``u_pipeline.p2_action_q[17]`` to
``u_way7.u_ram``, -137.0 ps). The final stage's slew report starts with the
ring clock's leaf to ``u_ring.response_data_q``, 806.8 ps against 320, a clock
net that no stage repairs after routing. The ECO stage was not run: it routes
again in detail, and with this router's time and memory it did not fit in
the pass.

Sign-off groups on final-02 ran side by side, each with its own output
folder and 3 jobs, from the chain's own checkout:

=========================================  ==========================================
group                                      result
=========================================  ==========================================
placement, macros, grid, power             pass
ir                                         VDD 1.62% and VSS 1.58% against 2.4%
                                           (estimates); fails only on the stale
                                           pending row of final-01's VSS drop
size, structure, crossings                 pass
parasitics, corners                        pass
routing                                    the router's 5 leftovers, M4 spacing;
                                           no short
drc                                        no marker in the judged rules, on 137
                                           of the die's 682 windows that the deck
                                           samples; fails only on the stale pending
                                           rows of final-01's 24 markers
lvs                                        no short and every pin on its net; the
                                           check fails only on the stale pending
                                           row of final-01's 77 shorts
slack                                      func SS -147.3 ps on 1,099 of 25,101
                                           endpoints (TNS -22.3 ns); bist SS
                                           -460.9 ps on 906 (``u_bist.word_select_q``
                                           to directory file 3's ``wmask_in``); hold
                                           -15.1 ps at FF on 33 to 37 endpoints in
                                           each mode; output hold -15.2 ps at FF in
                                           shift on 12 outputs; removal -2.6 ps at FF
                                           in shift (``rst_n`` to the core reset
                                           synchronizer); output setup now passes
electrical                                 627 slew misses at SS (worst the ring
                                           clock's leaf at 806.8 ps), one load miss
                                           (``u_ring_clock_mux.u_mux/Y``, 93.0 fF
                                           against 92.2); every port has its buffer
equiv                                      fails: 35 of 11,054 registers' next states
                                           differ from the synthesised netlist
=========================================  ==========================================

The registers that differ are bits 266, 267 and 280 to 287 of the snp
egress flit and its tail copy, and ten bits of ``u_table.entry_q``. We ran
the check on the earlier databases of the same chain with ``-D build``:
``place.odb`` passes, and ``cts_tree.odb``, the first database that the clock
tree stage writes, fails in the same way, as do all later ones. A dump of
the fan-in cone of ``out_flit[280]`` in both databases, with clock and scan
pins left out, differs in one pin::

    place.odb      net27956 <- load_slew27957 BUFx4f_ASAP7_75t_L A=_01025_
    cts_tree.odb   net27956 <- load_slew27957 BUFx4f_ASAP7_75t_L A=_01006_

The tree stage puts the scan chains in leaf order, and
``chain_output`` in ``flow/scan_stitch.tcl`` walks back from each
``scan_out`` port through buffers to the chain's last flop, to move the
port's path onto the new last flop. At placement, repair had buffered that
flop's fanout, so the walk went on through ``load_slew27957``, a buffer that
also drives logic, and the stitch moved that buffer's input to another flop.
The walk now stops at a buffer whose output has other loads and moves the
pin below it. The stage was run again with the fix on final-02's placement,
and the equivalence check of its tree database is recorded in
``runs/runs.csv`` (eqfix-01).

The write registers (0734c34, f24f875, 4e38ccb)
-----------------------------------------------

On groute-11 every failing path over 20 ps ended at a data macro's write
data, behind the write grant. 0734c34 puts each macro group's granted write
into a register beside the group and writes the macro a cycle later. A
review of the change found that a stream of two-beat writes to one way then
held a read of the way for the whole stream, and that the registers' clock
gates took the late grant as their enable. f24f875 and 4e38ccb fix both, and
the bench gained a replica fill stream and two memory fill streams with
read hits during them (``doc/design_review.rst``, W1 to W3). The workload
now measures 41.2 memory fills per 100 cycles, against 32.5 before.

Two chains ran with 6 threads beside the detailed routing:

==========================  ============  ============  ============
figure                      chainE        chainF        chainG
                            (a1f5646)     (0734c34)     (f24f875)
==========================  ============  ============  ============
cells after synthesis       56,045        58,967        59,052
placement setup WNS         0.0 ps        0.0 ps        0.0 ps
placement hold WNS          15.5 ps       15.7 ps       15.4 ps
tree stage setup WNS        -28.3 ps      -33.6 ps      -19.1 ps
global route setup WNS      -271.1 ps     -408.5 ps     -196.1 ps
global route setup TNS      -9.1 ns       -34.3 ns      -14.0 ns
global route hold WNS       -47.6 ps      -179.7 ps     -161.2 ps
(SS and FF)
after the repair stage      -66.0 ps,     not run       -202.2 ps,
                            -2.07 ns                    -1.77 ns
hold after repair           -20.0 ps                    -129.2 ps
==========================  ============  ============  ============

The write data class is gone from the global-route estimate before repair
(-202.5 ps on groute-10 against -57.5 ps from ``allocate_way`` to the write
registers on chainG), and chainF's worst path, ``search_tag`` to
``p2_action_q`` at -390.9 ps, was a single unrepaired net of 1,014 ps slew
that the repair stage fixes. But the registers sit one short path from 2,048
macro data pins, each of which needs 50 ps of hold at every corner, so the
hold misses at global routing rose from 47.6 to 161.2 ps. chainG's first
repair round then found 1,220 hold endpoints and added 1,822 hold buffers,
and after routing again some of them drive the data pins' wires
(``hold29467``, an HB4xp67 driving 36 fF at 851 ps of slew, on the path from
``g_write[1].data_q[22]`` to ``u_way5.u_ram/wd_in[22]``, -128.2 ps). The other
worst classes after repair are the east way multiplexer into the line
register (``east_select`` to ``data_q``, -202.2 ps, an AO221 driving 59 fF
through a BUFx16f with 260 ps of wire) and P2's valid bit to the egress
slots (-76.8 ps). chainG is therefore worse than chainE after repair, and
its chain was not routed in detail. 4e38ccb changes only the read hold rule
and has not been through the flow.

The repair stage's first round
------------------------------

Both chains' logs show why the first round of ``flow/groute_repair.tcl``
gives back its gain when it routes again. The round reads the routing
stage's SPEF alone, so the nets that repair changes fall back on wire-load
models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 1220 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1822 hold buffers.

chainG's first round read -194.5 ps on the SPEF and 0.0 ps after setup
repair, and -330.4 ps once routed again. The second round, which comes after
``estimate_parasitics -global_routing``, shows no EST-0027 and on groute-11
added 37 hold buffers. The stage now makes the router's estimates before the
first round as well. A copy of chainG's global route with that change
(exp-r4, 6 threads, 5,105 s) ran as follows:

===================================  ==============  ==============
figure                               groute-14       exp-r4
===================================  ==============  ==============
round 1, setup WNS on the SPEF       -194.5 ps       -194.5 ps
after its setup repair               0.0 ps          -43.4 ps
hold buffers in round 1              1,822           426
after routing again                  -330.4 ps       -108.9 ps
hold buffers in round 2              142             286
setup WNS at the end                 -202.2 ps       -108.8 ps
setup TNS at the end                 -1.77 ns        -0.18 ns
hold WNS (SS and FF) at the end      -129.2 ps       -17.4 ps
overflow (edges)                     15              3
===================================  ==============  ==============

The first round's setup repair now stops at -43.4 ps, where on wire-load
models it had seemed to close, and the block keeps most of its gain once
routed again.

The outline
-----------

Sign-off's figures on final-02 give a die of 67,103 um2, against the
specification's goal of 66,772 to 66,773 um2 for the frozen outline.
``flow/floorplan.tcl`` sized the core at 53% of each netlist's synthesized
area, so every RTL change moved the outline (306.072 x 219.240 um on
a1f5646, 307.962 x 220.590 um on the write registers' netlist). 7bc6a8b
builds the frozen outline whatever the netlist. The netlist of f24f875 then
starts at 53.94% utilization (8,831 um2 of cells and 26,580 um2 of macros in
65,645 um2), within the floorplan check's point of the 53% target but outside
the half point of ``scripts/check_utilization.tcl``.

Not run or open
---------------

- The ECO stage, GDS sign-off of timing, power, IR and DRC on final-02 (still
  running at the time of this record), gatesim on the final netlist, and the
  hand-off views.
- A chain through the tree stage with the scan stitch fix, and the
  equivalence check of a routed database with it.
- The hold cost of the write registers, which needs the hold delay before the
  register's fanout or a register placed further from the macros.
- The clock tree budgets (unchanged since groute-08).
