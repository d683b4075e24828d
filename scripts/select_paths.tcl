# Paths through the BIST select register's output on the final database, one mode (MODE) and one
# corner (CORNER) a session, on the final stage's extracted parasitics (the kit has one set of RC
# rules, so the slow extraction serves the fast corner too). A report, not a check: sign-off's slack
# group judges these paths with the rest.
source flow/settings.tcl
set ::env(CORNERS) $::env(CORNER)
read_db $::env(BUILD)/final.odb
source flow/setup.tcl
read_spef $::env(BUILD)/final_SS.spef
set ::clock_tree_built 1
read_sdc flow/sdc/$::env(MODE).sdc

set pins [get_pins -hierarchical u_bist.test_select*/Q*]
if {[llength $pins] != 1} {
  error "expected one select register output, found [llength $pins]"
}
puts "$::env(MODE) $::env(CORNER): select output [get_full_name $pins]"
foreach delay {max min} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths]} {
    puts [format "%s: %d endpoints through the select, worst slack %.1f ps" $delay [llength $paths] \
      [expr {[[lindex $paths 0] slack] * 1e12}]]
    report_checks -through $pins -path_delay $delay -format end -group_path_count 5
    report_checks -through $pins -path_delay $delay -fields {fanout cap slew} -digits 1
  } else {
    puts "$delay: no path through the select"
  }
}
