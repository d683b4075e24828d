# Dumps the macros' boxes for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set out [open $::env(PICTURE_BOXES) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
