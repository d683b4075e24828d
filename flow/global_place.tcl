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

# Timing-driven placement was slower and no better than plain placement followed by repair_timing.
global_placement -density 0.6
source flow/scan_stitch.tcl

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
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
