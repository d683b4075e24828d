# Libraries and parasitics that every timed stage reads
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Stages up to placement time the slow corner alone; from the clock tree on, hold is repaired at FF too.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# every Vt in use, then the macros, for each corner
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty {*}$corner_option $library
    }
  }
  foreach library $::env(ADDITIONAL_LIBS) {
    read_liberty {*}$corner_option $library
  }
}
set_dont_use [get_lib_cells $::env(DONT_USE)]

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction rules' figures.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Signal wire per routed um as extracted on final-01 (runs/parasitics-01.rst): 15% more resistance and
# 20% more capacitance than the platform's layer figures give for the layers in use.
set_wire_rc -signal -resistance 0.0232 -capacitance 0.205

# repair_design leaves nets that case analysis holds alone, but the scan enable, test mode and BIST
# select nets switch in the test modes, so they are repaired with the holds lifted.
proc repair_design_all_modes {sdc args} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  unset_case_analysis [get_pins -hierarchical u_bist.test_select*/Q*]
  repair_design {*}$args
  read_sdc $sdc
}
