// Paragonite-LDC directed tests

`timescale 1ns / 1ps

module ldc_directed_tb;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_OUT_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_SRC_SIZE = 12'h010;
  localparam logic [11:0] ADDR_WIN_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_LENS_CENTER = 12'h018;
  localparam logic [11:0] ADDR_RSQ_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_COLOR_BASE = 12'h020;
  localparam logic [11:0] ADDR_ERROR = 12'h080;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h084;

  // ERROR bits
  localparam int ERROR_SLOT = 1;
  localparam int ERROR_SHORT_ROW = 2;
  localparam int ERROR_LONG_ROW = 3;
  localparam int ERROR_OUTSIDE = 4;
  localparam int ERROR_MID_FRAME = 5;
  localparam logic [31:0] ERROR_BITS = 32'h0000_003F;

  // limits
  localparam int MAX_FRAMES = 128;
  localparam int MAX_PIXELS = 1024;
  localparam int MAX_STARTS = 256;
  localparam int MAX_COMMITS = 128;
  localparam int FAILURE_LIMIT = 40;
  localparam int COMMIT_SETTLE = 12;
  localparam int CROSS_CYCLES = 4;
  localparam int STATUS_LAG = 40;
  localparam int QUIET_CYCLES = 300;
  localparam longint OUTPUT_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam real PCLK_PERIOD = 5.0;

  // Inputs change this long after a rising edge, because Verilator lets a task's assignment at the edge reach
  // the flip-flops of that same edge.
  localparam real DRIVE_SKEW = 0.1;

  // one frame configuration of the bench's maps
  typedef struct packed {
    int out_w;
    int out_h;
    int src_w;
    int src_h;
    int shift;
    bit enable;
    bit clear_errors;
  } setup_t;

  // run settings
  string test_name = "";
  real period_ns = 1.0;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real pclk_shift = 0.0;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;

  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tuser;
  logic m_axis_tlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [31:0] tbus_out;
  logic [15:0] scan_out;

  ldc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tbus_in       (32'h0),
    .tbus_out      (tbus_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // bench state
  int failures = 0;
  int checks = 0;
  longint cycle = 0;
  bit apb_busy = 1'b0;
  real apb_setup_end = 0.0;
  real apb_done = 0.0;

  // frame starts accepted at the source port
  int start_count = 0;
  real start_time [MAX_STARTS];
  longint start_cycle [MAX_STARTS];

  // commits written
  int commit_count = 0;
  real commit_request_time [MAX_COMMITS];
  real commit_done_time [MAX_COMMITS];
  setup_t commit_setup [MAX_COMMITS];

  // output frames seen at the port
  int out_count = 0;
  int out_width [MAX_FRAMES];
  int out_rows [MAX_FRAMES];
  int out_pixels [MAX_FRAMES];
  bit out_ragged [MAX_FRAMES];
  logic [31:0] out_data [MAX_FRAMES][MAX_PIXELS];
  int out_row_length = 0;
  int stray_beats = 0;
  longint last_output_cycle = 0;

  // failures and checks
  function automatic void fail(input string message);
    failures++;
    $display("ERROR: %0s, cycle %0d: %0s", test_name, cycle, message);
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", failures);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic setup_t make_setup(input int out_w, input int out_h, input int src_w, input int src_h,
                                        input int shift, input bit clear_errors);
    setup_t s;
    s.out_w = out_w;
    s.out_h = out_h;
    s.src_w = src_w;
    s.src_h = src_h;
    s.shift = shift;
    s.enable = 1'b1;
    s.clear_errors = clear_errors;
    return s;
  endfunction

  function automatic string describe(input setup_t s);
    return $sformatf("OUT %0d x %0d, SRC %0d x %0d, shift %0d", s.out_w, s.out_h, s.src_w, s.src_h, s.shift);
  endfunction

  function automatic logic [31:0] source_pixel(input int x, input int y, input int frame);
    int red;
    int green;
    int blue;
    red = (x * 29 + y * 113 + frame * 151 + 7) & 1023;
    green = (x * 71 + y * 43 + frame * 197 + 400) & 1023;
    blue = ((x * 13) ^ (y * 211) ^ (frame * 89)) & 1023;
    return {2'b00, red[9:0], green[9:0], blue[9:0]};
  endfunction

  // With zero coefficients the scale is 1.0, so output (x, y) samples source (x + shift, y) whole.
  function automatic logic [31:0] expected_pixel(input setup_t s, input int x, input int y, input int frame);
    if (x + s.shift < s.src_w && y < s.src_h) return source_pixel(x + s.shift, y, frame);
    return 32'h0;
  endfunction

  // Count the differences between output frame n and the map s over source frame tag.
  function automatic int frame_mismatches(input int n, input setup_t s, input int tag, input bit report);
    int wrong;
    int shown;
    logic [31:0] expected;
    wrong = 0;
    shown = 0;
    if (out_width[n] != s.out_w || out_rows[n] != s.out_h || out_ragged[n] || out_pixels[n] != s.out_w * s.out_h) begin
      if (report)
        $display("  output frame %0d is %0d x %0d in %0d pixels%0s, expected %0d x %0d", n + 1, out_width[n],
                 out_rows[n], out_pixels[n], out_ragged[n] ? " with rows of unequal length" : "", s.out_w, s.out_h);
      return -1;
    end
    for (int i = 0; i < out_pixels[n] && i < MAX_PIXELS; i++) begin
      expected = expected_pixel(s, i % s.out_w, i / s.out_w, tag);
      if (out_data[n][i] !== expected) begin
        wrong++;
        if (report && shown < 4) begin
          $display("  output frame %0d row %0d column %0d: %08h, expected %08h", n + 1, i / s.out_w, i % s.out_w,
                   out_data[n][i], expected);
          shown++;
        end
      end
    end
    return wrong;
  endfunction

  // clocks
  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // Start pclk 1.3 ns late so that its edges never meet those of clk.
        #1.3;
        forever begin
          #(PCLK_PERIOD / 2.0) pclk = 1'b1;
          #(PCLK_PERIOD / 2.0) pclk = 1'b0;
          if (pclk_shift != 0.0) begin
            #(pclk_shift);
            pclk_shift = 0.0;
          end
        end
      end
    join_none
  endtask

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired after %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL (%0d errors)", failures);
      $finish;
    end
  end

  // port monitors
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tuser && start_count < MAX_STARTS) begin
      start_time[start_count] = $realtime;
      start_cycle[start_count] = cycle;
      start_count++;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      last_output_cycle = cycle;
      if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))
        fail("output beat carries unknown bits");
      if (m_axis_tuser) begin
        if (out_count == MAX_FRAMES) begin
          fail("too many output frames for the bench");
        end else begin
          out_width[out_count] = 0;
          out_rows[out_count] = 0;
          out_pixels[out_count] = 0;
          out_ragged[out_count] = 1'b0;
          out_row_length = 0;
          out_count++;
        end
      end
      if (out_count == 0) begin
        stray_beats++;
      end else begin
        if (out_pixels[out_count - 1] < MAX_PIXELS) out_data[out_count - 1][out_pixels[out_count - 1]] = m_axis_tdata;
        out_pixels[out_count - 1]++;
        out_row_length++;
        if (m_axis_tlast) begin
          if (out_rows[out_count - 1] == 0) out_width[out_count - 1] = out_row_length;
          else if (out_row_length != out_width[out_count - 1]) out_ragged[out_count - 1] = 1'b1;
          out_rows[out_count - 1]++;
          out_row_length = 0;
        end
      end
    end
  end

  // drive points
  task automatic clk_drive_point();
    @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic pclk_drive_point();
    @(posedge pclk);
    #(DRIVE_SKEW);
  endtask

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;

    pclk_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;

    @(posedge pclk);
    apb_setup_end = $realtime;
    #(DRIVE_SKEW);
    apb_penable = 1'b1;

    @(posedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 32) begin
      waits++;
      @(posedge pclk);
    end
    apb_done = $realtime;
    if (waits >= 32) fail($sformatf("APB access to %03h never completed", address));
    else if (waits > 0) fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    read_data = apb_prdata;
    error = apb_pslverr;

    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h refused", address));
  endtask

  // Wait out the copy lag of ERROR and FRAME_COUNT, then read until two reads agree.
  task automatic read_settled(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] again;
    repeat (STATUS_LAG) @(posedge pclk);
    apb_read(address, data);
    for (int attempt = 0; attempt < 16; attempt++) begin
      apb_read(address, again);
      if (again === data) return;
      data = again;
    end
    fail($sformatf("register %03h never read the same twice", address));
  endtask

  task automatic read_pending(output bit pending);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    pending = status[0];
  endtask

  // configuration
  task automatic stage(input setup_t s);
    apb_write(ADDR_CTRL, {30'h0, s.clear_errors, s.enable});
    apb_write(ADDR_OUT_SIZE, {4'h0, 12'(s.out_h), 5'h0, 11'(s.out_w)});
    apb_write(ADDR_SRC_SIZE, {4'h0, 12'(s.src_h), 5'h0, 11'(s.src_w)});
    apb_write(ADDR_WIN_OFFSET, 32'h0);
    apb_write(ADDR_LENS_CENTER, 32'h0);
    apb_write(ADDR_RSQ_SHIFT, 32'h8);
    for (int c = 0; c < 3; c++) begin
      apb_write(ADDR_COLOR_BASE + 12'(32 * c) + 12'h00, 32'h0);
      apb_write(ADDR_COLOR_BASE + 12'(32 * c) + 12'h04, 32'h0);
      apb_write(ADDR_COLOR_BASE + 12'(32 * c) + 12'h08, 32'h0);
      apb_write(ADDR_COLOR_BASE + 12'(32 * c) + 12'h0C, {20'h0, 11'(s.shift)});
      apb_write(ADDR_COLOR_BASE + 12'(32 * c) + 12'h10, 32'h0);
      apb_write(ADDR_COLOR_BASE + 12'(32 * c) + 12'h14, 32'h0);
    end
  endtask

  // Write COMMIT and note when its request was made and when the write completed.
  task automatic commit(input setup_t s);
    apb_write(ADDR_COMMIT, 32'h1);
    if (commit_count < MAX_COMMITS) begin
      commit_request_time[commit_count] = apb_setup_end;
      commit_done_time[commit_count] = apb_done;
      commit_setup[commit_count] = s;
      commit_count++;
    end
    $display("COMMIT of %0s: request at %0.3f ns, write done at %0.3f ns", describe(s), apb_setup_end, apb_done);
  endtask

  task automatic wait_commit_idle(output bit idle);
    bit pending;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_pending(pending);
      if (!pending) begin
        idle = 1'b1;
        return;
      end
    end
    idle = 1'b0;
  endtask

  // source
  task automatic offer_beat(input logic [31:0] data, input bit user, input bit last);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    #(DRIVE_SKEW);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Send a frame from pixel first on; a cut row stops after cut_length pixels without s_axis_tlast.
  task automatic send_frame(input int tag, input int width, input int height, input int first = 0,
                            input int cut_row = -1, input int cut_length = 0);
    for (int row = 0; row < height; row++) begin
      for (int x = 0; x < width; x++) begin
        if (row == cut_row && x == cut_length) return;
        if (row * width + x >= first)
          offer_beat(source_pixel(x, row, tag), row == 0 && x == 0, x == width - 1);
      end
    end
  endtask

  // output
  task automatic wait_output(input int frames, output bit arrived);
    longint start;
    start = cycle;
    while (out_count < frames && cycle - start < OUTPUT_LIMIT) @(posedge clk);
    while (cycle - last_output_cycle < QUIET_CYCLES && cycle - start < OUTPUT_LIMIT) @(posedge clk);
    arrived = out_count >= frames;
  endtask

  // Take a commit left pending by a failed case, so that the next case can stage its own.
  task automatic flush_commit(input int tag, input int width, input int height);
    bit arrived;
    bit idle;
    $display("flushing a pending commit with source frame %0d", tag);
    send_frame(tag, width, height);
    wait_output(out_count + 1, arrived);
    wait_commit_idle(idle);
    if (!idle) begin
      fail("COMMIT_PENDING stays 1 after a frame start to take it");
      $display("BENCH FAIL (%0d errors)", failures);
      $finish;
    end
  endtask

  // power-on reset
  task automatic power_on_reset();
    logic [31:0] status;
    int attempt;

    // Hold both resets with the clocks running, since the synchronizers sample them.
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    attempt = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      attempt++;
    end while (!status[1] && attempt < 100);
    check(status[1] === 1'b1, "STATUS.CLK_READY never rose");
    $display("out of reset after %0d STATUS reads", attempt);
  endtask

  // Possible configurations of a frame whose first pixel was accepted at time accepted: the newest commit
  // whose request had certainly crossed, and any commit still crossing then.
  function automatic void allowed_commits(input real accepted, output int newest, output int crossing);
    newest = -1;
    crossing = -1;
    for (int c = 0; c < commit_count; c++) begin
      if (accepted > commit_done_time[c] + CROSS_CYCLES * period_ns) newest = c;
      else if (accepted >= commit_request_time[c]) crossing = c;
    end
  endfunction

  // commit at the accepted frame start
  task automatic commit_accept_test();
    setup_t config_a;
    setup_t config_b;
    bit arrived;
    bit source_done;
    int frames;
    int newest;
    int crossing;
    int seen;
    int previous_seen;
    int match;
    logic [31:0] value;

    config_a = make_setup(128, 6, 32, 2, 0, 1'b0);
    config_b = make_setup(96, 4, 32, 2, 3, 1'b0);
    frames = 4;
    source_done = 1'b0;

    // commit A with the sink stalled
    m_axis_tready = 1'b0;
    stage(config_a);
    commit(config_a);
    repeat (COMMIT_SETTLE) clk_drive_point();

    // send frames 1 to 3 back to back, and frame 4 once B is committed
    fork
      begin
        for (int f = 1; f <= 3; f++) begin
          $display("source frame %0d: sending %0d x %0d", f, config_a.src_w, config_a.src_h);
          send_frame(f, config_a.src_w, config_a.src_h);
        end
        while (commit_count < 2) clk_drive_point();
        $display("source frame 4: sending %0d x %0d", config_b.src_w, config_b.src_h);
        send_frame(4, config_b.src_w, config_b.src_h);
        source_done = 1'b1;
      end
    join_none

    // wait for the third frame start at the port, then 20 us
    while (start_count < 3 && cycle < 50000) @(posedge clk);
    check(start_count >= 3, "the third frame start was never accepted with the sink stalled");
    if (start_count >= 3)
      $display("frame start 3 accepted at %0.3f ns with the sink stalled, %0d output beats so far",
               start_time[2], out_count);
    repeat (20000) @(posedge clk);
    check(out_count == 0 || out_pixels[0] == 0, "output moved with m_axis_tready at 0");

    // commit B, then release the sink
    stage(config_b);
    commit(config_b);
    repeat (100) clk_drive_point();
    $display("raising m_axis_tready at %0.3f ns", $realtime);
    m_axis_tready = 1'b1;
    wait_output(frames, arrived);
    while (!source_done && cycle < WATCHDOG_CYCLES - 1000) @(posedge clk);

    // Judge each frame by the configuration that its frame start's acceptance time allows.
    check(start_count == frames, $sformatf("%0d frame starts accepted, expected %0d", start_count, frames));
    check(out_count == frames, $sformatf("%0d output frames, expected %0d", out_count, frames));
    previous_seen = 0;
    for (int f = 0; f < frames && f < out_count && f < start_count; f++) begin
      allowed_commits(start_time[f], newest, crossing);
      seen = -1;
      for (int c = commit_count - 1; c >= 0; c--)
        if (frame_mismatches(f, commit_setup[c], f + 1, 1'b0) == 0) seen = c;
      $display("output frame %0d: start accepted at %0.3f ns, allowed %0s%0s, seen %0s", f + 1, start_time[f],
               newest >= 0 ? describe(commit_setup[newest]) : "none",
               crossing >= 0 ? {" or ", describe(commit_setup[crossing])} : "",
               seen >= 0 ? describe(commit_setup[seen]) : "neither");
      match = newest;
      if (seen >= 0 && seen == crossing) match = crossing;
      if (match < 0) begin
        fail($sformatf("frame %0d accepted before any commit", f + 1));
        continue;
      end
      checks++;
      if (seen != match) begin
        fail($sformatf("frame %0d accepted at %0.3f ns, %0s COMMIT %0d requested at %0.3f ns: expected %0s, got %0s",
                       f + 1, start_time[f], start_time[f] < commit_request_time[commit_count - 1] ? "before" : "after",
                       commit_count - 1, commit_request_time[commit_count - 1], describe(commit_setup[match]),
                       seen >= 0 ? describe(commit_setup[seen]) : "no configuration"));
        void'(frame_mismatches(f, commit_setup[match], f + 1, 1'b1));
      end
      check(seen < 0 || seen >= previous_seen, $sformatf("frame %0d went back to an older commit", f + 1));
      if (seen >= 0) previous_seen = seen;
    end

    // pixel (0, 0) of every frame
    for (int f = 0; f < out_count && f < frames; f++)
      $display("output frame %0d pixel (0, 0): %08h (source frame %0d pixel (0, 0) %08h, (3, 0) %08h)", f + 1,
               out_data[f][0], f + 1, source_pixel(0, 0, f + 1), source_pixel(3, 0, f + 1));

    // status after the run
    read_settled(ADDR_FRAME_COUNT, value);
    check(value[15:0] == 16'(out_count), $sformatf("FRAME_COUNT %0d, %0d frames seen", value[15:0], out_count));
    read_settled(ADDR_STATUS, value);
    check(value[0] === 1'b0, "COMMIT_PENDING still 1 after frame 4");
  endtask

  // commit pending across rst_n
  int reset_hold_cycles [4] = '{8, 12, 16, 20};

  task automatic reset_commit_case(input int number, input bit during, input int hold, input int delay);
    setup_t s;
    bit arrived;
    bit idle;
    bit pending;
    int tag;
    int edges;
    int first_frame;
    int starts_before;
    int wrong;
    bit passed;

    s = make_setup(64 + 16 * (number % 3), 3, 32, 2, number % 3, 1'b0);
    tag = 10 + number;
    passed = 1'b1;
    $display("reset_commit case %0d: COMMIT %0s rst_n falls, rst_n low %0d cycles, start taken in allowed cycle %0d",
             number, during ? "after" : "before", hold, delay + 1);

    wait_commit_idle(idle);
    if (!idle) flush_commit(90 + number, 32, 2);
    stage(s);
    first_frame = out_count;

    // commit before the reset, or complete the write inside it
    if (!during) begin
      commit(s);
      repeat (2 + number % 5) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
    end else begin
      fork
        commit(s);
      join_none
      do @(posedge pclk); while (!(apb_psel && !apb_penable && apb_pwrite && apb_paddr == ADDR_COMMIT));
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
    end

    // present the frame start once the synchronized reset has fallen
    repeat (3) @(posedge clk);
    #(DRIVE_SKEW);
    check(s_axis_tready === 1'b0, "s_axis_tready not 0 on the third clk edge of rst_n");
    s_axis_tdata = source_pixel(0, 0, tag);
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    starts_before = start_count;
    repeat (hold - 3) @(posedge clk);
    #(0.3 * period_ns);
    check(start_count == starts_before, "frame start accepted during rst_n");
    if (during) check(apb_done > 0.0 && !apb_busy, "COMMIT write not complete within rst_n");
    rst_n = 1'b1;

    // In the delayed case, offer the frame start from the first edge that allows it.
    if (delay > 0) s_axis_tvalid = 1'b0;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (s_axis_tready !== 1'b1 && edges < 16);
    check(s_axis_tready === 1'b1, "s_axis_tready never rose after rst_n");
    if (delay > 0) begin
      #(DRIVE_SKEW);
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      edges++;
      check(s_axis_tready === 1'b1, "s_axis_tready fell in the second allowed cycle");
    end
    #(DRIVE_SKEW);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    check(start_count == starts_before + 1, "frame start not accepted after rst_n");
    $display("  frame start accepted at clk edge %0d after rst_n rose", edges);

    // rest of the frame and its output
    send_frame(tag, s.src_w, s.src_h, 1);
    wait_output(first_frame + 1, arrived);
    checks++;
    if (!arrived) begin
      fail($sformatf("case %0d: no output frame after rst_n for the pending commit (%0s)", number, describe(s)));
      passed = 1'b0;
    end else begin
      wrong = frame_mismatches(first_frame, s, tag, 1'b1);
      checks++;
      if (wrong != 0) begin
        fail($sformatf("case %0d: output frame after rst_n does not show %0s", number, describe(s)));
        passed = 1'b0;
      end
    end

    // the commit was taken
    repeat (STATUS_LAG) @(posedge pclk);
    read_pending(pending);
    checks++;
    if (pending) begin
      fail($sformatf("case %0d: COMMIT_PENDING still 1 after the first frame start after rst_n", number));
      passed = 1'b0;
    end
    $display("  case %0d %0s", number, passed ? "passed" : "FAILED");
  endtask

  task automatic reset_commit_test();
    int number;
    int failed_before;
    int failed_cases;
    failed_cases = 0;
    number = 0;
    foreach (reset_hold_cycles[h]) begin
      for (int delay = 0; delay < 2; delay++) begin
        for (int during = 0; during < 2; during++) begin
          failed_before = failures;
          reset_commit_case(number, during[0], reset_hold_cycles[h], delay);
          if (failures != failed_before) failed_cases++;
          number++;
        end
      end
    end
    $display("reset_commit: %0d of %0d cases failed", failed_cases, number);
  endtask

  // commit written in rst_n just after a frame start took the last one
  localparam int RECOMMIT_TRIES = 24;

  task automatic reset_recommit_test();
    setup_t s;
    bit arrived;
    bit idle;
    bit pending;
    int tag;
    int delay;
    int failed_tries;
    int failed_before;
    int first_frame;
    int accepted_start;
    real reset_fall_time;
    string outcomes;

    s = make_setup(64, 3, 32, 2, 1, 1'b0);
    failed_tries = 0;
    outcomes = "";
    stage(s);

    for (int attempt = 0; attempt < RECOMMIT_TRIES; attempt++) begin
      failed_before = failures;
      tag = 20 + attempt;
      delay = 1 + attempt % 4;

      // Move pclk against clk by a 24th of its period, so the tries cover every phase.
      pclk_shift = PCLK_PERIOD / real'(RECOMMIT_TRIES);
      wait_commit_idle(idle);
      if (!idle) flush_commit(200 + attempt, s.src_w, s.src_h);

      // commit and let a frame start take it
      commit(s);
      repeat (COMMIT_SETTLE) clk_drive_point();
      @(posedge pclk);
      clk_drive_point();
      accepted_start = start_count;
      offer_beat(source_pixel(0, 0, tag), 1'b1, 1'b0);
      check(start_count == accepted_start + 1, "frame start before rst_n not accepted");

      // reset a few cycles after it, and commit again at once
      repeat (delay) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      reset_fall_time = $realtime;
      fork
        commit(s);
        begin
          repeat (6) @(posedge clk);
          #(0.3 * period_ns);
          rst_n = 1'b1;
        end
      join

      // the new commit waits for a frame start
      repeat (16) @(posedge pclk);
      read_pending(pending);
      checks++;
      if (!pending)
        fail($sformatf("try %0d (rst_n %0d cycles after the frame start, COMMIT request %0.3f ns after it): COMMIT_PENDING 0",
                       attempt, delay, commit_request_time[commit_count - 1] - reset_fall_time));

      // the first frame after the reset carries the commit
      first_frame = out_count;
      repeat (8) clk_drive_point();
      send_frame(tag + 100, s.src_w, s.src_h);
      wait_output(first_frame + 1, arrived);
      checks++;
      if (!arrived) fail($sformatf("try %0d: no output frame after rst_n", attempt));
      else begin
        checks++;
        if (frame_mismatches(first_frame, s, tag + 100, 1'b1) != 0)
          fail($sformatf("try %0d: output frame after rst_n does not show %0s", attempt, describe(s)));
      end

      if (failures != failed_before) failed_tries++;
      outcomes = {outcomes, failures != failed_before ? "x" : "."};
      $display("reset_recommit try %0d: pclk moved %0.3f ns, rst_n %0d cycles after the frame start, pending %0d, output %0s: %0s",
               attempt, (attempt + 1) * PCLK_PERIOD / real'(RECOMMIT_TRIES), delay, pending, arrived ? "yes" : "no",
               failures != failed_before ? "FAILED" : "passed");
    end
    $display("reset_recommit: %0d of %0d tries failed (%0s)", failed_tries, RECOMMIT_TRIES, outcomes);
  endtask

  // frame start in the last row
  task automatic midframe_case(input setup_t s, input int number, input int cut_row, input int cut_length,
                               input bit expect_cut);
    logic [31:0] value;
    bit arrived;
    bit idle;
    int first_frame;
    int tag;

    tag = 40 + 2 * number;
    $display("midframe case %0d: %0s", number,
             expect_cut ? $sformatf("row %0d of %0d cut after %0d of %0d pixels", cut_row, s.src_h, cut_length, s.src_w)
                        : "whole frame");

    // clear ERROR with the commit that this case's first frame takes
    wait_commit_idle(idle);
    if (!idle) fail("COMMIT_PENDING stays 1");
    commit(s);
    repeat (COMMIT_SETTLE) clk_drive_point();

    // send the frame, cut or whole, and a whole frame after it
    first_frame = out_count;
    send_frame(tag, s.src_w, s.src_h, 0, cut_row, cut_length);
    send_frame(tag + 1, s.src_w, s.src_h);
    wait_output(first_frame + 2, arrived);
    check(arrived, $sformatf("case %0d: %0d of 2 output frames", number, out_count - first_frame));
    if (arrived) begin
      check(frame_mismatches(first_frame + 1, s, tag + 1, 1'b1) == 0,
            $sformatf("case %0d: the frame after the cut is not the identity of its source", number));
      check(out_width[first_frame] == s.out_w && out_rows[first_frame] == s.out_h && !out_ragged[first_frame],
            $sformatf("case %0d: the cut frame's output is not %0d x %0d", number, s.out_w, s.out_h));
    end

    // read ERROR after the copy lag
    read_settled(ADDR_ERROR, value);
    $display("  case %0d: ERROR %02h", number, value & ERROR_BITS);
    if (expect_cut) begin
      check(value[ERROR_MID_FRAME] === 1'b1,
            $sformatf("case %0d (row %0d cut after %0d pixels): ERROR %02h, MID_FRAME not set", number, cut_row,
                      cut_length, value & ERROR_BITS));
      check(value[ERROR_OUTSIDE:ERROR_SHORT_ROW] === 3'b000,
            $sformatf("case %0d: ERROR %02h reports a short, long or outside row", number, value & ERROR_BITS));
    end else begin
      check((value & ERROR_BITS) === 32'h0, $sformatf("case %0d: ERROR %02h after a clearing commit and whole frames",
                                                      number, value & ERROR_BITS));
    end
  endtask

  task automatic midframe_last_test();
    setup_t s;
    int number;
    int cuts [6][2] = '{'{3, 1}, '{3, 13}, '{3, 31}, '{1, 20}, '{0, 7}, '{2, 31}};

    s = make_setup(32, 4, 32, 4, 0, 1'b1);
    stage(s);
    number = 0;
    foreach (cuts[i]) begin
      midframe_case(s, number, -1, 0, 1'b0);
      number++;
      midframe_case(s, number, cuts[i][0], cuts[i][1], 1'b1);
      number++;
    end
  endtask

  // verdict
  task automatic finish_run();
    if (checks == 0) fail("the test checked nothing");
    if (stray_beats > 0) fail($sformatf("%0d output beats before the first m_axis_tuser", stray_beats));
    $display("%0d checks, %0d errors", checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "commit_accept";
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %0s, clk period %0.3f ns, pclk period %0.3f ns", test_name, period_ns, PCLK_PERIOD);

    start_clocks();
    power_on_reset();

    case (test_name)
      "commit_accept": commit_accept_test();
      "reset_commit": reset_commit_test();
      "reset_recommit": reset_recommit_test();
      "midframe_last": midframe_last_test();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase

    finish_run();
  end

endmodule
