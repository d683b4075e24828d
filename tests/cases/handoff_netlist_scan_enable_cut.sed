# Moves the scan enable of the first scan flop onto a net of its own; the netlist check must reject it
0,/\.SE(/s/\.SE(\([^)]*\))/.SE(\1_cut)/
