# Paragonite-LDC four-copy array: implementation settings
include = "signoff/ldc_array.limits.toml"
design = "designs/ldc_array.json"

[files]
synth = "build/ldc_array/synth/ldc_array.v"
def = "build/ldc_array/final/ldc_array.def"
gds = "build/ldc_array/final/ldc_array.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldc_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_array_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "ldc"
lef = "views/ldc.lef"
gds = "build/ldc/final/ldc.gds"
lib = { slow = "views/ldc_ss.lib", typical = "views/ldc_tt.lib", fast = "views/ldc_ff.lib" }
