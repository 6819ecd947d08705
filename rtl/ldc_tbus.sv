// Timing bus pipeline stage

module ldc_tbus (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
