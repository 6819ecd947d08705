# Paragonite-LDC block: implementation settings
# The released 1.0 GHz grade is the default. A faster grade of the same block is signed off with
# -D grade=-GRADE (make signoff GRADE=GRADE), which names the design ldc-GRADE and reads the grade's own
# design file, clock period and views from signoff/grade/ldc-GRADE.toml.
include = ["signoff/ldc.limits.toml", "signoff/grade/ldc$grade.toml", "signoff/ldc_common.toml", "signoff/ldc_power.toml"]
name = "ldc$grade"
patience = 3

[vars]
grade = ""

[files]
synth = "build/ldc$grade/synth/ldc.v"
def = "build/ldc$grade/final/ldc.def"
gds = "build/ldc$grade/final/ldc.gds"

