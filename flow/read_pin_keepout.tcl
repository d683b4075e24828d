# Keep-out in front of each tag macro's read-data pins, read by the global placement stage.
#
# A tag macro's 256 read-data pins fill every M4 track of its pin edge over 12.2 um, so the bus leaves
# on M4 and must turn to M3 or M5 within a few um of the edge. route-08 did not converge there: the
# table's clock roots and gates stood in front of tag 1's read-data pins (runs/eco-04.rst). The
# keep-out runs 10 um out from the pin edge, 1 um above the pins and down to 6 um below the macro,
# where the read data turns south to its loads: with cells there, 534 of route-10's 541 violations
# after iteration 4 lay in x 172 to 182 um, y 128.5 to 134.2 um, under tag 1's pins.
#
# Global placement sees the keep-out as a placement blockage, and the rows in it are cut as soon as
# global placement is done. When the rows were cut only after global placement, with no blockage
# during it, about 470 cells stood in each keep-out and legalisation packed them into a wall along
# its edge; 117 of route-11's 121 violations were at tag 1's wall (runs/route-12.rst). A blockage
# left in place at legalisation left cells off the rows (DPL-0033), so it goes once the rows are cut.
set read_pin_keepout_depth 10.0
set read_pin_keepout_margin 1.0
set read_pin_keepout_below 6.0

# The keep-outs as {instance x0 y0 x1 y1} in database units.
proc read_pin_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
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

    # MY and R0 keep y; the pin edge is the right one in MY and the left one in R0.
    set y0 [expr {min([$box yMin] + $pin_y0 - round($::read_pin_keepout_margin * $dbu), \
      [$box yMin] - round($::read_pin_keepout_below * $dbu))}]
    set y1 [expr {[$box yMin] + $pin_y1 + round($::read_pin_keepout_margin * $dbu)}]
    set depth [expr {round($::read_pin_keepout_depth * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $depth}]
    } else {
      set x0 [expr {[$box xMin] - $depth}]
      set x1 [$box xMin]
    }
    lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
  }
  if {![llength $keepouts]} {
    error "no tag macro found for the read-data keep-outs"
  }
  return $keepouts
}

# Placement blockages over the keep-outs, for global placement; returns them.
proc block_read_pin_keepouts {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach keepout [read_pin_keepouts] {
    lassign $keepout name x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  return $blockages
}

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

# Removes the blockages, cuts the rows in each keep-out and removes its taps. Cells that global
# placement left inside are counted: legalisation moves them out.
proc cut_read_pin_keepouts {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach keepout [read_pin_keepouts] {
    lassign $keepout name x0 y0 x1 y1
    cut_rows_in $x0 $y0 $x1 $y1
    set inside 0
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] <= $x0 || [$inst_box xMin] >= $x1 || [$inst_box yMax] <= $y0 || [$inst_box yMin] >= $y1} continue
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
      } elseif {![[$inst getMaster] isBlock]} {
        incr inside
      }
    }
    puts [format "read-data keep-out of %s: x %.2f to %.2f, y %.2f to %.2f um, %d cells left inside by global placement" \
      $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($y1) / $dbu}] $inside]
  }
}
