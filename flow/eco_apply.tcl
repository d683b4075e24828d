# The ECO's flavor swaps made on the routed database, which keeps every wire
read_db $::env(BUILD)/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets $block]

# The setup swaps of flow/eco.tcl, the slew and hold swaps of flow/eco_hold.tcl and the shift hold
# swaps of flow/eco_shift.tcl; a later list may change a cell again.
foreach file {eco_swaps.txt eco_swaps_hold.txt eco_swaps_shift.txt} {
  set swaps [open $::env(BUILD)/$file]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: no cell $name or master $master_name"
    }
    if {![$inst swapMaster $master]} {
      error "ECO: $name cannot take $master_name"
    }
    incr count
  }
  close $swaps
  puts "ECO: $count cells changed flavor from $file"
}

if {[wired_nets $block] != $wired} {
  error "ECO: [expr {$wired - [wired_nets $block]}] nets lost their wires"
}
write_db $::env(BUILD)/eco.odb
