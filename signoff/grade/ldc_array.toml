# The array of the released grade: clk at 1.0 GHz
design = "designs/ldc_array.json"

[vars]
clk_period = "1000"

[[macro]]
name = "ldc"
lef = "views/ldc.lef"
gds = "build/ldc/final/ldc.gds"
lib = { slow = "views/ldc_ss.lib", typical = "views/ldc_tt.lib", fast = "views/ldc_ff.lib" }
