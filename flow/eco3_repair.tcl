# Setup and slew repair of ECO 3's new logic before its route, on parasitics estimated from
# placement. Every cell and net of release 1.2 is dont_touch, so only new cells change size or
# flavour and only new nets get buffers, and the legalizer moves only new cells. (The same steps
# as flow/eco1_repair.tcl, which stays as it is so that release 1.1's stage input is unchanged.)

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
# The ECO's own nets (eco3_*) stay free too, those that a register of release 1.2 drives included.
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![string match eco3_* [$net getName]] && ![$net isSpecial]} {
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
# Pin swaps are left out: a swap on a new cell would move a pin of a dont_touch net of release 1.2.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_pin_swap
unset_case_analysis [get_ports scan_en]

# hold
# A path through the new logic with less than ECO3_HOLD_MARGIN_PS of hold slack, scan shift
# paths into and out of release 1.2's chains included (scan_en is free here), gets a buffer in
# front of the first pin on it that a new net drives or that belongs to a new cell, where that
# pin keeps HOLD_SWAP_SETUP_PS of setup slack. So the delay goes on the short branch alone: a
# settings register's output into the select, say, and not the window's loads behind it,
# whose other paths are long. The margin covers the difference between these estimated
# parasitics and the routed ones.
set hold_count 0
proc new_net_pin {path_pins} {
  global old_names
  foreach pin $path_pins {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    set new_driver [expr {$driver ne "NULL" && ![dict exists $old_names [[$driver getInst] getName]]}]
    set new_load [expr {![dict exists $old_names [[$iterm getInst] getName]]}]
    if {($new_driver || $new_load) && [get_property $pin slack_max] >= $::env(HOLD_SWAP_SETUP_PS)} {
      return $pin
    }
  }
  return ""
}
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  set missed 0
  set new_outputs {}
  set new_inputs {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $old_names [$inst getName]]} continue
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        lappend new_outputs $pin
      } elseif {[[$inst getMaster] isSequential] && [$iterm isInputSignal]
                && [[$iterm getMTerm] getName] in {D SI}} {
        lappend new_inputs $pin
      }
    }
  }
  # Each query's paths are read before the next one, which frees them.
  foreach {option targets} [list -through $new_outputs -to $new_inputs] {
    if {![llength $targets]} continue
    set found {}
    foreach path_end [find_timing_paths -path_delay min $option $targets -group_path_count 1000 \
        -endpoint_path_count 4 -slack_max $::env(ECO3_HOLD_MARGIN_PS)] {
      lappend found [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
        [lmap point [get_property $path_end points] {get_property $point pin}]]
    }
    foreach path $found {
      lassign $path slack endpoint path_pins
      set pin [new_net_pin $path_pins]
      if {$pin eq ""} {
        incr missed
        utl::warn FLW 75 [format "hold %.1f ps at %s: no pin on a new net with setup slack for a buffer" \
          $slack $endpoint]
        continue
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  if {$pins eq {}} break
  foreach pin $pins {
    incr hold_count
    # the load of release 1.2, or the net of release 1.2 that a new load hangs on, is dont_touch
    # against the repair, and insert_buffer refuses either
    set load [[sta::sta_to_db_pin $pin] getInst]
    set load_net [[sta::sta_to_db_pin $pin] getNet]
    set untouched [$load isDoNotTouch]
    set net_untouched [$load_net isDoNotTouch]
    $load setDoNotTouch 0
    $load_net setDoNotTouch 0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO3_HOLD_BUFFER) -load_pins [list $pin] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name hold_buffer -net_name hold_net]]
    $buffer rename hold_buffer_$hold_count
    set net [[$buffer getFirstOutput] getNet]
    $net rename eco3_hold_net_$hold_count
    $load setDoNotTouch $untouched
    $load_net setDoNotTouch $net_untouched
    utl::info FLW 76 [format "hold buffer %d in front of %s" $hold_count [get_full_name $pin]]
  }
  estimate_parasitics -placement
}
utl::info FLW 77 [format "%d hold buffers, worst hold %.1f ps, worst setup %.1f ps" $hold_count \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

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
    $inst rename eco3_[$inst getName]
    set location [$inst getLocation]
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  }
}
close $listing
write_db $out/5_eco_placed.odb
