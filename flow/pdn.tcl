# Power grid fed from the bumps, and the list of bump feed points
source flow/settings.tcl
read_db $::env(BUILD)/pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] xMax]) / $dbu - $core_x0}]
set core_height [expr {double([[$block getCoreArea] yMax]) / $dbu - $core_y0}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $strap_m5 width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.3

# M6, M7 and M8 pairs leave equal margins at both ends of the core, so that the rows along its edges, where
# the port buffers stand, have a strap of each net near them at any pitch. An offset is the first strap's centre.
proc centred_offset {length width spacing pitch} {
  set extent [expr {2 * $width + $spacing}]
  set margin [expr {($length - floor(($length - $extent) / $pitch) * $pitch - $extent) / 2}]
  return [expr {$margin + $width / 2}]
}
lassign $strap_m6 width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [centred_offset $core_height $width $spacing $pitch]
lassign $strap_m7 width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch \
  -offset [centred_offset $core_width $width $spacing $pitch]

# M8 and M9 carry only supply, so both are dense. M9 pairs come at a quarter of the bump pitch, one of
# them under each bump column, and M8 pairs at a sixth. M8 is limited to 2 um.
lassign $strap_m9 width spacing
set half_pair [expr {($width + $spacing) / 2}]
set pitch [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -starts_with POWER \
  -offset [expr {fmod($bump_offset - $half_pair - $core_x0, $pitch)}] -extend_to_boundary
lassign $strap_m8 width spacing
set pitch [expr {$bump_pitch / 6}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -starts_with POWER \
  -offset [centred_offset $core_height $width $spacing $pitch] -extend_to_boundary

# The default via arrays break V6 spacing between M6 and M7 and the cut rules between M8 and M9, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies are M4 stripes, picked up by the M5 straps that cross them. The core grid keeps out of a
# halo 0.1 um inside the placement halo, because at the full halo the last ground rail under each tag SRAM
# reaches 5 nm into it and pdngen leaves out that rail's via stacks without a message.
set grid_halo [expr {$macro_halo - 0.1}]
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Bump feed points: each pad feeds the M9 strap of its own net under it, at five points along the pad.
set feeds {VDD {} VSS {}}
for {set column 0} {$bump_offset + $column * $bump_pitch + $bump_pad / 2 <= $die_width} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch + $bump_pad / 2 <= $die_height} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - $half_pair}]
    } else {
      set net VSS
      set strap_x [expr {$x + $half_pair}]
    }
    foreach offset {-8 -4 0 4 8} {
      dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
    }
  }
}
set toml [open $::env(BUILD)/power_sources.toml w]
puts $toml "# Bump feed points on M9 for a die of [format %.3f $die_width] x [format %.3f $die_height] um, keys of the \[power\] table"
dict for {net points} $feeds {
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $toml
puts "bump feeds: [llength [dict get $feeds VDD]] on VDD, [llength [dict get $feeds VSS]] on VSS"

write_db $::env(BUILD)/pdn.odb
