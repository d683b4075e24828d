# Repair on global-route parasitics, then global routing again
source flow/settings.tcl
read_db $::env(BUILD)/groute_initial.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/routing_reserve.tcl

# The routes' parasitics come from a SPEF that the routing stage wrote, reduced, since repair with the
# router's own estimates reroutes every changed net and took minutes for each thousand nets. Cells
# that repair adds have no parasitics of their own until the block is routed again, and the new
# routes gave back 86 of the 163 ps that one round gained (groute-07), so a second round repairs on
# the new routes: on groute-07 it took WNS from -273.8 to -229.5 ps after routing again.
proc read_round_spef {stem} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner -reduce $::env(BUILD)/${stem}_$corner.spef
    }
  } else {
    read_spef -reduce $::env(BUILD)/$stem.spef
  }
}

proc repair_round {stem} {
  read_round_spef $stem

  # Only the nets that repair changes are routed again. Routing every net again after the round gave
  # back what the round had gained: groute-20 read 0.0 ps after its second round and -175.4 ps once
  # routed again, where the incremental route read -9.5 ps on the same placement (groute-21).
  global_route -start_incremental
  report_tns
  report_wns
  report_worst_slack -min

  # Slew and load in func only. Reading the SDC again after the SPEF, as the repair in all modes does,
  # would leave the port loads timed wrongly until the SPEF was read again.
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -phases WNS -max_passes 20 -skip_last_gasp -verbose
  report_tns
  report_wns
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 0 -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  detailed_placement
  check_placement

  global_route -end_incremental -congestion_report_file $::env(BUILD)/logs/congestion_$stem.rpt -verbose
}

# The router's estimates are made before the first round's SPEF is read, as they are before the
# second's. Without them the nets that repair changes fell back on wire-load models (EST-0027): on
# groute-13 the first round's hold repair then added 1,822 buffers and the block read -330.4 ps once
# routed again, where with them it added 426 and read -108.9 ps (exp-r4, runs/route-06.rst).
estimate_parasitics -global_routing
repair_round groute_initial
estimate_parasitics -global_routing -spef_file $::env(BUILD)/groute_round1.spef
report_tns
report_wns
repair_round groute_round1
write_db $::env(BUILD)/global_route.odb

estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
