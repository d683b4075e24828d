# Sixteen scan chains: chain 15 for the ring domain, 0 to 14 for the core. They are stitched by
# location after global placement, and put in clock leaf order once the tree is built.
set block [ord::get_db_block]
set chain_count 16
set core_chains 15

source flow/clock_domains.tcl

set domain {}
foreach inst [clock_domain clk] {
  dict set domain $inst core
}
foreach inst [clock_domain ring_clk] {
  if {[dict exists $domain $inst]} {
    error "[$inst getName] is clocked from both clock multiplexers"
  }
  dict set domain $inst ring
}

# Clock domains that reach a net through combinational cells
set source_domains {}
proc source_domains {net} {
  global source_domains domain
  if {[dict exists $source_domains $net]} {
    return [dict get $source_domains $net]
  }
  dict set source_domains $net {}
  set result {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[has_clock_pin $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      if {[dict exists $domain $inst]} {
        set result [list [dict get $domain $inst]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [lsort -unique [concat $result [source_domains [$input getNet]]]]
        }
      }
    }
  }
  dict set source_domains $net $result
  return $result
}

# A register whose data comes from the other domain, such as a synchronizer's first stage. Its
# output must reach only the next stage, so it never ends a chain.
proc takes_crossing {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach source [source_domains $net] {
    if {$source ne [dict get $domain $inst]} {
      return 1
    }
  }
  return 0
}

# scan flops by domain
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} {
    error "scan flop [$inst getName] is clocked from neither clock multiplexer"
  }
  if {[dict get $domain $inst] eq "ring"} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the left half and down the right, so that both ends of a chain lie at the south edge near the
# scan ports.
proc chain_order {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach entry [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -decreasing -index 2 [lrange $placed $half end]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Net that a port's signal reaches past the port buffers
proc buffered_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Pin on the way to an output port that the tie or the chain's last flop drives, found back through
# buffers
proc chain_output {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set load $bterm
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set type [[$inst getMaster] getName]
    if {[string match TIE* $type] || [string match SDFH* $type]} {
      return $load
    }
    if {![string match BUF* $type]} {
      error "$port is driven by $type [$inst getName], not by a tie or a scan flop"
    }
    # A buffer whose output also has other loads serves the logic too, since repair buffers a flop's
    # fanout, so the chain's end is moved below it. Moving its input changed the function of the
    # logic behind it (equiv on cts-08).
    if {[$net getITermCount] - 1 + [$net getBTermCount] > 1} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}


# Flop whose scan input the net reaches, directly or through buffers, and the net at that input
proc next_scan_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Flops of a stitched chain from its scan input to its scan output
proc stitched_chain {chain} {
  set flops {}
  set found [next_scan_flop [buffered_input "scan_in\[$chain\]"]]
  while {[llength $found]} {
    set inst [lindex $found 0]
    lappend flops $inst
    set found [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  return $flops
}

# Leaf clusters of each chain, in the order in which the stitch by location visits them
proc leaf_order {flops} {
  set members {}
  set index 0
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set clusters {}
  dict for {leaf entries} $members {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend clusters [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set order {}
  foreach cluster [lsort -real -index 0 $clusters] {
    foreach entry [lindex $cluster 1] {
      lappend order [lindex $entry 1]
    }
  }
  return [list [dict size $members] $order]
}

# Hops of a chain from one leaf cluster to another
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# A leaf's flops are clocked together, so a chain that stays within a leaf cluster as far as it can
# needs few hold buffers in shift mode. The scan enable keeps the buffers of its repair.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set chains {}
  set hops_before 0
  set hops_after 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [stitched_chain $chain]
    lassign [leaf_order $flops] clusters order
    incr hops_before [leaf_changes $flops]
    incr hops_after [expr {$clusters - 1}]
    lappend chains $order
  }
  puts "scan hops between leaf clusters: $hops_before before, $hops_after after"
  set scan_enable ""

  set scan_buffers {}
  foreach flops $chains {
    foreach inst $flops {
      set driver [[[$inst findITerm SI] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend scan_buffers [$driver getInst]
      }
    }
  }
  set scan_buffers [lsort -unique $scan_buffers]
} else {
  # Core chains in vertical stripes of equal count
  set by_x {}
  foreach inst $core_flops {
    lappend by_x [list $inst [lindex [centre $inst] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set chains {}
  set core_count [llength $by_x]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
    set stripe {}
    foreach entry [lrange $by_x $first $last] {
      lappend stripe [lindex $entry 0]
    }
    lappend chains [chain_order $stripe]
  }
  lappend chains [chain_order $ring_flops]
  set scan_enable [buffered_input scan_en]
  set scan_buffers {}
}

# The last flop trades places with an earlier one until it takes no crossing.
set ordered {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  set position $end
  while {$position >= 0 && [takes_crossing [lindex $flops $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "every flop of a chain takes a crossing"
  }
  if {$position != $end} {
    set last [lindex $flops $end]
    lset flops $end [lindex $flops $position]
    lset flops $position $last
  }
  lappend ordered $flops
}
set chains $ordered

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [buffered_input "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    if {$scan_enable ne ""} {
      [$inst findITerm SE] connect $scan_enable
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output leaves the synthesized tie, or the former last flop, for the chain's last flop.
  set load [chain_output "scan_out\[$chain\]"]
  $load disconnect
  $load connect $previous
  lappend lengths [llength [lindex $chains $chain]]
}
# The placeholder tie of the swap is left without loads.
set scan_tie [$block findInst scan_tie_low]
if {$scan_tie ne "NULL"} {
  set scan_tie_net [[$scan_tie findITerm L] getNet]
  odb::dbInst_destroy $scan_tie
  if {$scan_tie_net ne "NULL" && [$scan_tie_net getITermCount] == 0} {
    odb::dbNet_destroy $scan_tie_net
  }
}

# A buffer that fed only a scan input is left without loads by the new order.
set unloaded 0
while {[llength $scan_buffers]} {
  set scan_buffers [lassign $scan_buffers inst]
  set net [[$inst findITerm Y] getNet]
  if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [lsearch -exact $scan_buffers [$driver getInst]] < 0} {
    lappend scan_buffers [$driver getInst]
  }
  # removed through the timer's network commands
  set net_name [$net getName]
  delete_instance [$inst getName]
  delete_net $net_name
  incr unloaded
}
if {$unloaded} {
  puts "scan chains: $unloaded buffers left without loads removed"
}
puts "scan chains: lengths $lengths, [llength $core_flops] core and [llength $ring_flops] ring flops"
