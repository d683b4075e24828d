Second pass to routing
======================

The first pass (``runs/route-01.rst``) reached global routing at -396.5 ps
with 3,638 edges of overflow, and repair on the routed parasitics had not
finished one pass in 30 minutes. This pass found why, repaired the block
electrically at each stage, and took it through detailed routing.

Unbuffered scan enable
----------------------

The slew report at global route listed 12,853 pins, 10,978 of them ``SE``
pins on one net::

    u_mesh_port.g_network[0].u_ingress.g_slot[0].slot_q[163]$_DFF_P_/SE  320.00 584502.19 -584182.19 (VIOLATED)
    scan_en                               320.00 6752.51 -6432.51 (VIOLATED)
    u_core_reset_sync.first_q$_DFF_PN0_/D  320.00 6417.74 -6097.74 (VIOLATED)

``buffer_ports`` skips inputs under case analysis, so the ``scan_en`` port
drove every scan flop and clock gate itself. ``repair_design`` leaves nets that case
analysis holds alone, which kept it off the enable, off the BIST select
net and off the nets behind ``test_mode``, all of which switch in the test
modes. One tie cell also drove 264 pins. Global placement now puts a
buffer on the enable port, splits the ties (263 TIEHI and 11 TIELO cells
added), and runs ``repair_design`` with those holds lifted and the
constraints read again afterwards. Placement then had no slew above 373 ps
on estimates and ended at -23.5 ps (place-10).

Setup repair after the tree
---------------------------

The tree stage first ran ``repair_timing -setup`` after the electrical
repair. It recorded no move in 20 minutes, with the worst endpoint a table
entry's clock gate enable (-135.0 ps). With the gate enables left out it
started at -54.8 ps and again recorded nothing in 20 minutes. A trial on
the first pass's tree database with ``-verbose`` showed why: about 40
iterations in three minutes over 1,192 endpoints. The stage therefore
repairs slew, load and hold only, and setup stays open.

The clock gate enables miss because a gate is clocked a subtree and its
own delay ahead of the registers that launch its enable, as in
``runs/cts-01.rst``. No data-path move mends that.

Clock tree and global routing
-----------------------------

The tree stage added 8,961 hold buffers in ``func`` and the mode stages
520 in ``bist`` and 1,194 in ``shift``, so the block has 75,195 cells
besides its 6,256 taps (cts-03). Its setup slack on placement estimates is
-135.0 ps, at ``u_table.g_entry[3].u_gate.u_gate/ENA``.

Twelve overflow iterations took about 35 minutes and left 47 edges::

    M4             1188120        525850           44.26%             2 /  0 / 26
    M6             1402233        711420           50.73%             2 /  0 /  9
    Total          7867040       2977376           37.85%             5 /  3 / 47
    tns max -261128.86
    wns max -598.68
    worst slack min -81.06

On the routed parasitics the worst slews are long nets into output
buffers and BIST data nets (up to 1.2 ns). ``repair_design`` on these
parasitics had not finished its first 1,000 of 79,528 nets after ten
minutes and was stopped, so the stage now writes the routed database
without repair (groute-03), and the ECO stage after detailed routing
repairs on extracted parasitics. A trial of the ECO's repair steps on the
global-route database with placement estimates took 154 s for
``repair_design`` and 296 s for hold (938 buffers in ``func``).

The own checks ran on the global-route database while detailed routing
went on. ``scripts/check_scan.sh`` shifted all 16 chains (10,949 flops,
793 cycles) on its netlist, ``scripts/check_slvt.tcl`` counted 13.5% SLVT
cells, and ``scripts/check_clock_tree.tcl`` on placement estimates failed
its budgets::

    sinks       count      min     mean      max     skew
    registers   10812    415.9    457.2    506.2     90.3
    macros         14    453.2    501.0    537.0     83.8
    budgets: register skew 58.8 ps, insertion delay 350.0 ps
    FAIL clock_tree: register skew 90.3 ps above 58.8, insertion delay 537.0 ps above 350.0

Detailed routing
----------------

Detailed routing of groute-03 ran on 14 threads. Pin access found an
access point for every pin (``#stdCellPinNoAp = 0``, ``#macroNoAp = 0``)
in 4.4 minutes. The first pass's database, with 3,638 edges of overflow,
had left 43,271 violations after iteration 0 and this one 42,982, so the
overflow was not what made them. After iteration 1 they lay on every
layer, most of them end-of-line keep-outs and shorts on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    591      0    366      0     56      0     27      0
    EOL                  0   1151      0    532      0    536      0    101      0     27      0      7
    Metal Spacing       95    453      0   1650      0    542      0     85      0     30      0      8
    Short                0   1631     85    849     17    957     24    149      6     83      1      4
    eolKeepOut           0   4755      0   1743      0   2642      0    495      0    138      0     21

Cell density does not explain them: in 10 um bins of the global-route
database, 314 bins hold at most 60% cells, 57 hold 60 to 70%, 17 hold 70
to 80%, 2 hold 80 to 90% and none more. Iteration 2 gained nothing, and
iteration 3, the first that rips up more widely, cut them to a tenth::

    iteration   violations   minutes
    0           42,982       20.2
    1           19,857       23.3
    2           20,016       19.2
    3           4,518        10.6
    4           2,429        4.9
    5           1,569        3.9
    6           1,171        3.6
    7           792          6.2
    8           660          4.2
    9           587          16.9
    10          352          10.6
    11          196          8.0
    12          180          9.3

After iteration 12 the 180 left were mostly on M2 (108), then M3 (34) and
M4 (23)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      3      0      1      0      0
    EOL                 16      0      1      0      2      0      1      1
    Metal Spacing        5      0     23      0      6      0      1      1
    Short               30      1      7      0      5      0      0      0
    eolKeepOut          57      0      3      0     10      0      3      3

The gain per iteration fell to a few percent from iteration 11 on, at 8
to 9 minutes an iteration, so with ``-droute_end_iter 64`` the router could
run for hours more. It writes nothing until it ends, and it had not ended
when this pass had to land, so the run was stopped with the session
(route-03 in ``runs/runs.csv``). The stage should end after about 15
iterations and leave the rest to the ECO or to a listed DRC miss, and
``-drc_report_iter_step`` should show where the last violations lie.

What was not run
----------------

No routed database exists from this pass, so ``flow/final.tcl``, the GDS
rule, the layout picture and the full ``signoff run`` have not run. Power,
IR drop, DRC, LVS and timing on extracted parasitics are therefore not
measured. The ECO stage (``flow/eco.tcl``) has run only its repair steps,
on the global-route database, so the final stage reads the routed
database directly until the ECO has run on one. The next pass should start
detailed routing of groute-03 first, since it needs about two and a half
hours to reach 200 violations.
