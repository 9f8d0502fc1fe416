# Release 1.3 (ECO 3): the patched design under build/eco3/src, made by an ECO stage on
# release 1.2's final database (flow/eco3.mk)
include = "signoff/eja_eco3.limits.toml"
design = "build/eco3/src/design.json"

[vars]
flow = "build/eco3/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The workload run plays the CDR latency case after the workload case. Power is taken over the
# workload case alone, the activity that earlier releases were measured on.
[power]
to_ns = "workload_end_ns"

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
reason = "scan flops are swapped in and the chains stitched by location after placement, and the chains are release 1.1's, since the ECO adds no flip-flop"

# clock-domain crossings (specification, Clocks and resets); the ECO adds none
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

# Release 1.2's final database stays as it is, but for the ECO's own cells
[frozen]
start = "build/eco2/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco3_*",
  # removed cells, written by scripts/eco3_frozen_except.py from the stage's eco3_removed.txt
  # end of removed cells
]
reason = "the ECO adds the Booth digit cone, the offset's select with its clone of record_idle_reg, the ready term and taps (eco3_*), and then hold and slew buffers (eco3_repair_*) from its repair after the route; it removes the 19 coefficient table registers that release 1.2's synthesis had moved ahead of the table, the logic that only they and the old digit logic read (a clock buffer among it, whose only sinks they were) and the ready register's old last gate (flow/eco3_insert.py)"

# ECO targets: no cell of release 1.2 moves, the ECO stays small, and release 1.2's leakage and
# power goals still hold
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "leakage_power_mw"
max = 0.73

[[goal]]
figure = "power_mw"
max = 49.86
