// Reset synchronizer

module ldc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Hold the domain out of reset in test mode, so scan shift and capture never see the reset. An OR
  // keeps the raw reset off every path but the clear pins of the two stages.
  assign rst_n = sync | test_mode;

endmodule
