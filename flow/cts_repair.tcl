# Repair after the clock tree: slew and load, setup, then hold at both corners
source flow/settings.tcl
read_db $::env(BUILD)/cts_tree.odb
source flow/setup.tcl

# Constraints with the tree built, so ports count from the real clock arrival.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_wire_rc -clock -resistance 0.031 -capacitance 0.20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# slew and load
repair_design_all_modes flow/sdc/func.sdc
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# Setup repair before hold buffers take the space. With the default phases the repair works through
# every one of some 1,500 violating endpoints at two corners, and -max_iterations did not stop it, so
# it runs the WNS phase alone with a bound on the passes of an endpoint.
repair_timing -setup -phases WNS -max_passes 20 -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# Hold to the constraints' 8 ps at both corners. The kit's HB delay cells, which the dont-use list
# bars with the other xp cells, give a hold path more delay for its area than a buffer does.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $::env(BUILD)/cts.odb
