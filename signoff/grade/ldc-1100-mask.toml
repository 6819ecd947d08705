# The lens-circle mask on the 1.1 GHz grade: clk at 909 ps
design = "designs/ldc-1100.json"

[vars]
clk_period = "909"

# Only the nets that the change touches are rerouted
[[goal]]
figure = "nets_rerouted"
max = 314
