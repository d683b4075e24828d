# Hold repair in one more mode after the clock tree
source flow/settings.tcl
read_db $::env(BUILD)/$::env(STAGE_IN).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/$::env(MODE).sdc

# clock wires as the tree stage estimated them
set_wire_rc -clock -resistance 0.031 -capacitance 0.20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
report_tns
report_worst_slack -min

# Setup is repaired in func after global routing, and the bist paths differ only at the SRAM inputs.
# Hold is repaired to the constraints' 8 ps, with the HB delay cells as in the tree stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $::env(BUILD)/$::env(STAGE_OUT).odb
