# Detailed routing on M2 to M7 and filler
source flow/settings.tcl
read_db $::env(BUILD)/global_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Capped at iteration 9 (the router runs iterations 0 to the cap): the run of groute-03 fell
# from 42,982 violations to 587 by iteration 9 in 108 minutes on 14 threads, and iterations 10
# to 13 took another 40 minutes to reach 160 (runs/route-03.rst). A report every 4 iterations
# keeps a record if the run is stopped.
detailed_route \
  -output_drc $::env(BUILD)/logs/route_drc.rpt -droute_end_iter 9 \
  -drc_report_iter_step 4 -verbose 1
# The routed block is written before filler, so that a failure after the router keeps its work.
write_db $::env(BUILD)/route_unfilled.odb
check_antennas

# Decap cells after routing can break spacing to the wires, so the gaps get plain filler.
# filler, then the supplies of the new cells
source flow/filler.tcl
place_fillers
global_connect
check_placement

write_db $::env(BUILD)/route.odb
