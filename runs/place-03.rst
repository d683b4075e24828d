Placement strategy on the trimmed RTL
=====================================

Commit 98b8ef9 (one write bus per macro group, clock-gated table fields) cut the synthesized
cells from 74,628 to 57,208 and the cell area from 9,486 to 7,845 um2. The outline shrank with
it to a die of 303.80 x 217.62 um (core 301.64 x 215.46 um, utilization 0.530 at floorplan). The
bands follow as 12 um south, 168 um of data macros and 35.5 um north, with 88.5 um groups and a
centre column of 124.6 um.

On this RTL the timing-driven placement of place-02 was the slow step (17 minutes), so three
variants were run from the same grid database:

=========  ==============================================  ==========  ==========  ========
run        placement                                       WNS (ps)    TNS (ps)    minutes
=========  ==============================================  ==========  ==========  ========
place-03   plain, repair_design, repair_timing             -102.4      -87,137     8.7
           (without last gasp), detailed
place-04   timing-driven (two reweights), repair_design,   -141.3      -67,832     13.2
           detailed, no repair_timing
place-05   place-03 and a second, full repair_timing       -69.4       -60,475     8.7 + 5.9
=========  ==============================================  ==========  ==========  ========

Timing-driven placement gave no better slack for half again the run time, so the flow now places
without it and runs one full ``repair_timing -setup`` (last gasp included) before detailed
placement. SLVT stayed at 16% of cells in place-03 (10,641 of 66,314).

Long paths
----------

repair_timing leaves about 1,900 endpoints failing, in a few families. Depth counts cells on the
data path, not buffers.

=====================================  ==========================================  =====  =========
start                                  end                                         depth  WNS (ps)
=====================================  ==========================================  =====  =========
``u_table.entry_q``                    ``u_pipeline.allocate_way``                 22     -102
``u_pipeline.allocate_way``            ``u_mesh_port`` egress ``out_flit``,        22     -99
                                       ``tail_q`` (550 endpoints each)
``u_pipeline.allocate_way``            ``u_table.entry_q``, ``u_table.operation``  21     -94
``u_pipeline.allocate_way``            directory write data (``u_dirN/wdata_in``)  20     -97
``u_table.entry_q``                    data macro write data (``u_wayN/wd_in``)    14     -57
ingress ``read_pointer``               ``u_pipeline.p1_q``                         11     -57
``cfg_bank_id``                        egress ``out_flit`` (bound of 1176 ps)                -59
=====================================  ==========================================  =====  =========

Every gate on the worst path is already SLVT, so the remaining fix lies in the RTL: the table's
match and the way allocation in one cycle, and the allocated way feeding the egress header and
the table in the next.

Not checked
-----------

Clocks are ideal, parasitics are placement estimates, and only the slow corner was timed. Hold,
clock trees and routing were not run.
