# Clock and timing of ECO 1 before its route, on parasitics estimated from placement
#
# At TT, the clock slew at every new register and the clock arrivals at the sinks of every leaf
# under the new clock buffer's parent net, which are compared with release 1.0's on the same
# estimate (ECO1_CHECK_BASE_REPORT). At SS and FF, the worst setup and hold paths through the
# new logic. The stage stops on a clock slew over ECO1_CLOCK_SLEW_PS, a new register arriving
# more than ECO1_CLOCK_TOLERANCE_PS from count_q's mean, or a sink of release 1.0 moving more
# than that.

source flow/common.tcl

set corner $::env(ECO1_CHECK_CORNER)
read_timing_views [list [string tolower $corner] $corner]
read_db $::env(ECO1_CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set report [open $::env(ECO1_CHECK_REPORT) w]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clock at TT
if {$corner eq "TT"} {
  set leaves {}
  foreach pin [get_pins averager_count*_reg/CLK] {
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  set sinks {}
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} continue
    set leaf [[[$iterm getInst] getFirstOutput] getNet]
    foreach sink [$leaf getITerms] {
      if {![$sink isOutputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend sinks [get_full_name [get_pins "[[$sink getInst] getName]/CLK"]]
      }
    }
  }
  set arrivals [dict create]
  foreach name [lsort $sinks] {
    dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  set count_mean [mean [lmap pin [get_pins averager_count*_reg/CLK] {get_property $pin arrival_max_rise}]]
  puts $report [format "parent net %s, %d sinks under its leaves" [$parent getName] [llength $sinks]]
  puts $report [format "count_q mean clock arrival %.1f ps" $count_mean]
  set failures {}
  set new_pins {}
  if {[info exists ::env(ECO1_NEW_CELLS)]} {
    set source [open $::env(ECO1_NEW_CELLS)]
    foreach line [split [read $source] \n] {
      if {[string match SDFH* [lindex [split $line] 1]]} {
        lappend new_pins [get_pins "[lindex [split $line] 0]/CLK"]
      }
    }
    close $source
    if {![llength $new_pins]} {
      lappend failures "no new registers in $::env(ECO1_NEW_CELLS)"
    }
  }
  if {[llength $new_pins]} {
    set slews [lmap pin $new_pins {get_property $pin slew_max}]
    set new_arrivals [lmap pin $new_pins {get_property $pin arrival_max_rise}]
    set worst_slew [tcl::mathfunc::max {*}$slews]
    set offset [expr {[mean $new_arrivals] - $count_mean}]
    puts $report [format "new registers: %d, clock slew up to %.1f ps, mean arrival %.1f ps (%+.1f ps from count_q), spread %.1f ps" \
      [llength $new_pins] $worst_slew [mean $new_arrivals] $offset \
      [expr {[tcl::mathfunc::max {*}$new_arrivals] - [tcl::mathfunc::min {*}$new_arrivals]}]]
    if {$worst_slew > $::env(ECO1_CLOCK_SLEW_PS)} {
      lappend failures [format "clock slew %.1f ps at a new register" $worst_slew]
    }
    if {abs($offset) > $::env(ECO1_CLOCK_TOLERANCE_PS)} {
      lappend failures [format "new registers arrive %+.1f ps from count_q" $offset]
    }
  }
  set worst_leaf_slew 0
  foreach pin $sinks {
    set worst_leaf_slew [expr {max($worst_leaf_slew, [get_property [get_pins $pin] slew_max])}]
  }
  puts $report [format "clock slew at the sinks under the parent net: up to %.1f ps" $worst_leaf_slew]
  if {$worst_leaf_slew > $::env(ECO1_CLOCK_SLEW_PS)} {
    lappend failures [format "clock slew %.1f ps under the parent net" $worst_leaf_slew]
  }

  # sinks of release 1.0 against the same estimate on its own database
  if {[info exists ::env(ECO1_CHECK_BASE_REPORT)]} {
    set source [open $::env(ECO1_CHECK_BASE_REPORT)]
    set shifts {}
    foreach line [split [read $source] \n] {
      if {[lindex $line 0] ne "arrival"} continue
      lassign $line unused name base
      if {![dict exists $arrivals $name]} {
        lappend failures "sink $name of release 1.0 is no longer under the parent net"
        continue
      }
      lappend shifts [expr {[dict get $arrivals $name] - $base}]
    }
    close $source
    if {![llength $shifts]} {
      lappend failures "no sink arrivals in $::env(ECO1_CHECK_BASE_REPORT)"
    } else {
      set largest [tcl::mathfunc::max {*}[lmap shift $shifts {expr {abs($shift)}}]]
      puts $report [format "sinks of release 1.0 under the parent net: %d, arrival moved by at most %.1f ps" \
        [llength $shifts] $largest]
      if {$largest > $::env(ECO1_CLOCK_TOLERANCE_PS)} {
        lappend failures [format "a sink of release 1.0 moved by %.1f ps" $largest]
      }
    }
  }
  dict for {name time} $arrivals {
    puts $report [format "arrival %s %.2f" $name $time]
  }
  close $report
  if {[llength $failures]} {
    utl::error FLW 74 "ECO 1 clock check: [join $failures {; }]"
  }
  exit
}

# paths through the new logic
set new_cells [get_cells -quiet {eco1_* averager_clipped*_reg u_averager.clipped_take_q*_reg}]
set side [expr {$corner eq "FF" ? "min" : "max"}]
utl::redirectStringBegin
report_checks -path_delay $side -through [get_pins -of_objects $new_cells -filter "direction == output"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay $side -to [get_pins -of_objects [get_cells {averager_clipped*_reg u_averager.clipped_take_q*_reg}] -filter "direction == input"] \
  -group_path_count 1 -digits 1
puts $report [utl::redirectStringEnd]
close $report
