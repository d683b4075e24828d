# Libraries and parasitics that every timed stage reads
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# slow corner, every Vt in use, then the macros
foreach vt $::env(ASAP7_USE_VT) {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach library $::env(ADDITIONAL_LIBS) {
  read_liberty $library
}
set_dont_use [get_lib_cells $::env(DONT_USE)]

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction rules' figures.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
