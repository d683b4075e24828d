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
