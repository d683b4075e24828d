# Worst setup and hold slack of every data port, in ps, for the Liberty check
proc write_port_slacks {path} {
  set table [open $path w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    # An unread input reaches no pin and has no paths at all.
    set net [get_nets -quiet $name]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
      set slacks {INF INF}
    } else {
      set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    puts $table [join [list $name [get_property $port direction] {*}$slacks] \t]
  }
  close $table
}
