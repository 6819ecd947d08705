// Bilinear interpolator

module ldc_interp (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       valid,
  input  logic       black,
  input  logic [5:0] fx,
  input  logic [5:0] fy,
  input  logic [9:0] p00,
  input  logic [9:0] p01,
  input  logic [9:0] p10,
  input  logic [9:0] p11,
  output logic [9:0] value
);

  logic stage1_valid;
  logic stage1_clk;
  logic stage2_clk;
  logic stage1_black;
  logic [5:0] stage1_fy;
  logic [15:0] top;
  logic [15:0] bottom;

  always_ff @(posedge clk) begin
    stage1_valid <= valid;
  end

  // horizontal weighting
  logic [5:0] fx_inverse;
  logic [15:0] top_sum;
  logic [15:0] bottom_sum;

  // Weight by 64 - fx as ~fx plus one more copy of the sample, which avoids a carry chain ahead
  // of the multipliers. A weighted pair never exceeds 1023 * 64, so 16 bits hold it.
  assign fx_inverse = ~fx;
  assign top_sum = 16'(p00) * 16'(fx_inverse) + 16'(p00) + 16'(p01) * 16'(fx);
  assign bottom_sum = 16'(p10) * 16'(fx_inverse) + 16'(p10) + 16'(p11) * 16'(fx);

  ldc_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_black <= black;
    stage1_fy <= fy;
    top <= top_sum;
    bottom <= bottom_sum;
  end

  // vertical weighting and rounding
  logic [5:0] fy_inverse;
  logic [22:0] sum;
  logic [10:0] rounded;
  logic [9:0] result;

  assign fy_inverse = ~stage1_fy;
  assign sum = 23'(top) * 23'(fy_inverse) + 23'(top) + 23'(bottom) * 23'(stage1_fy) + 23'd2048;
  assign rounded = 11'(sum >> 12);
  assign result = (rounded > 11'd1023) ? 10'd1023 : rounded[9:0];

  ldc_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    value <= stage1_black ? 10'd0 : result;
  end

endmodule
