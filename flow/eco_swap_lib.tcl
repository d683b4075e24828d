# Threshold swaps on the routed block, shared by flow/eco_hold.tcl (setup, slew and hold in func and
# bist) and flow/eco_shift.tcl (hold in shift). The caller sets swap_files, the swap lists of earlier
# sessions, which are made on the database before anything is timed. repair_design and repair_timing
# -hold only add or resize cells, which the router would have to follow (runs/eco-03.rst), so these
# sessions swap flavors themselves: the driver of a pin over the slew limit goes one flavor faster
# (RVT to LVT to SLVT), a cell on a path that misses setup one flavor faster and a cell on a path that
# misses hold one flavor slower. Each swap is timed at once and undone if it costs the cell its setup
# or hold slack, or adds a slew miss.
source flow/settings.tcl
read_db $::env(BUILD)/route.odb
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

foreach file $swap_files {
  set swaps [open $::env(BUILD)/$file]
  while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    [$block findInst $name] swapMaster [$db findMaster $master_name]
  }
  close $swaps
}
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set ::clock_tree_built 1

# The extraction that flow/eco.tcl wrote, as full RC networks, so that the nets of a swapped cell are
# timed again on their own wires and not on a reduced model made for the old driver.
proc read_routed_spef {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(BUILD)/route.spef
  }
}

# Margins in ps: a swap stands only if the cell's output keeps this much setup slack (a slower cell)
# or hold slack (a faster one).
set setup_floor 5.0
set hold_floor 2.0
# SLVT cells stay below this share of all cells (the specification allows 28%).
set slvt_share_limit 0.25

proc flavor_swap {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set swapped $stem[lindex $order $index]
  if {[$::db findMaster $swapped] eq "NULL"} {
    return ""
  }
  return $swapped
}

# Latches, clock gates and macros keep their flavor. Registers change only as the launch of a hold
# path, with their own checks timed again.
proc is_register {inst_name} {
  set inst [$::block findInst $inst_name]
  return [expr {$inst ne "NULL" && [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]}]
}

proc swappable {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)} $master]} {
    return 0
  }
  return [expr {[flavor_swap $master faster] ne "" || [flavor_swap $master slower] ne ""}]
}

# The worst setup and hold slack at a cell's signal pins, outputs and inputs apart
proc cell_slacks {inst_name} {
  set out_max 1e30
  set out_min 1e30
  set in_max 1e30
  set in_min 1e30
  foreach iterm [[$::block findInst $inst_name] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set out_max [expr {min($out_max, [get_property $pin slack_max])}]
      set out_min [expr {min($out_min, [get_property $pin slack_min])}]
    } elseif {![string match *CLK* [[$iterm getMTerm] getName]]} {
      set in_max [expr {min($in_max, [get_property $pin slack_max])}]
      set in_min [expr {min($in_min, [get_property $pin slack_min])}]
    }
  }
  return [list $out_max $in_max $in_min $out_min]
}

# 0 for RVT, 1 for LVT, 2 for SLVT: the higher, the faster
proc flavor_rank {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor
  return [lsearch {R L SL} $flavor]
}

proc master_of {inst_name} {
  return [[[$::block findInst $inst_name] getMaster] getName]
}

# Logic cells as the SLVT check counts them: taps, fill and macros left out
proc logic_cells {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc pin_slack {pin_name min_max} {
  return [get_property [get_pins $pin_name] slack_$min_max]
}


# The pins over the slew limit, from the check report
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return ""
  }
  if {[$pin is_driver]} {
    return $pin_name
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
    return [get_full_name $driver]
  }
  return ""
}

set ::changed [dict create]
proc swap_to {inst_name master} {
  if {![replace_cell $inst_name $master]} {
    error "ECO: $inst_name cannot take $master"
  }
  dict set ::changed $inst_name $master
}

# The figures come from the paths themselves: after swaps that were undone, sta::worst_slack read
# -52.8 ps where report_checks read +176.9 ps on a two-register case.
proc report_state {label} {
  set figures {}
  foreach min_max {max min} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
    if {$count == 0} {
      set worst [expr {[[lindex [find_timing_paths -path_delay $min_max] 0] slack] * 1e12}]
    }
    lappend figures [format "%s WNS %.1f ps, TNS %.1f ps on %d endpoints" [dict get {max setup min hold} $min_max] \
      $worst $total $count]
  }
  puts "ECO $label: [join $figures {; }]; [sta::max_slew_violation_count] slew misses"
}

# A driver of a pin over the slew limit goes one flavor faster while its own output keeps its hold slack.
proc repair_slew {passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [logic_cells] total slvt
    set limit [expr {int($::slvt_share_limit * $total)}]
    set done {}
    set swapped 0
    set misses_before [sta::max_slew_violation_count]
    set tally [dict create]
    set violators [slew_violators]
    foreach pin $violators {
      set driver [driver_of $pin]
      if {$driver eq ""} {
        dict incr tally "no driver"
        continue
      }
      set inst_name [get_full_name [[get_pins $driver] instance]]
      if {[lsearch -exact $done $inst_name] >= 0} {
        continue
      }
      lappend done $inst_name
      if {![swappable $inst_name]} {
        dict incr tally "register, macro or no flavor"
        continue
      }
      set old [master_of $inst_name]
      set new [flavor_swap $old faster]
      if {$new eq "" || ($slvt >= $limit && [string match *_SL $new])} {
        dict incr tally "fastest already"
        continue
      }
      set misses [sta::max_slew_violation_count]
      swap_to $inst_name $new
      if {[pin_slack $driver min] < $::hold_floor} {
        swap_to $inst_name $old
        dict incr tally "hold"
        continue
      }
      if {[sta::max_slew_violation_count] > $misses} {
        swap_to $inst_name $old
        dict incr tally "more slew misses"
        continue
      }
      if {[string match *_SL $new]} {
        incr slvt
      }
      incr swapped
    }
    puts "ECO slew pass $pass: [llength $violators] pins, $swapped drivers faster, slew misses $misses_before ->\
      [sta::max_slew_violation_count]; left alone: $tally"
    if {$swapped == 0} {
      break
    }
  }
}

# The cells that may swap on a path: its pins run from the endpoint back to its startpoint and on
# through the launch clock's tree, whose buffers also clock other registers, so the walk stops at the
# startpoint, the first driver that is a port, a register or a macro. A launching register is a
# candidate too, since many hold misses are one register into the next.
proc path_cells {path_end direction filter} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} {
      continue
    }
    if {[$pin instance] eq "NULL"} {
      break
    }
    set inst_name [get_full_name [$pin instance]]
    if {[is_register $inst_name]} {
      if {[flavor_swap [master_of $inst_name] $direction] ne "" && [$filter $inst_name]} {
        lappend drivers [list [get_full_name $pin] $inst_name]
      }
      break
    }
    if {![swappable $inst_name]} {
      break
    }
    if {[$filter $inst_name]} {
      lappend drivers [list [get_full_name $pin] $inst_name]
    }
  }
  return $drivers
}

proc accept_all {inst_name} {
  return 1
}

proc endpoint_slack {name min_max} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  return [get_property $pins slack_$min_max]
}

# Cells on a path that misses setup go one flavor faster, the most hold slack first, while their
# outputs keep hold slack; cells on a path that misses hold go one flavor slower, the most setup slack
# first, while their outputs keep setup slack. Either way no slew miss may be added, and a launching
# register's own checks must not get worse than the floors.
proc repair_paths {check mode passes {filter accept_all}} {
  # the slack to mend, the slack to keep, the way to swap and the floor of the kept slack
  if {$check eq "setup"} {
    lassign [list max min faster $::hold_floor] mend keep_slack direction floor
  } else {
    lassign [list min max slower $::setup_floor] mend keep_slack direction floor
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [logic_cells] total slvt
    set limit [expr {int($::slvt_share_limit * $total)}]
    set ends {}
    foreach path_end [find_timing_paths -path_delay $mend -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [$path_end pin]] [path_cells $path_end $direction $filter]]
    }
    if {[llength $ends] == 0} {
      break
    }
    set swapped 0
    foreach end $ends {
      lassign $end end_pin drivers
      if {[endpoint_slack $end_pin $mend] >= 0} {
        continue
      }
      set ranked {}
      foreach driver $drivers {
        lassign $driver pin inst_name
        lappend ranked [list [pin_slack $pin $keep_slack] $pin $inst_name]
      }
      foreach candidate [lsort -real -decreasing -index 0 $ranked] {
        lassign $candidate margin pin inst_name
        if {$margin < $floor + 5.0} {
          break
        }
        set old [master_of $inst_name]
        set new [flavor_swap $old $direction]
        if {$new eq "" || ($slvt >= $limit && [string match *_SL $new])} {
          continue
        }
        set misses [sta::max_slew_violation_count]
        set before [endpoint_slack $end_pin $mend]
        set register [is_register $inst_name]
        if {$register} {
          lassign [cell_slacks $inst_name] -> in_max_before in_min_before
        }
        swap_to $inst_name $new
        set keep [expr {[pin_slack $pin $keep_slack] >= $floor && [sta::max_slew_violation_count] <= $misses
          && [endpoint_slack $end_pin $mend] > $before + 0.1}]
        if {$keep && $register} {
          lassign [cell_slacks $inst_name] out_max in_max in_min
          set keep [expr {$in_max >= min($::setup_floor, $in_max_before) && $in_min >= min($::hold_floor, $in_min_before)}]
        }
        if {!$keep} {
          swap_to $inst_name $old
          continue
        }
        if {[string match *_SL $new]} {
          incr slvt
        }
        incr swapped
        if {[endpoint_slack $end_pin $mend] >= 0} {
          break
        }
      }
    }
    puts "ECO $check pass $pass in $mode: [llength $ends] endpoints, $swapped cells $direction"
    report_state "$mode $check pass $pass"
    if {$swapped == 0} {
      break
    }
  }
}

# Writes the cells that this session changed, with their new masters; a swap that was undone is left out.
proc write_changes {file label} {
  set out [open $::env(BUILD)/$file w]
  set count 0
  dict for {name master} $::changed {
    if {$master ne [master_of $name]} {
      error "ECO: $name reads [master_of $name], not $master"
    }
    if {$master eq [dict get $::start_masters $name]} {
      continue
    }
    puts $out "$name $master"
    incr count
  }
  close $out
  puts "ECO: $count cells change flavor for $label"
}
