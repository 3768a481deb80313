include = "signoff/parser_lane.limits.toml"
design = "designs/parser_lane.json"

[files]
synth = "build/parser_lane/1_synth.v"
odb = "build/parser_lane/6_final.odb"
gds = "build/parser_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/parser_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/parser_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the placement flow"
