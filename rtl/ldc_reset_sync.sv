// Reset synchronizer

module ldc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // Sample assertion as well as release, so the reset and the handshake gates it drives change
  // only just after a clock edge. The clock must run while the reset is asserted.
  always_ff @(posedge clk) begin
    meta <= arst_n;
    sync <= meta;
  end

  // hold the domain out of reset in test mode
  assign rst_n = sync | test_mode;

endmodule
