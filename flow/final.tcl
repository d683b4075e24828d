# Final database, netlist, DEF and parasitics, with the timing of the routed block
source flow/settings.tcl
read_db $::env(BUILD)/eco.odb
source flow/setup.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

# The repair stages can move a port to a new net and leave the port's name on the net it left, and
# write_verilog then writes both under the port's name, which joins them: on final-07, the buffer
# chain behind scan_out[3] read as a loop and two drivers in sign-off's structure and equiv checks
# (runs/route-12.rst). Such a net takes a name of its own, as does a net that carries an
# instance's name (see extract.tcl), before the database and netlist are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] carries an instance's name, renamed [$net getName]_net"
    $net rename [$net getName]_net
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set stem "[string map {\[ _ \] _} $name]segment"
  set new $stem
  for {set n 1} {[$block findNet $new] ne "NULL"} {incr n} {
    set new $stem$n
  }
  puts "net [$net getName] does not carry port $name, renamed $new"
  $net rename $new
}

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
write_verilog -include_pwr_gnd $::env(BUILD)/final_power.v

extract_routed $::env(BUILD)/final_SS.spef

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_clock_skew
