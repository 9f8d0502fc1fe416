# A copy of the swapped database with the worst setup path's cells at RVT, on which the guard
# band check of flow/eco2_check.tcl must fail

source flow/eco2_session.tcl

eco2_session $out/6_swapped.odb func {slow SS}
set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set cells {}
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
  lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
set swapped 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  set target [regsub {_ASAP7_75t_(SL|L)$} $name _ASAP7_75t_R]
  if {$target eq $name} continue
  $inst swapMaster [[ord::get_db] findMaster $target]
  incr swapped
}
if {!$swapped} {
  utl::error FLW 230 "the worst path has no cell below RVT to slow down"
}
utl::info FLW 231 "$swapped cells of the worst setup path to RVT"
write_db $out/6_bad.odb
