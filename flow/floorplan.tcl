# Frozen outline, rows, tracks and the link stage fence
source flow/settings.tcl
read_db $::env(BUILD)/synth.odb
source flow/setup.tcl
source flow/scan_swap.tcl
# Synthesis buffers its nets for a placement it cannot see; as in the ORFS floorplan step, they go, and
# the placement and repair stages buffer what the placed nets need.
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen, so a netlist that grew since the freeze starts above the target utilization.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# The link stage's registers are fenced at the centre so that both 289-bit directions cross the block in one cycle.
set link_cells {}
foreach inst [$block getInsts] {
  if {[string match u_link* [$inst getName]]} {
    lappend link_cells $inst
  }
}
if {![llength $link_cells]} {
  error "no link stage instance matches u_link*"
}
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set fence [odb::dbRegion_create $block link_stage]
odb::dbBox_create $fence \
  [expr {round(($centre_x - $link_fence_width / 2) * $dbu)}] [expr {round(($centre_y - $link_fence_height / 2) * $dbu)}] \
  [expr {round(($centre_x + $link_fence_width / 2) * $dbu)}] [expr {round(($centre_y + $link_fence_height / 2) * $dbu)}]
$fence setRegionType EXCLUSIVE
set link_group [odb::dbGroup_create $fence link_stage]
foreach inst $link_cells {
  $link_group addInst $inst
}
puts "link stage: [llength $link_cells] instances fenced"

write_db $::env(BUILD)/floorplan.odb
