# Core clock tree from the clock multiplexer at the centre, scan chains in leaf order, then timing repair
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

# Placement pulls each clock gate towards its enable logic, up to 70 um from the registers it gates,
# so the gate is moved to the centre of its registers before the tree is built.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement
foreach cell $mux_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net here and get leaf buffers of their own afterwards.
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

# Clock wires get the resistance and capacitance per um that extraction gave the routed clock nets
# of final-01 (trunks on M4 and M5, leaves on M2 and M3, vias included). The M5 figures read the
# tree 50 ps early there.
set_wire_rc -clock -resistance 0.031 -capacitance 0.20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Leaves of up to 30 sinks within 50 um, and the wider spacing rule on the trunk only. The buffers are
# SLVT, since a shorter tree also takes less of the 5% derate, for a few hundred leaky cells.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 -balance_levels -dont_use_dummy_load \
  -apply_ndr root_only -repair_clock_nets

# Each SRAM clock pin gets a buffer beside it, driven from the branch that feeds the nearest leaf of
# the register tree (named after its root net with _regs). Hung on the leaf itself, a pin loaded the
# leaf's registers and was reached through up to 57 ps of wire.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_index 0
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
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root_name for [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$sram_index"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s beside %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr sram_index
}
detailed_placement

# Chains in leaf order. The repairs run in a session of their own on the written database: after
# the stitch's edits in this one, repair_design crashed on a stale pin (signal 11 in findFlatDbNet).
set ::clock_tree_built 1
source flow/scan_stitch.tcl
write_db $::env(BUILD)/cts_tree.odb
