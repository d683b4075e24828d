# Timing repair of the routed block by threshold swaps alone, on its extracted parasitics
source flow/settings.tcl
read_db $::env(BUILD)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/extract.tcl
source flow/routing_reserve.tcl

# Reduced networks: with the full RC trees, one iteration of setup repair took over 20 minutes.
extract_routed $::env(BUILD)/route.spef -reduce
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# The router cannot take a change on this block: with every wire of the routed block loaded, its
# session passed 45 GB a fifth of the way through iteration 0 (runs/eco-03.rst). So cells only
# change flavor among LVT, RVT and SLVT, which share footprint and pins and leave every wire valid.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer has the global router follow each swap, which crashes without the router's grid and
# with it strips the swapped cells' nets of their wires. So this session only finds the swaps, and
# flow/eco_apply.tcl makes them on the routed database.
global_route -start_incremental

set start [clock seconds]
repair_timing -setup -sequence vt_swap -phases WNS -max_passes 20 -skip_last_gasp -verbose
puts "ECO: setup repair took [expr {[clock seconds] - $start}] s"
report_tns
report_wns
report_worst_slack -min

# BIST mode differs from func only in the held BIST select, so its constraints are read over them.
read_sdc flow/sdc/bist.sdc
report_wns
report_worst_slack -min
repair_timing -setup -sequence vt_swap -phases WNS -max_passes 20 -skip_last_gasp -verbose
report_wns
report_worst_slack -min

set swaps [open $::env(BUILD)/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
    incr count
  }
}
close $swaps
puts "ECO: $count cells change flavor"
