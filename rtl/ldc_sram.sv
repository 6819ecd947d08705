// Line buffer SRAM wrapper

module ldc_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
