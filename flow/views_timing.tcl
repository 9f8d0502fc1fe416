# Timing views of one corner: its SPEF and a Liberty timing model

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views

# Each corner's model is written in a session with that corner's library alone. With several
# corners loaded, every model gets the slow corner's clock-to-output, and the fast model would
# hide hold misses at the top.
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $out/6_final.odb
set ::clock_tree_built 1

# parasitics
# ASAP7 ships one set of extraction rules, so every corner gets the same extraction, as at
# sign-off. Sign-off also takes the platform's via resistances, which set_layer_rc gives.
set_parasitics_estimate
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/eja_$corner.spef
read_spef $views/eja_$corner.spef

# constraints
# The model comes from the functional constraints without the input driving cell, which
# write_timing_model would count into every arc, the clock port's too (about 25 ps), and the
# parent counts again with its own driver.
set source [open constraints/eja_func.sdc]
set text [read $source]
close $source
set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$dropped != 1} {
  utl::error FLW 40 "expected one set_driving_cell line in the functional constraints, found $dropped"
}
set model_sdc $out/views_model_$corner.sdc
set sink [open $model_sdc w]
puts $sink "# constraints/eja_func.sdc without the input driving cell, for the timing model"
puts -nonewline $sink $text
close $sink
read_sdc $model_sdc

# timing model
write_timing_model -library_name eja_$corner -cell_name eja $views/eja_$corner.lib
