// Booth multiplier to carry-save pair

module ldc_mult #(
  parameter int WA = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter int WB = 16,
  parameter bit B_SIGNED = 1'b0,
  parameter int W = 32
) (
  input  logic [WA-1:0] a,
  input  logic [WB-1:0] b,
  output logic [W-1:0]  sum,
  output logic [W-1:0]  carry
);

  // operand extension
  localparam int NP = WA + 2;
  localparam int NB = B_SIGNED ? WB : WB + 1;
  localparam int NBE = NB + (NB % 2);
  localparam int D = NBE / 2;

  // The negate bit of the last digit shares the constant row when it sits below
  // the constant's lowest bit, which saves one row of the tree.
  localparam bit MERGE = (2 * (D - 1)) < (NP - 1);
  localparam int ROWS = MERGE ? D + 1 : D + 2;

  function automatic int rows_after(input int n);
    return (n / 3) * 2 + (n % 3);
  endfunction

  function automatic int level_count(input int n);
    int count;
    int rows;
    count = 0;
    rows = n;
    while (rows > 2) begin
      rows = rows_after(rows);
      count++;
    end
    return count;
  endfunction

  function automatic int rows_at(input int n, input int depth);
    int rows;
    rows = n;
    for (int l = 0; l < depth; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int offset_at(input int n, input int depth);
    int offset;
    offset = 0;
    for (int l = 0; l < depth; l++) begin
      offset += rows_at(n, l);
    end
    return offset;
  endfunction

  // Every partial product carries an inverted sign bit, and the constant below
  // pays back the bias that this adds, so no row needs sign extension.
  function automatic logic [W-1:0] bias();
    logic [W-1:0] value;
    value = '0;
    for (int i = 0; i < D; i++) begin
      if (NP - 1 + 2 * i < W) begin
        value = value - (W'(1) << (NP - 1 + 2 * i));
      end
    end
    return value;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int NODES = offset_at(ROWS, LEVELS) + 2;

  logic signed [NP-1:0] ax;
  logic [NBE:0] bx;
  logic [D-1:0] negative;
  logic [D-1:0][NP-1:0] partial;
  logic [NODES-1:0][W-1:0] node;

  // extend operands
  assign ax = A_SIGNED ? NP'($signed(a)) : NP'($signed({1'b0, a}));
  assign bx = B_SIGNED ? {NBE'($signed(b)), 1'b0} : {NBE'(b), 1'b0};

  // recode digits and select multiples
  for (genvar i = 0; i < D; i++) begin : digit
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;
    logic [NP-1:0] multiple;

    assign high = bx[2*i+2];
    assign middle = bx[2*i+1];
    assign low = bx[2*i];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign multiple = one ? ax : (two ? (ax <<< 1) : '0);
    assign negative[i] = high;
    assign partial[i] = multiple ^ {NP{high}};
  end

  // build rows of the tree
  for (genvar i = 0; i < D; i++) begin : product_row
    logic [W-1:0] row;

    assign row = W'({~partial[i][NP-1], partial[i][NP-2:0]}) << (2 * i);

    if (i == 0) begin : first
      assign node[i] = row;
    end else begin : other
      assign node[i] = row | (W'(negative[i-1]) << (2 * i - 2));
    end
  end

  if (MERGE) begin : merged_constant
    assign node[D] = bias() | (W'(negative[D-1]) << (2 * (D - 1)));
  end else begin : separate_constant
    assign node[D] = bias();
    assign node[D+1] = W'(negative[D-1]) << (2 * (D - 1));
  end

  // reduce rows with 3:2 compressors
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    localparam int IN_ROWS = rows_at(ROWS, l - 1);
    localparam int IN_BASE = offset_at(ROWS, l - 1);
    localparam int OUT_BASE = offset_at(ROWS, l);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : compressor
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;

      assign x = node[IN_BASE+3*g];
      assign y = node[IN_BASE+3*g+1];
      assign z = node[IN_BASE+3*g+2];
      assign node[OUT_BASE+2*g] = x ^ y ^ z;
      assign node[OUT_BASE+2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : pass
      assign node[OUT_BASE+2*GROUPS+r] = node[IN_BASE+3*GROUPS+r];
    end
  end

  // The reduction always ends with exactly two rows.
  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
