Clock tree trials
=================

These trials built the core clock tree on a placed database of the
pre-scan netlist (commit 141140b, outline 301.914 x 216.270 um) to settle
the tree's structure before the scan netlist reached that stage. Each ran
``flow/cts.tcl`` up to the tree and timed it at SS with placement estimates
of the wires. They are trials on a stand-in database, so their figures are
not the block's.

The first trial hung each SRAM clock pin on the nearest leaf of the tree
that the builder names after the root net (``clknet_leaf_*_core_clk``). That
tree feeds only the clock gates, so its leaves were 50 to 105 um from the
SRAMs and the SRAM clocks came late::

    234.3 1712.8 ^ u_datapath.u_way6.u_ram/clk (fakeram7_256x256)
    183.75  603.23 latency
            419.48 skew

The builder splits the core clock into a tree for the gates and one for the
free registers (``core_clk_regs``). Taking the leaves of the register tree
instead put every SRAM within 4 to 33 um of its leaf and brought the
latency range to 355 to 534 ps. Larger sink clusters (40 sinks, 60 um) made
it worse (379 to 574 ps), and ``-balance_levels`` changed nothing, so
neither was kept.

The gated registers' mean arrival was within 38 ps of the free registers'
mean for every one of the 35 gates, so the tree is balanced at the gates.
What it cannot balance is the gate itself: a gate is clocked a subtree and
its own delay ahead of its registers. The four worst setup checks of the
block were the enable checks of the egress slot gates::

    Endpoint: u_mesh_port.g_network[0].u_egress.u_tail_gate.u_gate
    4.1 1468.6 ^ u_mesh_port.g_network[0].u_egress.u_tail_gate.u_gate/CLK (ICGx1_ASAP7_75t_R)
    -69.3 1381.1   library setup time
    -186.0   slack (VIOLATED)

Their enables come from the data path's engine valid bit through the credit
budget and the grant, the deepest logic of the bank, launched about 180 ps
after the gate's clock. The egress slots are read only while their valid
bits are set, so the RTL fix (commit db7e408) lets them load every cycle
and removes the six gates. The other gates' enables are early in the cycle.

==============================  ============  ============  ==========
trial                           latency (ps)  skew (ps)     kept
==============================  ============  ============  ==========
SRAMs on gate-tree leaves       184 to 603    419           no
SRAMs on register-tree leaves   355 to 534    179           yes
clusters of 40, 60 um           379 to 574    195           no
``-balance_levels``             355 to 534    179           no change
==============================  ============  ============  ==========

A script that added buffers ahead of late gates crashed OpenROAD in
``insert_buffer`` (signal 11 in ``makeNewInstName`` with no buffer name
given). It was dropped, because the gates were already within 38 ps.
