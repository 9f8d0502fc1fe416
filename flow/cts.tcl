# Clock tree, macro clock taps, port budgets on the built tree, setup repair

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/2_place.odb
set_dont_use [split $::env(DONT_USE_CELLS)]
read_constraints
set_parasitics_estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on the layer that carries the trunks, not the platform's
# average, which is nearly three times as resistive.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# macro clock pins
# The macros leave the register tree and are hung on it afterwards, ahead of their channel
# registers, so that their inputs need no hold buffers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# clock gate split
# A gate that drives registers across a large part of the block sits near the root, about
# 200 ps ahead of its registers, and its enable loses that much of the cycle. Each gate is
# therefore cloned so that every copy drives one compact group of registers, and the tree
# below each copy stays one buffer deep. The copies share the gate's clock, enable and test
# enable.
# Each group is halved along its wider side, at the widest gap between neighbouring
# registers between 40 and 60% of the group. A cut at the median itself
# put one of the timing loop's phase registers into the resampler's group, 100 um from the
# rest, and its leaf net missed the clock slew limit at the typical corner (closure-1).
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$count / 2}]
  set first [expr {max(1, int(ceil(0.4 * $count)))}]
  set last [expr {min($count - 1, int(floor(0.6 * $count)))}]
  set cut $half
  set widest -1
  for {set index $first} {$index <= $last} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest || ($gap == $widest && abs($index - $half) < abs($cut - $half))} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]]
}

set gate_limit $::env(CLOCK_GATE_SINKS)
set split_report {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set groups [split_sinks $sinks $gate_limit]
  set copy 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    if {$copy == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr copy
  }
  lappend split_report [format "%-56s %5d registers, %3d copies" [$gate getName] [llength $sinks] $copy]
}
# Each enable now reaches many copies, so its net is buffered again, under the fanout cap of
# placement.
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
detailed_placement
set file [open $reports/3_clock_gates.txt w]
puts $file [join $split_report \n]
close $file
utl::info FLW 22 "[llength $split_report] clock gates split into groups of at most $gate_limit registers"

# register tree
# Sinks are clustered, and trunk buffers are large LVT cells, as the first flavour gives.
set clock_buffers [lmap size $::env(CTS_BUFFER_SIZES) {expr {"BUFx${size}_ASAP7_75t_$first_vt"}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers on trunk nets
# The tree builder can hang a lone register straight on a net that drives the next level's
# buffers (its load-balancing cells, clkload*, are not counted), at the far end of a long
# trunk, where the clock's slew is the trunk's (125 ps at the typical corner against a limit
# of 60 on the freeze run). Each such register gets a
# buffer of its own, midway between the trunk's driver and the register, so that the
# register sits one buffer deeper, as its neighbours do, and no wire to it is longer than half
# the old branch.
set trunk_report {}
set trunk_master [[ord::get_db] findMaster BUFx[lindex $::env(CTS_BUFFER_SIZES) end]_ASAP7_75t_$first_vt]
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]]} continue
  set output [$driver findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    set name [[$iterm getInst] getName]
    set tap_net [odb::dbNet_create $block clock_trunk_tap_$name]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$name]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    lassign [$output getAvgXY] found x y
    lassign [$iterm getAvgXY] found register_x register_y
    $tap setLocation [expr {($x + $register_x) / 2}] [expr {($y + $register_y) / 2}]
    $tap setPlacementStatus PLACED
    lappend trunk_report [format "%s: on %s, %.1f um from its driver" $name [$net getName] \
      [expr {double(abs($register_x - $x) + abs($register_y - $y)) / $dbu}]]
  }
}
utl::info FLW 24 "[llength $trunk_report] registers on trunk nets given a buffer of their own"
if {[llength $trunk_report]} {
  detailed_placement
}
set file [open $reports/3_trunk_registers.txt w]
puts $file [join $trunk_report \n]
close $file
estimate_parasitics -placement

# ungated clock nets
set ungated {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Clock arrival at a pin at the slow corner, midway between early and late, in ps
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $arrivals core_clk slow] * 1e12}]
}

proc mean_arrival {pin_names} {
  set arrivals [lmap pin $pin_names {pin_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Candidate taps near a pin on the ungated nets, ranked by how far each misses the target. The
# estimate takes the arrival at the net's pin nearest the target pin, a tap buffer's delay, and
# 0.3 ps for each micrometre of wire. A direct connection is only taken for a net that passes
# close by, to keep the load on the tree small.
proc rank_taps {pin_x pin_y radius skip buffer_ps target {masters *}} {
  global ungated dbu
  set ranked {}
  foreach net $ungated {
    if {$net eq $skip} continue
    set nearest {}
    foreach iterm [$net getITerms] {
      if {![string match $masters [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance <= $radius && (![llength $nearest] || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $iterm]
      }
    }
    if {![llength $nearest]} continue
    lassign $nearest distance iterm
    set arrival [pin_arrival [iterm_name $iterm]]
    set microns [expr {double($distance) / $dbu}]
    foreach buffered {0 1} {
      if {!$buffered && $microns > $::env(MACRO_TAP_DIRECT)} continue
      set estimate [expr {$arrival + $buffer_ps * $buffered + 0.3 * $microns}]
      lappend ranked [list [expr {abs($estimate - $target)}] $net $buffered $microns]
    }
  }
  return [lsort -real -index 0 $ranked]
}

# port registers
# The port budgets count from the register nearest the mean arrival, and its clock path shares
# little with a port register's, so the 5% derates on both take about 18 ps of an input's hold at
# FF (the clean run missed by 1.9 ps with its beat registers 8 ps after the mean). Each gate or
# register on a port path that the builder left later than the lead is hung on an earlier
# ungated net, directly or through a buffer of its own. As for the macro taps, the best few
# candidates by estimate are tried on the real tree.
proc clock_element {iterm} {
  set pin $iterm
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return $iterm
    }
    set pin [$inst findITerm A]
  }
}

proc hang_clock_pin {iterm net buffered} {
  global block port_tap_buffer
  if {!$buffered} {
    $iterm connect $net
    return ""
  }
  set name [string map {/ _ \\ {} \[ _ \] _} [iterm_name $iterm]]
  set tap_net [odb::dbNet_create $block clock_port_tap_$name]
  $tap_net setSigType CLOCK
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $port_tap_buffer] clock_port_tap_buffer_$name]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  lassign [$iterm getAvgXY] found x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $tap
}

set port_cells {}
foreach pin [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] \
    -endpoints_only -flat] {
  if {[string match */* [get_full_name $pin]]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach pin [get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast s_axis_tready}] \
    -startpoints_only -flat] {
  if {[string match */* [get_full_name $pin]]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set elements {}
foreach cell [lsort -unique $port_cells] {
  set clock_pin [[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set element [clock_element $clock_pin]
  set element_name [expr {$element eq $clock_pin ? "$cell/CLK" : [iterm_name $element]}]
  dict lappend elements $element_name $cell/CLK
}

set all_mean [mean_clock_arrival core_clk slow]
set port_target [expr {$all_mean - $::env(PORT_CLOCK_LEAD_PS)}]
set port_radius [expr {$::env(PORT_TAP_RADIUS) * $dbu}]
set port_tap_buffer BUFx$::env(PORT_TAP_BUFFER_SIZE)_ASAP7_75t_$first_vt
set tolerance $::env(PORT_CLOCK_TOLERANCE_PS)
set pending {}
set before {}
dict for {element_name register_pins} $elements {
  set arrival [mean_arrival $register_pins]
  dict set before $element_name $arrival
  if {$arrival - $port_target <= $tolerance} continue
  set element [sta::sta_to_db_pin [get_pins $element_name]]
  set home [$element getNet]
  set element_target [expr {[pin_arrival $element_name] - ($arrival - $port_target)}]
  lassign [$element getAvgXY] found pin_x pin_y
  set ranked [rank_taps $pin_x $pin_y $port_radius $home $::env(PORT_TAP_BUFFER_PS) $element_target BUF*]
  set candidates [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(MACRO_TAP_TRIALS) - 1}]]
  dict set pending $element_name [list $element $home $candidates [list [expr {$arrival - $port_target}] $home 0 0]]
}
utl::info FLW 25 "[dict size $pending] of [dict size $elements] port clock gates and registers later than the lead"

# Every late element tries one candidate a round, so that a round takes one timing update.
set chosen {}
for {set round 0} {$round < $::env(MACRO_TAP_TRIALS) && [dict size $pending]} {incr round} {
  set trials {}
  dict for {element_name entry} $pending {
    lassign $entry element home candidates best
    set candidate [lindex $candidates $round]
    if {![llength $candidate]} continue
    lassign $candidate estimate_error net buffered distance
    $element disconnect
    dict set trials $element_name [list [hang_clock_pin $element $net $buffered] $net $buffered $distance]
  }
  if {![dict size $trials]} break
  estimate_parasitics -placement
  dict for {element_name trial} $trials {
    lassign $trial tap net buffered distance
    lassign [dict get $pending $element_name] element home candidates best
    set error [expr {abs([mean_arrival [dict get $elements $element_name]] - $port_target)}]
    if {$error < abs([lindex $best 0])} {
      set best [list $error $net $buffered $distance]
      dict set pending $element_name [list $element $home $candidates $best]
    }
    if {$error <= $tolerance} {
      dict set chosen $element_name $best
      dict unset pending $element_name
      continue
    }
    set tap_net [$element getNet]
    $element disconnect
    if {$tap ne ""} {
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
    }
    $element connect $home
  }
}
dict for {element_name entry} $pending {
  lassign $entry element home candidates best
  lassign $best error net buffered distance
  if {$net ne $home} {
    $element disconnect
    hang_clock_pin $element $net $buffered
    dict set chosen $element_name $best
  }
}
detailed_placement
estimate_parasitics -placement

set port_report {}
dict for {element_name register_pins} $elements {
  set source "-"
  if {[dict exists $chosen $element_name]} {
    lassign [dict get $chosen $element_name] error net buffered distance
    set source "[$net getName][expr {$buffered ? " through a tap buffer" : ""}] ([format %.1f $distance] um)"
  }
  lappend port_report [format "%-56s %4d %8.1f %8.1f  %s" $element_name [llength $register_pins] \
    [expr {[dict get $before $element_name] - $all_mean}] [expr {[mean_arrival $register_pins] - $all_mean}] $source]
}
set file [open $reports/3_port_clock.txt w]
puts $file "port registers against the mean arrival of all registers at the slow corner ([format %.1f $all_mean] ps), ps"
puts $file [format "%-56s %4s %8s %8s  %s" "clock gate or register" regs before after source]
puts $file [join $port_report \n]
close $file

# macro taps
# Each macro is hung on an ungated clock net that passes near its clock pin, directly or
# through a buffer of its own, whichever puts it closest to the target lead on its channel
# registers (those that drive the macro's inputs). The few best candidates by estimate are
# tried on the real tree and the best kept.

# Hangs the macro's clock pin on the net, through a new buffer if asked; returns the buffer.
proc hang_macro {macro net buffered} {
  global block tap_buffer
  set clock_pin [$macro findITerm clk]
  if {!$buffered} {
    $clock_pin connect $net
    return ""
  }
  set name [$macro getName]
  set tap_net [odb::dbNet_create $block clock_tap_$name]
  $tap_net setSigType CLOCK
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] clock_tap_buffer_$name]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
  # The buffer goes just outside the macro's keep-out, on the channel side of its pins.
  lassign [$clock_pin getAvgXY] found x y
  set box [$macro getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $clearance - [[$tap getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $tap
}

proc unhang_macro {macro tap} {
  set clock_pin [$macro findITerm clk]
  set tap_net [$clock_pin getNet]
  $clock_pin disconnect
  if {$tap ne ""} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
}

set lead $::env(MACRO_CLOCK_LEAD_PS)
set radius [expr {$::env(MACRO_TAP_RADIUS) * $dbu}]
set tap_buffer BUFx$::env(MACRO_TAP_BUFFER_SIZE)_ASAP7_75t_$first_vt
set tap_report {}
dict for {macro_name clock_net} $macro_clocks {
  set macro [$block findInst $macro_name]
  set launch_clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[string match */* $start_name] && ![string match $macro_name/* $start_name]} {
        lappend launch_clock_pins $start_name
      }
    }
  }
  set launch_clock_pins [lsort -unique $launch_clock_pins]
  set target [expr {[mean_arrival $launch_clock_pins] - $lead}]

  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set ranked [rank_taps $pin_x $pin_y $radius "" $::env(MACRO_TAP_BUFFER_PS) $target]
  if {![llength $ranked]} {
    utl::error FLW 21 "no ungated clock net within $::env(MACRO_TAP_RADIUS) um of $macro_name/clk"
  }

  # Each trial needs a full timing update, so the trials stop at the first candidate within
  # the tolerance.
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(MACRO_TAP_TRIALS) - 1}]] {
    lassign $candidate estimate_error net buffered distance
    set tap [hang_macro $macro $net $buffered]
    detailed_placement
    estimate_parasitics -placement
    set channel_mean [mean_arrival $launch_clock_pins]
    set macro_arrival [pin_arrival $macro_name/clk]
    set error [expr {abs($channel_mean - $macro_arrival - $lead)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $net $buffered $distance]
    }
    if {$error <= $::env(MACRO_CLOCK_TOLERANCE_PS)} break
    unhang_macro $macro $tap
  }
  if {$error > $::env(MACRO_CLOCK_TOLERANCE_PS)} {
    lassign $best error net buffered distance
    hang_macro $macro $net $buffered
  }
  dict set tap_report $macro_name [list $launch_clock_pins [$net getName] $buffered $distance]
}
detailed_placement
estimate_parasitics -placement

utl::redirectStringBegin
puts [format "%-48s %8s %8s %8s  %s" macro channel macro lead source]
dict for {macro_name entry} $tap_report {
  lassign $entry launch_clock_pins net_name buffered distance
  set channel_mean [mean_arrival $launch_clock_pins]
  set macro_arrival [pin_arrival $macro_name/clk]
  puts [format "%-48s %8.1f %8.1f %8.1f  %s%s (%.1f um)" $macro_name $channel_mean $macro_arrival \
    [expr {$channel_mean - $macro_arrival}] $net_name [expr {$buffered ? " through a tap buffer" : ""}] $distance]
}
set tap_text [utl::redirectStringEnd]
puts $tap_text
set file [open $reports/3_macro_clock.txt w]
puts $file "clock arrivals at the slow corner, ps (channel: mean over the registers that drive the macro)"
puts $file $tap_text
close $file

# port budgets
# The constraints are read again on the built tree, so that every port delay counts from
# the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/3_clock_skew.txt
report_stage 3_cts_tree

# setup repair
# Hold is repaired once, on global-route parasitics. Each hold endpoint needs a full timing
# update at two corners, which took 20 minutes here for the scan-input paths alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# leaf spans
# The clock sinks farthest from the buffer or gate that drives them, for the slew at the
# far end of a leaf net.
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    lappend spans [list [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}] \
      [[$iterm getInst] getName] [$net getName] [llength [$net getITerms]]]
  }
}
set file [open $reports/3_clock_leaves.txt w]
puts $file "registers farthest from their clock driver: distance (um), register, net, pins on the net"
foreach span [lrange [lsort -real -decreasing -index 0 $spans] 0 19] {
  puts $file [format "%7.1f  %s  %s  %d" {*}$span]
}
close $file

report_stage 3_cts
write_db $out/3_cts.odb
