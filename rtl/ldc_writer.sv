// Source writer

module ldc_writer
  import ldc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Waive unused bits because bits 31:30 of a source word are ignored and only the source size
  // of a configuration is needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 s_axis_tdata,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic                        s_axis_tuser,
  input  logic                        s_axis_tlast,

  input  cfg_t                        cfg0,
  input  cfg_t                        cfg1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        commit_open,
  output logic                        capture,
  output logic                        capture_commit,
  output logic                        capture_slot,

  output logic                        frame_valid,
  output logic [SEQ_W-1:0]            frame_base,
  output logic                        frame_slot,
  input  logic                        frame_take,
  input  logic                        frame_done,

  input  logic                        coord_keep_valid,
  input  logic [SEQ_W-1:0]            coord_keep_seq,
  input  logic                        sched_keep_valid,
  input  logic [SEQ_W-1:0]            sched_keep_seq,
  output logic [SEQ_W-1:0]            resolved_seq,
  output logic [SLOTS-1:0][SEQ_W-1:0] slot_seq,
  output logic [SLOTS-1:0]            slot_done,

  output logic                        write_request,
  output logic [2:0]                  write_bank,
  output logic [7:0]                  write_address,
  output logic                        write_full,
  input  logic                        write_grant,
  output logic [DATA_W-1:0]           write_data,

  output logic [ERR_W-1:0]            error
);

  localparam int PIXEL_W = DATA_W / WORD_PIXELS;

  // buffer the source stream
  logic ready_q;
  logic accept;
  logic consume;
  logic head_valid;
  logic [PIXEL_W-1:0] head_pixel;
  logic head_user;
  logic head_last;
  logic head_commit;
  logic skid_valid;
  logic [PIXEL_W-1:0] skid_pixel;
  logic skid_user;
  logic skid_last;
  logic skid_commit;

  // Gate the ready with the synchronized reset, so no transfer completes once it has fallen.
  assign s_axis_tready = ready_q & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else if (head_valid && !consume) begin
      skid_valid <= skid_valid | accept;
      ready_q <= ~(skid_valid | accept);
    end else begin
      head_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !consume) begin
      if (accept) begin
        skid_pixel <= s_axis_tdata[PIXEL_W-1:0];
        skid_user <= s_axis_tuser;
        skid_last <= s_axis_tlast;
      end
    end else if (skid_valid) begin
      head_pixel <= skid_pixel;
      head_user <= skid_user;
      head_last <= skid_last;
    end else if (accept) begin
      head_pixel <= s_axis_tdata[PIXEL_W-1:0];
      head_user <= s_axis_tuser;
      head_last <= s_axis_tlast;
    end
  end

  // Mark a frame start that was accepted while a commit was offered, and drop the mark once the offer
  // ends, so the frame takes only a commit that was pending when its first pixel was accepted.
  always_ff @(posedge clk) begin
    if (head_valid && !consume) begin
      head_commit <= head_commit & commit_open;
      skid_commit <= accept ? (s_axis_tuser & commit_open) : (skid_commit & commit_open);
    end else if (skid_valid) begin
      head_commit <= skid_commit & commit_open;
    end else if (accept) begin
      head_commit <= s_axis_tuser & commit_open;
    end
  end

  // frame and row state
  logic loading;
  logic head_started;
  logic fill;
  logic long_drop;
  logic [9:0] column;
  logic [9:0] last_column;
  logic [11:0] rows_left;
  logic [SEQ_W-1:0] row_seq;
  logic [SEQ_W-1:0] next_base;
  logic next_slot;
  logic current_slot;
  logic [1:0] in_flight;
  logic in_frame;

  assign in_frame = rows_left != 12'h0;

  // Assemble each word in place in entry tail. Entry head is the oldest complete word.
  logic tail;
  logic head;
  logic [1:0] complete;
  logic [1:0] last_of_row;
  logic [1:0][SEQ_W-1:0] entry_seq;
  logic [1:0][2:0] entry_bank;
  logic [1:0][7:0] entry_address;
  logic [1:0][DATA_W-1:0] entry_data;
  logic grant;

  assign write_request = complete[head];
  assign write_bank = entry_bank[head];
  assign write_address = entry_address[head];
  assign write_full = complete[0] & complete[1];
  assign grant = write_grant & complete[head];

  // row start guard
  logic [SEQ_W-1:0] stale_seq;
  logic [SEQ_W-1:0] coord_margin;
  logic [SEQ_W-1:0] sched_margin;
  logic [SEQ_W-1:0] frame_margin;
  logic guard_ok;

  assign stale_seq = row_seq - SEQ_W'(16);
  assign coord_margin = stale_seq - coord_keep_seq;
  assign sched_margin = stale_seq - sched_keep_seq;
  assign frame_margin = stale_seq - frame_base;
  assign guard_ok = (~coord_keep_valid | coord_margin[SEQ_W-1])
                  & (~sched_keep_valid | sched_margin[SEQ_W-1])
                  & (~frame_valid | frame_margin[SEQ_W-1]);

  // choose this cycle's action
  logic start_frame;
  logic resolve;
  logic begin_fill;
  logic write_pixel;
  logic fill_step;
  logic drop_long;
  logic drop_outside;
  logic new_frame;

  assign new_frame = head_user & ~head_started;

  always_comb begin
    start_frame = 1'b0;
    resolve = 1'b0;
    begin_fill = 1'b0;
    write_pixel = 1'b0;
    fill_step = 1'b0;
    drop_long = 1'b0;
    drop_outside = 1'b0;
    if (fill) begin
      fill_step = ~write_full;
    end else if (head_valid && !loading) begin
      if (new_frame) begin
        if (in_frame && column != 10'h0) begin
          begin_fill = 1'b1;
        end else if (in_frame) begin
          resolve = complete == 2'b00;
        end else begin
          start_frame = (in_flight != 2'd2) & ~frame_valid;
        end
      end else if (long_drop) begin
        drop_long = 1'b1;
      end else if (!in_frame) begin
        drop_outside = 1'b1;
      end else begin
        write_pixel = ~write_full & ((column != 10'h0) | guard_ok);
      end
    end
  end

  assign consume = write_pixel | drop_long | drop_outside;
  assign capture = start_frame;
  assign capture_commit = head_commit;
  assign capture_slot = next_slot;

  // detect word and row ends
  logic row_end;
  logic word_end;
  logic short_row;
  logic [9:0] word_last_column;

  assign word_last_column = {column[9:3], 3'b111};
  assign short_row = write_pixel & head_last & (column != last_column);

  always_comb begin
    row_end = 1'b0;
    word_end = 1'b0;
    if (write_pixel) begin
      row_end = column == last_column;
      word_end = (column[2:0] == 3'd7) | row_end;
    end else if (fill_step) begin
      row_end = word_last_column >= last_column;
      word_end = 1'b1;
    end
  end

  // lanes written this cycle
  logic [WORD_PIXELS-1:0] lane_write;

  always_comb begin
    for (int lane = 0; lane < WORD_PIXELS; lane++) begin
      lane_write[lane] = (write_pixel & (column[2:0] == 3'(lane)))
                       | (fill_step & (3'(lane) >= column[2:0]));
    end
  end

  // sequence frames and rows
  logic [10:0] frame_width;
  logic [11:0] frame_height;

  assign frame_width = current_slot ? cfg1.src_w : cfg0.src_w;
  assign frame_height = current_slot ? cfg1.src_h : cfg0.src_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      head_started <= 1'b0;
      fill <= 1'b0;
      long_drop <= 1'b0;
      column <= 10'h0;
      last_column <= 10'h0;
      rows_left <= 12'h0;
      row_seq <= '0;
      next_base <= '0;
      next_slot <= 1'b0;
      current_slot <= 1'b0;
      in_flight <= 2'd0;
      frame_valid <= 1'b0;
      frame_base <= '0;
      frame_slot <= 1'b0;
    end else begin
      // claim a slot and queue the descriptor
      if (start_frame) begin
        loading <= 1'b1;
        long_drop <= 1'b0;
        next_slot <= ~next_slot;
        current_slot <= next_slot;
        frame_valid <= 1'b1;
        frame_base <= next_base;
        frame_slot <= next_slot;
      end else if (frame_take) begin
        frame_valid <= 1'b0;
      end

      in_flight <= in_flight + 2'(start_frame) - 2'(frame_done);

      // The slot loads on the edge that ends the capture cycle, so read the sizes one cycle later.
      if (loading) begin
        loading <= 1'b0;
        head_started <= 1'b1;
        last_column <= 10'(frame_width - 11'd1);
        row_seq <= next_base;
        if (frame_width != 11'h0) begin
          rows_left <= frame_height;
          next_base <= next_base + SEQ_W'(frame_height);
        end
      end

      if (consume) begin
        head_started <= 1'b0;
      end

      // give up the rest of the frame
      if (resolve) begin
        rows_left <= 12'h0;
      end

      if (begin_fill || short_row) begin
        fill <= 1'b1;
      end

      if (drop_long && head_last) begin
        long_drop <= 1'b0;
      end

      // advance the column and the row
      if (row_end) begin
        column <= 10'h0;
        rows_left <= rows_left - 12'h1;
        row_seq <= row_seq + SEQ_W'(1);
        fill <= 1'b0;
        long_drop <= write_pixel & ~head_last;
      end else if (fill_step) begin
        column <= word_last_column + 10'h1;
      end else if (write_pixel) begin
        column <= column + 10'h1;
      end
    end
  end

  // assemble words in the tail entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar lane = 0; lane < WORD_PIXELS; lane++) begin : g_lane
      logic lane_clk;
      logic [PIXEL_W-1:0] lane_pixel;

      ldc_clock_gate u_gate (
        .clk     (clk),
        .enable  (lane_write[lane] & (tail == 1'(e))),
        .scan_en (scan_en),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_pixel <= fill_step ? '0 : head_pixel;
      end

      assign entry_data[e][PIXEL_W*lane +: PIXEL_W] = lane_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pixel || fill_step) begin
      entry_bank[tail] <= row_seq[2:0];
      entry_address[tail] <= {row_seq[3], column[9:3]};
    end
    if (word_end) begin
      entry_seq[tail] <= row_seq;
      last_of_row[tail] <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      head <= 1'b0;
      complete <= 2'b00;
    end else begin
      if (word_end) begin
        tail <= ~tail;
      end
      if (grant) begin
        head <= ~head;
      end
      for (int e = 0; e < 2; e++) begin
        if (word_end && tail == 1'(e)) begin
          complete[e] <= 1'b1;
        end else if (grant && head == 1'(e)) begin
          complete[e] <= 1'b0;
        end
      end
    end
  end

  // load the bank write data on a grant
  logic write_data_clk;

  ldc_clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (grant),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= entry_data[head];
  end

  // mark rows in the slot table
  logic row_start;

  assign row_start = write_pixel & (column == 10'h0);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic mark;
    logic [SEQ_W-1:0] seq;

    assign mark = row_start & (row_seq[3:0] == 4'(s));

    ldc_clock_gate u_gate (
      .clk     (clk),
      .enable  (mark | ~rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        seq <= '0;
      end else begin
        seq <= row_seq;
      end
    end

    assign slot_seq[s] = seq;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[s] <= 1'b0;
      end else if (mark) begin
        slot_done[s] <= 1'b0;
      end else if (grant && last_of_row[head] && entry_seq[head][3:0] == 4'(s)) begin
        slot_done[s] <= 1'b1;
      end
    end
  end

  // Resolve only with an empty buffer, so no later grant moves resolved_seq back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_seq <= '1;
    end else if (resolve) begin
      resolved_seq <= next_base - SEQ_W'(1);
    end else if (grant && last_of_row[head]) begin
      resolved_seq <= entry_seq[head];
    end
  end

  // report malformed input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= '0;
      error[ERR_SHORT_ROW] <= short_row;
      error[ERR_LONG_ROW] <= drop_long;
      error[ERR_OUTSIDE] <= drop_outside;
      error[ERR_MID_FRAME] <= resolve | begin_fill;
    end
  end

endmodule
