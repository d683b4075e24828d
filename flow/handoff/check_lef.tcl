# LEF check: pins on their edges in bit order, link pins against abutting neighbours
# LEF names the abstract and TECH_LEF the kit's technology LEF.
source flow/settings.tcl

# edges of the pin plan, as flow/pins.tcl places them
set designed_edges {
  mesh_* north clk north rst_n north
  link_west_* west link_east_* east
  ring_* south test_* south scan_* south cfg_bank_id* south
}

proc designed_edge {name} {
  foreach {pattern edge} $::designed_edges {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  error "port $name belongs to no edge of the pin plan"
}

# Pin shapes of an instance placed R0, as {layer x0 y0 x1 y1} in the parent
proc pin_shapes {inst} {
  lassign [$inst getOrigin] x y
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $shapes
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc check {} {
  foreach name {LEF TECH_LEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      error "$name does not name a file"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef -library $::env(LEF)
  set db [ord::get_db]
  set master [$db findMaster komarom_bank]
  if {$master eq "NULL"} {
    error "$::env(LEF) holds no macro komarom_bank"
  }
  set ::dbu [[$db getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts "komarom_bank [um $width] x [um $height] um, [llength [$master getMTerms]] pins"

  # parent: the bank between a west and an east neighbour, abutting
  set chip [odb::dbChip_create $db [$db getTech] komarom_parent]
  set parent [odb::dbBlock_create $chip komarom_parent]
  foreach {name x} [list west 0 bank $width east [expr {2 * $width}]] {
    set inst [odb::dbInst_create $parent $master $name]
    $inst setOrigin $x 0
    $inst setPlacementStatus PLACED
    set shapes($name) [pin_shapes $inst]
  }
  set misses {}

  # edges and layers
  set layers [dict create north $::pin_layers_north_south south $::pin_layers_north_south \
    west $::pin_layers_east_west east $::pin_layers_east_west]
  set off_edge 0
  dict for {name pins} $shapes(bank) {
    set edge [designed_edge $name]
    foreach shape $pins {
      lassign $shape layer x0 y0 x1 y1
      switch $edge {
        north { set on_edge [expr {$y1 == $height}] }
        south { set on_edge [expr {$y0 == 0}] }
        west { set on_edge [expr {$x0 == $width}] }
        east { set on_edge [expr {$x1 == 2 * $width}] }
      }
      set low [lindex [dict get $layers $edge] 0]
      set high [lindex [dict get $layers $edge] end]
      set number [string range $layer 1 end]
      if {!$on_edge || $number < [string range $low 1 end] || $number > [string range $high 1 end]} {
        incr off_edge
        if {$off_edge <= 3} {
          lappend misses "$name is on $layer at ([um $x0], [um $y0]), off the $edge edge's $low to $high"
        }
      }
    }
  }
  puts "edges and layers: $off_edge pins off their designed edge or layers"

  # bus order along each edge
  set bits {}
  dict for {name pins} $shapes(bank) {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      lassign [lindex $pins 0] layer x0 y0 x1 y1
      set along [expr {[designed_edge $name] in {north south} ? $x0 + $x1 : $y0 + $y1}]
      dict lappend bits $bus [list $bit $along]
    }
  }
  set unordered {}
  dict for {bus list} $bits {
    set positions [lmap entry [lsort -integer -index 0 $list] { lindex $entry 1 }]
    set rising 1
    set falling 1
    foreach this [lrange $positions 0 end-1] next [lrange $positions 1 end] {
      set rising [expr {$rising && $next > $this}]
      set falling [expr {$falling && $next < $this}]
    }
    if {!$rising && !$falling} {
      lappend unordered $bus
    }
  }
  puts "bus order: [expr {[dict size $bits] - [llength $unordered]}] of [dict size $bits] buses in bit order"
  if {[llength $unordered]} {
    lappend misses "[llength $unordered] buses out of bit order ([join [lrange [lsort $unordered] 0 5] {, }])"
  }

  # link pins against their partners across each shared edge
  set pairs 0
  set misaligned {}
  foreach {left right} {west bank bank east} {
    set boundary [expr {$left eq "west" ? $width : 2 * $width}]
    set partnered {}
    dict for {name pins} $shapes($left) {
      if {![regexp {^link_east_(in|out)_(.*)$} $name -> direction rest]} {
        continue
      }
      set partner "link_west_[dict get {in out out in} $direction]_$rest"
      dict set partnered $partner 1
      if {![dict exists $shapes($right) $partner]} {
        lappend misses "$left/$name has no partner $right/$partner"
        continue
      }
      incr pairs
      lassign [lindex $pins 0] layer x0 y0 x1 y1
      lassign [lindex [dict get $shapes($right) $partner] 0] partner_layer px0 py0 px1 py1
      if {$layer ne $partner_layer || $x1 != $boundary || $px0 != $boundary || $y0 != $py0 || $y1 != $py1} {
        lappend misaligned [list [expr {abs(($y0 + $y1) - ($py0 + $py1)) / 2}] "$left/$name ($layer, y [um $y0]) against $right/$partner ($partner_layer, y [um $py0])"]
      }
    }
    dict for {name pins} $shapes($right) {
      if {[string match link_west_* $name] && ![dict exists $partnered $name]} {
        lappend misses "$right/$name has no partner on $left"
      }
    }
  }
  if {!$pairs} {
    error "no link pin pairs across the shared edges"
  }
  puts "link pins: [expr {$pairs - [llength $misaligned]}] of $pairs pairs line up across the shared edges"
  if {[llength $misaligned]} {
    set ranked [lsort -integer -decreasing -index 0 $misaligned]
    puts "largest offsets:"
    foreach entry [lrange $ranked 0 4] {
      puts [format "  %s um: %s" [um [lindex $entry 0]] [lindex $entry 1]]
    }
    lappend misses "[llength $misaligned] of $pairs link pin pairs do not line up, by up to [um [lindex $ranked 0 0]] um"
  }

  if {[llength $misses]} {
    error [join $misses "; "]
  }
}

if {[catch check message]} {
  puts "FAIL handoff_lef: $message"
  exit 1
}
puts "PASS handoff_lef"
