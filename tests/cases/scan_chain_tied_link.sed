# Ties the first scan input in the netlist low, which breaks one chain link; the scan check must fail
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/
