# Figures for the integration notes at one corner, from the hand-off views
#
# FIGURE_VIEW=flat reads the final database with the corner's SPEF, and FIGURE_VIEW=model reads
# the corner's Liberty model in a parent of one instance. Both time mode func under the same
# port delays, set against the clock source instead of the mean clock arrival, so that the two
# can be compared port by port. Each session loads one corner alone, as the views are written.
# The flat session also writes the clock arrival at the port registers and the macros, and the
# parent netlist that the model session reads. scripts/integration_figures.py makes the tables.

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set view $::env(FIGURE_VIEW)
set views $out/views
set figures $out/integration
file mkdir $figures

foreach file [liberty_files $corner] {
  read_liberty $file
}

# The functional constraints with every port delay set against the clock source. The flat
# session keeps the derates; the model's arcs were written under them and are not derated again.
proc comparison_constraints {path keep_derates} {
  set source [open constraints/eja_func.sdc]
  set text [read $source]
  close $source
  set edits [list \
    {^source /opt/signoff/sdc\.tcl$} {} \
    {^set core_outside \[at_mean_arrival core_clk\]$} {set core_outside {-clock core_clk}} \
    {^set apb_outside \[at_mean_arrival pclk\]$} {set apb_outside {-clock pclk}}]
  if {!$keep_derates} {
    lappend edits {^set_timing_derate .*$} {}
  }
  foreach {pattern replacement} $edits {
    if {[regsub -all -line $pattern $text $replacement text] < 1} {
      utl::error FLW 50 "the functional constraints have no line matching $pattern"
    }
  }
  set sink [open $path w]
  puts $sink "# constraints/eja_func.sdc with port delays against the clock source (flow/integration_figures.tcl)"
  puts -nonewline $sink $text
  close $sink
}

# Earliest early and latest late arrival of the rising clock at a register's clock pin.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock prop} [$path tag]]} continue
      set time [$path arrival]
      if {![dict exists $found $side] || [tcl::mathfunc::$side $time [dict get $found $side]] == $time} {
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    utl::error FLW 51 "no propagated clock arrival at [get_full_name $pin]"
  }
  return [list [sta::time_sta_ui [dict get $found min]] [sta::time_sta_ui [dict get $found max]]]
}

proc report_ports {file ports} {
  foreach port $ports {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $file [format "port %s setup %s hold %s" $name $setup $hold]
  }
}

set groups [dict create \
  west {s_axis_tdata[*] s_axis_tvalid s_axis_tlast} \
  tready {s_axis_tready} \
  east {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast} \
  mready {m_axis_tready}]

set result [open $figures/${view}_$corner.txt w]
puts $result "# [file tail [info script]] FIGURE_VIEW=$view VIEW_CORNER=$corner, times in ps"

if {$view eq "flat"} {
  read_db $out/6_final.odb
  set ::clock_tree_built 1
  read_spef $views/eja_$corner.spef

  comparison_constraints $figures/comparison_flat_$corner.sdc 1
  read_sdc $figures/comparison_flat_$corner.sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # The mean clock arrival that the port budgets count from. The comparison constraints have the
  # clocks, drivers and derates of the block's own.
  source /opt/signoff/sdc.tcl
  foreach clock {core_clk pclk} {
    puts $result [format "mean %s %.1f" $clock [mean_clock_arrival $clock]]
  }

  # Clock arrival at the registers behind the ports and at the macros.
  set port_registers [dict create \
    west [sta::get_fanout -flat -endpoints_only -from [get_ports [dict get $groups west]]] \
    tready [sta::get_fanin -flat -startpoints_only -to [get_ports [dict get $groups tready]]] \
    east [sta::get_fanin -flat -startpoints_only -to [get_ports [dict get $groups east]]]]
  dict for {group pins} $port_registers {
    set seen {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set ref [get_property $inst ref_name]
      # Clock gates behind the ports open a gate and are no port registers.
      if {[string match ICG* $ref]} continue
      if {![regexp {DFF|SDF} $ref]} {
        utl::error FLW 56 "[get_full_name $pin] of group $group is on $ref, neither a flip-flop nor a clock gate"
      }
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {![llength $clock_pin]} {
        utl::error FLW 52 "[get_full_name $pin] of group $group is no register pin with CLK"
      }
      if {[dict exists $seen [get_full_name $clock_pin]]} continue
      dict set seen [get_full_name $clock_pin] 1
      puts $result [format "arrival %s %s %.1f %.1f" $group [get_full_name $clock_pin] {*}[clock_arrival $clock_pin]]
    }
    if {![dict size $seen]} {
      utl::error FLW 53 "no register found behind the $group ports"
    }
  }
  set macros 0
  foreach inst [get_cells -filter "ref_name == fakeram7_256x256"] {
    set clock_pin [get_pins [get_full_name $inst]/clk]
    puts $result [format "arrival macro %s %.1f %.1f" [get_full_name $clock_pin] {*}[clock_arrival $clock_pin]]
    incr macros
  }
  if {$macros != 4} {
    utl::error FLW 54 "expected four macros, found $macros"
  }

  # The parent of one instance that the model session reads, with the block's ports.
  set buses {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    # The supply pins stay unconnected in the parent; the model has no arcs on them.
    if {[get_property $port direction] ni {input output}} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name {}] [get_property $port direction]
  }
  set parent [open $figures/parent_$corner.v w]
  puts $parent "// One instance of eja for timing its model (flow/integration_figures.tcl)"
  puts $parent "module eja_parent ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $parent "  [dict get $directions $base] $range$base;"
  }
  set connections {}
  foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
  }
  puts $parent "  eja u_eja ([join $connections {, }]);"
  puts $parent "endmodule"
  close $parent
} elseif {$view eq "model"} {
  read_lef $tech_lef
  read_lef $views/eja.lef
  read_liberty $views/eja_$corner.lib
  read_verilog $figures/parent_$corner.v
  link_design eja_parent
  comparison_constraints $figures/comparison_model_$corner.sdc 0
  read_sdc $figures/comparison_model_$corner.sdc
  # The model's clock-tree arcs count only on a propagated clock, as the parent's is.
  set_propagated_clock [all_clocks]
} else {
  utl::error FLW 55 "FIGURE_VIEW is flat or model, not $view"
}

foreach ports [dict values $groups] {
  report_ports $result [get_ports $ports]
}
close $result
