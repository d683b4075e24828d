# Final database, netlist, DEF and parasitics, with the timing of the routed block
source flow/settings.tcl
read_db $::env(BUILD)/eco.odb
source flow/setup.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
write_verilog -include_pwr_gnd $::env(BUILD)/final_power.v

extract_routed $::env(BUILD)/final_SS.spef

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_clock_skew
