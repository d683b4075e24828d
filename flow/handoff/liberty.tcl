# Timing model of the bank at one corner (CORNER), func mode, on extracted parasitics
read_db $::env(BUILD)/final.odb
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/setup.tcl

# write_timing_model counts the clock port's driving cell into every arc (about 25 ps on ASAP7), so the
# constraints are read with set_driving_cell turned into a no-op.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

# The model indexes each output's delay by its load, and write_timing_model adds the SDC's 5 fF to
# every index, so the outputs are left unloaded here.
set_load 0 [all_outputs]

# The kit has one set of extraction rules, so the slow extraction serves the fast corner too.
read_spef $::env(BUILD)/final_SS.spef

# model
file mkdir $::env(HANDOFF)
set liberty $::env(HANDOFF)/komarom_bank_$corner.lib
write_timing_model -library_name komarom_bank_$corner -cell_name komarom_bank $liberty

# The model writes the supply ports as plain inputs, which the chip's tools would take for signals,
# so they become pg_pins at the library's voltage.
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  error "$liberty gives no nom_voltage"
}
regsub {(nom_voltage\s*:\s*[\d.]+;)} $text "\\1\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[\\d.\]+;\\s*\\}"
  if {![regsub $pattern $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]} {
    error "$liberty has no plain input $net to turn into a pg_pin"
  }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
