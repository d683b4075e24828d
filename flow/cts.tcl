# Core clock: buffered port, hand-placed trunk to regional drivers, a built tree below each driver
source flow/settings.tcl
read_db $::env(BUILD)/place.odb
source flow/setup.tcl
read_sdc flow/sdc/func.sdc
source flow/clock_domains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core clock multiplexer in the north band below the clk pin. At the centre it cost the north band,
# which holds two thirds of the sinks, 120 um of trunk down to it and back up.
set mux_x [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]
set mux_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 22.0}]
set mux_cells [get_cells u_core_clock_mux*]
if {![llength $mux_cells]} {
  error "no cell matches u_core_clock_mux*"
}
foreach cell $mux_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The multiplexer and the clock gates are instantiated as RVT cells of the smallest size. They are
# swapped for SLVT, and the gates for the x4 size: an ICGx1 took 65 to 110 ps to drive the root of
# a table entry's tree.
set mux [$block findInst u_core_clock_mux.u_mux]
$mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

# Placement pulls each clock gate towards its enable logic, up to 70 um from the registers it gates,
# so the gate is moved to the centre of its registers before the tree is built.
set clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  lappend clock_gates $inst
}
detailed_placement
foreach cell $mux_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

set_wire_rc -clock -resistance 0.031 -capacitance 0.20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# new clock cells and nets
proc clock_buffer {name cell x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Puts a new buffer ahead of the pin: the buffer takes the pin's net, the pin the buffer's output.
proc buffer_ahead {pin name cell x y} {
  set buffer [clock_buffer $name $cell $x $y]
  set input [$pin getNet]
  set output [clock_net clknet_[string range $name 7 end]]
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  return $buffer
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The port's net ran 95 um from the north edge to the multiplexer unbuffered, and the multiplexer
# drove the whole first level, which cost about 150 ps before the first clock buffer. The port now
# gets a buffer at its pin, and the multiplexer drives a single root buffer beside it.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 2.0}]
buffer_ahead [$mux findITerm A1] clkbuf_port BUFx16f $port_x $port_y
set root_net [$block findNet core_clk]
set root [clock_buffer clkbuf_root BUFx16f $mux_x [expr {$mux_y + 1.5}]]
set trunk_net [clock_net clknet_root]
foreach load [$root_net getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
    $load connect $trunk_net
  }
}
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $trunk_net

# Trunk hubs, each driven from the one named. The west and east hubs sit at the inner edges of the
# macro groups, so that the channels and the directory macros get short nets of their own. The
# table's 16 clock gates have a hub of their own: in a trial on the centre hub's net, they made the
# hubs behind it the latest of the trunk. It stands clear of tag 1's pin edge (x 182.5).
set hubs {
  clkbuf_hub_north_west  root    75.0 195.0
  clkbuf_hub_north_east  root   232.0 195.0
  clkbuf_hub_table       root   165.0 150.0
  clkbuf_hub_centre      root   153.0 150.0
  clkbuf_hub_west        centre 100.0 100.0
  clkbuf_hub_east        centre 206.0 100.0
}
set hub_nets [dict create root $trunk_net]
foreach {name parent x y} $hubs {
  set hub [clock_buffer $name BUFx16f $x $y]
  set net [clock_net clknet_[string range $name 11 end]]
  [$hub findITerm A] connect [dict get $hub_nets $parent]
  [$hub findITerm Y] connect $net
  dict set hub_nets [string range $name 11 end] $net
}
set hub_locations [dict create root [list $mux_x $mux_y]]
foreach {name parent x y} $hubs {
  dict set hub_locations [string range $name 11 end] [list $x $y]
}

# outline of the one macro whose name matches, in um
proc macro_box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  set box [[lindex $found 0] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}

# A hub in each data channel, at the middle of its stack, fed down the channel from the north band.
# From the west hub the global router took the clock net of ways 0 and 2 down to the south edge and
# round the outer column (a 158 ps wire at SS on the global-route estimate), and the even ways'
# clock pins came 40 to 90 ps after the odd ways'.
foreach {side inner outer parent} {west *way0* *way2* north_west east *way4* *way6* north_east} {
  set inner_box [macro_box $inner]
  set outer_box [macro_box $outer]
  if {[lindex $inner_box 2] < [lindex $outer_box 0]} {
    set x [expr {([lindex $inner_box 2] + [lindex $outer_box 0]) / 2.0}]
  } else {
    set x [expr {([lindex $outer_box 2] + [lindex $inner_box 0]) / 2.0}]
  }
  set y [lindex $inner_box 3]
  set hub [clock_buffer clkbuf_hub_${side}_channel BUFx16f $x $y]
  set net [clock_net clknet_${side}_channel]
  [$hub findITerm A] connect [dict get $hub_nets $parent]
  [$hub findITerm Y] connect $net
  dict set hub_nets ${side}_channel $net
  dict set hub_locations ${side}_channel [list $x $y]
  puts [format "hub %s channel at %.1f %.1f" $side $x $y]
}

proc nearest_hub {x y} {
  set best ""
  set best_distance 1e18
  dict for {hub location} $::hub_locations {
    if {$hub eq "table"} {
      continue
    }
    lassign $location hub_x hub_y
    set distance [expr {abs($hub_x - $x) + abs($hub_y - $y)}]
    if {$distance < $best_distance} {
      set best $hub
      set best_distance $distance
    }
  }
  return [dict get $::hub_nets $best]
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Each SRAM gets a buffer beside its clock pins instead, fed from the nearest hub, so
# the channel macros are no longer reached through leaves on the far side of a data macro.
set branches {}
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$pin getMTerm] getName]] >= 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set edge [expr {abs($pin_x * $dbu - [[$inst getBBox] xMax]) < abs($pin_x * $dbu - [[$inst getBBox] xMin]) ? 1 : -1}]
  set buffer [clock_buffer clkbuf_sram_$sram_index BUFx12 [expr {$pin_x + $edge * ($macro_halo + 1.0) - ($edge < 0 ? 2.0 : 0.0)}] $pin_y]
  set net [clock_net clknet_sram_$sram_index]
  [$buffer findITerm A] connect [nearest_hub $pin_x $pin_y]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend branches [$buffer findITerm A]
  incr sram_index
}
puts "SRAM clock buffers: $sram_index"

# Free registers go to five regional drivers: the north band west and east of the clock pin, and
# the centre column above the multiplexer and below it, west and east.
proc region {x y} {
  if {$y > 181.0} {
    return [expr {$x < 153.0 ? "north_west" : "north_east"}]
  }
  if {$y > 97.0} {
    return centre_north
  }
  return [expr {$x < 149.0 ? "south_west" : "south_east"}]
}

set region_pins {}
foreach load [$trunk_net getITerms] {
  if {![$load isInputSignal]} {
    continue
  }
  set inst [$load getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_hub_* [$inst getName]]} {
    continue
  }
  lassign [location $inst] x y
  dict lappend region_pins [region $x $y] $load
}
set tap_nets {}
dict for {name pins} $region_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [location [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set driver [clock_buffer clkbuf_region_$name BUFx16f $x $y]
  set net [clock_net clknet_region_$name]
  [$driver findITerm A] connect [nearest_hub $x $y]
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend tap_nets [$net getName]
  lappend branches [$driver findITerm A]
  puts [format "region %-12s %5d registers, driver at %.1f %.1f" $name [llength $pins] $x $y]
}

# Each clock gate is a branch of its own, fed from the nearest hub, and its registers get a tree
# below it.
foreach gate $clock_gates {
  lassign [location $gate] x y
  set pin [$gate findITerm CLK]
  $pin disconnect
  if {[string match u_table.* [$gate getName]]} {
    $pin connect [dict get $hub_nets table]
  } else {
    $pin connect [nearest_hub $x $y]
  }
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
  lappend branches $pin
}
foreach load [$trunk_net getITerms] {
  set inst [$load getInst]
  if {[has_clock_pin $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
    error "[$inst getName] left on the root net"
  }
}

# The ring clock's multiplexer drove its registers with no tree: at global routing its leaf slew
# read 848 ps, and at signoff of final-02 the multiplexer's output was over its load limit. The
# ring clock gets a tree of its own.
set ring_mux [$block findInst u_ring_clock_mux.u_mux]
if {$ring_mux eq "NULL"} {
  error "no instance u_ring_clock_mux.u_mux"
}
set ring_net [[$ring_mux findITerm Y] getNet]
lappend tap_nets [$ring_net getName]

# Leaves of up to 30 sinks within 50 um below each regional driver, clock gate and the ring clock
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [join $tap_nets " "] -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -dont_use_dummy_load \
  -apply_ndr root_only -repair_clock_nets

# The table's entries lie on both sides of tag 1, so the tree builder centres their trees on the
# macro's pin edge, where the read data pins fill every M4 track. Their roots and upper levels
# stood there in a column, and detailed routing did not converge at those pins (route-08). They
# are moved out of a 15 um band in front of each tag macro's pin edge, which leaves the leaves
# beside their registers.
set pin_band 15.0
foreach tag [list [macro_box *u_tag0*] [macro_box *u_tag1*]] {
  lassign $tag tag_x0 tag_y0 tag_x1 tag_y1
  set facing_east [expr {$tag_x1 < $mux_x}]
  set edge [expr {$facing_east ? $tag_x1 : $tag_x0}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*u_table.g_entry* [$inst getName]] || [string match clkbuf_leaf* [$inst getName]]} {
      continue
    }
    lassign [location $inst] x y
    if {$y < $tag_y0 - 3.0 || $y > $tag_y1 + 3.0 || abs($x - $edge) > $pin_band} {
      continue
    }
    set new_x [expr {$facing_east ? $edge + $pin_band + 1.0 : $edge - $pin_band - 1.0}]
    $inst setLocation [expr {round($new_x * $dbu)}] [lindex [$inst getLocation] 1]
    incr moved
  }
  puts [format "%d table tree buffers moved off the pin edge at x %.1f" $moved $edge]
}
detailed_placement

# From here the clocks are propagated.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

# Leaves of the free registers' trees: buffers below a regional driver that clock registers
set leaves {}
set nets {}
foreach name $tap_nets {
  if {[string match clknet_region_* $name]} {
    lappend nets [$block findNet $name]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[has_clock_pin $inst]} {
      dict set leaves [[$net getFirstOutput] getInst] 1
    }
  }
}
puts "leaves of the free register trees: [dict size $leaves]"

# An SRAM buffer within 30 um of such a leaf is fed from the leaf's input net, so that it is clocked
# with the registers around it. The tag SRAMs' delay chains, in the crowded centre column, were
# spread by legalization and came out 80 to 150 ps late.
foreach branch $branches {
  set buffer [$branch getInst]
  if {![string match clkbuf_sram_* [$buffer getName]]} {
    continue
  }
  lassign [location $buffer] x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict keys $leaves] {
    lassign [location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best_distance > 30.0} {
    continue
  }
  $branch disconnect
  $branch connect [[$best findITerm A] getNet]
  set branches [lsearch -all -inline -not -exact $branches $branch]
  puts [format "%s fed beside %s, %.1f um away" [$buffer getName] [$best getName] $best_distance]
}

# registers and SRAM pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isBlock] || [has_clock_pin $inst]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

# The ring clock's tree is balanced as a branch: in shift both trees carry test_clk, and the scan
# chains cross between them.
foreach load [$ring_net getITerms] {
  if {[$load isInputSignal]} {
    lappend branches $load
  }
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
set branch_sinks {}
foreach branch $branches {
  set head [$branch getInst]
  set output [$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]]
  set pins {}
  foreach name [clock_sinks [$output getNet]] {
    if {[dict exists $clock_pins $name]} {
      lappend pins [dict get $clock_pins $name]
    } elseif {![[[$block findInst [lindex [split $name /] 0]] getMaster] isBlock]} {
      error "clock pin $name is not timed"
    }
  }
  if {![llength $pins]} {
    error "no timed clock pin below [$head getName]"
  }
  dict set branch_sinks $branch $pins
}

proc branch_mean {branch} {
  set sum 0.0
  set pins [dict get $::branch_sinks $branch]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Branches are balanced by hand, since the tree builder balances none of the nets that it is given.
# Each round puts delay buffers ahead of the branches whose sinks' mean arrival is more than 8 ps
# before the latest register branch of the first round, about one buffer for every 20 ps short. The SRAM branches are
# brought to the same mean.
set delay_index 0
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set means {}
  set latest 0.0
  foreach branch $branches {
    set mean [branch_mean $branch]
    dict set means $branch $mean
    if {![string match clkbuf_sram_* [[$branch getInst] getName]]} {
      set latest [expr {max($latest, $mean)}]
    }
  }
  if {$round == 1} {
    set target $latest
  }
  set added 0
  foreach branch $branches {
    set short [expr {$target - [dict get $means $branch]}]
    if {$short < 8.0} {
      continue
    }
    set count [expr {max(1, int($short / 20.0))}]
    lassign [location [$branch getInst]] x y
    for {set index 0} {$index < $count} {incr index} {
      buffer_ahead $branch clkbuf_delay_$delay_index BUFx4 [expr {$x - 1.0}] $y
      incr delay_index
      incr added
    }
  }
  puts [format "balance round %d: latest branch mean %.1f ps, target %.1f ps, %d delay buffers added" $round $latest $target $added]
  if {!$added} {
    break
  }
}

# Tree buffers whose sinks all moved to other branches clock nothing (two region buffers on final-03).
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    puts "[$inst getName] clocks nothing and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  set inst [$branch getInst]
  puts [format "branch %-50s %5d sinks, mean %.1f ps" [$inst getName] [llength [dict get $branch_sinks $branch]] \
    [branch_mean $branch]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1

# Chains in leaf order. The repairs run in a session of their own on the written database: after
# the stitch's edits in this one, repair_design crashed on a stale pin (signal 11 in findFlatDbNet).
source flow/scan_stitch.tcl
write_db $::env(BUILD)/cts_tree.odb
