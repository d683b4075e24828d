# The block's own port timing at one corner (CORNER), the reference of the Liberty check
read_db $::env(BUILD)/final.odb
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/setup.tcl

# constraints, without the driving cell
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

# Without the tree flag the port delays count from the clock edge at the port, not from a register
# inside, so the model's parent can take the same constraints. The clocks are propagated by hand.
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/final_SS.spef

# port slacks, derated and nominal
source flow/handoff/port_slack.tcl
file mkdir $::env(WORK)
write_port_slacks $::env(WORK)/block.tsv

# write_timing_model leaves the derates out of its arcs, so the model is held to the block's nominal
# timing, and the derated timing gives the margin that the chip must add on top of the model.
unset_timing_derate
write_port_slacks $::env(WORK)/nominal.tsv

# port constraints for the parent, without the block's pins, cells and derates
write_sdc -no_timestamp -digits 3 $::env(WORK)/block.sdc
set source [open $::env(WORK)/block.sdc]
set target [open $::env(WORK)/ports.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {get_pins|get_cells|get_lib_cells|set_timing_derate|set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
