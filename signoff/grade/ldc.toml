# The released grade of the block: clk at 1.0 GHz
design = "design.json"

[vars]
clk_period = "1000"

# Hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/ldc.lef"
built = "build/ldc/views/ldc.lef"

[[rebuilt]]
committed = "views/ldc_*.lib"
built = "build/ldc/views/ldc_*.lib"
