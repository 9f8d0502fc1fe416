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
