# The array of the 1.1 GHz grade: four copies of ldc-1100, with clk at 909 ps
design = "designs/ldc_array-1100.json"

[vars]
clk_period = "909"

# The copies are the grade's block, whose own sign-off run is build/signoff/ldc-1100
[[macro]]
name = "ldc"
lef = "views/ldc-1100.lef"
gds = "build/ldc-1100/final/ldc.gds"
lib = { slow = "views/ldc-1100_ss.lib", typical = "views/ldc-1100_tt.lib", fast = "views/ldc-1100_ff.lib" }
report = "build/signoff/ldc-1100/report.json"
