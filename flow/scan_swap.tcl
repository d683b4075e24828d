# Scan flops in place of the plain ones, before the core is sized
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Until the chains are stitched after placement, SE and SI hang on a tie of their own. Left open, they
# would count as untimed endpoints.
set scan_tie [odb::dbInst_create $scan_block [$scan_db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set scan_tie_net [odb::dbNet_create $scan_block scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
  set scan_master [$scan_db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  # dbInst swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_tie_net
  [$scan_inst findITerm SI] connect $scan_tie_net
  incr swapped
}

# The kit's scan flops have no asynchronous reset, so the reset synchronizers and the valid and credit
# outputs that a reset clears at once keep plain flops, and no others may.
set unswapped {}
set kept {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  set name [$inst getName]
  if {[$master findMTerm RESETN] ne "NULL" && [regexp {^u_(core|ring)_reset_sync\.|^u_mesh_port\.g_network.*\.u_egress\.out_valid|^u_mesh_port\.g_network.*\.u_ingress\.in_credit|^u_ring\.ring_out_valid} $name]} {
    lappend kept $name
  } else {
    lappend unswapped $name
  }
}
if {[llength $unswapped]} {
  error "[llength $unswapped] flops left without scan: [lrange $unswapped 0 9]"
}
puts "scan swap: $swapped flops to SDFH, [llength $kept] flops with asynchronous reset kept: $kept"
