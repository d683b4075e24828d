# Constraints shared by the func and bist modes, in ps and fF
source /opt/signoff/sdc.tcl

# clk: core and mesh
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk: configuration ring
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Both clock multiplexers pass the functional clocks, so test_clk reaches no register here.
set_case_analysis 0 [get_ports test_mode]

# Scan multiplexers take functional data.
set_case_analysis 0 [get_ports scan_en]

# BIST select register
# The select rises and falls with every BIST run and array access, on the edge at which the test
# controls that it passes to the macros change, so bist leaves it free and times its switching.
# func is the live bank. A live bank answers every BIST start and array access with RING_ERROR,
# so the sequencer stays idle and the select stays 0 (asserted in komarom_bank).
if {$bank_live} {
  # Synthesis names the register after the BIST output that it drives (bist_select_q in the RTL),
  # and may keep only its inverted output (QN).
  set bist_select_pin [get_pins -hierarchical u_bist.test_select*/Q*]
  if {[llength $bist_select_pin] != 1} {
    error "expected one BIST select register, found [llength $bist_select_pin]"
  }
  set_case_analysis [expr {[string match *QN [get_full_name $bist_select_pin]] ? 1 : 0}] $bist_select_pin
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit gives the SRAM macros a typical view only, so they get 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# mesh port
set core_reference [at_mean_arrival clk]
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_reference -max 470 $mesh_inputs
set_input_delay {*}$core_reference -min 0 $mesh_inputs
set_output_delay {*}$core_reference -max 470 $mesh_outputs
set_output_delay {*}$core_reference -min 0 $mesh_outputs

# east-west link
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_reference -max 590 $link_inputs
set_input_delay {*}$core_reference -min 0 $link_inputs
set_output_delay {*}$core_reference -max 590 $link_outputs
set_output_delay {*}$core_reference -min 0 $link_outputs

# core reset
# rst_n is asserted asynchronously and released through the core reset synchronizer, so it gets a
# bound of one core period instead of a budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer takes the release on its own clock, so no hold relation exists at the port.
set_false_path -hold -from [get_ports rst_n]

# strap
# cfg_bank_id is tied at the tile and never changes while the bank runs. It takes clk only so that
# its paths count as timed.
set_input_delay 0 -clock clk [get_ports cfg_bank_id*]

# The strap settles long before reset ends, so one core period only keeps its wires short in both
# domains.
set_max_delay 1176 -ignore_clock_latency -from [get_ports cfg_bank_id*]

# A static strap has no hold relation to any clock.
set_false_path -hold -from [get_ports cfg_bank_id*]

# ring port
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_reference -max 4500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan ports
# The chains hold functional data here and shift nothing, but the last flop of each chain still
# drives its scan_out. Core chains get half a core period each way and the ring chain the ring's
# budget, which the chain ends beside the south pins meet with room.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs "scan_in\[$chain\]"
  lappend scan_core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max 588 [get_ports $scan_core_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $scan_core_inputs]
set_output_delay {*}$core_reference -max 588 [get_ports $scan_core_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $scan_core_outputs]
set_input_delay {*}$ring_reference -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[15]}]

# ring reset
# ring_rst_n is asserted asynchronously and released through the ring reset synchronizer, so it is
# bounded like rst_n.
set_max_delay 1176 -ignore_clock_latency -from [get_ports ring_rst_n]

# The ring synchronizer takes the release on its own clock.
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core crossing
# Ring and core meet only through a request and acknowledge handshake whose data is held until the
# far side has synchronized the request, so one core period bounds the skew between the held bits.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring side of the same handshake, bounded alike.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous clocks, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
