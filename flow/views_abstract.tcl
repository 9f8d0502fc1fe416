# Abstract LEF and netlists of the routed block

source flow/common.tcl

set views $out/views
file mkdir $views
read_db $out/6_final.odb
set block [ord::get_db_block]

# abstract
# Every occupied layer, M8 and M9 included, is covered whole, so the parent routes nothing
# over the block. The supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $views/eja.lef

# netlists
# Physical-only cells (taps, fill, decaps) are the masters without a signal pin. The netlist for
# simulation and timing leaves them out, and the one for LVS and placement keeps them.
set physical_only {}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical_only $name
  }
}
puts "physical-only masters: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views/eja.v
write_verilog $views/eja_physical.v
