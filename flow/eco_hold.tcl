# Setup, slew and hold repair of the routed block by threshold swaps in func and bist, after the setup
# swaps of flow/eco.tcl (the method in flow/eco_swap_lib.tcl)
set swap_files {eco_swaps.txt}
source flow/eco_swap_lib.tcl
read_sdc flow/sdc/func.sdc
read_routed_spef

report_state "func after the setup swaps"
repair_paths setup func 4
repair_slew 3
report_state "func after the slew swaps"
repair_paths hold func 6

# BIST mode differs from func only in the held BIST select, so its constraints are read over them.
read_sdc flow/sdc/bist.sdc
report_state "bist before"
set func_changed $::changed
set before_bist [dict keys $::changed]
repair_paths setup bist 4
repair_paths hold bist 6

# A cell swapped in bist may sit on a func path: func is timed again, and a bist swap goes back if it
# left the cell short of setup (a slower cell) or hold (a faster one) there.
read_sdc flow/sdc/func.sdc
set reverted 0
dict for {name master} $::changed {
  if {[lsearch -exact $before_bist $name] >= 0 && [dict get $func_changed $name] eq $master} {
    continue
  }
  set old [expr {[dict exists $func_changed $name] ? [dict get $func_changed $name] : [dict get $start_masters $name]}]
  lassign [cell_slacks $name] out_max in_max in_min out_min
  if {[flavor_rank $master] < [flavor_rank $old]} {
    set short [expr {$out_max < $setup_floor || ([is_register $name] && $in_max < $setup_floor)}]
  } else {
    set short [expr {$out_min < $hold_floor || ([is_register $name] && $in_min < $hold_floor)}]
  }
  if {$short} {
    swap_to $name $old
    incr reverted
  }
}
puts "ECO: $reverted bist swaps reverted for func timing"

# The parasitics read again, so that the figures below don't rest on anything the swaps touched
read_routed_spef
report_state "func at the end"
read_sdc flow/sdc/bist.sdc
report_state "bist at the end"

write_changes eco_swaps_hold.txt "setup, slew and hold"
