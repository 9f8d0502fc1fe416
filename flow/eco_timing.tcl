# Extraction and timing of the ECO's routed database

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/5_eco.odb
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_eco.spef
}
report_stage 5_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/5_eco_electrical.txt
