# Hold repair in shift by threshold swaps, after the swaps of flow/eco.tcl and flow/eco_hold.tcl (the
# method in flow/eco_swap_lib.tcl). The shift constraints can't be read over func's in one session, so
# func is not timed here, and only cells that nothing but the scan path reads may change: a cell whose
# every load is a scan flop's SI pin, a scan output or another such cell. Scan enable holds those
# paths false in func and bist, so their setup there can't change.
set swap_files {eco_swaps.txt eco_swaps_hold.txt}
source flow/eco_swap_lib.tcl
read_sdc flow/sdc/shift.sdc
read_routed_spef

set scan_only [dict create]
proc scan_only {inst_name} {
  if {[dict exists $::scan_only $inst_name]} {
    return [dict get $::scan_only $inst_name]
  }
  # a loop through combinational cells counts as read elsewhere
  dict set ::scan_only $inst_name 0
  set result [swappable $inst_name]
  foreach iterm [[$::block findInst $inst_name] getITerms] {
    if {!$result} {
      break
    }
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        set result 0
      }
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[$load_inst getMaster] getName]]} {
        continue
      }
      if {![scan_only $load_name]} {
        set result 0
        break
      }
    }
  }
  dict set ::scan_only $inst_name $result
  return $result
}

report_state "shift before"
repair_paths hold shift 6 scan_only
read_routed_spef
report_state "shift at the end"
write_changes eco_swaps_shift.txt "hold in shift"
