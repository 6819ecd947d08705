# Paragonite-LDC compact derivative: four-copy array
# Four copies of ldc-compact side by side, from its committed views and its GDS (make DERIVATIVE=compact array),
# whose own sign-off run is build/signoff/ldc-compact.
include = ["signoff/ldc_array.limits.toml", "signoff/ldc_array_common.toml"]
name = "ldc_array-compact"
design = "designs/ldc_array-compact.json"
# Four copies of a block of about 50,000 cells; the array adds none of its own.
cells = 200000
patience = 3

[vars]
clk_period = "1000"

[files]
synth = "build/ldc_array-compact/synth/ldc_array.v"
def = "build/ldc_array-compact/final/ldc_array.def"
gds = "build/ldc_array-compact/final/ldc_array.gds"

[[macro]]
name = "ldc"
lef = "views/ldc-compact.lef"
gds = "build/ldc-compact/final/ldc.gds"
lib = { slow = "views/ldc-compact_ss.lib", typical = "views/ldc-compact_tt.lib", fast = "views/ldc-compact_ff.lib" }
report = "build/signoff/ldc-compact/report.json"
