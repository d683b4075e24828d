# Timing repair of the routed block on its extracted parasitics, then incremental global routing
source flow/settings.tcl
read_db $::env(BUILD)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/routing_reserve.tcl
source flow/extract.tcl
set block [ord::get_db_block]

# Extracted parasitics only: with placement estimates loaded first, repair_design stops with EST-0104
# (inconsistent parasitics state).
# Reduced networks: with the full RC trees, one iteration of setup repair took over 20 minutes.
extract_routed $::env(BUILD)/route.spef -reduce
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
report_tns
report_wns
# Setup repair at about 4 s an iteration on this block (runs/route-02.rst), so it is bounded: the WNS
# phase with a bound on the passes of an endpoint, as in the repair stage after global routing.
set start [clock seconds]
repair_timing -setup -phases WNS -max_passes 20 -skip_last_gasp -verbose
puts "ECO: setup repair took [expr {[clock seconds] - $start}] s"
# Hold to the constraints' 8 ps with no further margin, with the HB delay cells as in the earlier stages.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_tns
report_wns
report_worst_slack -min

# Cells that kept their place and master are locked while the new and resized ones are legalized,
# so that only those move and the rest keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
# On route-05 the incremental routing of 7,323 nets spent over an hour in maze routing against the
# block's overflow, so its overflow passes are bounded and what remains is left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $::env(BUILD)/logs/congestion_eco.rpt

# The router runs in a session of its own (flow/eco_route.tcl), without the timer and the
# extracted parasitics: the first ECO on final-02 was stopped by the kernel at 46 GB in the
# router's iteration 0 of this session.
write_db $::env(BUILD)/eco_groute.odb
