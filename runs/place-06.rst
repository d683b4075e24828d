Two rounds of setup repair
==========================

place-05 showed that a second ``repair_timing`` on the legalized placement of place-03 took the
worst slack from -102 to -69 ps. The placement is therefore split in two stages. ``global_place``
places, repairs slew and capacitance, legalizes and runs the checks that CI needs (11 minutes
from a clean checkout). ``place`` then runs two rounds of ``repair_timing -setup
-skip_last_gasp``, each followed by ``detailed_placement``. A full first round with last gasp
(the first attempt at this run) had reached only -93.7 ps before legalization and -109.9 ps
after it, in 654 s for the single stage.

====================  ==============================  =============================
stage                 place-03                        place-06
====================  ==============================  =============================
flow                  one repair, then legalize       legalize, then two rounds
WNS (ps)              -102.4                          -58.4
TNS (ps)              -87,137                         -39,817
failing endpoints     1,871                           1,760 before the last
                                                      legalization
placed cells          66,314                          66,482
SLVT cells            10,641 (16.0%)                  11,520 (17.3%)
run time (s)          520                             293 + 820
====================  ==============================  =============================

The worst path closes a loop through the transaction table: ``u_pipeline.allocate_way[1]`` back
to itself, 22 gates and 7 buffers, all SLVT on the critical stretch. The next families start at
``u_table.entry_q`` and ``u_pipeline.allocate_way`` and end at ``u_pipeline.p2_action_q``, the
egress header registers (``out_flit``, ``tail_q``) and the table entries, each 21 to 22 gates
deep. Write data from the table to the east data ways (``u_way4``, ``u_way6``) misses by 40 ps
over 14 gates and 13 buffers, a matter of distance from the centre column.

``signoff run signoff/komarom_bank.toml --early build/place.odb`` passed lock, placement (taps),
sdc, constrained and exceptions.

Clocks are ideal and parasitics are placement estimates. Hold, clock trees and routing were not
run.
