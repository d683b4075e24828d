# LEF abstract of the bank: outline, signal pins, obstructions and supply pins at the bumps
source flow/settings.tcl
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# straps of the supply nets on M8 and M9
set straps {M8 {} M9 {}}
foreach net {VDD VSS} {
  set m9($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend straps $layer $shape
        if {$layer eq "M9"} {
          lappend m9($net) $shape
        }
      }
    }
  }
}

# supply pins at the bump sites
# Each bump's pad covers one M9 strap of each net, and only the strap of the bump's own net takes the
# pin there, as in flow/pdn.tcl.
set half_pad [expr {round($bump_pad * $dbu / 2)}]
set supply_pins {VDD {} VSS {}}
for {set column 0} {$bump_offset + $column * $bump_pitch + $bump_pad / 2 <= $die_width} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch + $bump_pad / 2 <= $die_height} {incr row} {
    set x [expr {round(($bump_offset + $column * $bump_pitch) * $dbu)}]
    set y [expr {round(($bump_offset + $row * $bump_pitch) * $dbu)}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach strap $m9($net) {
      lassign $strap x0 y0 x1 y1
      set left [expr {max($x0, $x - $half_pad)}]
      set right [expr {min($x1, $x + $half_pad)}]
      set bottom [expr {max($y0, $y - $half_pad)}]
      set top [expr {min($y1, $y + $half_pad)}]
      if {$left < $right && $bottom < $top} {
        if {$left != $x0 || $right != $x1} {
          error "the pad of the $net bump at ([um $x], [um $y]) covers only part of the strap's width"
        }
        dict lappend supply_pins $net [list $left $bottom $right $top]
        incr found
      }
    }
    if {$found != 1} {
      error "the $net bump at ([um $x], [um $y]) lies over $found M9 straps of its net"
    }
  }
}

# Every feed point that sign-off drives the drop analysis from must fall on a pin of its net.
set bumps [open signoff/komarom_bank.bumps.toml]
set net ""
set feeds 0
foreach line [split [read $bumps] \n] {
  regexp {^sources\.(\w+) =} $line -> net
  if {![regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
    continue
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set covered 0
  foreach pin [dict get $supply_pins $net] {
    lassign $pin x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    error "the $net feed point at ([um $x], [um $y]) of signoff/komarom_bank.bumps.toml is on no $net pin"
  }
  incr feeds
}
close $bumps
if {!$feeds} {
  error "signoff/komarom_bank.bumps.toml gives no feed points"
}

# M9 obstructions: the straps between the pins
set m9_obstructions {}
foreach strap [dict get $straps M9] {
  lassign $strap x0 y0 x1 y1
  set cuts {}
  foreach pin [concat {*}[dict values $supply_pins]] {
    lassign $pin px0 py0 px1 py1
    if {$px0 == $x0 && $px1 == $x1 && $py0 < $y1 && $py1 > $y0} {
      lappend cuts [list $py0 $py1]
    }
  }
  set bottom $y0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_bottom cut_top
    if {$cut_bottom > $bottom} {
      lappend m9_obstructions [list $x0 $bottom $x1 $cut_bottom]
    }
    set bottom [expr {max($bottom, $cut_top)}]
  }
  if {$bottom < $y1} {
    lappend m9_obstructions [list $x0 $bottom $x1 $y1]
  }
}

# LEF
file mkdir $::env(HANDOFF)
set lef [open $::env(HANDOFF)/komarom_bank.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO komarom_bank"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN komarom_bank 0 0 ;"
puts $lef "  SIZE [format %.3f $die_width] BY [format %.3f $die_height] ;"

# signal pins, buses in bit order
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set names [$bterm getName] $bterm
  }
}
foreach name [lsort -dictionary [dict keys $names]] {
  set bterm [dict get $names $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "port $name is not placed"
    }
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M9 ;"
  foreach pin [dict get $supply_pins $net] {
    puts $lef [rect $pin]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# obstructions: the signal layers whole, the supply straps above them
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef [rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}
puts $lef "    LAYER M8 ;"
foreach strap [dict get $straps M8] {
  puts $lef [rect $strap]
}
puts $lef "    LAYER M9 ;"
foreach strap $m9_obstructions {
  puts $lef [rect $strap]
}
puts $lef "  END"
puts $lef "END komarom_bank\n"
puts $lef "END LIBRARY"
close $lef

puts "LEF: [dict size $names] signal pins, [llength [dict get $supply_pins VDD]] VDD and [llength [dict get $supply_pins VSS]] VSS bump pins"
