# Paragonite-LDC four-copy array: settings shared by the arrays of every grade, change and derivative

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
reason = "each copy's reset pins, sampled for assertion and release by the copy's own two-stage synchronizers, with the copy's clock running"

[[crossing]]
scheme = "other"
from = ["rst_n_*", "presetn_*"]
modes = ["shift"]
reason = "in shift mode each reset pin reaches only the first stage of its copy's synchronizers, whose output test mode holds inactive"

[[crossing]]
scheme = "static"
from = ["u_ldc*.m_axis_tdata"]
reason = "bits 31:30 of each copy's output pixel word are tied to 0 inside the copy, so the view gives them no clock"
