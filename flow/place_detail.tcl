# Port buffers, electrical repair, legal placement and setup repair on ideal clocks

source flow/common.tcl

read_timing_views
read_db $out/2_2_scan.odb
set_dont_use [split $::env(DONT_USE_CELLS)]
read_constraints
set_parasitics_estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

buffer_ports
# A wide select (such as a bank's write-phase mask over its 256 read-data bits) otherwise gets
# buffers of 70 or more loads strung along a macro edge, whose far loads saw 343 ps of slew
# after routing against 58 ps at the buffer.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 2_place_design

# setup repair
# Repair may move logic to the faster flavours. The stage report gives the SLVT share, which
# the specification caps at 35% of the cells.
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
write_db $out/2_place.odb
write_def $out/2_place.def
