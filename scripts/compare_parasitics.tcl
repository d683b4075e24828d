# Placement and global-route estimates against extraction on long nets, and the wire RC they imply
# GROUTE_DB, ROUTE_DB and SPEF name the inputs, OUT the folder for the estimate SPEFs.

proc input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name does not name a file"
  }
  return $::env($name)
}

# Total capacitance (fF) and resistance (kohm) of every net in a SPEF, keyed by the unescaped name
proc spef_totals {file_name} {
  set scale {PF 1e3 FF 1.0 OHM 1e-3 KOHM 1.0}
  set names {}
  set totals {}
  set net ""
  set in_res 0
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {$in_res} {
      if {[string match {\*END*} $line]} {
        dict set totals $net [list $cap $res]
        set in_res 0
      } elseif {[llength $line] == 4} {
        set res [expr {$res + [lindex $line 3] * $r_unit}]
      } elseif {[string trim $line] ne ""} {
        error "$file_name: unparsed resistor line in $net: $line"
      }
      continue
    }
    switch -glob -- $line {
      {\*C_UNIT *} {
        set c_unit [expr {[lindex $line 1] * [dict get $scale [lindex $line 2]]}]
      }
      {\*R_UNIT *} {
        set r_unit [expr {[lindex $line 1] * [dict get $scale [lindex $line 2]]}]
      }
      {\*D_NET *} {
        set net [lindex $line 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set cap [expr {[lindex $line 2] * $c_unit}]
        set res 0.0
      }
      {\*RES*} {
        set in_res 1
      }
      {\*[0-9]*} {
        if {$net eq "" && [llength $line] == 2} {
          dict set names [lindex $line 0] [lindex $line 1]
        }
      }
    }
  }
  close $channel
  if {![dict size $totals]} {
    error "$file_name holds no D_NET"
  }
  return $totals
}

# highest slew over the loads of a net, in ps
proc worst_sink_slew {name} {
  set net [get_nets $name]
  set worst 0.0
  set loads [concat [get_pins -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return $worst
}

# nets whose estimated capacitance is within 20% of extraction, and the median ratio
proc agreement {estimate names} {
  set near 0
  set ratios {}
  foreach name $names {
    set ratio [expr {[lindex [dict get $estimate $name] 0] / [lindex [dict get $::extracted $name] 0]}]
    if {abs($ratio - 1.0) <= 0.2} {
      incr near
    }
    lappend ratios $ratio
  }
  set median [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
  return [format "%5d of %5d, median %.2f" $near [llength $ratios] $median]
}

proc record_slews {source} {
  foreach name $::chosen {
    dict set ::slew $name $source [worst_sink_slew $name]
  }
}

set groute_db [input GROUTE_DB]
set route_db [input ROUTE_DB]
set spef [input SPEF]
set out $::env(OUT)
file mkdir $out

# The global-route database holds the cells, placement and netlist of the routed block, and its
# guides give the global-route estimates.
read_db $groute_db
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set scene [sta::cmd_scene]

# clock wires as the tree stage estimates them
set_wire_rc -clock -layer M5

# Clock nets that load a register's clock pin are estimated with the -signal figures, and only
# the nets between tree buffers take the -clock ones, so the two are told apart.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  set name [string map {\\ {}} [$net getName]]
  set group "clock tree"
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set group "clock leaf"
      break
    }
  }
  dict set clock_nets $name $group
}

# routed length per layer, from the routed database's wires
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $route_db
set routed_block [[$routed_db getChip] getBlock]
set dbu [$routed_block getDbUnitsPerMicron]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set lengths {}
set routed_length {}
set net_kind {}
foreach net [$routed_block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
  set group [expr {$kind eq "clock" ? [dict get $clock_nets $name] : "signal"}]
  set layers {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        # a segment's shape runs half a width past each end point
        dict incr layers [[$shape cget -layer] getName] [expr {abs([$box getDX] - [$box getDY])}]
      }
    }
  }
  set total 0
  dict for {layer length} $layers {
    incr total $length
    incr layer_total($group,$layer) $length
  }
  dict set lengths $name $layers
  dict set routed_length $name [expr {double($total) / $dbu}]
  dict set net_kind $name $kind
}
puts "routed nets: [dict size $routed_length], [dict size $clock_nets] of them clock nets"

# layer shares, with the platform's figures per layer (est:: gives ohm/m and F/m)
set tech [ord::get_db_tech]
set groups {signal "clock tree" "clock leaf"}
foreach group $groups {
  set all($group) 0
  foreach key [array names layer_total $group,*] {
    incr all($group) $layer_total($key)
  }
}
puts [format "%-6s %10s %6s %10s %6s %10s %6s %10s %8s" layer "signal um" share "tree um" share "leaf um" share \
  "R kohm/um" "C fF/um"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set row [format %-6s $layer]
  set used 0
  foreach group $groups {
    set length [expr {[info exists layer_total($group,$layer)] ? $layer_total($group,$layer) : 0}]
    incr used $length
    append row [format " %10.0f %5.1f%%" [expr {double($length) / $dbu}] [expr {100.0 * $length / $all($group)}]]
  }
  if {!$used} {
    continue
  }
  set tech_layer [$tech findLayer $layer]
  dict set layer_r $layer [expr {[est::layer_resistance $tech_layer $scene] * 1e-9}]
  dict set layer_c $layer [expr {[est::layer_capacitance $tech_layer $scene] * 1e9}]
  puts [format "%s %10.4f %8.4f" $row [dict get $layer_r $layer] [dict get $layer_c $layer]]
}

# Twenty long signal nets, the four longest routed of each kind. Port nets touch a block port or
# its buffer, read data leave a way's SRAM, and the rest go by the hierarchy that starts their paths.
set chosen {}
set chosen_kind {}
set kind_count {}
set clock_count 0
foreach {name length} [lsort -real -decreasing -stride 2 -index 1 $routed_length] {
  if {[dict get $net_kind $name] eq "clock"} {
    if {$clock_count < 4} {
      incr clock_count
      lappend chosen $name
      dict set chosen_kind $name [dict get $clock_nets $name]
    }
    continue
  }
  if {[llength $chosen] - $clock_count == 20} {
    continue
  }
  set net [get_nets $name]
  set kind ""
  if {[llength [get_ports -quiet -of_objects $net]]} {
    set kind port
  }
  foreach pin [get_pins -of_objects $net] {
    if {[regexp {^(input|output)[0-9]+$} [get_full_name [get_cells -of_objects $pin]]]} {
      set kind port
    }
  }
  if {$kind eq "" && [string match *u_way*.rdata* $name]} {
    set kind "read data"
  }
  if {$kind eq ""} {
    set starts {}
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        dict incr starts [lindex [split [get_full_name $start] .] 0]
      }
    }
    set top ""
    set most 0
    dict for {hierarchy count} $starts {
      if {$count > $most} {
        set top $hierarchy
        set most $count
      }
    }
    set kind [expr {$top eq "u_bist" ? "BIST" : $top eq "u_link" ? "link" : "control"}]
  }
  if {[dict exists $kind_count $kind] && [dict get $kind_count $kind] >= 4} {
    continue
  }
  dict incr kind_count $kind
  lappend chosen $name
  dict set chosen_kind $name $kind
  if {[llength $chosen] == 24} {
    break
  }
}
if {[llength $chosen] != 24} {
  error "found [llength $chosen] of 24 nets: $kind_count"
}

# estimates with the flow's wire RC
estimate_parasitics -placement -spef_file $out/placement_flow.spef
record_slews placement_flow
set wire_c_flow(signal) [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set wire_c_flow(clock) [expr {[est::wire_clk_capacitance $scene] * 1e9}]

estimate_parasitics -global_routing -spef_file $out/global_route.spef
record_slews global_route

set placement_flow [spef_totals $out/placement_flow.spef]
set global_route [spef_totals $out/global_route.spef]
set extracted [spef_totals $spef]

# The wire RC per um of Steiner length is the product of three ratios: the platform's figures on
# the routed layers, extraction against those, and routed against Steiner length. Signal nets count
# from 50 um of Steiner length, because the estimate must above all get the repair of long nets right.
set minimum_steiner {signal 50.0 clock 0.0}
set buckets {signal clock "clock tree"}
foreach bucket $buckets {
  foreach sum {nets routed steiner platform_r platform_c extracted_r extracted_c} {
    set sums($bucket,$sum) 0.0
  }
}
dict for {name kind} $net_kind {
  foreach source {placement_flow extracted} {
    if {![dict exists [set $source] $name]} {
      error "$name missing from the $source parasitics"
    }
  }
  set group [expr {$kind eq "clock" ? [dict get $clock_nets $name] : "signal"}]
  set estimate_kind [expr {$group eq "clock tree" ? "clock" : "signal"}]
  set steiner [expr {[lindex [dict get $placement_flow $name] 0] / $wire_c_flow($estimate_kind)}]
  dict set steiner_length $name $steiner
  if {$steiner <= [dict get $minimum_steiner $kind]} {
    if {$steiner > 0.0} {
      lappend counted(short) $name
    }
    continue
  }
  lappend counted($group) $name
  foreach bucket [expr {$group eq "clock tree" ? [list clock $group] : [list $kind]}] {
    set sums($bucket,nets) [expr {$sums($bucket,nets) + 1}]
    set sums($bucket,steiner) [expr {$sums($bucket,steiner) + $steiner}]
    dict for {layer length} [dict get $lengths $name] {
      set um [expr {double($length) / $dbu}]
      set sums($bucket,routed) [expr {$sums($bucket,routed) + $um}]
      set sums($bucket,platform_r) [expr {$sums($bucket,platform_r) + $um * [dict get $layer_r $layer]}]
      set sums($bucket,platform_c) [expr {$sums($bucket,platform_c) + $um * [dict get $layer_c $layer]}]
    }
    lassign [dict get $extracted $name] cap res
    set sums($bucket,extracted_r) [expr {$sums($bucket,extracted_r) + $res}]
    set sums($bucket,extracted_c) [expr {$sums($bucket,extracted_c) + $cap}]
  }
}
foreach bucket $buckets {
  set figure($bucket,nets) [format %.0f $sums($bucket,nets)]
  set figure($bucket,detour) [format %.3f [expr {$sums($bucket,routed) / $sums($bucket,steiner)}]]
  set figure($bucket,platform_r) [format %.4f [expr {$sums($bucket,platform_r) / $sums($bucket,routed)}]]
  set figure($bucket,extracted_r) [format %.3f [expr {$sums($bucket,extracted_r) / $sums($bucket,platform_r)}]]
  set figure($bucket,platform_c) [format %.4f [expr {$sums($bucket,platform_c) / $sums($bucket,routed)}]]
  set figure($bucket,extracted_c) [format %.3f [expr {$sums($bucket,extracted_c) / $sums($bucket,platform_c)}]]
  set figure($bucket,wire_r) [format %.3g [expr {$sums($bucket,extracted_r) / $sums($bucket,steiner)}]]
  set figure($bucket,wire_c) [format %.3g [expr {$sums($bucket,extracted_c) / $sums($bucket,steiner)}]]
}
puts [format "%-36s %10s %10s %10s" "" signal clock "clock tree"]
foreach {key label} {
  nets "nets"
  detour "routed / Steiner length"
  platform_r "platform R kohm/um on routed layers"
  extracted_r "extracted / platform R"
  platform_c "platform C fF/um on routed layers"
  extracted_c "extracted / platform C"
  wire_r "R kohm/um of Steiner length"
  wire_c "C fF/um of Steiner length"
} {
  set row [format %-36s $label]
  foreach bucket $buckets {
    append row [format " %10s" $figure($bucket,$key)]
  }
  puts $row
}

# Figures rounded to three digits, so the check runs on the lines as printed
foreach kind {signal clock} {
  puts "set_wire_rc -$kind -resistance $figure($kind,wire_r) -capacitance $figure($kind,wire_c)"
  set_wire_rc -$kind -resistance $figure($kind,wire_r) -capacitance $figure($kind,wire_c)
}
estimate_parasitics -placement -spef_file $out/placement_derived.spef
record_slews placement_derived
set placement_derived [spef_totals $out/placement_derived.spef]

read_spef $spef
record_slews extracted

# routed length of the chosen nets by layer
puts [format "%-10s %-32s %8s %8s %7s %7s %7s %7s %7s %7s" kind net Steiner routed M2 M3 M4 M5 M6 M7]
foreach name $chosen {
  set row [format "%-10s %-32s %8.1f %8.1f" [dict get $chosen_kind $name] $name \
    [dict get $steiner_length $name] [dict get $routed_length $name]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set length [expr {[dict exists $lengths $name $layer] ? [dict get $lengths $name $layer] : 0}]
    append row [format " %7.1f" [expr {double($length) / $dbu}]]
  }
  puts $row
}

# Net capacitance (fF, without pins), resistance (kohm) and worst sink slew (ps) by source:
# flow's placement estimate, global-route estimate, extraction, placement estimate with the new RC
set sources {placement_flow global_route extracted placement_derived}
puts [format "%-32s %27s | %27s | %27s" net "C fl / gr / ex / new" "R fl / gr / ex / new" "slew fl / gr / ex / new"]
foreach name $chosen {
  set row [format "%-32s" $name]
  foreach quantity {0 1} digits {%6.1f %6.2f} {
    foreach source $sources {
      append row " " [format $digits [lindex [dict get [set $source] $name] $quantity]]
    }
    append row " |"
  }
  foreach source $sources {
    append row " " [format %6.0f [dict get $slew $name $source]]
  }
  puts $row
}

# within 20% of extraction, by group
set chosen_signal {}
foreach name $chosen {
  if {![string match clock* [dict get $chosen_kind $name]]} {
    lappend chosen_signal $name
  }
}
puts [format "%-18s %-26s %-26s %-26s %-26s %-26s" "C estimate" "chosen signal nets" "signal nets from 50 um" \
  "shorter signal nets" "clock tree nets" "clock leaf nets"]
foreach source $sources {
  set row [format "%-18s %-26s" $source [agreement [set $source] $chosen_signal]]
  foreach group {signal short "clock tree" "clock leaf"} {
    append row " " [format %-26s [agreement [set $source] $counted($group)]]
  }
  puts $row
}
