# Clock trees from the core clock multiplexer at the centre, then timing repair at both corners
source flow/settings.tcl
read_db $::env(BUILD)/place.odb
source flow/setup.tcl
read_sdc flow/sdc/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core clock multiplexer at the centre, just north of the link stage fence
set centre_x [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]
set centre_y [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 2 + $link_fence_height / 2 + 2.0}]
set mux_cells [get_cells u_core_clock_mux*]
if {![llength $mux_cells]} {
  error "no cell matches u_core_clock_mux*"
}
foreach cell $mux_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach cell $mux_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net here and join the register tree's leaves afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$pin getMTerm] getName]] < 0} {
      continue
    }
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# Clock wires are estimated on M5, where they are mostly routed. They get no wider spacing rule:
# global routing spent most of its time taking such rules off congested clock nets one at a time.
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load -apply_ndr none \
  -repair_clock_nets

# Each SRAM clock pin joins the nearest leaf of the register tree (named after its root net with
# _regs), so the SRAM is clocked with the registers around it.
foreach entry $sram_clocks {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${root_name}_regs" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best [[$inst getFirstOutput] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s/%s on %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Constraints again with the tree built, so ports count from the real clock arrival.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# Slew and load, then hold at both corners. Setup repair on the clocked block ran 20 minutes here
# without recording a move, so setup is left to the ECO stage.
repair_design_all_modes flow/sdc/func.sdc
detailed_placement
estimate_parasitics -placement
report_wns
repair_timing -hold -hold_margin 10 -verbose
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
