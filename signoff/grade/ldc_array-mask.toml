# The array of four copies of ldc-mask: the released grade with the lens-circle mask made in metal only
# Run from the patched copy (make eco-array-signoff), whose RTL the array's bench simulates as the copies'.
design = "designs/ldc_array.json"

[vars]
clk_period = "1000"

# The copies are the changed layout with its views as built, whose own sign-off run is build/signoff/ldc-mask
[[macro]]
name = "ldc"
lef = "build/ldc-mask/views/ldc-mask.lef"
gds = "build/ldc-mask/final/ldc.gds"
lib = { slow = "build/ldc-mask/views/ldc-mask_ss.lib", typical = "build/ldc-mask/views/ldc-mask_tt.lib", fast = "build/ldc-mask/views/ldc-mask_ff.lib" }
report = "build/signoff/ldc-mask/report.json"
