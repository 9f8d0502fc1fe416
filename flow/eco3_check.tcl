# Timing of ECO 3 before its route, on parasitics estimated from placement, at one corner
#
# The worst paths through the new cells (setup at SS, hold at FF) and, at SS, the worst setup
# path into the window's sample registers, which the offset's select now leads, and into the
# ready register. The report says what was read; the stage stops only where a query fails.

source flow/common.tcl

set corner $::env(ECO3_CHECK_CORNER)
read_timing_views [list [string tolower $corner] $corner]
read_db $::env(ECO3_CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set report [open $::env(ECO3_CHECK_REPORT) w]

set new_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco3_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {![llength $new_outputs]} {
  utl::error FLW 95 "no output of a new cell found in $::env(ECO3_CHECK_DB)"
}
set delay [expr {$corner eq "FF" ? "min" : "max"}]
puts $report "# ECO 3 at $corner on parasitics estimated from placement, scan_en 0: [llength $new_outputs] outputs of new cells"
puts $report "worst $delay slack through new cells: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ps (whole design)"
utl::redirectStringBegin
report_checks -path_delay $delay -through $new_outputs -group_path_count 3 -format full_clock_expanded -digits 1
if {$corner eq "SS"} {
  report_checks -path_delay max -to [get_pins {u_front_end.samples_p1*/D}] -digits 1
  report_checks -path_delay max -to [get_pins s_axis_tready_reg/D] -digits 1
}
puts $report [utl::redirectStringEnd]
close $report
