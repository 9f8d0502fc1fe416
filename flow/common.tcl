# Settings and procedures common to the OpenROAD stages

source flow/platform.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

# Placement works at the slow corner alone. From the clock tree on, setup is repaired at the
# slow corner and hold at the fast one, so both are loaded.
proc read_timing_views {{corners {}}} {
  if {![llength $corners]} {
    foreach file [liberty_files SS] {
      read_liberty $file
    }
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {corner library} $corners {
    foreach file [liberty_files $library] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_parasitics_estimate {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power-grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.1e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.1e-1
}

# Reads the flow's constraints and stops on a name that matches nothing.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc flow/eja_flow.sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

# Stops unless check_setup is clean (no unclocked register, unconstrained endpoint, missing
# port delay, combinational loop or stray generated clock).
proc require_clean_setup {report} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [string trim [utl::redirectStringEnd]]
  set file [open $report w]
  puts $file [expr {$text eq "" ? "check_setup: clean" : $text}]
  close $file
  if {$text ne ""} {
    utl::error FLW 2 "check_setup is not clean:\n$text"
  }
}

# Worst slack, utilization and cell counts of a stage, printed and kept under reports/
proc report_stage {stage} {
  global reports
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 buffers 0 taps 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
    }
  }

  # Functional mode holds scan enable low. The flow's own constraints leave it free, which
  # adds the shift paths, so both figures are given.
  set_case_analysis 0 [get_ports scan_en]
  set func_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set func_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set func_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set func_hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  utl::redirectStringBegin
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  set func_paths [utl::redirectStringEnd]
  unset_case_analysis [get_ports scan_en]
  set corners [sta::scenes]

  utl::redirectStringBegin
  puts "stage $stage"
  puts "corners: $corners"
  puts "worst setup slack (func, ps): [format %.1f $func_worst]"
  puts "total negative setup slack (func, ps): [format %.1f $func_total]"
  puts "worst hold slack (func, ps): [format %.1f $func_hold]"
  puts "total negative hold slack (func, ps): [format %.1f $func_hold_total]"
  puts "worst setup slack (scan enable free, ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts "worst hold slack (scan enable free, ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  report_design_area
  dict for {key value} $counts {
    puts [format "%-12s %8d" $key $value]
  }
  puts [format "%-12s %8.1f" SLVT_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
  puts "\nworst setup and hold path of each group, functional mode"
  puts $func_paths
  set text [utl::redirectStringEnd]
  puts $text
  set file [open $reports/$stage.txt w]
  puts $file $text
  close $file
}
