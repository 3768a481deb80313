include = "signoff/record_queue.limits.toml"
design = "designs/record_queue.json"

[files]
synth = "build/record_queue/1_synth.v"
odb = "build/record_queue/6_final.odb"
gds = "build/record_queue/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/record_queue_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/record_queue_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the placement flow"
