rtl/ldc_pkg.sv
rtl/ldc_clock_gate.sv
rtl/ldc_sync.sv
rtl/ldc_reset_sync.sv
rtl/ldc_sram.sv
rtl/ldc_mult.sv
rtl/ldc_regs.sv
rtl/ldc_writer.sv
rtl/ldc_poly.sv
rtl/ldc_coord.sv
rtl/ldc_sched.sv
rtl/ldc_linebuf.sv
rtl/ldc_select.sv
rtl/ldc_interp.sv
rtl/ldc_out.sv
rtl/ldc_tbus.sv
rtl/ldc.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x256.sv
tests/xcheck_tb.sv
