# The array of four copies of ldc-1100-mask: the 1.1 GHz grade with the lens-circle mask made in metal only,
# clk at 909 ps. Run from the patched copy (make eco-array-signoff GRADE=1100), whose RTL the array's bench
# simulates as the copies'.
design = "designs/ldc_array-1100.json"

[vars]
clk_period = "909"

# The copies are the changed layout with its views as built, whose own sign-off run is build/signoff/ldc-1100-mask
[[macro]]
name = "ldc"
lef = "build/ldc-1100-mask/views/ldc-1100-mask.lef"
gds = "build/ldc-1100-mask/final/ldc.gds"
lib = { slow = "build/ldc-1100-mask/views/ldc-1100-mask_ss.lib", typical = "build/ldc-1100-mask/views/ldc-1100-mask_tt.lib", fast = "build/ldc-1100-mask/views/ldc-1100-mask_ff.lib" }
report = "build/signoff/ldc-1100-mask/report.json"
