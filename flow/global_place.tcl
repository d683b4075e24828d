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

# Each scan output gets a buffer that drives its port alone. The chain's last flop also drives logic,
# and the floorplan stage removed the tie buffers that stood before the ports, so on final-07 eight
# scan outputs met logic with no buffer between (runs/route-12.rst). The tree stage's stitch moves
# the buffer's input to the new last flop.
set scan_output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [$net getITermCount] == 1 && [$net getBTermCount] == 1} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $scan_output_master ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set port_box [$bterm getBBox]
  $buffer setLocation [$port_box xCenter] [$port_box yCenter]
  $buffer setPlacementStatus PLACED
}

# A net that drives many macro pins gets a buffer for each run of 16 pins along a macro edge. The
# electrical repair walks such a net along the pin row: it strung each directory write-mask select
# (128 mask pins of two macros) as 21 BUFx16f in series, and bist read -52.2 ps through them on
# final-07 (runs/route-12.rst).
set mask_group 16
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [[$iterm getInst] getName] $x $y [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $sinks] < 2 * $mask_group} continue
  # by macro, then along its edge
  set sinks [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]]
  set driver [$net getFirstOutput]
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] == $mask_group || ([llength $group] && [lindex $sink 0] ne [lindex $group end 0])} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set pins [lmap sink $group {get_pins "[lindex $sink 0]/[lindex $sink 3]"}]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    insert_buffer -net [get_nets -of_objects $driver_pin] -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name mask_tree -net_name mask_tree
  }
  puts "[$net getName]: [llength $sinks] macro pins in [llength $groups] groups"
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
