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
  "_081231_",
  "_091602_",
  "_091642_",
  "_091643_",
  "_091644_",
  "_091645_",
  "_091646_",
  "_091647_",
  "_091648_",
  "_091650_",
  "_091651_",
  "_091652_",
  "_091653_",
  "_091654_",
  "_091655_",
  "_091656_",
  "_091657_",
  "_091658_",
  "_091659_",
  "_091660_",
  "_091661_",
  "_091662_",
  "_091663_",
  "_091664_",
  "_091665_",
  "_091666_",
  "_091667_",
  "_091668_",
  "_091669_",
  "_091670_",
  "_091671_",
  "_091672_",
  "_091673_",
  "_091674_",
  "_091675_",
  "_091676_",
  "_091677_",
  "_091678_",
  "_091679_",
  "_091680_",
  "_091681_",
  "_091682_",
  "_091683_",
  "_091684_",
  "_091685_",
  "_091686_",
  "_091687_",
  "_091688_",
  "_091689_",
  "_091690_",
  "_091691_",
  "_091692_",
  "_091693_",
  "_091694_",
  "_091695_",
  "_091696_",
  "_091697_",
  "_091698_",
  "_091699_",
  "_091700_",
  "_091701_",
  "_091702_",
  "_091703_",
  "_091704_",
  "_091705_",
  "_091706_",
  "_091707_",
  "_091708_",
  "_091709_",
  "_091710_",
  "_091711_",
  "_091712_",
  "_091713_",
  "_091714_",
  "_091715_",
  "_091716_",
  "_091717_",
  "_091718_",
  "_091719_",
  "_128517_",
  "_128518_",
  "_128519_",
  "_128520_",
  "_128521_",
  "_128522_",
  "_128523_",
  "_128524_",
  "_128525_",
  "_136165_",
  "_143980_",
  "_158029_",
  "_158030_",
  "_158031_",
  "_158033_",
  "_158034_",
  "_158035_",
  "_158036_",
  "_158037_",
  "_158038_",
  "_158039_",
  "_158040_",
  "_158041_",
  "_158042_",
  "_158043_",
  "_158052_",
  "_158053_",
  "_158054_",
  "_158055_",
  "_158056_",
  "_158057_",
  "_158058_",
  "_158059_",
  "_158060_",
  "_158061_",
  "_158062_",
  "_158063_",
  "_158064_",
  "_158073_",
  "_158074_",
  "_158075_",
  "_158088_",
  "_158089_",
  "_158091_",
  "_158216_",
  "clkbuf_0_u_back_end.u_timing.phase_clk",
  "clkbuf_1_0__f_u_back_end.u_timing.phase_clk",
  "clkbuf_1_1__f_u_back_end.u_timing.phase_clk",
  "clkload385",
  "hold9959",
  "place3048",
  "place3075",
  "place3077",
  "place3078",
  "place3079",
  "place3098",
  "place3099",
  "place3100",
  "place3101",
  "place3102",
  "place3116",
  "place3117",
  "place3137",
  "place3138",
  "place3139",
  "place3140",
  "u_back_end.u_timing.u_phase_gate.u_icg",
  "u_front_end.u_resampler.g_recode[0].u_recoder.g_digit[0].high_reg",
  "u_front_end.u_resampler.g_recode[0].u_recoder.g_digit[0].middle_reg",
  "u_front_end.u_resampler.g_recode[0].u_recoder.g_digit[1].high_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[0].high_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[0].middle_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[1].high_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[1].middle_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[2].high_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[2].middle_reg",
  "u_front_end.u_resampler.g_recode[1].u_recoder.g_digit[3].middle_reg",
  "u_front_end.u_resampler.g_recode[2].u_recoder.g_digit[0].high_reg",
  "u_front_end.u_resampler.g_recode[2].u_recoder.g_digit[0].middle_reg",
  "u_front_end.u_resampler.g_recode[2].u_recoder.g_digit[1].high_reg",
  "u_front_end.u_resampler.g_recode[2].u_recoder.g_digit[1].middle_reg",
  "u_front_end.u_resampler.g_recode[2].u_recoder.g_digit[2].high_reg",
  "u_front_end.u_resampler.g_recode[2].u_recoder.g_digit[2].middle_reg",
  "u_front_end.u_resampler.g_recode[3].u_recoder.g_digit[0].high_reg",
  "u_front_end.u_resampler.g_recode[3].u_recoder.g_digit[0].middle_reg",
  "u_front_end.u_resampler.g_recode[3].u_recoder.g_digit[1].high_reg",
  "wire8181",
  # end of removed cells
]
reason = "the ECO adds the Booth digit cone, the offset's select with its clone of record_idle_reg, the ready term and taps (eco3_*), and then hold and slew buffers (eco3_repair_*) from its repair after the route; it removes the 19 coefficient table registers that release 1.2's synthesis had moved ahead of the table, the logic that only they and the old digit logic read, the branch of the phase clock gate whose only sinks they were (the gate, two clock buffers and a dummy load), and the ready register's old last gate (flow/eco3_insert.py)"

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
