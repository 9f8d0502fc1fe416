# Applies the ECO's flavour swaps (reports/5_eco_swaps.txt, from flow/eco.tcl) to the routed
# database as the router wrote it, and saves the result. A swap keeps every pin in place, so
# the wires stay as they are.

source flow/common.tcl

read_db $out/5_route.odb
set block [ord::get_db_block]
set source [open $reports/5_eco_swaps.txt]
set applied 0
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  # split, not list parsing, keeps the escaped bus indices of database names
  lassign [split $line] name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 36 "ECO swap names $name, which is not in the routed database"
  }
  if {[[$inst getMaster] getName] ne $before} {
    utl::error FLW 37 "$name is [[$inst getMaster] getName] in the routed database, not $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 38 "$name could not take master $after"
  }
  incr applied
}
close $source
utl::info FLW 39 "$applied swaps applied"
write_db $out/5_eco.odb
