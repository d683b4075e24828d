# Dumps every placed instance's box and unit for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    set unit macro
  } elseif {[regexp {^(u_[a-z_]+)[./]} $name -> prefix]} {
    set unit $prefix
  } elseif {[string match TAPCELL* $name] || [string match *TAP* $master]} {
    set unit tap
  } else {
    set unit other
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
