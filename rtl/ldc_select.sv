// Paragonite-LDC selection network

module ldc_select
  import ldc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // fills
  input  logic [BANKS-1:0][DATA_W-1:0] read_data,
  input  logic [5:0]                   fill_valid,
  input  logic [5:0][2:0]              fill_bank,
  input  logic [5:0][ENTRY_W-1:0]      fill_index,

  // head pixel
  input  logic                         retire,
  input  head_t                        head,

  // samples
  output logic                         sample_valid,
  output logic [2:0]                   sample_flags,
  output logic [2:0]                   sample_black,
  output logic [2:0][5:0]              sample_fx,
  output logic [2:0][5:0]              sample_fy,
  output logic [2:0][9:0]              sample_p00,
  output logic [2:0][9:0]              sample_p01,
  output logic [2:0][9:0]              sample_p10,
  output logic [2:0][9:0]              sample_p11
);

  localparam int COLOR_ROWS = 6;
  localparam int CHANNEL_BANKS = BANKS / 2;
  localparam int ENTRY_BITS = 10 * WORD_PIXELS;

  typedef logic [ENTRY_W-1:0] index_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  function automatic index_t next_entry(input index_t index);
    next_entry = (index == index_t'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // one color of a word, pixel i at bits 10i+9:10i
  function automatic entry_t color_channel(input logic [DATA_W-1:0] word, input int color);
    for (int pixel = 0; pixel < WORD_PIXELS; pixel++) begin
      color_channel[10*pixel +: 10] = word[30*pixel + 20 - 10*color +: 10];
    end
  endfunction

  // first level: 4:1 per color-row within each channel, then pick the channel
  entry_t [COLOR_ROWS-1:0] fill_word;

  always_comb begin
    for (int row = 0; row < COLOR_ROWS; row++) begin
      entry_t west;
      entry_t east;
      west = color_channel(read_data[fill_bank[row][1:0]], row / 2);
      east = color_channel(read_data[CHANNEL_BANKS + int'(fill_bank[row][1:0])], row / 2);
      fill_word[row] = fill_bank[row][2] ? east : west;
    end
  end

  // sample entries, each behind its own clock gate
  entry_t entry [COLOR_ROWS][ENTRIES];

  for (genvar row = 0; row < COLOR_ROWS; row++) begin : g_row
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      logic entry_clk;
      entry_t samples;

      ldc_clock_gate u_gate (
        .clk     (clk),
        .enable  (fill_valid[row] && (fill_index[row] == index_t'(index))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        samples <= fill_word[row];
      end

      assign entry[row][index] = samples;
    end
  end

  // 2 x 2 neighbourhood of the head pixel
  logic [2:0][9:0] p00;
  logic [2:0][9:0] p01;
  logic [2:0][9:0] p10;
  logic [2:0][9:0] p11;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      logic [ENTRY_BITS+9:0] top;
      logic [ENTRY_BITS+9:0] bottom;
      logic [ENTRY_BITS-1:0] top_right;
      logic [ENTRY_BITS-1:0] bottom_right;
      logic [9:0] top_next;
      logic [9:0] bottom_next;
      logic [2:0] low;

      // append pixel 0 of the following entry for a straddle
      top_next = head.straddle[color] ? entry[2*color][next_entry(head.top_index[color])][9:0] : '0;
      bottom_next = head.straddle[color] ? entry[2*color+1][next_entry(head.bottom_index[color])][9:0] : '0;
      top = {top_next, entry[2*color][head.top_index[color]]};
      bottom = {bottom_next, entry[2*color+1][head.bottom_index[color]]};
      top_right = top[ENTRY_BITS+9:10];
      bottom_right = bottom[ENTRY_BITS+9:10];
      low = head.x0_low[color];

      p00[color] = top[10*low +: 10];
      p01[color] = top_right[10*low +: 10];
      p10[color] = bottom[10*low +: 10];
      p11[color] = bottom_right[10*low +: 10];

      // zero the samples that are not fetched
      if (head.black[color]) begin
        p00[color] = '0;
      end
      if (head.black[color] || !head.fetch_right[color]) begin
        p01[color] = '0;
      end
      if (head.black[color] || !head.fetch_bottom[color]) begin
        p10[color] = '0;
      end
      if (head.black[color] || !head.fetch_right[color] || !head.fetch_bottom[color]) begin
        p11[color] = '0;
      end
    end
  end

  // sample registers
  logic sample_clk;

  ldc_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (retire),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_flags <= {head.frame_first, head.frame_last, head.row_last};
    sample_black <= head.black;
    sample_fx <= head.fx;
    sample_fy <= head.fy;
    sample_p00 <= p00;
    sample_p01 <= p01;
    sample_p10 <= p10;
    sample_p11 <= p11;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= retire;
    end
  end

endmodule
