Ingress depth against cell count
================================

The plan lets the ingress depth settle between 3 and 6 after trial synthesis,
and the bank is planned at about 50,000 placed cells. We synthesized the RTL
of commit fd2e5f3 at each depth with the flow's ORFS synthesis (``make synth``
with ``rtl/komarom_pkg.sv`` edited in a copy), on 2 threads a run.

=====  ================  =====================
depth  cells (synthesis) cell area (um2)
=====  ================  =====================
3      53,978            33,537
4      57,208            about 34,000
5      60,491            34,385
6      61,765            34,765
=====  ================  =====================

Cells and area include the 14 macros (26,580 um2), as Yosys reports them.
Placement at depth 4 (place-07) added about 9,000 cells for buffering and
repair on top of synthesis, so every depth lands above 50,000 placed cells
and depth 3 comes nearest. Each step of depth costs 864 flip-flops of
ingress slots and their read multiplexers, about 3,200 cells.

At depth 3 all twelve bench runs pass, and the workload still sustains a
lookup a cycle (100 per 100 cycles), a line every two cycles out (50) and
0.66 lines a cycle in, so the locked rate goals hold even before their
depth/4 scaling. The bank stays about 25% above the planned size. What is
left is the ingress and egress storage fixed by the specification (about
4,300 flip-flops at depth 3), the 16-entry table and the BIST engine.
