// Output stage

module ldc_out
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        retire,
  output logic        output_space,
  input  logic        sample_valid,
  input  logic [2:0]  sample_flags,
  input  logic [9:0]  red,
  input  logic [9:0]  green,
  input  logic [9:0]  blue,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        frame_count
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);

  // entry layout: frame_first, frame_last, row_last, red, green, blue
  localparam int ENTRY_BITS = 33;

  // align flags with the interpolator outputs
  logic [INTERP_LATENCY-1:0] valid_delay;
  logic [INTERP_LATENCY-1:0][2:0] flags_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[INTERP_LATENCY-2:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    flags_delay <= {flags_delay[INTERP_LATENCY-2:0], sample_flags};
  end

  logic push;
  logic [ENTRY_BITS-1:0] push_entry;

  assign push = valid_delay[INTERP_LATENCY-1];
  assign push_entry = {flags_delay[INTERP_LATENCY-1], red, green, blue};

  // Reserve queue space at retirement. The count drops one cycle after a transfer, which keeps
  // m_axis_tready away from the retire decision, and 8 reservations cover the 6 cycles from
  // retirement to the decrement at one pixel per cycle.
  logic [POINTER_W:0] reserved;
  logic transfer;
  logic transfer_q;

  assign transfer = m_axis_tvalid & m_axis_tready;
  assign output_space = reserved < (POINTER_W + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      reserved <= '0;
    end else begin
      transfer_q <= transfer;
      reserved <= reserved + (POINTER_W + 1)'(retire) - (POINTER_W + 1)'(transfer_q);
    end
  end

  // queue retired pixels
  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic queue_valid;
  logic pop;

  assign queue_valid = write_pointer != read_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    ldc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer[POINTER_W-1:0] == POINTER_W'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // drive the stream from a skid buffer
  logic out_valid;
  logic skid_valid;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_entry = queue[read_pointer[POINTER_W-1:0]];
  assign pop = queue_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_valid && !m_axis_tready) begin
      skid_valid <= skid_valid | pop;
    end else begin
      out_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !m_axis_tready) begin
      if (pop) begin
        skid_entry <= head_entry;
      end
    end else if (skid_valid) begin
      out_entry <= skid_entry;
    end else if (pop) begin
      out_entry <= head_entry;
    end
  end

  // Gate the valid with the synchronized reset, so no transfer completes once it has fallen.
  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = {2'b00, out_entry[29:0]};
  // Qualify the markers with the valid, because the entry register has no reset and the markers
  // must not be unknown after reset.
  assign m_axis_tuser = out_entry[32] & out_valid;
  assign m_axis_tlast = out_entry[30] & out_valid;

  // count frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 1'b0;
    end else begin
      frame_count <= transfer & out_entry[31];
    end
  end

endmodule
