# Functional mode: the live bank on clk and ring_clk
set bank_live 1
source flow/sdc/mission.sdc
