# Paragonite-LDC block with the lens-circle mask, made in metal only on the base layers of release 1.4
# Run from the patched copy that make eco-copy writes (build/eco/mask/src, and build/eco/mask-1100/src at the
# 1.1 GHz grade), whose RTL, bench, model and specification carry the change. -D grade=-1100 judges the change on the 1.1 GHz grade.
include = ["signoff/ldc.limits.toml", "signoff/grade/ldc$grade-mask.toml", "signoff/ldc_common.toml", "signoff/ldc_power.toml"]
name = "ldc$grade-mask"
patience = 3

[vars]
grade = ""

# The resynthesized patched RTL, and the base layout of release 1.4 with the change in its wires and vias
[files]
synth = "build/ldc$grade-mask/synth/ldc.v"
def = "build/ldc$grade-mask/final/ldc.def"
gds = "build/ldc$grade-mask/final/ldc.gds"

# Every cell, fill and tap stays where the base put it; only wires and vias up to M7 change
[frozen]
start = "build/ldc$grade/final/ldc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the change reconnects spare cells of the base layers with new metal and vias on M1 to M7"
