// Register file

module ldc_regs
  import ldc_pkg::*;
(
  input  logic              pclk,
  input  logic              prst_n,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              commit_open,
  input  logic              capture,
  input  logic              capture_commit,
  input  logic              capture_slot,
  output cfg_t              cfg0,
  output cfg_t              cfg1,
  input  logic [ERR_W-1:0]  error_set,
  input  logic              frame_count
);

  // word indices
  localparam int STATUS_WORD = 1;
  localparam int COMMIT_WORD = 2;
  localparam int ERROR_WORD = 32;
  localparam int FRAME_COUNT_WORD = 33;
  localparam int STAGED_WORDS = 32;

  // implemented bits per staged word (0 where unmapped)
  localparam logic [STAGED_WORDS-1:0][31:0] STAGED_MASK = {
    32'h0000_0000, 32'h0000_0000, 32'h0001_FFFF, 32'h0001_FFFF,
    32'h0FFF_07FF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
    32'h0000_0000, 32'h0000_0000, 32'h0001_FFFF, 32'h0001_FFFF,
    32'h0FFF_07FF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
    32'h0000_0000, 32'h0000_0000, 32'h0001_FFFF, 32'h0001_FFFF,
    32'h0FFF_07FF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
    32'h0000_000F, 32'h07FF_07FF, 32'h07FF_07FF, 32'h0FFF_07FF,
    32'h0FFF_07FF, 32'h0000_0000, 32'h0000_0000, 32'h0000_0003
  };

  // pclk side state
  logic [STAGED_WORDS-1:0][31:0] staged;
  logic commit_request;
  logic commit_repeat;
  logic commit_queued;
  logic commit_ack_sync;
  logic commit_pending;
  logic status_request;
  logic status_ack_sync;
  logic [3:0] status_wait;
  logic clk_ready;
  logic [ERR_W-1:0] error_copy;
  logic [15:0] frame_count_copy;
  logic ready_q;
  logic slverr_q;
  logic [31:0] rdata_q;

  // clk side state
  logic commit_request_sync;
  logic commit_ack;
  logic commit_configured;
  logic commit_dismiss;
  logic commit_take;
  logic status_request_sync;
  logic status_ack;
  logic [ERR_W-1:0] error_q;
  logic [15:0] frame_count_q;
  logic [ERR_W-1:0] error_hold;
  logic [15:0] frame_count_hold;

  // decode the request
  logic request;
  logic [9:0] word;
  logic [31:0] byte_mask;
  logic aligned;
  logic word_staged;
  logic write_ok;
  logic write_refused;
  logic commit_write;
  logic [31:0] read_value;

  // Answer a setup phase, or an access phase whose setup phase fell inside the reset, so an access
  // that starts in the first cycle after presetn is released completes with one wait state.
  assign request = apb_psel & (~apb_penable | ~ready_q);
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign word_staged = aligned && (word < 10'(STAGED_WORDS)) && (STAGED_MASK[word[4:0]] != 32'h0);
  assign commit_pending = commit_request | commit_queued | commit_ack_sync;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{apb_pstrb[i]}};
    end
  end

  always_comb begin
    write_ok = 1'b0;
    if (word_staged) begin
      write_ok = ~commit_pending;
    end else if (aligned && word == 10'(COMMIT_WORD)) begin
      write_ok = 1'b1;
    end
  end

  assign write_refused = apb_pwrite & ~write_ok;
  assign commit_write = request & apb_pwrite & aligned & (word == 10'(COMMIT_WORD)) & apb_pstrb[0] & apb_pwdata[0];

  always_comb begin
    read_value = 32'h0;
    if (word_staged) begin
      read_value = staged[word[4:0]];
    end else if (!aligned) begin
      read_value = 32'h0;
    end else if (word == 10'(STATUS_WORD)) begin
      read_value = {30'h0, clk_ready, commit_pending};
    end else if (word == 10'(ERROR_WORD)) begin
      read_value = 32'(error_copy);
    end else if (word == 10'(FRAME_COUNT_WORD)) begin
      read_value = 32'(frame_count_copy);
    end
  end

  // register the APB response
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'h0;
    end else begin
      ready_q <= request;
      slverr_q <= request & write_refused;
      rdata_q <= (request & ~apb_pwrite) ? read_value : 32'h0;
    end
  end

  // Gate the response with the synchronized reset, so no transfer completes once it has fallen.
  assign apb_pready = ready_q & prst_n;
  assign apb_pslverr = slverr_q & prst_n;
  assign apb_prdata = rdata_q;

  // Clear the staging words two pclk cycles after the commit request, because a frame start that
  // meets the withdrawn request in the clk synchronizer still copies them. They take no writes
  // from the moment the reset falls.
  logic staging_reset_1;
  logic staging_reset_2;
  logic staging_rst_n;

  always_ff @(posedge pclk) begin
    staging_reset_1 <= prst_n;
    staging_reset_2 <= staging_reset_1;
  end

  assign staging_rst_n = prst_n | staging_reset_1 | staging_reset_2;

  // stage the written bytes
  for (genvar i = 0; i < STAGED_WORDS; i++) begin : g_staged
    if (STAGED_MASK[i] != 32'h0) begin : g_word
      logic write_enable;
      logic staged_clk;
      logic [31:0] value;

      assign write_enable = prst_n & request & apb_pwrite & write_ok & (word == 10'(i));

      ldc_clock_gate u_gate (
        .clk     (pclk),
        .enable  (write_enable | ~staging_rst_n),
        .scan_en (scan_en),
        .gclk    (staged_clk)
      );

      always_ff @(posedge staged_clk) begin
        if (!staging_rst_n) begin
          value <= 32'h0;
        end else begin
          value <= ((value & ~byte_mask) | (apb_pwdata & byte_mask)) & STAGED_MASK[i];
        end
      end

      assign staged[i] = value;
    end else begin : g_none
      assign staged[i] = 32'h0;
    end
  end

  // map staged words to a frame configuration
  cfg_t staged_cfg;

  always_comb begin
    staged_cfg.enable = staged[0][0];
    staged_cfg.clear_errors = staged[0][1];
    staged_cfg.out_w = staged[3][10:0];
    staged_cfg.out_h = staged[3][27:16];
    staged_cfg.src_w = staged[4][10:0];
    staged_cfg.src_h = staged[4][27:16];
    staged_cfg.wx = staged[5][10:0];
    staged_cfg.wy = staged[5][26:16];
    staged_cfg.cx = staged[6][10:0];
    staged_cfg.cy = staged[6][26:16];
    staged_cfg.rsq_shift = staged[7][3:0];
    for (int c = 0; c < 3; c++) begin
      staged_cfg.k1[c] = staged[8 + 8*c][15:0];
      staged_cfg.k2[c] = staged[9 + 8*c][15:0];
      staged_cfg.k3[c] = staged[10 + 8*c][15:0];
      staged_cfg.ccx[c] = staged[11 + 8*c][10:0];
      staged_cfg.ccy[c] = staged[11 + 8*c][27:16];
      staged_cfg.stat0[c] = staged[12 + 8*c][16:0];
      staged_cfg.stat1[c] = staged[13 + 8*c][16:0];
    end
  end

  // Queue a commit written while one is pending and raise it as a repeat once the handshake has
  // ended, because clk may already have taken the request and then lost that configuration to rst_n.
  // A repeat carries the same staged values, since staging writes are refused while it waits.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      commit_request <= 1'b0;
      commit_repeat <= 1'b0;
      commit_queued <= 1'b0;
    end else if (commit_ack_sync) begin
      commit_request <= 1'b0;
      commit_queued <= commit_queued | commit_write;
    end else if (commit_request) begin
      commit_queued <= commit_queued | commit_write;
    end else if (commit_queued || commit_write) begin
      commit_request <= 1'b1;
      commit_repeat <= commit_queued;
      commit_queued <= 1'b0;
    end
  end

  // Keep the request synchronizer out of rst_n, so a request that pclk holds through a clk reset
  // is seen by the first frame start after it.
  ldc_sync u_commit_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_request),
    .q     (commit_request_sync)
  );

  ldc_sync u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  // Offer the request to frame starts as they are accepted. A repeat is answered at once while the
  // slots still hold a commit taken since the last rst_n, because it would load the same values.
  assign commit_open = commit_request_sync & ~commit_ack & (~commit_repeat | ~commit_configured);
  assign commit_dismiss = commit_request_sync & ~commit_ack & commit_repeat & commit_configured;

  // take a commit at a frame start
  assign commit_take = capture & capture_commit & commit_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (commit_take || commit_dismiss) begin
      commit_ack <= 1'b1;
    end else if (!commit_request_sync) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_configured <= 1'b0;
    end else if (commit_take) begin
      commit_configured <= 1'b1;
    end
  end

  // configuration slots
  logic cfg0_clk;
  logic cfg1_clk;

  ldc_clock_gate u_cfg0_gate (
    .clk     (clk),
    .enable  ((capture & ~capture_slot) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (cfg0_clk)
  );

  ldc_clock_gate u_cfg1_gate (
    .clk     (clk),
    .enable  ((capture & capture_slot) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (cfg1_clk)
  );

  // Load the staged words only behind the synchronized request, since writes are refused while it
  // is high and the words are stable then.
  always_ff @(posedge cfg0_clk) begin
    if (!rst_n) begin
      cfg0 <= '0;
    end else begin
      cfg0 <= commit_take ? staged_cfg : cfg1;
    end
  end

  always_ff @(posedge cfg1_clk) begin
    if (!rst_n) begin
      cfg1 <= '0;
    end else begin
      cfg1 <= commit_take ? staged_cfg : cfg0;
    end
  end

  // Let a set in the clearing cycle win, so an error that arrives with the commit is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (commit_take && staged_cfg.clear_errors) begin
      error_q <= error_set;
    end else begin
      error_q <= error_q | error_set;
    end
  end

  // count output frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count_q <= 16'h0;
    end else if (frame_count) begin
      frame_count_q <= frame_count_q + 16'h1;
    end
  end

  // Carry the status handshake through a clk reset, so a copy that pclk is about to take is never
  // reloaded. Keep the synchronizer out of rst_n for that.
  ldc_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_sync)
  );

  ldc_sync u_status_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // Answer only out of reset, and hold an answer through the reset until pclk withdraws the request.
  always_ff @(posedge clk) begin
    if (!status_request_sync) begin
      status_ack <= 1'b0;
    end else if (rst_n && !status_ack) begin
      status_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && status_request_sync && !status_ack) begin
      error_hold <= error_q;
      frame_count_hold <= frame_count_q;
    end
  end

  // refresh the readable copies
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_request <= 1'b0;
      error_copy <= '0;
      frame_count_copy <= 16'h0;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
      error_copy <= error_hold;
      frame_count_copy <= frame_count_hold;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end
  end

  // Clear CLK_READY when a request has waited 8 pclk cycles without an answer. A clk domain in
  // reset never answers, and a normal answer takes 3 to 4 pclk cycles at the nominal clocks.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_wait <= 4'h0;
      clk_ready <= 1'b0;
    end else begin
      if (status_request && status_ack_sync) begin
        status_wait <= 4'h0;
        clk_ready <= 1'b1;
      end else if (status_request) begin
        if (status_wait == 4'd8) begin
          clk_ready <= 1'b0;
        end else begin
          status_wait <= status_wait + 4'h1;
        end
      end else begin
        status_wait <= 4'h0;
      end
    end
  end

endmodule
