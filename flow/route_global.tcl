# Global route, repair on routed parasitics, guides for the detailed router

source flow/common.tcl

read_timing_views {slow SS fast FF}
read_db $out/3_cts.odb
set_dont_use [split $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
# Long nets on M5 and M6 run in packed bundles, and coupling made the averager's read-out wires
# extract at up to 0.27 fF/um on M6 against the platform's 0.176, so that path lost 103 ps
# from this estimate to the extracted layout on the clean run. Here each layer takes the 90th
# percentile of that run's long nets, and the resistance must be given again with it.
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.83E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.49E-01
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each layer keeps a share of its tracks for the detailed router. M2 and M3 carry the cell pin
# access and the rails' vias, so they keep the most.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/4_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 4_grt_routed

# repair on routed parasitics
# Slew is repaired with a margin, since the extracted wires come out slower than these. The
# fanout cap is left to placement and the tree stage: applied here first, it split 68 nets on
# critical paths and cost 113 ps of setup before repair.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_congestion_repair_setup.rpt
estimate_parasitics -global_routing
report_stage 4_grt_setup

# hold repair
# On global-route parasitics every hold buffer reroutes its nets at once, and the repair had
# not ended after 40 minutes. It works on placement parasitics, and the new buffers are
# routed afterwards.
# The sample inputs get a further margin, since their capture registers lost about 16 ps of
# hold between this estimate and the extracted layout on the freeze and clean runs.
global_route -start_incremental
estimate_parasitics -placement
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min -$::env(INPUT_HOLD_MARGIN_PS) \
  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_congestion_repair_hold.rpt
check_placement -verbose
read_constraints
estimate_parasitics -global_routing
set_max_fanout $::env(MAX_FANOUT) [current_design]
report_check_types -max_fanout -violators > $reports/4_grt_fanout.txt

report_stage 4_grt
write_guides $out/4_grt.guide
write_db $out/4_grt.odb
