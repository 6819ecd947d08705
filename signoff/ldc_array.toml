# Paragonite-LDC four-copy array: implementation settings
# The released 1.0 GHz grade is the default; -D grade=-GRADE signs off the array of a faster grade of the block
# as ldc_array-GRADE, with the design file, clock period and block views of signoff/grade/ldc_array-GRADE.toml.
# -D grade=-CHANGE or -GRADE-CHANGE signs off the array of a metal-only change of eco/ (ldc_array-mask,
# ldc_array-1100-mask), run from the change's patched copy.
include = ["signoff/ldc_array.limits.toml", "signoff/grade/ldc_array$grade.toml"]
name = "ldc_array$grade"
# Four copies of a block of about 50,000 cells; the array adds none of its own.
cells = 200000
# The array's deck and flat checks run for most of an hour, and both grades may be judged side by side.
patience = 3

[vars]
grade = ""

[files]
synth = "build/ldc_array$grade/synth/ldc_array.v"
def = "build/ldc_array$grade/final/ldc_array.def"
gds = "build/ldc_array$grade/final/ldc_array.gds"

# The constraints take the grade's clk period from the environment
[[mode]]
name = "func"
sdc = ["constraints/ldc_array_func.sdc"]
vars = { LDC_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/ldc_array_shift.sdc"]
vars = { LDC_CLK_PERIOD = "$clk_period" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The array holds no standard cell, so the kit's LVT buffer that drives its ports is loaded by name.
[[corner]]
name = "SS"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

# Clock-domain crossings at the array
# The synchronizers sit inside each copy, whose own run checks them as a reset crossing; at this level the
# reset pins end on the copies' pins, which are no flip-flops.
[[crossing]]
scheme = "other"
from = ["rst_n_*", "presetn_*"]
modes = ["func"]
reason = "each copy's reset pins, asserted asynchronously and released through the copy's own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n_*", "presetn_*"]
modes = ["shift"]
reason = "in shift mode each reset pin reaches only the first stage of its copy's synchronizers, whose output test mode holds inactive"

[[crossing]]
scheme = "static"
from = ["u_ldc*.m_axis_tdata"]
reason = "bits 31:30 of each copy's output pixel word are tied to 0 inside the copy, so the view gives them no clock"
