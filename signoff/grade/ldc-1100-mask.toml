# The lens-circle mask on the 1.1 GHz grade: clk at 909 ps
design = "designs/ldc-1100.json"

[vars]
clk_period = "909"

# Only the nets that the change touches are rerouted
[[goal]]
figure = "nets_rerouted"
max = 337

# RHO_MAX's staging word sits on the spare pclk flops that the change took at this grade (its report names
# each with its register), and crosses to clk as the other staging words do
[[crossing]]
scheme = "qualified"
from = ["spare_c27_SDFHx1_pclk_0", "spare_c27_SDFHx1_pclk_1", "spare_c27_SDFHx1_pclk_3", "spare_c27_SDFHx1_pclk_4", "spare_c34_SDFHx1_pclk_0", "spare_c34_SDFHx1_pclk_1", "spare_c34_SDFHx1_pclk_3", "spare_c35_SDFHx1_pclk_0"]
reason = "RHO_MAX staging word, on spare flops, held stable while the synchronized commit request that loads it into a slot is high"
