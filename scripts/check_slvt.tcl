# SLVT share of the logic cells, held to 28% for leakage
# FINAL_DB names the database. CASE_TCL, if set, is sourced on it before the count.

proc check {} {
  if {![info exists ::env(FINAL_DB)] || ![file isfile $::env(FINAL_DB)]} {
    error "FINAL_DB does not name a file"
  }
  read_db $::env(FINAL_DB)
  if {[info exists ::env(CASE_TCL)]} {
    uplevel #0 [list source $::env(CASE_TCL)]
  }

  # logic cells by Vt, ties included, taps, fill and decap left out
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> suffix]} {
      error "[$master getName] has no ASAP7 Vt suffix"
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
    incr total
  }
  if {!$total} {
    error "$::env(FINAL_DB) has no logic cells"
  }

  puts [format "%-6s %8s %7s" Vt cells share]
  foreach vt {LVT RVT SLVT SRAM} {
    if {[dict exists $counts $vt]} {
      puts [format "%-6s %8d %6.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
  }
  puts [format "%-6s %8d" all $total]

  set slvt [expr {[dict exists $counts SLVT] ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
  if {$slvt > 28.0} {
    error [format "SLVT cells are %.2f%% of the logic cells, above 28%%" $slvt]
  }
}

if {[catch check message]} {
  puts "FAIL slvt: $message"
  exit 1
}
puts "PASS slvt"
