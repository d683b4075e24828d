# Liberty check: the model in a parent of its own against the block's own port timing
# CORNER, LIBERTY (the model), BLOCK_TIMING (from check_liberty_block.tcl) and WORK (its output).

proc slack_table {path} {
  set table {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name direction setup hold
    dict set table $name [list $direction $setup $hold]
  }
  close $file
  return $table
}

proc constrained {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

proc check {} {
  set corner $::env(CORNER)
  set work $::env(WORK)
  set block_timing $::env(BLOCK_TIMING)
  file mkdir $work
  if {![file isfile $::env(LIBERTY)]} {
    error "LIBERTY does not name a file"
  }
  read_liberty $::env(LIBERTY)
  set library [get_name [lindex [get_libs *] end]]

  # parent: one instance of the model, every port brought out
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -quiet $library/komarom_bank/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($width, $bit + 1)}]
      dict set directions $bus $direction
    } else {
      dict set directions [get_name $pin] $direction
    }
  }
  if {![dict size $directions]} {
    error "$::env(LIBERTY) has no cell komarom_bank with ports"
  }
  set verilog [open $work/parent.v w]
  puts $verilog "module komarom_parent ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $verilog "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }]
  puts $verilog "  komarom_bank u_bank ([join $connections {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $work/parent.v
  link_design komarom_parent
  read_sdc $block_timing/ports.sdc

  source flow/handoff/port_slack.tcl
  write_port_slacks $work/model.tsv
  set model [slack_table $work/model.tsv]
  set nominal [slack_table $block_timing/nominal.tsv]
  set derated [slack_table $block_timing/block.tsv]

  # A bound that ignores clock latency has no counterpart in the model, whose arcs include the
  # latency, so those ports are listed apart. Output hold is not compared either, because the model
  # has one clock-to-output delay for each edge and times hold with the slow one.
  set file [open $block_timing/ports.sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set bounded {}
  foreach line [split $text \n] {
    if {[string match "set_max_delay*-ignore_clock_latency*" $line]} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        dict set bounded $port 1
      }
    }
  }

  # model less block, per port and check
  set table [open $work/differences.tsv w]
  puts $table "port\tdirection\tcheck\tnominal\tderated\tmodel\tmodel-nominal\tmodel-derated"
  set misses {}
  set fidelity {}
  set margin {}
  foreach name [lsort -dictionary [dict keys $nominal]] {
    if {![dict exists $model $name]} {
      lappend misses "$name is not a port of the model"
      continue
    }
    lassign [dict get $nominal $name] direction nominal_setup nominal_hold
    lassign [dict get $derated $name] - derated_setup derated_hold
    lassign [dict get $model $name] - model_setup model_hold
    foreach check {setup hold} block [list $nominal_setup $nominal_hold] ocv [list $derated_setup $derated_hold] \
      timed [list $model_setup $model_hold] {
      if {[constrained $block] != [constrained $timed]} {
        lappend misses "$name: $check slack $block in the block and $timed in the model"
        continue
      }
      if {![constrained $block]} {
        continue
      }
      set difference [expr {$timed - $block}]
      set allowance [expr {$timed - $ocv}]
      puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $name $direction $check $block $ocv $timed \
        $difference $allowance]
      set group "$direction $check"
      if {[dict exists $bounded $name]} {
        set group "bounded $check"
      } elseif {$group ne "output hold"} {
        dict lappend fidelity $group [list $difference $name]
      }
      dict lappend margin $group $allowance
    }
  }
  close $table
  if {![dict size $fidelity]} {
    error "no port is timed in both the block and the model"
  }

  # tolerance and summary
  set tolerance 5.0
  puts "$corner: slack of the model less the block's, in ps"
  puts [format "%-14s %6s  %-51s  %s" "" "" "against the nominal block" "against the derated block"]
  puts [format "%-14s %6s %8s %8s %8s  %-24s %8s %8s" ports count mean min max "largest at" min max]
  dict for {group values} $margin {
    set allowance [lsort -real $values]
    if {[dict exists $fidelity $group]} {
      set numbers [lmap value [dict get $fidelity $group] { lindex $value 0 }]
      set largest [lindex [lsort -real -decreasing -index 0 \
        [lmap value [dict get $fidelity $group] { list [expr {abs([lindex $value 0])}] [lindex $value 1] }]] 0]
      puts [format "%-14s %6d %8.2f %8.2f %8.2f  %-24s %8.2f %8.2f" $group [llength $numbers] \
        [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}] [tcl::mathfunc::min {*}$numbers] \
        [tcl::mathfunc::max {*}$numbers] [lindex $largest 1] [lindex $allowance 0] [lindex $allowance end]]
      if {[lindex $largest 0] > $tolerance} {
        set over [llength [lmap number $numbers { expr {abs($number) > $tolerance ? 1 : [continue]} }]]
        lappend misses [format "%s slack of the model is off the block's by more than %.0f ps on %d ports, by up to %.1f ps (%s)" \
          $group $tolerance $over [lindex $largest 0] [lindex $largest 1]]
      }
    } else {
      puts [format "%-14s %6d %8s %8s %8s  %-24s %8.2f %8.2f" $group [llength $values] - - - "not compared" \
        [lindex $allowance 0] [lindex $allowance end]]
    }
  }
  if {[llength $misses]} {
    error [join [lrange $misses 0 4] "; "]
  }
}

if {[catch check message]} {
  puts "FAIL handoff_liberty_$::env(CORNER): $message"
  exit 1
}
puts "PASS handoff_liberty_$::env(CORNER)"
