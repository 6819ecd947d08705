// Raster coordinate generator and row bounds

module ldc_coord
  import ldc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  cfg_t                    cfg0,
  input  cfg_t                    cfg1,

  // frame descriptors
  input  logic                    frame_valid,
  input  logic [SEQ_W-1:0]        frame_base,
  input  logic                    frame_slot,
  output logic                    frame_take,
  output logic                    frame_done,
  input  logic [SEQ_W-1:0]        resolved_seq,
  output logic                    keep_valid,
  output logic [SEQ_W-1:0]        keep_seq,

  // evaluators
  output logic                    eval_valid,
  output logic                    eval_slot,
  output logic signed [11:0]      eval_dx,
  output logic signed [11:0]      eval_dy,
  output logic [15:0]             eval_rho,
  output logic [15:0]             eval_rho2,
  output logic [15:0]             eval_rho3,
  input  logic [2:0][21:0]        eval_xs,
  input  logic [2:0][21:0]        eval_ys,

  // pixel requests
  output logic                    pixel_valid,
  input  logic                    pixel_ready,
  output px_t                     pixel,
  output logic                    clamp_error
);

  // A pixel request becomes visible 12 cycles after its issue and returns its
  // credit one cycle after it is taken, so 13 credits keep one pixel per cycle.
  // One more absorbs a single cycle of backpressure without a bubble.
  localparam int QUEUE_DEPTH = 13;
  localparam int CREDITS = QUEUE_DEPTH + 1;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SQUARE,
    PREPARE_R2,
    PREPARE_RHO,
    PREPARE_RANGE,
    PREPARE_MASK,
    PROBE,
    PIXEL_WAIT,
    PIXEL,
    DRAIN
  } state_t;

  // slot tag carried down the pipeline
  typedef struct packed {
    logic probe;
    logic slot;
    logic set;
    logic [2:0] colors;
    logic first;
    logic last;
    logic frame_first;
    logic frame_last;
  } tag_t;

  function automatic logic [15:0] rho_of(input logic [23:0] r2, input logic [3:0] shift);
    logic [24:0] shifted;
    logic [24:0] rounded;
    shifted = {r2, 1'b0} >> shift;
    rounded = {1'b0, shifted[24:1]} + 25'(shifted[0]);
    return (rounded[24:16] != '0) ? 16'hFFFF : rounded[15:0];
  endfunction

  function automatic logic [15:0] upper_sum(input logic [31:0] a, input logic [31:0] b);
    return 16'((a + b) >> 16);
  endfunction

  function automatic logic [3:0] next_pointer(input logic [3:0] pointer);
    return (pointer == 4'(QUEUE_DEPTH - 1)) ? '0 : pointer + 4'd1;
  endfunction

  function automatic logic [11:0] magnitude(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  function automatic logic before_or_equal(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[SEQ_W-1] || (difference == '0);
  endfunction

  function automatic logic [SEQ_W:0] min_seq(input logic a_valid, input logic [SEQ_W-1:0] a,
                                             input logic b_valid, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    if (!b_valid) return {a_valid, a};
    if (!a_valid) return {1'b1, b};
    return difference[SEQ_W-1] ? {1'b1, a} : {1'b1, b};
  endfunction

  function automatic logic [10:0] clip_row(input logic signed [16:0] row,
                                           input logic [10:0] last_row);
    if (row < 0) return '0;
    if (row > $signed({6'd0, last_row})) return last_row;
    return row[10:0];
  endfunction

  state_t state;
  logic frame_slot_q;
  logic [SEQ_W-1:0] base;
  // The generator reads only the frame-level fields of the selected slot.
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t cfg;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cfg = frame_slot_q ? cfg1 : cfg0;

  // frame constants
  logic signed [11:0] dx_first;
  logic signed [11:0] dx_last;
  logic signed [11:0] dy_first;
  logic centre_inside;
  logic [10:0] last_column;
  logic [11:0] last_row;
  logic [10:0] src_last_column;
  logic [10:0] src_last_row;
  logic [16:0] x_limit;
  logic [17:0] y_limit;
  logic [23:0] dx_first_square;
  logic [23:0] dx_last_square;

  // squarer
  logic [1:0] square_index;
  logic [3:0] square_count;
  logic [23:0] square_total;
  logic [23:0] square_multiplicand;
  logic [11:0] square_multiplier;
  logic [11:0] square_operand;
  logic [23:0] multiplicand_in;
  logic [11:0] multiplier_in;
  logic [23:0] square_next;

  // probe rows
  logic [11:0] probe_row;
  logic signed [11:0] probe_dy;
  logic [23:0] probe_dy_square;
  logic [23:0] r2_left;
  logic [23:0] r2_right;
  logic [23:0] r2_centre;
  logic [15:0] rho_left;
  logic [15:0] rho_right;
  logic [15:0] rho_centre;
  logic [15:0] rho_low;
  logic [15:0] rho_high;
  logic [8:0] probe_mask;
  logic [8:0] probe_pick;
  logic [8:0] probe_remaining;
  logic [1:0][23:0] row_r2;
  logic [1:0][11:0] row_dy;

  // pixel rows
  logic [11:0] pixel_row;
  logic [10:0] column;
  logic signed [11:0] pixel_dx;
  logic [23:0] pixel_r2;
  logic pixel_set;

  // row bounds
  logic [1:0] set_ready;
  logic [1:0] set_hold;
  logic [1:0] gate_open;
  logic [1:0][15:0] set_low;
  logic [1:0][15:0] set_high;
  logic [1:0][SEQ_W-1:0] set_keep_seq;
  logic [1:0][SEQ_W-1:0] set_last_seq;
  logic [1:0] set_finish;

  // credits and queue
  logic [4:0] credit;
  logic issue_probe;
  logic issue_pixel;
  logic transfer;
  logic last_transfer;

  assign pixel_set = pixel_row[0];
  assign transfer = pixel_valid && pixel_ready;
  assign last_transfer = transfer && pixel.frame_last;
  assign issue_probe = (state == PROBE);
  assign issue_pixel = (state == PIXEL) && (credit != '0);
  assign frame_take = (state == IDLE) && frame_valid;

  // pick the next probe in order
  assign probe_pick = probe_mask & (~probe_mask + 9'd1);
  assign probe_remaining = probe_mask & ~probe_pick;

  // choose the next row action
  state_t after_probe;
  state_t after_pixel;
  logic [11:0] probe_row_next;
  logic [11:0] pixel_row_next;

  assign probe_row_next = probe_row + 12'd1;
  assign pixel_row_next = pixel_row + 12'd1;

  always_comb begin
    if (probe_row_next <= last_row && probe_row_next <= pixel_row_next) begin
      after_probe = PREPARE_R2;
    end else begin
      after_probe = PIXEL_WAIT;
    end
    if (probe_row <= last_row && probe_row <= pixel_row_next + 12'd1) begin
      after_pixel = PREPARE_R2;
    end else if (pixel_row_next <= last_row) begin
      after_pixel = PIXEL_WAIT;
    end else begin
      after_pixel = DRAIN;
    end
  end

  // sequence frames and rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_slot_q <= 1'b0;
      base <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_valid) begin
            state <= LOAD;
            frame_slot_q <= frame_slot;
            base <= frame_base;
          end
        end
        LOAD: state <= cfg.enable ? SQUARE : IDLE;
        SQUARE: begin
          if (square_count == 4'd11 && square_index == 2'd2) state <= PREPARE_R2;
        end
        PREPARE_R2: state <= PREPARE_RHO;
        PREPARE_RHO: state <= PREPARE_RANGE;
        PREPARE_RANGE: state <= PREPARE_MASK;
        PREPARE_MASK: state <= PROBE;
        PROBE: begin
          if (probe_remaining == '0) state <= after_probe;
        end
        PIXEL_WAIT: begin
          if (gate_open[pixel_set]) state <= PIXEL;
        end
        PIXEL: begin
          if (issue_pixel && column == last_column) state <= after_pixel;
        end
        DRAIN: begin
          if (last_transfer) state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // take frame constants
  // The offsets keep 12 bits because the programming rules bound every offset
  // to that range, and the squared radius then fits 24 bits.
  logic [12:0] window_right;

  assign window_right = {2'd0, cfg.wx} + {2'd0, cfg.out_w} - 13'd1;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      dx_first <= 12'({1'b0, cfg.wx} - {1'b0, cfg.cx});
      dx_last <= 12'(window_right - {2'd0, cfg.cx});
      dy_first <= 12'({1'b0, cfg.wy} - {1'b0, cfg.cy});
      centre_inside <= (cfg.cx >= cfg.wx) && ({2'd0, cfg.cx} <= window_right);
      last_column <= cfg.out_w - 11'd1;
      last_row <= cfg.out_h - 12'd1;
      src_last_column <= cfg.src_w - 11'd1;
      src_last_row <= 11'(cfg.src_h - 12'd1);
      x_limit <= {cfg.src_w - 11'd1, 6'd0};
      y_limit <= {cfg.src_h - 12'd1, 6'd0};
    end
  end

  // square the three offsets by shift and add
  always_comb begin
    case (square_index)
      2'd0: square_operand = magnitude(dx_first);
      2'd1: square_operand = magnitude(dx_last);
      default: square_operand = magnitude(dy_first);
    endcase
    multiplicand_in = (square_count == '0) ? {12'd0, square_operand} : square_multiplicand;
    multiplier_in = (square_count == '0) ? square_operand : square_multiplier;
    square_next = ((square_count == '0) ? 24'd0 : square_total)
                + (multiplier_in[0] ? multiplicand_in : 24'd0);
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      square_index <= '0;
      square_count <= '0;
    end else if (state == SQUARE) begin
      square_total <= square_next;
      square_multiplicand <= multiplicand_in << 1;
      square_multiplier <= multiplier_in >> 1;
      if (square_count == 4'd11) begin
        square_count <= '0;
        square_index <= square_index + 2'd1;
      end else begin
        square_count <= square_count + 4'd1;
      end
    end
  end

  // step the probe row
  always_ff @(posedge clk) begin
    if (state == SQUARE && square_count == 4'd11) begin
      case (square_index)
        2'd0: dx_first_square <= square_next;
        2'd1: dx_last_square <= square_next;
        default: probe_dy_square <= square_next;
      endcase
    end else if (issue_probe && probe_remaining == '0) begin
      probe_dy_square <= probe_dy_square + 24'({{12{probe_dy[11]}}, probe_dy, 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      probe_row <= '0;
      probe_dy <= 12'({1'b0, cfg.wy} - {1'b0, cfg.cy});
    end else if (issue_probe && probe_remaining == '0) begin
      probe_row <= probe_row_next;
      probe_dy <= probe_dy + 12'sd1;
    end
  end

  // prepare the probes of one row
  logic [5:0] stationary_inside;

  for (genvar c = 0; c < 3; c++) begin : stationary
    assign stationary_inside[2*c] = cfg.stat0[c][16]
                                  && cfg.stat0[c][15:0] >= rho_low
                                  && cfg.stat0[c][15:0] <= rho_high;
    assign stationary_inside[2*c+1] = cfg.stat1[c][16]
                                    && cfg.stat1[c][15:0] >= rho_low
                                    && cfg.stat1[c][15:0] <= rho_high;
  end

  always_ff @(posedge clk) begin
    case (state)
      PREPARE_R2: begin
        r2_left <= dx_first_square + probe_dy_square;
        r2_right <= dx_last_square + probe_dy_square;
        r2_centre <= probe_dy_square;
      end
      PREPARE_RHO: begin
        rho_left <= rho_of(r2_left, cfg.rsq_shift);
        rho_right <= rho_of(r2_right, cfg.rsq_shift);
        rho_centre <= rho_of(r2_centre, cfg.rsq_shift);
        row_r2[probe_row[0]] <= r2_left;
        row_dy[probe_row[0]] <= probe_dy;
      end
      PREPARE_RANGE: begin
        if (centre_inside) begin
          rho_low <= rho_centre;
        end else begin
          rho_low <= (rho_left < rho_right) ? rho_left : rho_right;
        end
        rho_high <= (rho_left > rho_right) ? rho_left : rho_right;
      end
      PREPARE_MASK: probe_mask <= {stationary_inside, centre_inside, 2'b11};
      PROBE: probe_mask <= probe_remaining;
      default: ;
    endcase
  end

  // walk the pixels of a row
  always_ff @(posedge clk) begin
    if (state == PIXEL_WAIT) begin
      column <= '0;
      pixel_dx <= dx_first;
      pixel_r2 <= row_r2[pixel_set];
    end else if (issue_pixel) begin
      column <= column + 11'd1;
      pixel_dx <= pixel_dx + 12'sd1;
      pixel_r2 <= pixel_r2 + 24'({{12{pixel_dx[11]}}, pixel_dx, 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      pixel_row <= '0;
    end else if (issue_pixel && column == last_column) begin
      pixel_row <= pixel_row_next;
    end
  end

  // register the issued slot
  logic issue;
  logic gclk0;
  logic valid0;
  tag_t tag0;
  logic signed [11:0] dx0;
  logic signed [11:0] dy0;
  logic [23:0] radius0;
  tag_t issue_tag;
  logic signed [11:0] issue_dx;
  logic [23:0] issue_radius;

  assign issue = issue_probe || issue_pixel;

  always_comb begin
    issue_tag = '0;
    issue_tag.slot = frame_slot_q;
    issue_dx = '0;
    issue_radius = '0;
    if (issue_probe) begin
      issue_tag.probe = 1'b1;
      issue_tag.set = probe_row[0];
      issue_tag.first = probe_pick[0];
      issue_tag.last = (probe_remaining == '0);
      issue_tag.colors = 3'b111;
      case (1'b1)
        probe_pick[0]: begin
          issue_dx = dx_first;
          issue_radius = {8'd0, rho_left};
        end
        probe_pick[1]: begin
          issue_dx = dx_last;
          issue_radius = {8'd0, rho_right};
        end
        probe_pick[2]: issue_radius = {8'd0, rho_centre};
        default: ;
      endcase
      for (int c = 0; c < 3; c++) begin
        if (probe_pick[3+2*c]) begin
          issue_tag.colors = 3'(1 << c);
          issue_radius = {8'd0, cfg.stat0[c][15:0]};
        end
        if (probe_pick[4+2*c]) begin
          issue_tag.colors = 3'(1 << c);
          issue_radius = {8'd0, cfg.stat1[c][15:0]};
        end
      end
    end else begin
      issue_tag.set = pixel_set;
      issue_tag.first = (column == '0);
      issue_tag.last = (column == last_column);
      issue_tag.frame_first = (column == '0) && (pixel_row == '0);
      issue_tag.frame_last = (column == last_column) && (pixel_row == last_row);
      issue_dx = pixel_dx;
      issue_radius = pixel_r2;
    end
  end

  ldc_clock_gate u_gate_issue (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  always_ff @(posedge gclk0) begin
    tag0 <= issue_tag;
    dx0 <= issue_dx;
    dy0 <= issue_probe ? probe_dy : row_dy[pixel_set];
    radius0 <= issue_radius;
  end

  // round and shift the squared radius
  logic valid1;
  logic gclk1;
  tag_t tag1;
  logic signed [11:0] dx1;
  logic signed [11:0] dy1;
  logic [15:0] rho1;

  ldc_clock_gate u_gate_rho (
    .clk     (clk),
    .enable  (valid0),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk1) begin
    tag1 <= tag0;
    dx1 <= dx0;
    dy1 <= dy0;
    rho1 <= tag0.probe ? radius0[15:0] : rho_of(radius0, cfg.rsq_shift);
  end

  // square rho to a carry-save pair
  logic valid2;
  logic gclk2;
  tag_t tag2;
  logic signed [11:0] dx2;
  logic signed [11:0] dy2;
  logic [15:0] rho_at2;
  logic [31:0] square_sum_next;
  logic [31:0] square_carry_next;
  logic [31:0] square_sum;
  logic [31:0] square_carry;

  ldc_mult #(
    .WA       (16),
    .A_SIGNED (1'b0),
    .WB       (16),
    .B_SIGNED (1'b0),
    .W        (32)
  ) u_mult_square (
    .a     (rho1),
    .b     (rho1),
    .sum   (square_sum_next),
    .carry (square_carry_next)
  );

  ldc_clock_gate u_gate_square (
    .clk     (clk),
    .enable  (valid1),
    .scan_en (scan_en),
    .gclk    (gclk2)
  );

  always_ff @(posedge gclk2) begin
    tag2 <= tag1;
    dx2 <= dx1;
    dy2 <= dy1;
    rho_at2 <= rho1;
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
  end

  // add the square
  logic valid3;
  logic gclk3;
  tag_t tag3;
  logic signed [11:0] dx3;
  logic signed [11:0] dy3;
  logic [15:0] rho_at3;
  logic [15:0] rho2_at3;
  ldc_clock_gate u_gate_rho2 (
    .clk     (clk),
    .enable  (valid2),
    .scan_en (scan_en),
    .gclk    (gclk3)
  );

  always_ff @(posedge gclk3) begin
    tag3 <= tag2;
    dx3 <= dx2;
    dy3 <= dy2;
    rho_at3 <= rho_at2;
    rho2_at3 <= upper_sum(square_sum, square_carry);
  end

  // multiply rho2 by rho to a carry-save pair
  logic valid4;
  logic gclk4;
  tag_t tag4;
  logic signed [11:0] dx4;
  logic signed [11:0] dy4;
  logic [15:0] rho_at4;
  logic [15:0] rho2_at4;
  logic [31:0] cube_sum_next;
  logic [31:0] cube_carry_next;
  logic [31:0] cube_sum;
  logic [31:0] cube_carry;

  ldc_mult #(
    .WA       (16),
    .A_SIGNED (1'b0),
    .WB       (16),
    .B_SIGNED (1'b0),
    .W        (32)
  ) u_mult_cube (
    .a     (rho2_at3),
    .b     (rho_at3),
    .sum   (cube_sum_next),
    .carry (cube_carry_next)
  );

  ldc_clock_gate u_gate_cube (
    .clk     (clk),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (gclk4)
  );

  always_ff @(posedge gclk4) begin
    tag4 <= tag3;
    dx4 <= dx3;
    dy4 <= dy3;
    rho_at4 <= rho_at3;
    rho2_at4 <= rho2_at3;
    cube_sum <= cube_sum_next;
    cube_carry <= cube_carry_next;
  end

  // add the cube and drive the evaluators
  logic gclk5;
  tag_t tag5;
  ldc_clock_gate u_gate_eval (
    .clk     (clk),
    .enable  (valid4),
    .scan_en (scan_en),
    .gclk    (gclk5)
  );

  always_ff @(posedge gclk5) begin
    tag5 <= tag4;
    eval_dx <= dx4;
    eval_dy <= dy4;
    eval_rho <= rho_at4;
    eval_rho2 <= rho2_at4;
    eval_rho3 <= upper_sum(cube_sum, cube_carry);
  end

  assign eval_slot = tag5.slot;

  // delay tags to meet the evaluator results
  logic [POLY_LATENCY-1:0] valid_delay;
  tag_t [POLY_LATENCY-1:0] tag_delay;
  logic valid9;
  tag_t tag9;

  always_ff @(posedge clk) begin
    tag_delay <= {tag_delay[POLY_LATENCY-2:0], tag5};
  end

  assign valid9 = valid_delay[POLY_LATENCY-1];
  assign tag9 = tag_delay[POLY_LATENCY-1];

  // track stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      eval_valid <= 1'b0;
      valid_delay <= '0;
    end else begin
      valid0 <= issue;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      eval_valid <= valid4;
      valid_delay <= {valid_delay[POLY_LATENCY-2:0], eval_valid};
    end
  end

  // clamp pixel rows and reduce probe rows
  logic [2:0][15:0] floor_row;
  logic [2:0][15:0] low_candidate;
  logic [2:0][15:0] high_candidate;
  logic [15:0] low_01;
  logic [15:0] high_01;
  logic [15:0] probe_low_next;
  logic [15:0] probe_high_next;
  logic [2:0][21:0] ys_clamped_next;
  logic [2:0] clamp_far;

  for (genvar c = 0; c < 3; c++) begin : bound
    logic signed [22:0] ys_wide;
    logic signed [22:0] low_limit;
    logic signed [22:0] high_limit;
    logic below;
    logic above;

    assign floor_row[c] = eval_ys[c][21:6];
    assign low_candidate[c] = tag9.colors[c] ? floor_row[c] : 16'h7FFF;
    assign high_candidate[c] = tag9.colors[c] ? floor_row[c] : 16'h8000;

    assign ys_wide = 23'($signed(eval_ys[c]));
    assign low_limit = 23'($signed({set_low[tag9.set], 6'd0}));
    assign high_limit = 23'($signed({set_high[tag9.set], 6'h3F}));
    assign below = ys_wide < low_limit;
    assign above = ys_wide > high_limit;
    assign ys_clamped_next[c] = below ? low_limit[21:0] : (above ? high_limit[21:0] : eval_ys[c]);
    assign clamp_far[c] = (ys_wide < low_limit - 23'sd16) || (ys_wide > high_limit + 23'sd16);
  end

  assign low_01 = ($signed(low_candidate[0]) < $signed(low_candidate[1]))
                ? low_candidate[0] : low_candidate[1];
  assign high_01 = ($signed(high_candidate[0]) > $signed(high_candidate[1]))
                 ? high_candidate[0] : high_candidate[1];
  assign probe_low_next = ($signed(low_01) < $signed(low_candidate[2])) ? low_01 : low_candidate[2];
  assign probe_high_next = ($signed(high_01) > $signed(high_candidate[2]))
                         ? high_01 : high_candidate[2];

  logic valid10;
  logic gclk10;
  // The slot and probe colors are carried but no longer read here.
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t tag10;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][21:0] xs10;
  logic [2:0][21:0] ys10;
  logic [SEQ_W-1:0] row_keep10;
  logic [15:0] probe_low;
  logic [15:0] probe_high;

  ldc_clock_gate u_gate_bound (
    .clk     (clk),
    .enable  (valid9),
    .scan_en (scan_en),
    .gclk    (gclk10)
  );

  always_ff @(posedge gclk10) begin
    tag10 <= tag9;
    xs10 <= eval_xs;
    ys10 <= ys_clamped_next;
    row_keep10 <= set_keep_seq[tag9.set];
    probe_low <= probe_low_next;
    probe_high <= probe_high_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid10 <= 1'b0;
      clamp_error <= 1'b0;
    end else begin
      valid10 <= valid9;
      clamp_error <= valid9 && !tag9.probe && (clamp_far != '0);
    end
  end

  // merge probes into the row bounds
  logic probe_update;
  logic gclk_set;

  assign probe_update = valid10 && tag10.probe;

  ldc_clock_gate u_gate_set (
    .clk     (clk),
    .enable  (probe_update),
    .scan_en (scan_en),
    .gclk    (gclk_set)
  );

  always_ff @(posedge gclk_set) begin
    for (int s = 0; s < 2; s++) begin
      if (tag10.set == 1'(s)) begin
        if (tag10.first || $signed(probe_low) < $signed(set_low[s])) set_low[s] <= probe_low;
        if (tag10.first || $signed(probe_high) > $signed(set_high[s])) set_high[s] <= probe_high;
      end
    end
  end

  // Release a row's set once its last pixel has reached the request stage, where the pixel's own
  // keep takes over. Otherwise, with no further row to probe, the set of the row before the
  // frame's last row would hold the writer below the last row's rows. The frame's last row keeps
  // its set until its last transfer.
  logic [1:0] row_done;

  for (genvar s = 0; s < 2; s++) begin : release_set
    assign row_done[s] = valid10 && !tag10.probe && tag10.last && !tag10.frame_last
                      && (tag10.set == 1'(s));
  end

  // finish the bounds of a probed row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_finish <= '0;
      set_ready <= '0;
      set_hold <= '0;
      gate_open <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        set_finish[s] <= probe_update && tag10.last && (tag10.set == 1'(s));
        if (state == LOAD || last_transfer) begin
          set_ready[s] <= 1'b0;
          set_hold[s] <= 1'b0;
        end else if (set_finish[s]) begin
          set_ready[s] <= 1'b1;
          set_hold[s] <= 1'b1;
        end else begin
          if (state == PREPARE_R2 && probe_row[0] == 1'(s)) set_ready[s] <= 1'b0;
          if (row_done[s]) set_hold[s] <= 1'b0;
        end
        gate_open[s] <= set_ready[s] && before_or_equal(set_last_seq[s], resolved_seq);
      end
    end
  end

  // Cap the last row at the first row plus 15, since the writer can never hold more rows than
  // that for one output row. Only a map that breaks the span rule reaches the cap.
  logic [1:0][10:0] set_first_row;
  logic [1:0][10:0] set_end_row;
  logic [1:0][11:0] set_cap_row;

  for (genvar s = 0; s < 2; s++) begin : row_range
    assign set_first_row[s] = clip_row(17'($signed(set_low[s])), src_last_row);
    assign set_end_row[s] = clip_row(17'($signed(set_high[s])) + 17'sd1, src_last_row);
    assign set_cap_row[s] = 12'(set_first_row[s]) + 12'd15;
  end

  // Keep no row below the held row's first for the next row. Only bounds that fall between rows,
  // which break the rules, are raised here, and without it their kept rows could stop the writer
  // short of the held row's last row.
  logic [1:0][SEQ_W-1:0] own_keep;
  logic [1:0] raise_keep;

  for (genvar s = 0; s < 2; s++) begin : next_keep
    assign own_keep[s] = base + SEQ_W'(set_first_row[s]);
    assign raise_keep[s] = set_hold[1-s] && (own_keep[s] != set_keep_seq[1-s])
                        && before_or_equal(own_keep[s], set_keep_seq[1-s]);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (set_finish[s]) begin
        set_keep_seq[s] <= raise_keep[s] ? set_keep_seq[1-s] : own_keep[s];
        set_last_seq[s] <= base + ((12'(set_end_row[s]) < set_cap_row[s])
                                   ? SEQ_W'(set_end_row[s]) : SEQ_W'(set_cap_row[s]));
      end
    end
  end

  // test the window and form the request
  px_t request;

  always_comb begin
    request = '0;
    request.frame_first = tag10.frame_first;
    request.frame_last = tag10.frame_last;
    request.row_first = tag10.first;
    request.row_last = tag10.last;
    request.row_keep_seq = row_keep10;
    for (int c = 0; c < 3; c++) begin
      logic black;
      logic [10:0] x0;
      logic [10:0] y0;
      black = xs10[c][21] || ys10[c][21]
           || (xs10[c][20:0] > 21'(x_limit)) || (ys10[c][20:0] > 21'(y_limit));
      x0 = xs10[c][16:6];
      y0 = ys10[c][16:6];
      request.black[c] = black;
      if (!black) begin
        request.x0[c] = x0[9:0];
        request.fx[c] = xs10[c][5:0];
        request.y0_seq[c] = base + SEQ_W'(y0);
        request.fy[c] = ys10[c][5:0];
        request.fetch_right[c] = x0 < src_last_column;
        request.fetch_bottom[c] = y0 < src_last_row;
      end
    end
  end

  // queue requests in front of the scheduler
  logic push;
  logic load_head;
  logic from_queue;
  logic bypass;
  logic queue_write;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] queue_count;
  px_t stored [QUEUE_DEPTH];
  logic head_enable;
  logic gclk_head;

  assign push = valid10 && !tag10.probe;
  assign load_head = !pixel_valid || pixel_ready;
  assign from_queue = load_head && (queue_count != '0);
  assign bypass = load_head && (queue_count == '0) && push;
  assign queue_write = push && !bypass;
  assign head_enable = from_queue || bypass;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic gclk_entry;
    px_t data;

    ldc_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (queue_write && write_pointer == 4'(i)),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      data <= request;
    end

    assign stored[i] = data;
  end

  ldc_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_enable),
    .scan_en (scan_en),
    .gclk    (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    pixel <= from_queue ? stored[read_pointer] : request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      credit <= 5'(CREDITS);
    end else begin
      pixel_valid <= head_enable || (pixel_valid && !pixel_ready);
      if (queue_write) write_pointer <= next_pointer(write_pointer);
      if (from_queue) read_pointer <= next_pointer(read_pointer);
      queue_count <= queue_count + 5'(queue_write) - 5'(from_queue);
      credit <= credit - 5'(issue_pixel) + 5'(transfer);
    end
  end

  // report the frame and the rows to keep
  // The keep value lags its sources by two cycles. That is safe because keep
  // values only rise within a frame, and a frame start loads the base at once.
  logic [SEQ_W:0] keep_sets;
  logic [SEQ_W:0] keep_pixels;
  logic [SEQ_W:0] keep_sets_q;
  logic [SEQ_W:0] keep_pixels_q;
  logic [SEQ_W:0] keep_rows;
  logic keep_base;

  assign keep_sets = min_seq(set_hold[0], set_keep_seq[0], set_hold[1], set_keep_seq[1]);
  assign keep_pixels = min_seq(valid10 && !tag10.probe, row_keep10, pixel_valid,
                               pixel.row_keep_seq);
  assign keep_base = (state != IDLE) && (set_hold == '0);
  assign keep_rows = min_seq(keep_sets_q[SEQ_W], keep_sets_q[SEQ_W-1:0], keep_pixels_q[SEQ_W],
                             keep_pixels_q[SEQ_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_sets_q <= '0;
      keep_pixels_q <= '0;
      keep_valid <= 1'b0;
      keep_seq <= '0;
      frame_done <= 1'b0;
    end else begin
      keep_sets_q <= keep_sets;
      keep_pixels_q <= keep_pixels;
      frame_done <= last_transfer || (state == LOAD && !cfg.enable);
      if (frame_take) begin
        keep_valid <= 1'b1;
        keep_seq <= frame_base;
      end else begin
        keep_valid <= (state != IDLE) && !last_transfer;
        keep_seq <= min_seq(keep_base, base, keep_rows[SEQ_W], keep_rows[SEQ_W-1:0])
                    [SEQ_W-1:0];
      end
    end
  end

endmodule
