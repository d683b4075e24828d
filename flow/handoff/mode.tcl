# Constraints of one mode (MODE) for the chip, with its worst paths and clock latencies
read_db $::env(BUILD)/final.odb
set mode $::env(MODE)
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc

# The kit has one set of extraction rules, so the slow extraction serves the fast corner too.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/final_SS.spef
}

# The written SDC names the mean-arrival reference pins and the BIST select register outright, so it
# reads without the sign-off procedure that the flow's SDC sources.
file mkdir $::env(HANDOFF)/sdc $::env(HANDOFF)/reports
write_sdc -no_timestamp -digits 3 $::env(HANDOFF)/sdc/komarom_bank_$mode.sdc

# worst paths
set timing $::env(HANDOFF)/reports/timing_$mode.rpt
set report [open $timing w]
puts $report "Mode $mode of $::env(BUILD)/final.odb on the parasitics of final_SS.spef, in ps\n"
close $report
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only >> $timing
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -format end >> $timing
  }
}
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $timing
  }
}

# clock latencies and skew
set latency $::env(HANDOFF)/reports/clock_latency_$mode.rpt
set report [open $latency w]
puts $report "Clock latencies of mode $mode, early and late, in ps\n"
close $report
foreach corner $corners {
  set report [open $latency a]
  puts $report "Corner $corner"
  close $report
  foreach clock [get_clocks *] {
    report_clock_latency -scenes $corner -clocks $clock >> $latency
  }
}
