include = ["signoff/record_parser.limits.toml", "signoff/record_parser_power.toml"]
name = "record_parser-$variant"
design = "$build/revision_b/record_parser.json"

# Revision B's RTL is the patched copy that make revision-b writes, with its
# design file. A run in another build folder names it with -D build=FOLDER.
[vars]
variant = "revision_b"
build = "build"

[files]
synth = "$build/revision_b/record_parser/1_synth.v"
odb = "$build/revision_b/record_parser/6_final.odb"
gds = "$build/revision_b/record_parser/6_final.gds"

# The ECO starts from the base revision's routed top
[frozen]
start = "$build/record_parser/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "Revision B changes the top only through the lane views that it places. The clock tree, macros and pins stay as they are, and at most 300 cells may be added or moved (Record parser specification, section ECO readiness)."

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["flow/constraints/record_parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/record_parser_shift.sdc"]

# Scan, clock, reset and test ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Revision B's lane views, and the base queue, which revision B leaves as it is
[[macro]]
name = "parser_lane"
lef = "$build/revision_b/parser_lane/parser_lane.lef"
gds = "$build/revision_b/parser_lane/6_final.gds"
lib = { slow = "$build/revision_b/parser_lane/parser_lane_ss.lib", typical = "$build/revision_b/parser_lane/parser_lane_tt.lib", fast = "$build/revision_b/parser_lane/parser_lane_ff.lib" }
report = "$build/signoff/revision_b/parser_lane/report.json"

[[macro]]
name = "record_queue"
lef = "$build/record_queue/record_queue.lef"
gds = "$build/record_queue/6_final.gds"
lib = { slow = "$build/record_queue/record_queue_ss.lib", typical = "$build/record_queue/record_queue_tt.lib", fast = "$build/record_queue/record_queue_ff.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the placement flow"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg"]
stages = 2
modes = ["func"]
reason = "core_rst_n is sampled as data by the two flops of u_core_reset, and only the second stage drives the core domain, through the test_mode bypass that is 0 in func. The reset therefore asserts and releases on core_clk edges, within two cycles (Record parser specification, section Resets; Interface, section Resets)."

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1_reg"]
stages = 2
modes = ["func"]
reason = "apb_rst_n is sampled as data by the two flops of u_apb_reset, and only the second stage drives the APB domain, through the test_mode bypass that is 0 in func. The reset therefore asserts and releases on apb_clk edges, within two cycles (Record parser specification, section Resets; Interface, section Resets)."

# Command handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg"]
to = ["u_dispatch.u_sync_request.stage1_reg"]
stages = 2
modes = ["func"]
reason = "Request of the four-phase command handshake, one register bit into the two-flop sync_2ff of u_dispatch. The APB side raises it only while busy with the synchronized acknowledge low, and drops it only at finish or at its own reset, so it changes level at most once per handshake phase (Record parser specification, section Command crossing)."

[[crossing]]
scheme = "synchroniser"
from = ["u_dispatch.acknowledge_reg"]
to = ["u_apb.u_sync_core.stage1[1]_reg"]
stages = 2
modes = ["func"]
reason = "Acknowledge of the four-phase command handshake, one register bit into the two-flop sync_2ff of u_apb. The core side raises it only while it sees the request high and drops it only after it sees the request low, or at its own reset (Record parser specification, section Command crossing)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_reg"]
to = ["u_apb.u_sync_core.stage1[0]_reg"]
stages = 2
modes = ["func"]
reason = "The synchronized core reset, a register bit that changes only with core_rst_n, enters the two-flop sync_2ff of u_apb as core_running. It only sets STATUS.core_reset and refuses CMD writes, so a one-cycle difference in when the APB side sees it changes nothing else (Record parser specification, section Command crossing; Interface, section Resets)."

[[crossing]]
scheme = "qualified"
from = ["u_apb.command[*]_reg"]
modes = ["func"]
reason = "Command words, the data of the handshake. u_apb loads them only on an accepted CMD write, which is refused while busy, and raises the request a cycle later at the earliest, so the words are stable before the request rises and until the acknowledge has come back. u_dispatch reads them only in IDLE with the synchronized request high: the clock gate u_gate_command copies them into the cmd_* and lane registers, and cmd_valid and the receive slices' offer are set from bits 3:2 in the same cycle. From IDLE that cycle comes within four core cycles of the request edge, before the next apb_clk edge (Record parser specification, section Command crossing)."

[[crossing]]
scheme = "qualified"
from = ["u_dispatch.result_entry[*]_reg", "u_dispatch.result_code[*]_reg"]
modes = ["func"]
reason = "Result of the handshake. u_dispatch loads result_entry and result_code only at an edge that raises the acknowledge. Neither is in the core reset, so a core reset leaves both as they were. After a core reset of two or three cycles, the synchronized acknowledge in u_apb can stay high across the reset and the DROPPED answer of START, and result_code then changes from DONE or TIMEOUT to DROPPED in one bit while u_apb may read it. u_apb reads result_code only at finish, with the request high and the synchronized acknowledge high, into its two result flops, and decodes done, timeout and dropped from them, so either value of the changing bit sets exactly one flag. One cycle later the clock gate u_gate_entry loads entry from result_entry if result holds DONE for an entry read. result_entry changes only at the acknowledge of a later entry read (Record parser specification, section Command crossing; Interface, section Commands)."

[[crossing]]
scheme = "static"
from = ["u_lane*.rsp_entry[38]", "u_lane*.rsp_entry[39]", "u_lane*.rsp_entry[166]", "u_lane*.rsp_entry[167]"]
modes = ["func"]
reason = "Constant outputs of the lane, which its Liberty views give as a function with no timing arc. rsp_entry bits 38, 39, 166 and 167 are the reserved bits of the state entry, written only as zeros, so synthesis ties them. Nothing switches on these pins (Interface, section Connection state)."

# Coverage exclusions
[[coverage.exclude]]
module = "lane_locator"
text = ["end else if (!candidate2_valid) begin"]
reason = "The arm needs a second step whose first event is empty and whose second is not. At RECORD_STARTS_PER_WORD = 1 the first step stores a second event only beside a first one, so only K = 2 reaches it, and K = 2 is not built."

[[coverage.exclude]]
module = "command_dispatch"
text = ["default: begin"]
reason = "state_t has six codes in three bits and state is only ever assigned one of them, so no input reaches the default arm."

# Ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]",
  "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]",
  "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
  "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
  "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
  "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "Descriptor bits 127:90 are reserved and 0, as the interface specification's descriptor format gives them."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose bits 1:0 are ignored, as the interface specification's port table gives it: every register is a 32-bit word."
