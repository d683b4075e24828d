# Detailed routing on M2 to M7 and filler
source flow/settings.tcl
read_db $::env(BUILD)/global_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $::env(BUILD)/logs/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Decap cells after routing can break spacing to the wires, so the gaps get plain filler.
# filler, then the supplies of the new cells
filler_placement [get_lib_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}]
global_connect
check_placement

write_db $::env(BUILD)/route.odb
