# Taps, global placement and electrical repair, with the checks that CI relies on
source flow/settings.tcl
read_db $::env(BUILD)/pdn.odb
source flow/setup.tcl

# Constraints must name only what exists, so any warning while reading them stops the flow.
utl::teeStringBegin
read_sdc flow/sdc/func.sdc
if {[string match "*WARNING*" [utl::teeStringEnd]]} {
  error "the constraints raised warnings"
}

# Every endpoint must be timed before placement starts.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]} {
  error "the constraints leave paths untimed"
}

# taps, within 25 um of every cell along each row
set tap_cell TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

# routing layers for the estimates and the congestion model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# A buffer at each switching port, so each port sees one cell next to its pin.
buffer_ports -inputs -outputs

# Timing-driven placement takes twice as long, but at the spread density below it left the placed
# block 54 ps and 40% of TNS better (place-14 against place-13).
# Standard cells fill a quarter of the area beside the macros. At a target density of 0.6 the placer
# packed them into 40% of it, north and in the centre column, where routing then crowded. The target
# is 0.4, and the routability mode inflates cells where routes crowd.
source flow/read_pin_keepout.tcl
set read_pin_blockages [block_read_pin_keepouts]
global_placement -density 0.4 -routability_driven -timing_driven
cut_read_pin_keepouts $read_pin_blockages
source flow/scan_stitch.tcl

# buffer_ports skips scan_en, which the mission constraints hold by case analysis, and the scan inputs,
# which have no loads until the chains are stitched, so these get a buffer at the port here. Without
# it the port drove all 10,978 SE pins itself (584 ns of slew at global routing), and scan_in[14] met
# its first flop with no buffer (a hold miss in every mode).
set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port [linsert $scan_ports 0 scan_en] {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set port_box [[$block findBTerm $port] getBBox]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_buffer -net_name ${name}_tree \
    -location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]]
}

# One tie cell for each tied pin: a single TIEHI had 264 loads (6.4 ns of slew at global routing).
foreach {cell port} {TIEHIx1 H TIELOx1 L} {
  set lib_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_L] 0]
  repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/${cell}_ASAP7_75t_L/$port
}

# electrical repair and legal rows
# Routed long nets read up to four times their estimate, so slew and load are repaired with margin.
estimate_parasitics -placement
repair_design_all_modes flow/sdc/func.sdc -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

# Every cell and macro supply pin must reach the grid.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

estimate_parasitics -placement
report_design_area
report_tns
report_wns

write_db $::env(BUILD)/global_place.odb
