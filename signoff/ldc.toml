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
scheme = "synchroniser"
from = ["u_regs.*"]
reason = "commit and status request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*"]
reason = "staging words and the status copy are held stable while the synchronized request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[power]
workload = "test=worst"
