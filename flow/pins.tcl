# Pins by interface and edge
source flow/settings.tcl
read_db $::env(BUILD)/macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Port names matching the patterns, buses in bit order.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# The pin placer keeps a group within its span but not in bit order (PPL-0107), so each bus is
# placed pin by pin: bit i of a link bus sits at the same height on both edges, so abutting banks
# connect straight, and consecutive pins alternate between the edge's layers.
proc place_bus {edge from to names layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[$block getTech] findLayer $layer] getWidth]]
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      top    { set location [list $position [ord::dbu_to_microns [$die yMax]]] ; set size [list $width 0.2] }
      bottom { set location [list $position 0] ; set size [list $width 0.2] }
      left   { set location [list 0 $position] ; set size [list 0.2 $width] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $position] ; set size [list 0.2 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# North edge: mesh port. Egress data (rsp, snp) sits beside clk and rst_n in the middle, above the data path.
set slot [expr {($centre_x - 4.0) / 3}]
set x 2.0
foreach interface {mesh_req_in mesh_rsp_in mesh_rsp_out} {
  place_bus top $x [expr {$x + $slot - 2}] [ports ${interface}_valid ${interface}_flit* ${interface}_credit] $pin_layers_north_south
  set x [expr {$x + $slot}]
}
place_bus top [expr {$centre_x - 1}] [expr {$centre_x + 1}] [ports clk rst_n] $pin_layers_north_south
set x [expr {$centre_x + 2}]
foreach interface {mesh_snp_out mesh_req_out mesh_snp_in} {
  place_bus top $x [expr {$x + $slot - 2}] [ports ${interface}_valid ${interface}_flit* ${interface}_credit] $pin_layers_north_south
  set x [expr {$x + $slot}]
}

# West and east edges: the link at mid-height, eastbound traffic above westbound
place_bus left $centre_y [expr {$centre_y + 40}] [ports link_west_in_valid link_west_in_flit*] $pin_layers_east_west
place_bus left [expr {$centre_y - 40}] $centre_y [ports link_west_out_valid link_west_out_flit*] $pin_layers_east_west
place_bus right $centre_y [expr {$centre_y + 40}] [ports link_east_out_valid link_east_out_flit*] $pin_layers_east_west
place_bus right [expr {$centre_y - 40}] $centre_y [ports link_east_in_valid link_east_in_flit*] $pin_layers_east_west

# South edge: ring, test and strap
place_bus bottom [expr {$centre_x - 60}] [expr {$centre_x - 6}] \
  [ports ring_in_valid ring_in_data* ring_clk ring_rst_n ring_out_valid ring_out_data*] $pin_layers_north_south
place_bus bottom [expr {$centre_x - 4}] [expr {$centre_x + 30}] \
  [ports test_clk test_mode scan_en scan_in* scan_out*] $pin_layers_north_south
place_bus bottom [expr {$centre_x + 32}] [expr {$centre_x + 42}] [ports cfg_bank_id*] $pin_layers_north_south

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "port [$bterm getName] is not placed"
  }
}

# Abutting banks need bit i of each link pair at one height.
proc pin_y {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {[$box yMin] + [$box yMax]}]
}
foreach {west east} {link_west_in link_east_out link_west_out link_east_in} {
  for {set bit 0} {$bit < 288} {incr bit} {
    if {[pin_y ${west}_flit\[$bit\]] != [pin_y ${east}_flit\[$bit\]]} {
      error "${west}_flit\[$bit\] and ${east}_flit\[$bit\] are at different heights"
    }
    if {$bit > 0 && [pin_y ${west}_flit\[$bit\]] <= [pin_y ${west}_flit\[[expr {$bit - 1}]\]]} {
      error "${west}_flit is out of bit order at bit $bit"
    }
  }
}

write_db $::env(BUILD)/pins.odb
