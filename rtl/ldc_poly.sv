// Polynomial evaluator for one color

module ldc_poly
  import ldc_pkg::*;
#(
  parameter int COLOR = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // Each evaluator reads only its own color's fields of the two slots.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t               cfg0,
  input  cfg_t               cfg1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               valid,
  input  logic               slot,
  input  logic signed [11:0] dx,
  input  logic signed [11:0] dy,
  input  logic [15:0]        rho,
  input  logic [15:0]        rho2,
  input  logic [15:0]        rho3,
  output logic [21:0]        xs,
  output logic [21:0]        ys
);

  function automatic logic [37:0] compress19(input logic [18:0] x, input logic [18:0] y,
                                             input logic [18:0] z);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic carry_out15(input logic [14:0] x, input logic [14:0] y);
    return 1'(({1'b0, x} + {1'b0, y}) >> 15);
  endfunction

  function automatic logic [43:0] compress22(input logic [21:0] x, input logic [21:0] y,
                                             input logic [21:0] z);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic valid1;
  logic valid2;
  logic valid3;
  logic gclk1;
  logic gclk2;
  logic gclk3;
  logic gclk4;

  // track stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  ldc_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  ldc_clock_gate u_gate2 (
    .clk     (clk),
    .enable  (valid1),
    .scan_en (scan_en),
    .gclk    (gclk2)
  );

  ldc_clock_gate u_gate3 (
    .clk     (clk),
    .enable  (valid2),
    .scan_en (scan_en),
    .gclk    (gclk3)
  );

  ldc_clock_gate u_gate4 (
    .clk     (clk),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (gclk4)
  );

  // multiply coefficients by the rho terms
  logic [2:0][15:0] coefficient;
  logic [2:0][15:0] power;
  logic [2:0][33:0] product_sum;
  logic [2:0][33:0] product_carry;
  logic [2:0][33:0] term_sum;
  logic [2:0][33:0] term_carry;
  logic signed [11:0] dx1;
  logic signed [11:0] dy1;
  logic slot1;

  assign coefficient[0] = slot ? cfg1.k1[COLOR] : cfg0.k1[COLOR];
  assign coefficient[1] = slot ? cfg1.k2[COLOR] : cfg0.k2[COLOR];
  assign coefficient[2] = slot ? cfg1.k3[COLOR] : cfg0.k3[COLOR];
  assign power[0] = rho;
  assign power[1] = rho2;
  assign power[2] = rho3;

  for (genvar i = 0; i < 3; i++) begin : term
    ldc_mult #(
      .WA       (16),
      .A_SIGNED (1'b0),
      .WB       (16),
      .B_SIGNED (1'b1),
      .W        (34)
    ) u_mult (
      .a     (power[i]),
      .b     (coefficient[i]),
      .sum   (product_sum[i]),
      .carry (product_carry[i])
    );
  end

  always_ff @(posedge gclk1) begin
    term_sum <= product_sum;
    term_carry <= product_carry;
    dx1 <= dx;
    dy1 <= dy;
    slot1 <= slot;
  end

  // sum the scale
  // Each product is floored on its own, so the carry out of its 15 dropped
  // bits is added back instead of shifting the two halves separately.
  logic [2:0] dropped_carry;
  logic [18:0] carry_word;
  logic [37:0] level1a;
  logic [37:0] level1b;
  logic [37:0] level2;
  logic [37:0] level3;
  logic [37:0] level4;
  logic [18:0] scale_next;
  logic [18:0] scale;
  logic signed [11:0] dx2;
  logic signed [11:0] dy2;
  logic slot2;

  for (genvar i = 0; i < 3; i++) begin : dropped
    assign dropped_carry[i] = carry_out15(term_sum[i][14:0], term_carry[i][14:0]);
  end

  assign carry_word = 19'h10000 | {17'd0, dropped_carry[0] & dropped_carry[1],
                                   dropped_carry[0] ^ dropped_carry[1]};
  assign level1a = compress19(term_sum[0][33:15], term_carry[0][33:15], term_sum[1][33:15]);
  assign level1b = compress19(term_carry[1][33:15], term_sum[2][33:15], term_carry[2][33:15]);
  assign level2 = compress19(level1a[18:0], level1a[37:19], level1b[18:0]);
  assign level3 = compress19(level2[18:0], level2[37:19], level1b[37:19]);
  assign level4 = compress19(level3[18:0], level3[37:19], carry_word);
  assign scale_next = level4[18:0] + level4[37:19] + 19'(dropped_carry[2]);

  always_ff @(posedge gclk2) begin
    scale <= scale_next;
    dx2 <= dx1;
    dy2 <= dy1;
    slot2 <= slot1;
  end

  // multiply the offsets by the scale
  logic [31:0] x_product_sum;
  logic [31:0] x_product_carry;
  logic [31:0] y_product_sum;
  logic [31:0] y_product_carry;
  logic [31:0] x_sum;
  logic [31:0] x_carry;
  logic [31:0] y_sum;
  logic [31:0] y_carry;
  logic slot3;

  ldc_mult #(
    .WA       (19),
    .A_SIGNED (1'b1),
    .WB       (12),
    .B_SIGNED (1'b1),
    .W        (32)
  ) u_mult_x (
    .a     (scale),
    .b     (dx2),
    .sum   (x_product_sum),
    .carry (x_product_carry)
  );

  ldc_mult #(
    .WA       (19),
    .A_SIGNED (1'b1),
    .WB       (12),
    .B_SIGNED (1'b1),
    .W        (32)
  ) u_mult_y (
    .a     (scale),
    .b     (dy2),
    .sum   (y_product_sum),
    .carry (y_product_carry)
  );

  always_ff @(posedge gclk3) begin
    x_sum <= x_product_sum;
    x_carry <= x_product_carry;
    y_sum <= y_product_sum;
    y_carry <= y_product_carry;
    slot3 <= slot2;
  end

  // add the centre
  logic [10:0] centre_x;
  logic [11:0] centre_y;
  logic x_low_carry;
  logic y_low_carry;
  logic [43:0] x_terms;
  logic [43:0] y_terms;

  assign centre_x = slot3 ? cfg1.ccx[COLOR] : cfg0.ccx[COLOR];
  assign centre_y = slot3 ? cfg1.ccy[COLOR] : cfg0.ccy[COLOR];
  assign x_low_carry = carry_out15({x_sum[9:0], 5'd0}, {x_carry[9:0], 5'd0});
  assign y_low_carry = carry_out15({y_sum[9:0], 5'd0}, {y_carry[9:0], 5'd0});
  assign x_terms = compress22({5'd0, centre_x, 6'd0}, x_sum[31:10], x_carry[31:10]);
  assign y_terms = compress22({4'd0, centre_y, 6'd0}, y_sum[31:10], y_carry[31:10]);

  always_ff @(posedge gclk4) begin
    xs <= x_terms[21:0] + x_terms[43:22] + 22'(x_low_carry);
    ys <= y_terms[21:0] + y_terms[43:22] + 22'(y_low_carry);
  end

endmodule
