# Flow settings that let signals climb to M8; the floorplan check must reject them
source flow/settings.tcl
set signal_layers {M2 M8}
