# Paragonite-LDC block: implementation settings
include = "signoff/ldc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ldc/synth/ldc.v"
def = "build/ldc/final/ldc.def"
gds = "build/ldc/final/ldc.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the reset pins reach only the clears of their synchronizers, whose output test mode holds inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.commit_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "commit and status request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_staged*", "u_regs.error_hold*", "u_regs.frame_count_hold*"]
reason = "staging words and the status copy are held stable while the synchronized request or acknowledge that loads them is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[power]
workload = "test=worst"
macro_mw.fakeram7_256x256 = 3.0
# Bumps stand on a 40 um grid over the block, VDD and VSS alternating, and each feeds the M9 strap of its
# own net nearest to it (within 15 um across, and clipped to the strap's ends).
sources.VDD = [
    ["M9", 24.66, 23.86], ["M9", 24.66, 100.00], ["M9", 24.66, 175.46], ["M9", 54.66, 60.00],
    ["M9", 54.66, 140.00], ["M9", 114.66, 23.86], ["M9", 114.66, 100.00], ["M9", 114.66, 175.46],
    ["M9", 144.66, 60.00], ["M9", 144.66, 140.00], ["M9", 174.66, 23.86], ["M9", 174.66, 100.00],
    ["M9", 174.66, 175.46], ["M9", 234.66, 60.00], ["M9", 234.66, 140.00], ["M9", 264.66, 23.86],
    ["M9", 264.66, 100.00], ["M9", 264.66, 175.46], ["M9", 294.66, 60.00], ["M9", 294.66, 140.00],
]
sources.VSS = [
    ["M9", 9.66, 60.00], ["M9", 9.66, 140.00], ["M9", 69.66, 20.00], ["M9", 69.66, 100.00],
    ["M9", 69.66, 180.00], ["M9", 99.66, 60.00], ["M9", 99.66, 140.00], ["M9", 129.66, 20.00],
    ["M9", 129.66, 100.00], ["M9", 129.66, 180.00], ["M9", 189.66, 60.00], ["M9", 189.66, 140.00],
    ["M9", 219.66, 20.00], ["M9", 219.66, 100.00], ["M9", 219.66, 180.00], ["M9", 249.66, 60.00],
    ["M9", 249.66, 140.00], ["M9", 279.66, 20.00], ["M9", 279.66, 100.00], ["M9", 279.66, 180.00],
]
