# Frozen outline, rows, tracks and the link stage fence
source flow/settings.tcl
read_db $::env(BUILD)/synth.odb
source flow/setup.tcl
source flow/scan_swap.tcl
set block [ord::get_db_block]

# Synthesis buffers its nets for a placement it cannot see; as in the ORFS floorplan step, they go, and
# the placement and repair stages buffer what the placed nets need. The trees that synthesis built in
# the BIST registers' combinational fanout, up to the next registers and macros, stay: those nets are
# constant in func, whose repair never times them. With every tree removed, the electrical repair
# rebuilt the select's net as 26 load buffers in series and the mask selects' as chains of ten, and
# bist read -172 ps after the tree stage's setup repair, against -39 ps with the trees kept
# (runs/route-12.rst).
proc buffer_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return $inst
}
array set bist_cone {}
set front {}
foreach inst [$block getInsts] {
  if {[string match u_bist.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set bist_cone([$inst getName]) 1
    lappend front $inst
  }
}
if {![llength $front]} {
  error "no BIST register matches u_bist.*"
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [info exists bist_cone([$load_inst getName])]} continue
        set bist_cone([$load_inst getName]) 1
        lappend next $load_inst
      }
    }
  }
  set front $next
}
set removed_buffers {}
set kept_buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[info exists bist_cone([[buffer_root $inst] getName])]} {
    incr kept_buffers
  } else {
    lappend removed_buffers [$inst getName]
  }
}
puts "synthesis buffers: [llength $removed_buffers] removed, $kept_buffers kept in the BIST registers' fanout"
if {[llength $removed_buffers]} {
  remove_buffers {*}$removed_buffers
}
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
