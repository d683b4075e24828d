# Extraction of the routed block, read back for each corner. The kit has one set of rules, so one
# SPEF serves both corners.
proc extract_routed {spef args} {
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
