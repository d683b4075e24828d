# Holds the floorplan, the placed design and the flow settings to the bank's floorplan and scan targets.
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

# Scan: sixteen chains on scan_en, chain 15 the ring domain, core chains balanced
source flow/clock_domains.tcl

# Scan inputs and output ports that a net reaches through buffers
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set type [[$inst getMaster] getName]
      if {[string match SDFH* $type] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $type]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Port that drives a net back through buffers
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set domain {}
foreach inst [clock_domain clk] {
  dict set domain $inst core
}
foreach inst [clock_domain ring_clk] {
  dict set domain $inst ring
}

set chained {}
set chain_lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set fault ""
  while {$fault eq ""} {
    set successors [scan_successors $net]
    if {[llength $successors] != 1} {
      set fault "[llength $successors] scan inputs or ports after [llength $flops] flops"
      break
    }
    set next [lindex $successors 0]
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        set fault "ends at [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    if {[dict exists $chained $inst]} {
      set fault "meets [$inst getName] twice"
      break
    }
    dict set chained $inst $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$fault ne ""} {
    lappend chain_faults "chain $chain $fault"
  }
  lappend chain_lengths [llength $flops]

  set off_enable 0
  set off_domain 0
  foreach inst $flops {
    if {[buffered_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr off_enable
    }
    set expected [expr {$chain == 15 ? "ring" : "core"}]
    if {![dict exists $domain $inst] || [dict get $domain $inst] ne $expected} {
      incr off_domain
    }
  }
  judge [expr {$off_enable == 0}] "chain $chain: every SE on scan_en ($off_enable elsewhere)"
  judge [expr {$off_domain == 0}] "chain $chain: only [expr {$chain == 15 ? "ring" : "core"}] domain flops ($off_domain others)"
}
judge [expr {![llength $chain_faults]}] "sixteen chains from scan_in to scan_out ([lrange $chain_faults 0 3])"
set core_lengths [lrange $chain_lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge [expr {$spread <= 1}] "core chains balanced within one flop (lengths $chain_lengths)"

# Only flops with an asynchronous reset (reset synchronizers, valid and credit outputs) stay out of scan.
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]] || [dict exists $chained $inst]} continue
  if {[$master findMTerm RESETN] eq "NULL"} {
    lappend outside [$inst getName]
  }
}
judge [expr {![llength $outside]}] "no flop outside a chain but the asynchronous ones ([llength $outside]: [lrange $outside 0 4])"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
