# Leakage ECO: threshold-voltage swaps on release 1.1's final database
#
# The flavours of a cell share footprint, pins and pin shapes, so a swap moves no cell and no
# wire, and 1.1's extracted SPEF stays valid. Swaps go in two passes, SLVT to LVT, then LVT
# to RVT. Within a pass, cells are taken in order of the leakage they save at TT, in batches.
# After each batch the whole design is timed again and every endpoint is held to the guard
# band: setup at SS of at least ECO2_SETUP_GUARD_PS, or its slack in 1.1 where that was lower,
# and hold at FF of at least ECO2_HOLD_GUARD_PS, or its 1.1 slack where lower. A swap on the
# worst path of an endpoint below its floor is undone, and so is a register swapped on the
# clock of that path's launch or capture cell, since a lighter clock pin moves the clock of
# every register on its leaf. A clock counts with every net above the leaf, up to the port,
# because registers share those nets with clock gates and tree buffers. Shift mode is checked
# afterwards by flow/eco2_check.tcl.

source flow/eco2_session.tcl

eco2_session $::env(ECO2_BASE) func {slow SS fast FF}
set leakage [read_leakage $::env(ECO2_LEAKAGE)]
set setup_guard $::env(ECO2_SETUP_GUARD_PS)
set hold_guard $::env(ECO2_HOLD_GUARD_PS)
set batch_size $::env(ECO2_BATCH)
set pass_slack [dict create 1 $setup_guard 2 $::env(ECO2_PASS2_SLACK_PS)]
# Slack is compared to the femtosecond, the resolution of the sign-off's reports.
set tolerance 0.001

set block [ord::get_db_block]
set excluded [excluded_cells]

proc worst {side} { return [sta::time_sta_ui [sta::worst_slack_cmd $side]] }

# {endpoint slack} of every endpoint below limit at one corner
proc endpoint_slacks {side corner limit} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Pins over a slew, capacitance or fanout limit, counted from the report, since the counting
# commands crash on this design (sta::max_fanout_violation_count)
proc electrical_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# floors from release 1.1
set setup_floor [endpoint_slacks max slow $setup_guard]
set hold_floor [endpoint_slacks min fast $hold_guard]
set electrical_base [electrical_violations]
utl::info FLW 210 [format "release 1.1: worst setup %.1f ps, worst hold %.1f ps, %d endpoints below the setup guard, %d below the hold guard, %d electrical violations" \
  [worst max] [worst min] [dict size $setup_floor] [dict size $hold_floor] $electrical_base]

# [list side corner endpoint slack cells neighbours pin] of every endpoint below its floor. The
# path's cells are read at once, since a path end is stale after any other timing command.
proc violations {} {
  global setup_guard hold_guard setup_floor hold_floor tolerance
  set found {}
  foreach {side corner guard floors} [list max slow $setup_guard $setup_floor min fast $hold_guard $hold_floor] {
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $guard] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set floor [expr {[dict exists $floors $name] ? min($guard, [dict get $floors $name]) : $guard}]
      if {$slack < $floor - $tolerance} {
        lappend found [list $side $corner $name $slack [path_cells $path_end] [path_neighbours $path_end] \
          [get_property $path_end endpoint]]
      }
    }
  }
  return $found
}

# The cells that a violating path touches: every cell on it, and every register on the clock
# leaf of its launch and capture registers
proc path_cells {path_end} {
  global leaf_registers
  set cells [dict create]
  set clocked {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set cells [db_name $cell] 1
    lappend clocked $cell
  }
  set endpoint [get_property $path_end endpoint]
  if {![get_property $endpoint is_port]} {
    lappend clocked [get_cells -of_objects $endpoint]
  }
  foreach other [clock_sharers $clocked] {
    dict set cells $other 1
  }
  return [dict keys $cells]
}

# Registers on the clock nets of the given cells (registers or macros) or above them
proc clock_sharers {cells} {
  global leaf_registers
  set found [dict create]
  foreach cell $cells {
    foreach leaf [clock_nets $cell] {
      foreach net [clock_path_nets $leaf] {
        if {![dict exists $leaf_registers leaf:$net]} continue
        foreach other [dict get $leaf_registers leaf:$net] {
          dict set found $other 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Cells that load a net of the path, for a violation that no swapped cell on the path or its
# leaves explains: a higher-Vt cell has lighter input pins, which speeds up its driver.
proc path_neighbours {path_end} {
  set cells [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set cells [db_name [get_cells -of_objects $load]] 1
      }
    }
  }
  return [dict keys $cells]
}

# registers by clock leaf, for the leaf rule
set leaf_registers [dict create]
foreach cell [all_registers -cells] {
  set leaf [clock_leaf $cell]
  if {$leaf eq ""} continue
  dict set leaf_registers [db_name $cell] $leaf
  dict lappend leaf_registers leaf:$leaf [db_name $cell]
}

# STA's cell of each database name
set sta_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set sta_cells [db_name $cell] $cell
}

proc flavour_leakage {} {
  global block leakage
  set sums [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [flavour $master]
    if {$vt eq "" || ![dict exists $leakage $master]} continue
    dict set sums $vt [expr {[dict get $sums $vt] + [dict get $leakage $master TT]}]
    dict incr counts $vt
  }
  return [list $sums $counts]
}

proc leakage_line {label} {
  lassign [flavour_leakage] sums counts
  set total [expr {[dict get $sums SLVT] + [dict get $sums LVT] + [dict get $sums RVT]}]
  return [format "%-22s SLVT %6d %9.1f nW   LVT %6d %8.1f nW   RVT %6d %7.1f nW   cells %9.1f nW" $label \
    [dict get $counts SLVT] [dict get $sums SLVT] [dict get $counts LVT] [dict get $sums LVT] \
    [dict get $counts RVT] [dict get $sums RVT] $total]
}

# Endpoints below the guard band in 1.1 have no slack to give, so no register that shares
# their launch or capture clock is swapped, since its lighter clock pin would move that clock.
foreach {side corner guard} [list max slow $setup_guard min fast $hold_guard] {
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $guard] {
    set clocked {}
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port]} {
      lappend clocked [get_cells -of_objects $end]
    }
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      lappend clocked [get_cells -of_objects $start]
    }
    foreach register [clock_sharers $clocked] {
      if {![dict exists $excluded $register]} {
        dict set excluded $register clock_of_critical
      }
    }
  }
}

set report_lines {}
lappend report_lines "# Leakage ECO swaps (generated by flow/eco2_swaps.tcl)"
lappend report_lines "# functional mode, setup at SS, hold at FF; leakage state-independent at TT from the kit's Liberty"
lappend report_lines "guard band: setup $setup_guard ps, hold $hold_guard ps, or the endpoint's 1.1 slack where lower; batches of $batch_size"
lappend report_lines [format "release 1.1: worst setup %.1f ps, worst hold %.1f ps, %d endpoints below the setup guard, %d below the hold guard" \
  [worst max] [worst min] [dict size $setup_floor] [dict size $hold_floor]]
set exclusion_counts [dict create]
dict for {name reason} $excluded {
  dict incr exclusion_counts $reason
}
lappend report_lines "not swapped:"
dict for {reason count} $exclusion_counts {
  lappend report_lines [format "  %-16s %7d" $reason $count]
}
lappend report_lines [leakage_line "release 1.1"]

proc by_saving {batch first second} {
  return [expr {[lindex [dict get $batch $first] 2] < [lindex [dict get $batch $second] 2] ? -1 : 1}]
}

set unexplained [open $reports/eco2_unexplained.txt w]
puts $unexplained "# endpoints below their floor that no swap on their path or clock leaves explained (generated by flow/eco2_swaps.tcl)"
set swaps {}
foreach {pass from} {1 SLVT 2 LVT} {
  # candidates of the pass, most leakage saved first
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $excluded $name]} continue
    set master [[$inst getMaster] getName]
    if {[flavour $master] ne $from} continue
    set target [higher_vt $master]
    if {$target eq ""} continue
    lappend candidates [list $name $master $target \
      [expr {[dict get $leakage $master TT] - [dict get $leakage $target TT]}]]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  set requeued [dict create]

  set made 0
  set undone 0
  set short 0
  set batches 0
  set position 0
  while {$position < [llength $candidates]} {
    # next batch: candidates with setup slack through them at or above the pass's bound now
    set batch [dict create]
    while {$position < [llength $candidates] && [dict size $batch] < $batch_size} {
      lassign [lindex $candidates $position] name master target saving
      incr position
      lassign [slack_through [dict get $sta_cells $name]] setup hold
      if {$setup < [dict get $pass_slack $pass]} {
        incr short
        continue
      }
      dict set batch $name [list $master $target $saving]
    }
    if {![dict size $batch]} break
    incr batches
    dict for {name swap} $batch {
      replace_cell [dict get $sta_cells $name] [lindex $swap 1]
    }

    # undo until every endpoint is at its floor
    set rounds 0
    set full_update 0
    while 1 {
      set found [violations]
      set electrical $electrical_base
      if {![llength $found]} {
        set electrical [electrical_violations]
        if {$electrical <= $electrical_base} break
      }
      incr rounds
      set undo [dict create]
      foreach violation $found {
        lassign $violation side corner endpoint slack cells neighbours
        set hits [lmap cell $cells { expr {[dict exists $batch $cell] ? $cell : [continue]} }]
        if {![llength $hits]} {
          set hits [lmap cell $neighbours { expr {[dict exists $batch $cell] ? $cell : [continue]} }]
        }
        foreach cell $hits {
          dict set undo $cell 1
        }
      }
      if {$electrical > $electrical_base} {
        utl::info FLW 213 "batch $batches: $electrical slew, capacitance or fanout violations against $electrical_base in 1.1, batch undone"
        set undo $batch
      } elseif {![dict size $undo] && !$full_update} {
        # Incremental timing can leave an endpoint a few femtoseconds off, so a miss that no
        # swap explains is timed again from scratch before the batch is given up.
        sta::delays_invalid
        set full_update 1
        continue
      } elseif {![dict size $undo]} {
        # No swap on the path or its clock explains the miss. A quarter of the batch is undone
        # at a time, least leakage saved first, and goes back to the end of the pass once.
        foreach violation $found {
          lassign $violation side corner endpoint slack cells neighbours pin
          utl::info FLW 216 [format "batch %d: %s %s at %s, %.4f ps, no swap of the batch among its %d cells of path and clock leaves" \
            $batches $side $endpoint $corner $slack [llength $cells]]
          puts $unexplained [format "pass %d batch %d, %s slack %.4f ps at %s, batch of %d" $pass $batches \
            [expr {$side eq "max" ? "setup" : "hold"}] $slack $corner [dict size $batch]]
          utl::redirectStringBegin
          report_checks -to $pin -path_delay $side -scenes $corner -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
          puts $unexplained [utl::redirectStringEnd]
        }
        set names [lsort -command [list by_saving $batch] [dict keys $batch]]
        set undo [dict create]
        foreach name [lrange $names 0 [expr {max(0, [llength $names] / 4 - 1)}]] {
          dict set undo $name 1
          if {![dict exists $requeued $name]} {
            dict set requeued $name 1
            lappend candidates [list $name {*}[dict get $batch $name]]
          }
        }
      }
      foreach cell [dict keys $undo] {
        replace_cell [dict get $sta_cells $cell] [lindex [dict get $batch $cell] 0]
        dict unset batch $cell
        incr undone
      }
      if {![dict size $batch]} break
    }
    dict for {name swap} $batch {
      lappend swaps [list $name {*}[lrange $swap 0 1] $pass]
      incr made
    }
    utl::info FLW 211 [format "pass %d batch %d: %d kept after %d undo rounds, worst setup %.2f ps, worst hold %.2f ps" \
      $pass $batches [dict size $batch] $rounds [worst max] [worst min]]
  }
  utl::info FLW 212 [format "pass %d (%s up): %d swaps kept, %d undone, %d left for slack below the guard band" \
    $pass $from $made $undone $short]
  lappend report_lines [format "pass %d, %s to %s: %d candidates, %d swaps kept, %d undone, %d not tried (setup through the cell below %s ps), %d batches" \
    $pass $from [expr {$from eq "SLVT" ? "LVT" : "RVT"}] [llength $candidates] $made $undone $short [dict get $pass_slack $pass] $batches]
  lappend report_lines [format "  worst setup %.2f ps, worst hold %.2f ps" [worst max] [worst min]]
  lappend report_lines [leakage_line "after pass $pass"]
}

sta::delays_invalid
set final [violations]
if {[llength $final]} {
  utl::error FLW 215 "[llength $final] endpoints below their floor after the swaps"
}

close $unexplained

set file [open $reports/eco2_swaps.txt w]
puts $file [join $report_lines \n]
close $file
puts [join $report_lines \n]

set file [open $reports/eco2_swapped_cells.txt w]
puts $file "# instance, master in release 1.1, master now, pass (generated by flow/eco2_swaps.tcl)"
foreach swap $swaps {
  puts $file [join $swap { }]
}
close $file

write_db $::env(ECO2_OUT_DB)
