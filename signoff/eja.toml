include = "signoff/eja.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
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
reason = "scan flops are swapped in and the chains stitched by location after placement"

# clock-domain crossings (specification, Clocks and resets)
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
