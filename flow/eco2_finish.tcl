# DEF and netlists of the swapped database, for the GDS and the own checks

source flow/common.tcl

read_timing_views
read_db $out/6_swapped.odb

# The DEF is streamed to GDS by flow/gds.sh, which reads it as 6_final.def.
write_def $out/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/6_final.v
