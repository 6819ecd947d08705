# Paragonite-LDC four-copy array: implementation settings
# The released 1.0 GHz grade is the default; -D grade=-GRADE signs off the array of a faster grade of the block
# as ldc_array-GRADE, with the design file, clock period and block views of signoff/grade/ldc_array-GRADE.toml.
# -D grade=-CHANGE or -GRADE-CHANGE signs off the array of a metal-only change of eco/ (ldc_array-mask,
# ldc_array-1100-mask), run from the change's patched copy.
include = ["signoff/ldc_array.limits.toml", "signoff/grade/ldc_array$grade.toml", "signoff/ldc_array_common.toml"]
name = "ldc_array$grade"
# Four copies of a block of about 50,000 cells; the array adds none of its own.
cells = 200000
# The array's deck and flat checks run for most of an hour, and both grades may be judged side by side.
patience = 3

[vars]
grade = ""

[files]
synth = "build/ldc_array$grade/synth/ldc_array.v"
def = "build/ldc_array$grade/final/ldc_array.def"
gds = "build/ldc_array$grade/final/ldc_array.gds"
