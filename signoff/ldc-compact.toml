# Paragonite-LDC compact derivative: implementation settings
# The block's RTL and function on an outline of its own (make DERIVATIVE=compact), at 1.0 GHz. Its power
# analysis feeds the derivative's own straps (signoff/ldc-compact_power.toml, written by make power-sources).
include = ["signoff/ldc-compact.limits.toml", "signoff/ldc_common.toml", "signoff/ldc-compact_power.toml"]
name = "ldc-compact"
design = "designs/ldc-compact.json"
patience = 3

[vars]
clk_period = "1000"

[files]
synth = "build/ldc-compact/synth/ldc.v"
def = "build/ldc-compact/final/ldc.def"
gds = "build/ldc-compact/final/ldc.gds"

# Hand-off views, committed and rebuilt by make DERIVATIVE=compact views
[[rebuilt]]
committed = "views/ldc-compact.lef"
built = "build/ldc-compact/views/ldc-compact.lef"

[[rebuilt]]
committed = "views/ldc-compact_*.lib"
built = "build/ldc-compact/views/ldc-compact_*.lib"
