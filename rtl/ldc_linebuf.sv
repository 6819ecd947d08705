// Paragonite-LDC line buffer

module ldc_linebuf
  import ldc_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [BANKS-1:0]             command_ce,
  input  logic [BANKS-1:0]             command_we,
  input  logic [BANKS-1:0][7:0]        command_address,
  input  logic [DATA_W-1:0]            write_data,
  output logic [BANKS-1:0][DATA_W-1:0] read_data
);

  localparam int CHANNEL_BANKS = BANKS / 2;

  // bank command registers
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0] bank_read;

  always_ff @(posedge clk) begin
    bank_ce <= command_ce;
    bank_we <= command_we;
    bank_address <= command_address;
    bank_read <= bank_ce & ~bank_we;
  end

  // write data, one register per channel (west banks 0 to 3, east banks 4 to 7)
  logic [1:0][DATA_W-1:0] channel_data;
  logic [1:0][255:0] bank_write_data;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic channel_clk;

    ldc_clock_gate u_gate (
      .clk     (clk),
      .enable  (|command_we[channel*CHANNEL_BANKS +: CHANNEL_BANKS]),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_data[channel] <= write_data;
    end

    assign bank_write_data[channel] = {{(256 - DATA_W){1'b0}}, channel_data[channel]};
  end

  // SRAM banks
  // Bits 255:240 of every word are written as 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][255:0] sram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ldc_sram u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (sram_data[0])
  );

  ldc_sram u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[0]),
    .read_data  (sram_data[1])
  );

  ldc_sram u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[0]),
    .read_data  (sram_data[2])
  );

  ldc_sram u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[0]),
    .read_data  (sram_data[3])
  );

  ldc_sram u_bank4 (
    .clk        (clk),
    .ce         (bank_ce[4]),
    .we         (bank_we[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[1]),
    .read_data  (sram_data[4])
  );

  ldc_sram u_bank5 (
    .clk        (clk),
    .ce         (bank_ce[5]),
    .we         (bank_we[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[1]),
    .read_data  (sram_data[5])
  );

  ldc_sram u_bank6 (
    .clk        (clk),
    .ce         (bank_ce[6]),
    .we         (bank_we[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[1]),
    .read_data  (sram_data[6])
  );

  ldc_sram u_bank7 (
    .clk        (clk),
    .ce         (bank_ce[7]),
    .we         (bank_we[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[1]),
    .read_data  (sram_data[7])
  );

  // read data registers, loaded in the cycle after a read
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    logic read_clk;
    logic [DATA_W-1:0] read_word;

    ldc_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_read[bank]),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= sram_data[bank][DATA_W-1:0];
    end

    assign read_data[bank] = read_word;
  end

endmodule
