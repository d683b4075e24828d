# Starting utilization against the flow settings, and the final one for reference
# FLOORPLAN_DB, FINAL_DB and SETTINGS name the inputs.

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name does not name a file"
  }
  return $::env($name)
}

# cells, taps, macros and core in um2, without fill and decap
proc areas {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set sums {cells 0.0 taps 0.0 macros 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    if {[$master isBlock]} {
      set group macros
    } elseif {$kind eq "CORE_WELLTAP" || [string match ENDCAP* $kind]} {
      set group taps
    } elseif {$kind eq "CORE_SPACER"} {
      continue
    } else {
      set group cells
    }
    dict set sums $group [expr {[dict get $sums $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  dict set sums core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {[dict get $sums core] <= 0 || [dict get $sums cells] <= 0} {
    error "$file has no core area or no cells"
  }
  return $sums
}

proc check {} {
  source [input SETTINGS]
  if {![info exists utilization]} {
    error "$::env(SETTINGS) sets no utilization"
  }
  set floorplan [areas [input FLOORPLAN_DB]]
  set final [areas [input FINAL_DB]]

  puts [format "%-10s %11s %9s %11s %10s %12s" database "cells um2" "taps um2" "macros um2" "core um2" utilization]
  foreach {name sums} [list floorplan $floorplan final $final] {
    dict with sums {
      set used($name) [expr {($cells + $taps + $macros) / $core}]
      puts [format "%-10s %11.1f %9.1f %11.1f %10.1f %12.4f" $name $cells $taps $macros $core $used($name)]
    }
  }
  puts [format "target %.3f at floorplan within 0.005, final figure for reference only" $utilization]

  if {abs($used(floorplan) - $utilization) > 0.005} {
    error [format "utilization at floorplan %.4f is more than half a point from %.3f" $used(floorplan) $utilization]
  }
}

if {[catch check message]} {
  puts "FAIL utilization: $message"
  exit 1
}
puts "PASS utilization"
