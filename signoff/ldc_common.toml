# Paragonite-LDC block: settings shared by the block and its metal-only changes

# The constraints take the grade's clk period from the environment
[[mode]]
name = "func"
sdc = ["constraints/ldc_func.sdc"]
vars = { LDC_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/ldc_shift.sdc"]
vars = { LDC_CLK_PERIOD = "$clk_period" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Directed tests of the frame commit, the resets and the malformed-stream status, at the ports
[[extra_bench]]
top = "ldc_directed_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/ldc_directed_tb.sv"]
plusargs = ["+test=commit_accept", "+test=reset_commit", "+test=reset_recommit", "+test=midframe_last"]
timescale = "1ns/1ps"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "outside reset pins, asynchronous to both clocks, each sampled by a two-stage synchronizer in its own domain for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.commit_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "commit and status request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_staged*", "u_regs.commit_repeat", "u_regs.error_hold*", "u_regs.frame_count_hold*"]
reason = "staging words, the commit's repeat flag and the status copy are held stable while the synchronized request or acknowledge that qualifies them is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# Ports that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "bits 31:30 of an output pixel word are driven 0"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[31]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:30 of a source pixel word are ignored, and no register has a field in bits 31:28"
