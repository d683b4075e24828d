# Physical targets of the bank, read by every stage and by the floorplan check

# floorplan
set utilization 0.53
set aspect_ratio 1.4
set core_margin 1.08

# Core of the frozen outline: 53% of the netlist at the RTL freeze (doc/plan.rst), 1.4 to 1
set core_width 303.156
set core_height 216.540

# bands from south to north, and the macro channels
set south_band 12.0
set north_band 28.0
set channel_width 22.0
set macro_halo 2.0

# link stage fence at the block's centre
set link_fence_width 40.0
set link_fence_height 24.0

# routing: M1 carries only cell pins and rails
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_north_south {M5 M7}
set pin_layers_east_west {M6}
set supply_only_layers {M8 M9}

# bumps and their pads
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 20.0

# grid: M5 to M7 straps (width, spacing, pitch), M8 and M9 pairs under the bumps
set strap_m5 {0.12 0.072 5.4}
set strap_m6 {0.288 0.096 16.2}
set strap_m7 {0.544 0.224 16.2}
set strap_m8 {2.0 2.0}
set strap_m9 {4.0 2.0}
