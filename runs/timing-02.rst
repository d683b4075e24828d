Allocated way off the fill decision and the table's sends
=========================================================

Both runs used the committed flow of fd2e5f3 (plain global placement, one full
``repair_timing -setup``, detailed placement) from the same outline, so only the RTL differs.
timing-01 is the RTL of fd2e5f3 and timing-02 that of 57b2027.

Paths before
------------

In timing-01 the allocated way (``u_pipeline.allocate_way``, the way field of P2's action
register) started most of the worst paths:

::

  u_pipeline.allocate_way[2]  ->  u_datapath.u_way4.u_ram/wd_in[227]     -111.2
  u_pipeline.allocate_way[1]  ->  u_table.entry_q[1618]                    -85.5
  u_pipeline.allocate_way[1]  ->  u_mesh_port ... u_egress.out_flit[280]   -76.9
  u_pipeline.pending_set[6]   ->  u_pipeline.allocate_way[1]               -91.1
  cfg_bank_id[5]              ->  u_table.entry_q[1619]  (bound 1176 ps)    -7.2

The paths to the table and to egress ran from the way through the 8:1 choice of the way's
directory word, the reader's reuse count, the fill decision and ``snp_reserve`` into the table's
``snp_open``. From there they went through the choice of the acting entry and the 16:1 read of
that entry, and on into the table's snp flit or the entry update. ``req_reserve`` added P2's
commit to the same check. The strap reached the same logic through the home cluster compare of
the fill decision.

Fix
---

- The reader's raised reuse count is taken from the P1 hit word, which is the word that a read
  hit rewrites, and registered (``p2_hit_count_raised_q``). The fill decision in P2 then uses
  registers only.
- The table checks its sends against ``req_reserve_bound`` and ``snp_reserve_bound``, which are
  P2's reservations without commit and without the choice between forwarding and a table entry.
  They never fall below the real reservation, so the egress budget stays safe. A table send can
  be held back for a cycle when P2 replays.
- ``job_needed`` is written so that the table's free flag comes in last. A lookup that opens a
  write context never forwards or writes to memory, so its commit leaves those terms out.
- The core reads ``cfg_bank_id`` through a register (``bank_id_q``). The ring slave still takes
  the port.

Result
------

=========  =======  ========  ========  =========  =================  ==================
run        commit   WNS (ps)  TNS (ps)  hold (ps)  synthesized cells  cells after repair
=========  =======  ========  ========  =========  =================  ==================
timing-01  fd2e5f3  -111.2    -93,825   10.2       57,591             66,269
timing-02  57b2027  -31.7     -384      10.1       57,772             66,103
=========  =======  ========  ========  =========  =================  ==================

The worst paths left in timing-02 are the P1 decision after the tag macro read
(``u_tag0/rd_out`` to ``p2_action_q``, -31.7 ps) and the data macros' write data after the
context valid bit (``context_busy[1]`` to ``u_way4/wd_in``, -30.2 ps). The strap paths now meet
their bound with more than 500 ps to spare.

A trial on top of this change (timing-03) compared both tag macros' rows in parallel, compared
the queued reads with the open and the opening write context in parallel, and built the group
write buses as AND-OR selects. It placed at -65.7 ps and -7,305 ps, with the data macros' write
data after ``p2_action_q`` (the reply field, through the context commit) at the top, so it was
not kept.

With the bench of fd2e5f3 every run passes (lookups 100, lines out 50, lines in 66.7, read-hit
latency 6, link 1), and the sign-off mutants catch 26 of 30 and 17 of 20. The bench of 25aeee6
requires the workload to run without retries, and its workload run fails on five retried GETS
both on fd2e5f3 and on this change, with the same errors and figures. Its other eleven runs pass.

Clocks are ideal, parasitics are placement estimates, and only the slow corner was timed.
