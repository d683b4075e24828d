# Hold repair in one more mode after the clock tree
source flow/settings.tcl
read_db $::env(BUILD)/$::env(STAGE_IN).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/$::env(MODE).sdc

# clock wires as the tree stage estimated them
set_wire_rc -clock -resistance 0.031 -capacitance 0.20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
report_tns
report_worst_slack -min

# Setup in bist: the March sweep's word and group selects drive the write data and mask pins of
# every macro, and no stage repaired them. On final-02 bist read -460.9 ps at signoff, through 25
# load buffers in series along directory file 3's mask pins. The WNS phase with a bound on the
# passes of an endpoint, as in the func repair after the tree.
if {$::env(MODE) eq "bist"} {
  repair_timing -setup -phases WNS -max_passes 20 -skip_last_gasp -verbose
  detailed_placement
  estimate_parasitics -placement
  report_tns
  report_wns
}

# Setup in func is repaired after global routing.
# Hold is repaired to the constraints' 8 ps, with the HB delay cells as in the tree stage.

# In shift the mesh inputs and scan outputs get 30 ps of hold margin. This stage repaired them to
# zero on placement estimates, and after routing final-07 read shift hold -24.2 ps at FF on 86 snp
# mesh inputs, whose ingress slots stand on a late leaf, and -10.6 ps at scan_out[15]
# (runs/route-12.rst). The margin holds in this session only; sign-off reads the constraints as
# written.
if {$::env(MODE) eq "shift"} {
  set margin_reference [at_mean_arrival test_clk]
  set_input_delay {*}$margin_reference -min -30 [get_ports -filter "direction == input" mesh_*]
  set_output_delay {*}$margin_reference -min -30 [get_ports scan_out*]
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $::env(BUILD)/$::env(STAGE_OUT).odb
