# BIST mode: the functional clocks, BIST driving the macros
set bist_select 1
source flow/sdc/mission.sdc
