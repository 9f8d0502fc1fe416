# Fill, final database and hand-off views, extracted timing at both corners

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# fill
# Plain fill only. Decap cells placed after routing can break the spacing to wires.
filler_placement [lmap size {"" xp5} {expr {"FILLER${size}_ASAP7_75t_$first_vt"}}]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_only [lmap master [get_lib_cells {TAPCELL* FILLER*}] {get_name $master}]
write_verilog -remove_cells [lsort -unique $physical_only] $out/6_final.v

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
