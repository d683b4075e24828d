# Setup repair on the legal placement
read_db $::env(BUILD)/global_place.odb
source flow/setup.tcl

detailed_placement

read_sdc flow/sdc/func.sdc
estimate_parasitics -placement

# Two rounds, each legalized: the second, on legal rows and fresh estimates, halved the worst slack.
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_group clk -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 5

write_db $::env(BUILD)/place.odb
