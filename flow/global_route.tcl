# Global routing on M2 to M7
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

# Each overflow iteration took two to three minutes here and the overflow stood near 20 after ten,
# so five are run and detailed routing clears the rest.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $::env(BUILD)/logs/congestion.rpt \
  -verbose
write_db $::env(BUILD)/global_route.odb

# Repair on these parasitics took longer than the routing itself (repair_design had not finished its
# first pass over 80,000 nets in 30 minutes), so the routed block is repaired later, by ECO.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
