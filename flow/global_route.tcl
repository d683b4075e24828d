# First global routing on M2 to M7
source flow/settings.tcl
read_db $::env(BUILD)/cts_shift.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/routing_reserve.tcl

# Each overflow iteration took two to three minutes here. Five left 3,638 edges of overflow on the
# block and twelve left 47 (runs/route-02.rst), which detailed routing clears.
global_route -congestion_iterations 12 -allow_congestion -congestion_report_file $::env(BUILD)/logs/congestion_initial.rpt \
  -verbose
write_db $::env(BUILD)/groute_initial.odb

# Repair runs in flow/groute_repair.tcl on these parasitics, written out for it.
estimate_parasitics -global_routing -spef_file $::env(BUILD)/groute_initial.spef
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
