include = "signoff/parser_lane.limits.toml"
name = "parser_lane-$variant"
design = "$build/revision_b/parser_lane.json"

# Revision B's RTL is the patched copy that make revision-b writes, with its
# design file. A run in another build folder names it with -D build=FOLDER.
[vars]
variant = "revision_b"
build = "build"

[files]
synth = "$build/revision_b/parser_lane/1_synth.v"
odb = "$build/revision_b/parser_lane/6_final.odb"
gds = "$build/revision_b/parser_lane/6_final.gds"

# The ECO starts from the base revision's routed lane
[frozen]
start = "$build/parser_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["l4_skip_reg", "l5_skip_reg", "pay_first_byte*_reg", "u_seq_check.skip_left*_reg"]
reason = "Revision B is a functional ECO on the routed base lane. Its clock tree, macros and pins stay as they are, and the new flops join existing clock leaves and scan chains (Record parser specification, section ECO readiness). The excepted names are those 23 new flops (the skip register, the skip flags of L4 and L5 and the first-byte register), which are the only sinks that the clock tree gains. No register of the base lane has these names."

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["flow/constraints/parser_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/parser_lane_shift.sdc"]

# Port budgets of the partition, derived from the top's in the partition budgets page
[[timing.port]]
name = "rx_ready"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.025, 0.190]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pay_*"
modes = ["func"]
input_ns = [0.025, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_ready"
modes = ["func"]
input_ns = [0.025, 0.234]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.025, 0.430]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.025, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pay_*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

# The rest of the design around the lane in the bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the placement flow"

# Ports that the specification fixes. Revision B drives pay_first_byte, so
# only the reserved entry bits stay constant.
[[allow]]
what = "constant_output"
names = ["rsp_entry[38]", "rsp_entry[39]", "rsp_entry[166]", "rsp_entry[167]"]
reason = "Bits 39:38 and 167:166 of a connection entry are reserved and written 0, as the interface specification's entry format gives them."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the bypass of a reset synchronizer, and the lane has none: it takes core_rst_n already synchronized by the top. The port stands in the lane's port list in the interface specification."

# Coverage exclusions
[[coverage.exclude]]
module = "lane_locator"
text = ["end else if (!candidate2_valid) begin"]
reason = "The arm needs a second step whose first event is empty and whose second is not. At RECORD_STARTS_PER_WORD = 1 the first step stores a second event only beside a first one, so only K = 2 reaches it, and K = 2 is not built."

[[coverage.exclude]]
module = "sync_2ff"
text = ["if (!rst_n) begin"]
reason = "sync_2ff is not part of the lane. Its only instances, in the top's APB slave and command dispatch, tie rst_n high, so the reset arm never runs, and the top's own coverage drops it as switched off by a constant."

# Mutants of revision B are drawn from the four modules that the patch changes

[[mutants.keep]]
module = "clock_gate"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_descriptor_buffer"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_header_capture"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_input"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_locator_step"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_record_length"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_stage"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."

[[mutants.keep]]
module = "lane_state_access"
reason = "Unchanged from the base revision, whose own sign-off draws mutants from it with the same bench."
