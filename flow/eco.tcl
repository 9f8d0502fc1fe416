# ECO on the routed database: timing on parasitics extracted from the routed wires, the
# remaining setup and hold misses repaired by threshold-voltage swaps, and what the swaps leave
# repaired by buffers.
#
# The kit's flavours of a cell differ only in their implant layers, so a swap moves no pin and
# needs no new wire. Buffers are only chosen here: flow/eco_apply.tcl inserts them on the
# routed database, and flow/eco_route.py routes only the nets that they touch.
# Setup: cells on failing paths move to a faster flavour (RVT to LVT to SLVT).
# Slew: the driver of each net over its slew limit moves to a faster flavour.
# Hold: cells on failing paths whose own setup slack allows it move to a slower flavour
# (SLVT to LVT to RVT). Clock gates and clock-tree cells keep their flavour; a flip-flop
# changes flavour only as the driver of a net over its slew limit, and only where the paths
# that it launches keep FLOP_SWAP_HOLD_PS of hold slack, since a faster flavour launches
# earlier.
# Hold buffers: an endpoint still under ECO_HOLD_MARGIN_PS of hold slack gets buffers in front
# of its pin, one at a time, while its setup slack stays above HOLD_SWAP_SETUP_PS.
# Slew buffers: a net whose loads are still over their slew limit has its loads split by
# position into groups of at most MAX_FANOUT, each behind a buffer of its own.

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
report_stage 5_route

set flavour_order {R L SL}
set swaps [dict create]

# The flavour of a master name, or "" for cells that keep theirs.
proc flavour {master_name {flops 0}} {
  if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master_name]} { return "" }
  if {!$flops && [regexp {^(DFF|SDF)} $master_name]} { return "" }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} { return $tag }
  return ""
}

proc swapped_master {master_name step {flops 0}} {
  global flavour_order
  set tag [flavour $master_name $flops]
  set index [expr {[lsearch $flavour_order $tag] + $step}]
  if {$tag eq "" || $index < 0 || $index >= [llength $flavour_order]} { return "" }
  set name [regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_[lindex $flavour_order $index]"]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

# The database instance of a timer's instance name. The database keeps bus indices escaped
# (slot_data_q\[149\]_reg), so a plain findInst misses every register of a bus.
proc db_inst {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { return "NULL" }
  return [sta::sta_to_db_inst $cell]
}

# Applies the chosen swaps, keeping each cell's first flavour in the record
proc record_swaps {chosen} {
  global swaps
  dict for {name swap} $chosen {
    replace_cell $name [lindex $swap 1]
    if {[dict exists $swaps $name]} {
      lset swap 0 [lindex [dict get $swaps $name] 0]
    }
    dict set swaps $name $swap
  }
}

# Names of the instances that drive the data part of a path. A path's points start at its
# startpoint, so no clock-tree cell is among them.
proc path_instances {path_end} {
  set found {}
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    lappend found [get_full_name [get_cells -of_objects $pin]]
  }
  return $found
}

# The worst setup (slack_max) or hold (slack_min) slack of the paths through a cell's outputs
proc worst_slack_of {name property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# One round: each failing path swaps at most one cell, the one nearest its endpoint that can
# still move in the wanted direction. Paths are read in full before the first swap, since a
# swap leaves the timer's path objects stale.
proc swap_round {kind step limit} {
  global swaps block
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  set paths {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $limit \
      -endpoint_path_count 1 -slack_max 0] {
    lappend paths [lreverse [path_instances $path_end]]
  }
  set chosen [dict create]
  foreach names $paths {
    foreach name $names {
      if {[dict exists $chosen $name]} break
      set inst [db_inst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 34 "instance $name of a timing path is not in the database"
      }
      set master [[$inst getMaster] getName]
      set target [swapped_master $master $step]
      if {$target eq ""} continue
      if {$kind eq "hold" && [worst_slack_of $name slack_max] < $::env(HOLD_SWAP_SETUP_PS)} continue
      dict set chosen $name [list $master $target $kind]
      break
    }
  }
  record_swaps $chosen
  return [dict size $chosen]
}

proc worst {side} { return [sta::time_sta_ui [sta::worst_slack_cmd $side]] }

# Pins over their maximum slew, from the timer's report at every corner
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# One round: the driver of each net with a slew violation moves to a faster flavour, which
# drives harder.
proc slew_round {} {
  global swaps block
  set chosen [dict create]
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $chosen $name]} continue
      set inst [db_inst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 45 "driver $name of a net over its slew limit is not in the database"
      }
      set master [[$inst getMaster] getName]
      set flop [regexp {^(DFF|SDF)} $master]
      if {$flop && [worst_slack_of $name slack_min] < $::env(FLOP_SWAP_HOLD_PS)} continue
      set target [swapped_master $master 1 $flop]
      if {$target ne ""} {
        dict set chosen $name [list $master $target slew]
      }
    }
  }
  record_swaps $chosen
  return [dict size $chosen]
}

set setup_before [worst max]
set hold_before [worst min]
utl::info FLW 30 [format "routed: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

for {set round 1} {$round <= 5} {incr round} {
  set count [slew_round]
  utl::info FLW 35 [format "slew round %d: %d swaps, %d pins over their slew limit" $round $count [llength [slew_violators]]]
  if {$count == 0} break
}
# A flip-flop's swap can leave the timer's levels stale (the first setup round after it read
# -818 ps on the freeze run's database, where a full update gives -6.3), so timing is found
# again in full.
sta::find_timing_cmd 1
utl::info FLW 44 [format "after the slew rounds: worst setup %.1f ps, worst hold %.1f ps" [worst max] [worst min]]
for {set round 1} {$round <= 20 && [worst max] < 0} {incr round} {
  set count [swap_round setup 1 500]
  utl::info FLW 31 [format "setup round %d: %d swaps, worst setup %.1f ps" $round $count [worst max]]
  if {$count == 0} break
}
for {set round 1} {$round <= 20 && [worst min] < 0} {incr round} {
  set count [swap_round hold -1 2000]
  utl::info FLW 32 [format "hold round %d: %d swaps, worst hold %.1f ps, worst setup %.1f ps" \
    $round $count [worst min] [worst max]]
  if {$count == 0} break
}

# buffers
set buffers {}
set buffer_counts [dict create hold 0 slew 0]
set microns [[ord::get_db_block] getDbUnitsPerMicron]

# Inserts a buffer in front of the load pins and names it and its new net, in the form that
# flow/eco_apply.tcl replays. The resizer's own names carry a counter that differs between
# sessions, so both are renamed.
# A later ECO on a released database sets ECO_BUFFER_PREFIX, so that its buffers' names stay
# apart from the release's own.
set buffer_prefix eco
if {[info exists ::env(ECO_BUFFER_PREFIX)] && $::env(ECO_BUFFER_PREFIX) ne ""} {
  set buffer_prefix $::env(ECO_BUFFER_PREFIX)
}

proc insert_eco_buffer {kind master location load_pins} {
  global buffers buffer_counts buffer_prefix
  dict incr buffer_counts $kind
  set number [dict get $buffer_counts $kind]
  set name ${buffer_prefix}_${kind}
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $load_pins -location $location \
    -buffer_name ${name}_buffer -net_name ${name}_net]]
  $buffer rename ${name}_buffer_$number
  [[$buffer getFirstOutput] getNet] rename ${name}_net_$number
  lappend buffers [list ${name}_buffer_$number $master ${name}_net_$number {*}$location \
    {*}[lmap pin $load_pins {get_full_name $pin}]]
}

proc pin_location {pin} {
  global microns
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

# hold buffers
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
  lappend endpoints [get_property $path_end endpoint]
}
foreach pin $endpoints {
  for {set count 0} {$count < 4} {incr count} {
    if {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN_PS)} break
    if {[get_property $pin slack_max] < $::env(HOLD_SWAP_SETUP_PS)} break
    insert_eco_buffer hold $::env(ECO_HOLD_BUFFER) [pin_location $pin] [list $pin]
  }
  utl::info FLW 46 [format "%s: %d hold buffers, hold slack %.1f ps, setup slack %.1f ps" [get_full_name $pin] \
    $count [get_property $pin slack_min] [get_property $pin slack_max]]
}

# slew buffers
# The loads of a net over its slew limit are sorted along the longer side of their bounding
# box and cut into equal groups.
set slow_nets {}
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $slow_nets [get_full_name $net]] < 0} {
    lappend slow_nets [get_full_name $net]
  }
}
foreach net_name $slow_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lappend loads [list $pin {*}[pin_location $pin]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {([llength $loads] + $::env(MAX_FANOUT) - 1) / $::env(MAX_FANOUT)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_eco_buffer slew $::env(ECO_SLEW_BUFFER) [list [format %.3f $x] [format %.3f $y]] \
      [lmap load $group {lindex $load 0}]
  }
  utl::info FLW 47 "$net_name: [llength $loads] loads split into $groups groups"
}
utl::info FLW 48 [format "%d hold and %d slew buffers, worst setup %.1f ps, worst hold %.1f ps, %d pins over their slew limit" \
  [dict get $buffer_counts hold] [dict get $buffer_counts slew] [worst max] [worst min] [llength [slew_violators]]]

set file [open $reports/5_eco_buffers.txt w]
puts $file "# buffer, master, output net, x and y (um), load pins (generated by flow/eco.tcl)"
foreach buffer $buffers {
  puts $file [join $buffer { }]
}
close $file

set file [open $reports/5_eco_swaps.txt w]
puts $file "# instance, master before, master after, reason (generated by flow/eco.tcl)"
dict for {name swap} $swaps {
  puts $file "[[db_inst $name] getName] [join $swap { }]"
}
close $file
utl::info FLW 33 "[dict size $swaps] cells changed flavour; list in reports/5_eco_swaps.txt"

# Extraction drops the detailed router's patches from this session's database, so the swaps
# and buffers are applied to a fresh copy of the routed database by flow/eco_apply.tcl.
report_stage 5_eco_plan
