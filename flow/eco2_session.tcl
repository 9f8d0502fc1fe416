# Timing session and cell queries of the leakage ECO (release 1.2)
#
# A session holds one mode's sign-off constraints at the corners given, on a database whose
# wires are release 1.1's, so 1.1's extracted SPEF serves every corner, as at sign-off.

source flow/common.tcl
suppress_message STA 1111

proc eco2_session {db mode corners} {
  read_timing_views $corners
  read_db $db
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/eja_$mode.sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 201 "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(ECO2_SPEF)
  }
}

# Cells are named as the database names them, since STA escapes the brackets of a flat name.
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

# {cell {SS nW TT nW FF nW}} from scripts/leakage_report.py --table
proc read_leakage {file} {
  set table [dict create]
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string match "cell\t*" $line]} continue
    lassign [split $line \t] cell ss tt ff
    dict set table $cell [dict create SS $ss TT $tt FF $ff]
  }
  close $source
  return $table
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}

# The same cell one threshold step higher, or "" at RVT
proc higher_vt {master_name} {
  switch [flavour $master_name] {
    SLVT { set name [regsub {_SL$} $master_name _L] }
    LVT { set name [regsub {_L$} $master_name _R] }
    default { return "" }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

# Cells that no swap may touch, by reason, each found by query: macros, taps, fill and ties
# by their LEF class, clock gates by their Liberty function, every cell that drives the clock
# network, and both stages of each two-stage synchronizer.
proc excluded_cells {} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [db_name $cell] 1
  }
  set block [ord::get_db_block]
  set reasons [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set reasons [$inst getName] macro
    } elseif {$type eq "CORE_WELLTAP"} {
      dict set reasons [$inst getName] tap
    } elseif {$type eq "CORE_SPACER"} {
      dict set reasons [$inst getName] fill
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* [$master getName]]} {
      dict set reasons [$inst getName] tie
    } elseif {[string match DECAP* [$master getName]]} {
      dict set reasons [$inst getName] decap
    }
  }

  foreach cell [get_cells -hierarchical *] {
    set name [db_name $cell]
    if {[dict exists $reasons $name]} continue
    if {[get_property $cell is_clock_gate]} {
      dict set reasons $name clock_gate
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        dict set reasons $name clock_network
        break
      }
    }
  }

  # A synchronizer's first stage is a register whose name ends in meta_q_reg. Its second stage
  # is the register whose D it drives, through the inverter that the scan flop's QN needs and
  # any hold buffers.
  foreach first [get_cells -hierarchical *_sync.meta_q_reg] {
    dict set reasons [db_name $first] synchronizer
    set frontier [get_pins -of_objects $first -filter "direction == output"]
    for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
      set next {}
      foreach pin $frontier {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[dict exists $registers [db_name $cell]]} {
            if {[get_property $load lib_pin_name] eq "D"} {
              dict set reasons [db_name $cell] synchronizer
            }
          } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
      set frontier $next
    }
  }
  return $reasons
}

# Worst setup and hold slack (ps) of every path through the cell: over its signal pins, so a
# register counts with the paths it launches and those it captures
proc slack_through {cell} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && $max < $setup} { set setup $max }
    if {$min ne "INF" && $min < $hold} { set hold $min }
  }
  return [list $setup $hold]
}

# The nets of a cell's clock pins: a register's leaf, or a macro's clock net
proc clock_nets {cell} {
  set nets {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      foreach net [get_nets -quiet -of_objects $pin] {
        lappend nets [get_full_name $net]
      }
    }
  }
  return $nets
}

# The clock net that a register's clock pin is on, or ""
proc clock_leaf {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set net [get_nets -of_objects $pin]
      if {[llength $net]} { return [get_full_name $net] }
    }
  }
  return ""
}

# Every net from a clock net up to its clock port. A register's clock arrival depends on the
# load of each, so a lighter clock pin on a clock gate's input net moves every register behind
# the gate as well.
proc clock_path_nets {leaf} {
  global clock_path_cache
  if {[info exists clock_path_cache($leaf)]} { return $clock_path_cache($leaf) }
  set nets [list $leaf]
  set net [get_nets $leaf]
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} break
    set next ""
    foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set next [get_nets -quiet -of_objects $pin]
        break
      }
    }
    if {$next eq "" || ![llength $next]} break
    set net $next
    lappend nets [get_full_name $net]
  }
  set clock_path_cache($leaf) $nets
  return $nets
}
