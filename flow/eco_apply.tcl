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

set swaps [open $::env(BUILD)/eco_swaps.txt]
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
puts "ECO: $count cells changed flavor"

if {[wired_nets $block] != $wired} {
  error "ECO: [expr {$wired - [wired_nets $block]}] nets lost their wires"
}
write_db $::env(BUILD)/eco.odb
