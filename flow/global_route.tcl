# Global routing on M2 to M7 and repair on its parasitics
source flow/settings.tcl
read_db $::env(BUILD)/cts_shift.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Over the data macros, which block M1 to M4, M6 is the only horizontal layer, and with the stock
# 25% reserve everywhere it overflowed by 18,000 edges beside the inner macro columns while M7 was
# 15% used. The reserve falls with the layer, as detailed routing needs most room near the pins.
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD)/logs/congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# electrical repair, with moved cells rerouted
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/logs/congestion_design.rpt

# setup and hold repair at both corners
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -max_iterations 300 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/logs/congestion_timing.rpt
check_placement

estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# ASAP7's technology LEF has no antenna rules, so this reports nothing to repair.
check_antennas

write_db $::env(BUILD)/global_route.odb
