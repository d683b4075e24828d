# Extraction of the routed block, read back for each corner. The kit has one set of rules, so one
# SPEF serves both corners.
#
# A net that carries an instance's name is renamed first: SPEF names a net's inner nodes as net:node
# and an instance's pins as instance:pin, so the reader took the nodes of such nets for pins of the
# instance and left those nets without parasitics, and Verilog gives nets and instances one name
# space. insert_buffer named the placement stage's mask tree buffers and their nets alike
# (runs/route-13.rst).
proc extract_routed {spef args} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    puts "net $name carries an instance's name, renamed $new"
    $net rename $new
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner {*}$args $spef
    }
  } else {
    read_spef {*}$args $spef
  }
}
