# Flow settings at 60% utilization; the starting utilization check must reject the 53% floorplan
source flow/settings.tcl
set utilization 0.60
