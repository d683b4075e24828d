# Registers of each clock domain, found by tracing the clock nets
proc has_clock_pin {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Registers reached from a clock port through combinational cells and clock gates
proc clock_domain {port} {
  set registers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[has_clock_pin $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {[string match ICG* [$master getName]]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } else {
          dict set registers $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}
