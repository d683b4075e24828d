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

proc keep_together {edge from to names} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# North edge: mesh port. Egress data (rsp, snp) sits beside clk and rst_n in the middle, above the data path.
set slot [expr {($centre_x - 4.0) / 3}]
set x 2.0
foreach interface {mesh_req_in mesh_rsp_in mesh_rsp_out} {
  keep_together top $x [expr {$x + $slot - 2}] [ports ${interface}_valid ${interface}_flit* ${interface}_credit]
  set x [expr {$x + $slot}]
}
keep_together top [expr {$centre_x - 1}] [expr {$centre_x + 1}] [ports clk rst_n]
set x [expr {$centre_x + 2}]
foreach interface {mesh_snp_out mesh_req_out mesh_snp_in} {
  keep_together top $x [expr {$x + $slot - 2}] [ports ${interface}_valid ${interface}_flit* ${interface}_credit]
  set x [expr {$x + $slot}]
}

# West and east edges: the link at mid-height, eastbound traffic above westbound
keep_together left $centre_y [expr {$centre_y + 40}] [ports link_west_in_valid link_west_in_flit*]
keep_together left [expr {$centre_y - 40}] $centre_y [ports link_west_out_valid link_west_out_flit*]
keep_together right $centre_y [expr {$centre_y + 40}] [ports link_east_out_valid link_east_out_flit*]
keep_together right [expr {$centre_y - 40}] $centre_y [ports link_east_in_valid link_east_in_flit*]

# South edge: ring, test and strap
keep_together bottom [expr {$centre_x - 60}] [expr {$centre_x - 6}] \
  [ports ring_in_valid ring_in_data* ring_clk ring_rst_n ring_out_valid ring_out_data*]
keep_together bottom [expr {$centre_x - 4}] [expr {$centre_x + 30}] [ports test_clk test_mode scan_en scan_in* scan_out*]
keep_together bottom [expr {$centre_x + 32}] [expr {$centre_x + 42}] [ports cfg_bank_id*]

place_pins -hor_layers $pin_layers_east_west -ver_layers $pin_layers_north_south -corner_avoidance 2

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "port [$bterm getName] is not placed"
  }
}

write_db $::env(BUILD)/pins.odb
