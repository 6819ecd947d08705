# The 1.1 GHz grade of the block: the same RTL, outline and pins, with clk at 909 ps
design = "designs/ldc-1100.json"

[vars]
clk_period = "909"

# Hand-off views of the grade, committed and rebuilt by make views GRADE=1100
[[rebuilt]]
committed = "views/ldc-1100.lef"
built = "build/ldc-1100/views/ldc-1100.lef"

[[rebuilt]]
committed = "views/ldc-1100_*.lib"
built = "build/ldc-1100/views/ldc-1100_*.lib"
