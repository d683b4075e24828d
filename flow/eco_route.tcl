# Detailed routing of the ECO's changed nets on the routed block, then filler
source flow/settings.tcl
read_db $::env(BUILD)/eco_groute.odb
source flow/setup.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# As many iterations as the detailed routing stage. The nets that the ECO left wired keep their
# wires; those that it destroyed are routed on the incremental global route's guides.
detailed_route -output_drc $::env(BUILD)/logs/eco_drc.rpt -droute_end_iter 13 -drc_report_iter_step 4 \
  -verbose 1
check_antennas

source flow/filler.tcl
place_fillers
global_connect
check_placement

write_db $::env(BUILD)/eco.odb
