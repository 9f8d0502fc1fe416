# Detailed route on the global-route guides

source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $out/4_grt.odb
read_guides $out/4_grt.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $out/logs/5_route_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -or_seed 1 -verbose 1

set unrouted [llength [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] {
  expr {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
    [$net getWire] eq "NULL" ? [$net getName] : ""}}] {}]]
utl::info FLW 20 "$unrouted signal nets without wires"
write_db $out/5_route.odb
