# Macro placement from the data flow, and keep-outs around the macros
source flow/settings.tcl
read_db $::env(BUILD)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Finds exactly one macro of a master whose name matches the pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# bands
lassign [macro_size fakeram7_256x256] way_width way_height
set middle_bottom [expr {$core_y0 + $south_band}]
set middle_top [expr {$core_y1 - $north_band}]
if {$middle_top - $middle_bottom < 2 * $way_height} {
  error "middle band of [expr {$middle_top - $middle_bottom}] um cannot hold two data macros"
}
set west_wall [expr {$core_x0 + 2 * $way_width + $channel_width}]
set east_wall [expr {$core_x1 - 2 * $way_width - $channel_width}]
set stack_top [expr {$middle_bottom + 2 * $way_height}]
puts [format "bands: south %.2f, data stack %.2f, north %.2f um; groups %.2f um wide, centre column %.2f um" \
  $south_band [expr {2 * $way_height}] [expr {$core_y1 - $stack_top}] [expr {$west_wall - $core_x0}] [expr {$east_wall - $west_wall}]]

# Data ways, two columns a group with their pin edges (the left edge in R0) facing the shared channel.
# The outer columns are flush with the core edge, so no row is left between macro and edge.
set columns [list \
  [list $core_x0 MY {0 1}] \
  [list [expr {$west_wall - $way_width}] R0 {2 3}] \
  [list $east_wall MY {4 5}] \
  [list [expr {$core_x1 - $way_width}] R0 {6 7}]]
foreach column $columns {
  lassign $column x orientation ways
  set y $middle_bottom
  foreach way $ways {
    set inst [find_macro fakeram7_256x256 *way$way*]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $way_height}]
  }
}

# Tag macros and directory register files against the inner walls of the groups, pins toward the pipeline.
lassign [macro_size fakeram7_64x256] tag_width tag_height
lassign [macro_size fakeregfile_128x64] directory_width directory_height
set tag_y [expr {$stack_top - $tag_height}]
set tags [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [$inst getName] : [continue]}
}]]
set directories [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $tags] != 2 || [llength $directories] != 4} {
  error "expected 2 tag macros and 4 directory register files, found [llength $tags] and [llength $directories]"
}
place_macro -macro_name [lindex $tags 0] -location [list $west_wall $tag_y] -orientation MY
place_macro -macro_name [lindex $tags 1] -location [list [expr {$east_wall - $tag_width}] $tag_y] -orientation R0
set y [expr {$tag_y - 2 * $directory_height}]
foreach west [lrange $directories 0 1] east [lrange $directories 2 3] {
  place_macro -macro_name $west -location [list $west_wall $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$east_wall - $directory_width}] $y] -orientation R0
  set y [expr {$y + $directory_height}]
}

# legality: inside the core, on the manufacturing grid, no overlap
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus LOCKED
  lappend placed $inst
  puts [format "%-40s %-20s %s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# keep-outs: no row within the halo of a macro, and no row too short for its own tap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $::env(BUILD)/macros.odb
