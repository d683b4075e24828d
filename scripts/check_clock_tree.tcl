# Skew and insertion delay of the built core clock tree at SS
# CLOCK_DB names the database and SPEF its parasitics, or ESTIMATE=1 takes placement estimates instead.
# MAX_SKEW_PS and MAX_INSERTION_PS override the budgets.

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name does not name a file"
  }
  return $::env($name)
}

proc check {} {
  set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
  read_db [input CLOCK_DB]

  # slow corner only
  set ::env(CORNERS) SS
  source flow/setup.tcl

  # The SDC goes before the parasitics, because a load set after the SPEF is timed wrongly until the
  # SPEF is read again.
  set ::clock_tree_built 1
  read_sdc flow/sdc/func.sdc
  if {$estimate} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
  } else {
    read_spef [input SPEF]
    set parasitics $::env(SPEF)
  }

  # clock nets the SPEF left out
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation summary from report_parasitic_annotation"
  }
  set missing {}
  if {!$estimate && $unannotated} {
    set drivers {}
    foreach line [split $annotation \n] {
      dict set drivers [string trim $line] 1
    }
    foreach net [sta::find_all_clk_nets] {
      set terminals {}
      foreach iterm [$net getITerms] {
        lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
      }
      foreach terminal $terminals {
        if {[dict exists $drivers $terminal]} {
          lappend missing [$net getName]
        }
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] clock nets have no parasitics (first [lindex $missing 0])"
  }

  # late arrival of the rising edge at every sink of clk, in ps
  set clock [get_clocks -quiet clk]
  if {![llength $clock]} {
    error "func.sdc defines no clock clk"
  }
  set period [get_property $clock period]
  set arrivals {registers {} macros {}}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set group [expr {$master ne "NULL" && [$master isBlock] ? "macros" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 10 * $period} {
      error "no clock arrival at [get_full_name $pin] ($arrival)"
    }
    dict lappend arrivals $group $arrival
  }
  if {![llength [dict get $arrivals registers]] || [llength [dict get $arrivals macros]] != 14} {
    error "clk reaches [llength [dict get $arrivals registers]] registers and [llength [dict get $arrivals macros]] macros, 14 macros expected"
  }

  puts [format "clk at SS, period %.0f ps, parasitics from %s" $period $parasitics]
  puts "late arrivals of the rising edge from the clk port, with the 5% derate, in ps"
  puts [format "%-10s %6s %8s %8s %8s %8s" sinks count min mean max skew]
  foreach group {registers macros} {
    set values [dict get $arrivals $group]
    set low($group) [tcl::mathfunc::min {*}$values]
    set high($group) [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low($group) $mean $high($group) \
      [expr {$high($group) - $low($group)}]]
  }

  # budgets
  set skew [expr {$high(registers) - $low(registers)}]
  set insertion [expr {max($high(registers), $high(macros))}]
  set skew_budget [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 0.05 * $period}]
  set insertion_budget [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350.0}]
  puts [format "budgets: register skew %.1f ps, insertion delay %.1f ps" $skew_budget $insertion_budget]
  set misses {}
  if {$skew > $skew_budget} {
    lappend misses [format "register skew %.1f ps above %.1f" $skew $skew_budget]
  }
  if {$insertion > $insertion_budget} {
    lappend misses [format "insertion delay %.1f ps above %.1f" $insertion $insertion_budget]
  }
  if {[llength $misses]} {
    error [join $misses ", "]
  }
}

if {[catch check message]} {
  puts "FAIL clock_tree: $message"
  exit 1
}
puts "PASS clock_tree"
