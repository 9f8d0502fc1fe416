# Applies the ECO of flow/eco.tcl to the routed database as the router wrote it: flavour swaps
# (reports/5_eco_swaps.txt), then buffers (reports/5_eco_buffers.txt), which are legalized
# alone and given guides. flow/eco_route.py routes the nets that they touch.

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Reads the data lines of one of eco.tcl's lists. Split, not list parsing, keeps the escaped
# bus indices of database names.
proc eco_list {name} {
  global reports
  set source [open $reports/$name]
  set lines {}
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines [split $line]
  }
  close $source
  return $lines
}

# swaps
set applied 0
foreach fields [eco_list 5_eco_swaps.txt] {
  lassign $fields name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 36 "ECO swap names $name, which is not in the routed database"
  }
  if {[[$inst getMaster] getName] ne $before} {
    utl::error FLW 37 "$name is [[$inst getMaster] getName] in the routed database, not $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 38 "$name could not take master $after"
  }
  incr applied
}
utl::info FLW 39 "$applied swaps applied"

set buffers [eco_list 5_eco_buffers.txt]
if {![llength $buffers]} {
  # A script's top level cannot return, so the session ends here.
  write_db $out/5_eco_placed.odb
  exit
}

# buffers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept_insts $inst
  }
}
global_route -start_incremental

set touched_nets [dict create]
foreach fields $buffers {
  lassign $fields name master net_name x y
  set load_pins {}
  foreach pin_name [lrange $fields 5 end] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      utl::error FLW 49 "ECO buffer $name loads $pin_name, which is not in the routed database"
    }
    lappend load_pins $pin
    dict set touched_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $load_pins -location [list $x $y] \
    -buffer_name $name -net_name $net_name]]
  $buffer rename $name
  [[$buffer getFirstOutput] getNet] rename $net_name
  dict set touched_nets $net_name 1
}

# The routed cells are locked during legalization, so only the new cells move.
foreach inst $kept_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new buffer loses its wire. A pin taken off a net leaves the old wire running
# to where it was, and flow/eco_route.py holds every net that has a wire as it is.
dict for {net_name unused} $touched_nets {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 50 "[llength $buffers] buffers inserted, [dict size $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

write_db $out/5_eco_placed.odb
