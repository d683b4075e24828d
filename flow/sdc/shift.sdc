# Scan shift mode: every register on test_clk, in ps and fF
source /opt/signoff/sdc.tcl

# test_clk: scan shift
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Both clock multiplexers pass test_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# every port against test_clk
set test_reference [at_mean_arrival test_clk]
set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_reference -max 4500 $test_inputs
set_input_delay {*}$test_reference -min 0 $test_inputs
set_output_delay {*}$test_reference -max 4500 [all_outputs]
set_output_delay {*}$test_reference -min 0 [all_outputs]
