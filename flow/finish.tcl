# Fill, final database and hand-off views, extracted timing at both corners

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/5_eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# fill
# Plain fill only, of every flavour, since a gap takes the implant of its neighbours. Decap
# cells placed after routing can break the spacing to wires.
set fillers {}
foreach vt $vt_order {
  foreach size {"" xp5} {
    lappend fillers FILLER${size}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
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

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}

report_stage 6_final
report_clock_skew -digits 1 > $reports/6_clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/6_electrical.txt
