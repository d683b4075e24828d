# Timing repair of the routed block on its extracted parasitics, then incremental routing
source flow/settings.tcl
read_db $::env(BUILD)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/routing_reserve.tcl
source flow/extract.tcl
set block [ord::get_db_block]

# Extracted parasitics replace the placement estimates on every routed net. Nets that the repair
# changes fall back to placement estimates.
estimate_parasitics -placement
extract_routed $::env(BUILD)/route.spef
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# cells as routed
proc cell_state {inst} {
  list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}

# repair
remove_fillers
global_route -start_incremental
repair_design_all_modes flow/sdc/func.sdc
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Every net on a new, moved or resized cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(BUILD)/logs/congestion_eco.rpt

detailed_route -output_drc $::env(BUILD)/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement [get_lib_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}]
global_connect
check_placement

write_db $::env(BUILD)/eco.odb
