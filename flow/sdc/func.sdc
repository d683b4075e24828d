# Functional mode: clk and ring_clk, BIST off
set bist_select 0
source flow/sdc/mission.sdc
