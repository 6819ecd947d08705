# The lens-circle mask on the released grade: clk at 1.0 GHz
design = "design.json"

[vars]
clk_period = "1000"

# Only the nets that the change touches are rerouted
[[goal]]
figure = "nets_rerouted"
max = 332

# RHO_MAX's staging word sits on the spare pclk flops that the change took at this grade (its report names
# each with its register), and crosses to clk as the other staging words do
[[crossing]]
scheme = "qualified"
from = ["spare_c27_SDFHx1_pclk_0", "spare_c27_SDFHx1_pclk_1", "spare_c27_SDFHx1_pclk_2", "spare_c27_SDFHx1_pclk_3", "spare_c27_SDFHx1_pclk_4", "spare_c27_SDFHx1_pclk_5", "spare_c34_SDFHx1_pclk_0", "spare_c34_SDFHx1_pclk_3"]
reason = "RHO_MAX staging word, on spare flops, held stable while the synchronized commit request that loads it into a slot is high"
