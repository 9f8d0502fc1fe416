# Setup and slew repair of ECO 1's new logic before its route, on parasitics estimated from
# placement. Every cell and net of release 1.0 is dont_touch, so only new cells change size or
# flavour and only new nets get buffers, and the legalizer moves only new cells.

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/5_eco_inserted.odb
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

set new_cells [dict create]
set source [open $reports/5_eco_buffers.txt]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set new_cells [lindex [split $line] 0] 1
}
close $source

set old_cells {}
set old_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    lappend old_cells $inst
    dict set old_names [$inst getName] 1
  }
}
set new_nets [dict create]
dict for {name unused} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial]} {
      dict set new_nets [$net getName] 1
    }
  }
}
foreach inst $old_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
report_stage 5_eco_inserted
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
unset_case_analysis [get_ports scan_en]

# legalize the new cells alone
foreach inst $old_cells {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
estimate_parasitics -placement
report_stage 5_eco_repaired

# cells added by the repair take the ECO's prefix and join the list of new cells
set listing [open $reports/5_eco_buffers.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![dict exists $old_names [$inst getName]]} {
    $inst rename eco1_[$inst getName]
    set location [$inst getLocation]
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  }
}
close $listing
write_db $out/5_eco_placed.odb
