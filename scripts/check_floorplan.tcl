# Holds the floorplan, the placed design and the flow settings to the bank's floorplan targets.
# FLOORPLAN_DB, PLACED_DB and SETTINGS name the inputs.
source $::env(SETTINGS)
set failures 0

proc judge {ok what} {
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Utilization and aspect at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$floorplan getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set floorplan_utilization [expr {$area / $core_width / $core_height}]
judge [expr {abs($floorplan_utilization - 0.53) <= 0.01}] \
  [format "utilization at floorplan %.3f, target 0.53" $floorplan_utilization]
judge [expr {abs($core_width / $core_height - 1.4) <= 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f, target 1.4" $core_width $core_height [expr {$core_width / $core_height}]]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Macros: R0 or MY, on the manufacturing grid, keep-outs clear of rows and cells
set grid [$tech getManufacturingGrid]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 14}] "[llength $macros] macros, 14 expected"
judge [expr {$macro_halo >= 1.0}] "macro keep-out of $macro_halo um, at least 1 um"
foreach macro $macros {
  set name [$macro getName]
  lassign [$macro getLocation] x y
  judge [expr {[$macro getOrient] in {R0 MY}}] "$name placed [$macro getOrient], R0 or MY expected"
  judge [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "$name keep-out free of rows and cells ($intruders inside)"
}

# Data ways: each pin edge (left in R0, right in MY) faces another way's across a channel near 22 um
set pin_edges {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$macro getBBox]
  set edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend pin_edges [list [$macro getName] [$macro getOrient] $edge [$box yMin]]
}
foreach way $pin_edges {
  lassign $way name orientation edge bottom
  set facing 0
  foreach other $pin_edges {
    lassign $other other_name other_orientation other_edge other_bottom
    set gap [microns [expr {$orientation eq "MY" ? $other_edge - $edge : $edge - $other_edge}]]
    if {$other_orientation ne $orientation && $other_bottom == $bottom && $gap >= 18 && $gap <= 26} {
      set facing 1
    }
  }
  judge $facing "$name pin edge faces another way across its channel"
}

# Pins by interface and edge
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set sides {
  mesh_* north clk north rst_n north
  link_west_* west link_east_*  east
  ring_* south test_* south scan_* south cfg_* south
}
set misplaced {}
set link_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [edge_of $bterm] ne $expected} {
    lappend misplaced $name
  }
  if {[string match link_* $name]} {
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
      dict set link_layers [[$box getTechLayer] getName] 1
    }
  }
}
judge [expr {![llength $misplaced]}] "every port on its interface's edge ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"
judge [expr {[dict keys $link_layers] eq {M6}}] "link pins on M6 (found [dict keys $link_layers])"

# Routing layers: signals M1 to M7, M8 and M9 supply only
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_signal [layer_number M7]
set settings_ok 1
foreach layer [concat $signal_layers $clock_layers $pin_layers_north_south $pin_layers_east_west] {
  if {[layer_number $layer] > $top_signal} {
    set settings_ok 0
  }
}
judge $settings_ok "flow settings route signals, clocks and pins on M1 to M7"
judge [expr {[lsort $supply_only_layers] eq {M8 M9}}] "flow settings keep M8 and M9 for supply only"
set max_layer [$block getMaxRoutingLayer]
judge [expr {$max_layer <= 0 || $max_layer <= $top_signal}] "database routing limit at or below M7"
set signal_above 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal && [$bterm getSigType] ni {POWER GROUND}} {
        incr signal_above
      }
    }
  }
}
set supply_top {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
          dict set supply_top [[$box getTechLayer] getName] 1
        }
      }
    }
  } elseif {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
          incr signal_above
        }
      }
    }
  }
}
judge [expr {$signal_above == 0}] "no signal pin or wire above M7 ($signal_above found)"
judge [expr {[lsort [dict keys $supply_top]] eq {M8 M9}}] "supply straps on M8 and M9 (found [lsort [dict keys $supply_top]])"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
