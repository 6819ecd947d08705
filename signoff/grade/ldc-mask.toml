# The lens-circle mask on the released grade: clk at 1.0 GHz
design = "design.json"

[vars]
clk_period = "1000"

# Only the nets that the change touches are rerouted
[[goal]]
figure = "nets_rerouted"
max = 310
