# Release 1.2 (ECO 2): release 1.1's design, its cells swapped to a higher threshold voltage
# where timing allows, by a stage on 1.1's final database (flow/eco2.mk)
include = "signoff/eja_eco2.limits.toml"
design = "build/eco1/src/design.json"

[vars]
flow = "build/eco2/flow"

[files]
synth = "build/eco1/flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eja_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eja_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, and the chains are release 1.1's"

# clock-domain crossings (specification, Clocks and resets); the swaps add none
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_toggle_reg", "notice_answer_reg", "request_toggle_reg", "reset_notice_reg"]
reason = "APB request and acknowledge toggles, and the core reset notice and its answer, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q_reg"]
modes = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta_q_reg"]
modes = ["func"]
reason = "asynchronous APB reset into its two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_data[*]_reg", "request_address[*]_reg"]
reason = "APB access held stable by the bridge until acknowledged, and taken by the core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["response_error_reg", "response_data[*]_reg"]
reason = "read data and error response held stable by the core until the next request, and taken by the bridge on the synchronized acknowledge toggle"

# Release 1.1's final database stays as it is but for the cells' threshold voltage: every
# cell keeps its place, every net its wires, and the clock tree its cells
[frozen]
start = "build/eco1/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ECO targets: swaps alone, with standard-cell leakage at TT at least 40% below release 1.1's
# and no more power in the workload than 1.1's 49.86 mW
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "leakage_power_mw"
max = 0.73

[[goal]]
figure = "power_mw"
max = 49.86
