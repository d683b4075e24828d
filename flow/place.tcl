# Setup repair on the legal placement
read_db $::env(BUILD)/global_place.odb
source flow/setup.tcl

# A tag macro's 256 read-data pins fill every M4 track of its pin edge over 12.2 um, so the bus leaves
# on M4 and must turn to M3 or M5 within a few um of the edge. route-08 did not converge there: the
# table's clock roots and gates stood in front of tag 1's read-data pins (runs/eco-04.rst). The rows
# in front of that pin block are cut after global placement, out to 10 um from the edge and 1 um
# above and below it, and legalisation moves the cells there out. A placement blockage left cells off
# the rows after legalisation (DPL-0033), and a cut before global placement moved the link flits'
# crossing of the east ways into overflow (groute-19).
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $row_x0 $row_y $orient HORIZONTAL $left_sites $pitch
    }
    set right_x [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($row_x1 - $right_x) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_x $row_y $orient HORIZONTAL $right_sites $pitch
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_pin_keepout_depth 10.0
set read_pin_keepout_margin 1.0
set read_pin_keepout_below 6.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue

  set box [$inst getBBox]
  set pin_y0 Inf
  set pin_y1 -Inf
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match rd_out* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_y0 [expr {min($pin_y0, [$shape yMin])}]
        set pin_y1 [expr {max($pin_y1, [$shape yMax])}]
      }
    }
  }

  # MY and R0 keep y; the pin edge is the right one in MY and the left one in R0. The keep-out also
  # reaches below the macro's corner, where the read data turns south to its loads: with cells
  # there, 534 of route-10's 541 violations after iteration 4 lay in x 172 to 182 um, y 128.5 to
  # 134.2 um, under tag 1's pins.
  set y0 [expr {min([$box yMin] + $pin_y0 - round($read_pin_keepout_margin * $dbu), [$box yMin] - round($read_pin_keepout_below * $dbu))}]
  set y1 [expr {[$box yMin] + $pin_y1 + round($read_pin_keepout_margin * $dbu)}]
  set depth [expr {round($read_pin_keepout_depth * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  }
  cut_rows_in $x0 $y0 $x1 $y1
  foreach tap [$block getInsts] {
    if {[[$tap getMaster] getType] ne "CORE_WELLTAP"} continue
    set tap_box [$tap getBBox]
    if {[$tap_box xMax] > $x0 && [$tap_box xMin] < $x1 && [$tap_box yMax] > $y0 && [$tap_box yMin] < $y1} {
      puts "[$tap getName] stands in the keep-out and is removed"
      odb::dbInst_destroy $tap
    }
  }
  puts [format "read-data keep-out of %s: x %.2f to %.2f, y %.2f to %.2f um" [$inst getName] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
detailed_placement

read_sdc flow/sdc/func.sdc
estimate_parasitics -placement

# Two rounds, each legalized: the second, on legal rows and fresh estimates, halved the worst slack.
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_group clk -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 5

write_db $::env(BUILD)/place.odb
