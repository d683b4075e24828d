# BIST mode: the bank before it goes live, running BIST and array accesses on the functional clocks
set bank_live 0
source flow/sdc/mission.sdc
