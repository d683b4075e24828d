# Netlists of the bank for the chip: one for simulation, one with physical cells and supplies for LVS
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]

# Masters without a signal pin (taps, fillers) are left out of the simulation netlist, as sign-off
# leaves them out of the one it simulates.
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {![llength $signals]} {
    lappend physical $name
  }
}
puts "physical cells: [lsort $physical]"

# simulation and LVS
file mkdir $::env(HANDOFF)
write_verilog -remove_cells $physical $::env(HANDOFF)/komarom_bank.v
write_verilog -include_pwr_gnd $::env(HANDOFF)/komarom_bank_lvs.v
