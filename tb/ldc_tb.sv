// Paragonite-LDC block testbench

`timescale 1ns / 1ps

module ldc_tb;

  // case files
  localparam int CASE_WORDS = 1 << 18;
  localparam int MAX_FRAMES = 16;
  localparam logic [31:0] CASE_MAGIC = 32'h4C44_4331;
  localparam logic [31:0] CASE_END = 32'h454E_4431;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFF;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_OUT_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_SRC_SIZE = 12'h010;
  localparam logic [11:0] ADDR_WIN_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_LENS_CENTER = 12'h018;
  localparam logic [11:0] ADDR_RSQ_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_ERROR = 12'h080;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h084;
  localparam logic [31:0] ERROR_BITS = 32'h0000_003F;
  localparam logic [31:0] ERROR_MAP_BITS = 32'h0000_0003;

  // limits in clk cycles
  localparam longint COMMIT_SETTLE = 12;
  localparam int RESET_HOLD = 4;
  localparam longint STALL_CYCLES = 20000;
  localparam int IDLE_CYCLES = 400;
  localparam int FAILURE_LIMIT = 20;

  // Inputs change this long after a rising edge, because Verilator lets a task's assignment at the edge reach
  // the flip-flops of that same edge.
  localparam real DRIVE_SKEW = 0.1;

  // Reset timing at the ports, counted in rising edges of the domain's clock. A handshake output may still
  // be 1 up to the edge where the synchronized reset falls (the 2nd or 3rd), must be 0 after it, and may
  // rise again from the 2nd edge after the pin is released. Outputs change this soon after an edge at most.
  localparam int RESET_EDGES = 3;
  localparam int RELEASE_EDGES = 2;
  localparam real OUTPUT_DELAY = 0.05;

  // run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int source_gap_pct = 0;
  int source_gap_max = 1;
  int sink_ready_pct = 100;
  bit back_to_back = 1'b0;
  bit random_tbus = 1'b0;
  bit check_bursts = 1'b0;
  string figure_name = "";
  real figure_target = 0.0;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;

  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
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

  logic [31:0] tbus_in = '0;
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
    .tbus_in       (tbus_in),
    .tbus_out      (tbus_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // case contents
  logic [31:0] case_words [CASE_WORDS];
  int case_position = 0;
  int case_frames = 0;
  int write_start [MAX_FRAMES] = '{default: 0};
  int write_count [MAX_FRAMES] = '{default: 0};
  int src_w [MAX_FRAMES] = '{default: 0};
  int src_h [MAX_FRAMES] = '{default: 0};
  int sent_rows [MAX_FRAMES] = '{default: 0};
  int odd_row [MAX_FRAMES] = '{default: 0};
  int odd_len [MAX_FRAMES] = '{default: 0};
  int out_w [MAX_FRAMES] = '{default: 0};
  int out_h [MAX_FRAMES] = '{default: 0};
  int pixel_start [MAX_FRAMES] = '{default: 0};
  int pixel_count [MAX_FRAMES] = '{default: 0};
  logic [31:0] expected_error [MAX_FRAMES] = '{default: 32'h0};

  // bench state
  int failures = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint watchdog_cycles = 0;
  bit checks_on = 1'b0;
  bit pass_abort = 1'b0;
  bit replay_config = 1'b0;
  bit commit_carried = 1'b0;
  bit apb_busy = 1'b0;
  int apb_allowed_waits = 0;
  longint config_cycle = 0;
  logic [31:0] error_check_mask = ERROR_BITS;
  int status_threads = 0;
  int pass_number = 0;
  int pass_beats = 0;
  int total_beats = 0;
  int frames_completed = 0;
  bit first_accepted [MAX_FRAMES] = '{default: 1'b0};
  bit source_done [MAX_FRAMES] = '{default: 1'b0};
  bit config_ready [MAX_FRAMES] = '{default: 1'b0};
  longint config_ready_cycle [MAX_FRAMES] = '{default: 0};
  bit frame_output_done [MAX_FRAMES] = '{default: 1'b0};
  int monitor_frame = 0;
  int monitor_index = 0;
  bit in_row = 1'b0;
  longint row_first_cycle = 0;
  real least_row_rate = 1.0e9;
  int rows_measured = 0;
  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h8765_4321;
  int unsigned tbus_random = 32'h0BAD_F00D;

  // clock edges and reset windows
  real clk_rise_time = 0.0;
  real pclk_rise_time = 0.0;
  int clk_reset_edges = 0;
  int pclk_reset_edges = 0;
  int source_reset_transfers [RESET_EDGES + 1] = '{default: 0};
  int output_reset_transfers [RESET_EDGES + 1] = '{default: 0};
  int apb_reset_transfers [RESET_EDGES + 1] = '{default: 0};
  real CLK_RESET_PHASES [6] = '{0.1, 0.5, 0.9, 0.3, 0.7, 0.97};

  // the two outcomes of the commit sweep
  localparam int CHOICE_WORDS = 1 << 12;
  logic [31:0] choice_words [CHOICE_WORDS];
  int choice_write_start [2] = '{default: 0};
  int choice_write_count [2] = '{default: 0};
  int choice_out_w [2] = '{default: 1};
  int choice_pixels [2] = '{default: 0};
  int choice_pixel_start [2] = '{default: 0};
  int choice_src_w = 0;
  int choice_src_h = 0;
  bit choice_active = 1'b0;
  bit choice_alive [2] = '{default: 1'b0};
  int choice_index = 0;
  int choice_seen = -1;
  bit sweep_reads = 1'b0;
  bit apb_abandoned = 1'b0;

  // bench tasks
  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("ERROR: %0s, cycle %0d: %0s", test_name, cycle, message);
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", failures);
      $finish;
    end
  endfunction

  function automatic logic [31:0] source_pixel(input int x, input int y, input int f);
    int red;
    int green;
    int blue;
    red = ((x * 37) ^ (y * 101) ^ (f * 53)) & 1023;
    green = ((x * 59 + 300) ^ (y * 17) ^ (f * 71)) & 1023;
    blue = ((x * 11) ^ (y * 83 + 600) ^ (f * 97)) & 1023;
    return {2'b00, red[9:0], green[9:0], blue[9:0]};
  endfunction

  function automatic logic [31:0] staged_mask(input logic [11:0] address);
    if (address >= 12'h020 && address < 12'h080) begin
      case (address[4:0])
        5'h00, 5'h04, 5'h08: return 32'h0000_FFFF;
        5'h0C: return 32'h0FFF_07FF;
        5'h10, 5'h14: return 32'h0001_FFFF;
        default: return 32'h0;
      endcase
    end
    case (address)
      ADDR_CTRL: return 32'h0000_0003;
      ADDR_OUT_SIZE, ADDR_SRC_SIZE: return 32'h0FFF_07FF;
      ADDR_WIN_OFFSET, ADDR_LENS_CENTER: return 32'h07FF_07FF;
      ADDR_RSQ_SHIFT: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int next_output_frame(input int from);
    int f;
    f = from;
    while (f < case_frames && pixel_count[f] == 0) f++;
    return f;
  endfunction

  function automatic string hex_pixel(input logic [31:0] word);
    return $sformatf("%08h (r %0d g %0d b %0d)", word, word[29:20], word[19:10], word[9:0]);
  endfunction

  // case loading
  function automatic logic [31:0] case_take(input string what);
    if (case_position >= CASE_WORDS) begin
      fail($sformatf("case %0s runs past %0d words at %0s", case_name, CASE_WORDS, what));
      return 32'h0;
    end
    case_position++;
    return case_words[case_position - 1];
  endfunction

  task automatic load_case();
    string path;
    logic [31:0] word;

    // read the file
    path = {"tests/cases/", case_name, ".hex"};
    foreach (case_words[i]) case_words[i] = 32'hDEAD_BEEF;
    $readmemh(path, case_words);
    case_position = 0;

    word = case_take("magic");
    if (word !== CASE_MAGIC) begin
      fail($sformatf("%0s does not start with LDC1 (read %08h)", path, word));
      finish_run();
    end
    case_frames = case_take("frame count");
    if (case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("%0s has %0d frames", path, case_frames));
      finish_run();
    end

    // walk the frame headers
    for (int f = 0; f < case_frames; f++) begin
      write_count[f] = case_take("write count");
      write_start[f] = case_position;
      case_position += 2 * write_count[f];
      src_w[f] = case_take("SRC_W");
      src_h[f] = case_take("SRC_H");
      sent_rows[f] = case_take("SENT_ROWS");
      word = case_take("ODD_ROW");
      odd_row[f] = (word == NOT_CHECKED) ? -1 : int'(word);
      odd_len[f] = case_take("ODD_LEN");
      out_w[f] = case_take("OUT_W");
      out_h[f] = case_take("OUT_H");
      pixel_count[f] = case_take("P");
      pixel_start[f] = case_position;
      case_position += pixel_count[f];
      expected_error[f] = case_take("ERROR");
      if (pixel_count[f] != out_w[f] * out_h[f])
        fail($sformatf("%0s frame %0d: P %0d is not %0d x %0d", path, f, pixel_count[f], out_w[f], out_h[f]));
      if (write_count[f] > 64 || src_w[f] < 1 || src_h[f] < 1 || sent_rows[f] < 1)
        fail($sformatf("%0s frame %0d: header out of range", path, f));
    end

    // The clamp case exists to show that clamps within a quarter row leave ERROR.CLAMP at 0.
    if (test_name == "clamp") begin
      int clean;
      clean = 0;
      for (int f = 0; f < case_frames; f++) begin
        if (expected_error[f] !== NOT_CHECKED && expected_error[f][0])
          fail($sformatf("%0s frame %0d expects ERROR.CLAMP", path, f));
        clean += expected_error[f] === 32'h0;
      end
      if (clean < 3) fail($sformatf("%0s has %0d frames that expect ERROR 0", path, clean));
    end

    word = case_take("END1");
    if (word !== CASE_END) begin
      fail($sformatf("%0s does not end with END1 (read %08h)", path, word));
      finish_run();
    end
    $display("loaded %0s: %0d frames, %0d words", path, case_frames, case_position);
  endtask

  task automatic load_choices();
    int position;
    foreach (choice_words[i]) choice_words[i] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/commit.hex", choice_words);
    if (choice_words[0] !== CASE_MAGIC || choice_words[1] !== 32'd2) begin
      fail("tests/cases/commit.hex does not hold two frames");
      finish_run();
    end
    position = 2;
    for (int k = 0; k < 2; k++) begin
      choice_write_count[k] = choice_words[position];
      choice_write_start[k] = position + 1;
      position += 1 + 2 * choice_write_count[k];
      if (k == 1 && (choice_words[position] != choice_src_w || choice_words[position + 1] != choice_src_h))
        fail("the two frames of commit.hex differ in source size");
      choice_src_w = choice_words[position];
      choice_src_h = choice_words[position + 1];
      choice_out_w[k] = choice_words[position + 5];
      choice_pixels[k] = choice_words[position + 7];
      choice_pixel_start[k] = position + 8;
      position += 9 + choice_pixels[k];
    end
    if (choice_words[position] !== CASE_END) fail("tests/cases/commit.hex does not end with END1");
    if (choice_out_w[0] == choice_out_w[1] || choice_pixels[0] == 0 || choice_pixels[1] == 0)
      fail("the two frames of commit.hex must both have output and differ in OUT_W");
  endtask

  // verdict
  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endtask

  // clocks
  // Each generator notes its rising edges before any flip-flop of the edge runs, so the output checks below
  // see the edge of the change that they judge.
  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
        if (clk) begin
          clk_rise_time = $realtime;
          clk_reset_edges++;
        end
      end
      begin
        // Start pclk 1.3 ns late so that its edges never meet those of clk.
        #1.3;
        forever begin
          #2.5 pclk = ~pclk;
          if (pclk) begin
            pclk_rise_time = $realtime;
            pclk_reset_edges++;
          end
        end
      end
    join_none
  endtask

  // count edges from each change of a reset pin, and check the hold time
  always @(rst_n) begin
    if (checks_on && rst_n === 1'b1 && clk_reset_edges < RESET_HOLD)
      fail($sformatf("rst_n released after %0d clk edges, at least %0d needed", clk_reset_edges, RESET_HOLD));
    clk_reset_edges = 0;
  end

  always @(presetn) begin
    if (checks_on && presetn === 1'b1 && pclk_reset_edges < RESET_HOLD)
      fail($sformatf("presetn released after %0d pclk edges, at least %0d needed", pclk_reset_edges, RESET_HOLD));
    pclk_reset_edges = 0;
  end

  // A handshake output changes only on a rising edge of its own clock, never with the reset pin, and it
  // rises neither after the synchronized reset has fallen nor before it can have been released.
  function automatic void output_change(input string name, input logic value, input bit on_pclk);
    real delay;
    int edges;
    logic pin;
    if (!checks_on) return;
    delay = $realtime - (on_pclk ? pclk_rise_time : clk_rise_time);
    edges = on_pclk ? pclk_reset_edges : clk_reset_edges;
    pin = on_pclk ? presetn : rst_n;
    if (delay > OUTPUT_DELAY)
      fail($sformatf("%0s changed to %b %0.3f ns after a %0s edge", name, value, delay, on_pclk ? "pclk" : "clk"));
    if (value === 1'b1 && pin === 1'b0 && edges >= RESET_EDGES)
      fail($sformatf("%0s rose at the %0d%0s edge after the reset pin fell", name, edges, edges == 3 ? "rd" : "th"));
    if (value === 1'b1 && pin === 1'b1 && edges < RELEASE_EDGES)
      fail($sformatf("%0s rose at edge %0d after the reset pin was released", name, edges));
  endfunction

  always @(s_axis_tready) output_change("s_axis_tready", s_axis_tready, 1'b0);
  always @(m_axis_tvalid) output_change("m_axis_tvalid", m_axis_tvalid, 1'b0);
  always @(apb_pready) output_change("apb_pready", apb_pready, 1'b1);
  always @(apb_pslverr) output_change("apb_pslverr", apb_pslverr, 1'b1);

  // The value sampled at an edge was set at the edge before, so from the edge after RESET_EDGES on the
  // outputs must be 0 while the pin is low, and up to RELEASE_EDGES after its release.
  function automatic bit reset_in_effect(input bit on_pclk);
    if (on_pclk) return presetn === 1'b0 ? pclk_reset_edges > RESET_EDGES : pclk_reset_edges <= RELEASE_EDGES;
    return rst_n === 1'b0 ? clk_reset_edges > RESET_EDGES : clk_reset_edges <= RELEASE_EDGES;
  endfunction

  // cycle count and watchdogs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checks_on && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no transfer on any port for %0d cycles (output frame %0d, pixel %0d)",
                     STALL_CYCLES, monitor_frame, monitor_index));
      finish_run();
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // sink
  always @(posedge clk) begin
    if (sink_ready_pct >= 100) m_axis_tready <= 1'b1;
    else m_axis_tready <= (xorshift(sink_random) % 100) < sink_ready_pct;
  end

  // timing bus
  logic [31:0] tbus_captured = '0;
  int tbus_edges = 0;

  always @(posedge clk) begin
    if (tbus_edges >= 2 && tbus_out !== tbus_captured)
      fail($sformatf("tbus_out %08h, expected %08h from the previous cycle", tbus_out, tbus_captured));
    tbus_captured = tbus_in;
    if (tbus_edges < 2) tbus_edges++;
    if (random_tbus) tbus_in <= xorshift(tbus_random);
  end

  always @(negedge clk) begin
    if (tbus_edges >= 2 && tbus_out !== tbus_captured)
      fail($sformatf("tbus_out %08h between edges, expected %08h", tbus_out, tbus_captured));
  end

  // output checker
  function automatic void output_beat();
    int f;
    int x;
    int y;
    logic [31:0] expected;
    real rate;

    last_progress = cycle;
    total_beats++;
    pass_beats++;
    if (choice_active) begin
      choice_beat();
      return;
    end
    if (monitor_frame >= case_frames) begin
      fail($sformatf("output beat %08h beyond the expected pixels", m_axis_tdata));
      return;
    end

    f = monitor_frame;
    x = monitor_index % out_w[f];
    y = monitor_index / out_w[f];
    expected = case_words[pixel_start[f] + monitor_index];
    if (expected !== NOT_CHECKED && m_axis_tdata !== expected)
      fail($sformatf("pass %0d frame %0d row %0d column %0d: expected %0s, got %0s",
                     pass_number, f, y, x, hex_pixel(expected), hex_pixel(m_axis_tdata)));
    if (m_axis_tuser !== (monitor_index == 0))
      fail($sformatf("frame %0d row %0d column %0d: tuser %b", f, y, x, m_axis_tuser));
    if (m_axis_tlast !== (x == out_w[f] - 1))
      fail($sformatf("frame %0d row %0d column %0d: tlast %b", f, y, x, m_axis_tlast));

    // The identity map must return the source itself, at the right and bottom edges too.
    if (test_name == "identity" && (x == out_w[f] - 1 || y == out_h[f] - 1)
        && m_axis_tdata !== source_pixel(x, y, f))
      fail($sformatf("identity frame %0d row %0d column %0d: source %0s, got %0s",
                     f, y, x, hex_pixel(source_pixel(x, y, f)), hex_pixel(m_axis_tdata)));

    // measure the row rate
    if (x == 0) row_first_cycle = cycle;
    if (x == out_w[f] - 1) begin
      rate = real'(out_w[f]) / real'(cycle - row_first_cycle + 1);
      if (rate < least_row_rate) least_row_rate = rate;
      rows_measured++;
    end
    in_row = (x != out_w[f] - 1);

    monitor_index++;
    if (monitor_index == pixel_count[f]) begin
      frame_output_done[f] = 1'b1;
      frames_completed++;
      monitor_index = 0;
      monitor_frame = next_output_frame(f + 1);
    end
  endfunction

  // Follow both outcomes of a sweep frame until one is left, and count the frame when it is complete.
  function automatic void choice_beat();
    for (int k = 0; k < 2; k++) begin
      if (choice_alive[k] && (choice_index >= choice_pixels[k]
                              || m_axis_tdata !== choice_words[choice_pixel_start[k] + choice_index]
                              || m_axis_tuser !== (choice_index == 0)
                              || m_axis_tlast !== (choice_index % choice_out_w[k] == choice_out_w[k] - 1)))
        choice_alive[k] = 1'b0;
    end
    choice_index++;
    if (!choice_alive[0] && !choice_alive[1]) begin
      fail($sformatf("sweep frame pixel %0d, %0s, fits neither configuration", choice_index - 1,
                     hex_pixel(m_axis_tdata)));
      choice_active = 1'b0;
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if (choice_alive[k] && choice_index == choice_pixels[k]) begin
        choice_seen = k;
        choice_active = 1'b0;
        frames_completed++;
      end
    end
  endfunction

  // stream checks
  logic previous_s_valid = 1'b0;
  logic previous_s_ready = 1'b0;
  logic [31:0] previous_s_data = '0;
  logic previous_s_user = 1'b0;
  logic previous_s_last = 1'b0;
  logic previous_m_valid = 1'b0;
  logic previous_m_ready = 1'b0;
  logic [31:0] previous_m_data = '0;
  logic previous_m_user = 1'b0;
  logic previous_m_last = 1'b0;
  bit reset_seen = 1'b1;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    if (checks_on && reset_in_effect(1'b0)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is 1 at clk edge %0d after rst_n %0s", clk_reset_edges, rst_n ? "rose" : "fell"));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is 1 at clk edge %0d after rst_n %0s", clk_reset_edges, rst_n ? "rose" : "fell"));
    end

    // count transfers between the pin and the synchronized reset
    if (checks_on && !rst_n && clk_reset_edges <= RESET_EDGES) begin
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        source_reset_transfers[clk_reset_edges]++;
        $display("source transfer at clk edge %0d after rst_n fell", clk_reset_edges);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        output_reset_transfers[clk_reset_edges]++;
        $display("output transfer at clk edge %0d after rst_n fell, frame %0d pixel %0d checked",
                 clk_reset_edges, monitor_frame, monitor_index);
      end
    end

    if (checks_on) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("stream handshake signal unknown");

      // check the hold rules
      if (!reset_seen && previous_s_valid && !previous_s_ready
          && (!s_axis_tvalid || s_axis_tdata !== previous_s_data
              || s_axis_tuser !== previous_s_user || s_axis_tlast !== previous_s_last))
        fail("source beat changed or withdrawn before its transfer");
      if (!reset_seen && previous_m_valid && !previous_m_ready) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped without a transfer");
        else if (m_axis_tdata !== previous_m_data || m_axis_tuser !== previous_m_user
                 || m_axis_tlast !== previous_m_last)
          fail($sformatf("output beat changed while stalled: %08h to %08h", previous_m_data, m_axis_tdata));
      end

      // check for gaps within rows
      if (check_bursts && rst_n && in_row && m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid low within row %0d of frame %0d, before column %0d",
                       monitor_index / out_w[monitor_frame], monitor_frame, monitor_index % out_w[monitor_frame]));

      if (s_axis_tvalid && s_axis_tready) last_progress = cycle;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))
          fail("output beat carries unknown bits");
        output_beat();
      end
    end

    previous_s_valid = s_axis_tvalid;
    previous_s_ready = s_axis_tready;
    previous_s_data = s_axis_tdata;
    previous_s_user = s_axis_tuser;
    previous_s_last = s_axis_tlast;
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_data = m_axis_tdata;
    previous_m_user = m_axis_tuser;
    previous_m_last = m_axis_tlast;
    reset_seen = !rst_n;
  end

  // APB checks
  always @(posedge pclk) begin
    if (checks_on && reset_in_effect(1'b1) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b, apb_pslverr %b at pclk edge %0d after presetn %0s", apb_pready, apb_pslverr,
                     pclk_reset_edges, presetn ? "rose" : "fell"));
    if (checks_on) begin
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1) fail("apb_pslverr without apb_pready");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
    end
    if (checks_on && !presetn && pclk_reset_edges <= RESET_EDGES && apb_pready === 1'b1) begin
      apb_reset_transfers[pclk_reset_edges]++;
      $display("APB transfer to %03h completed at pclk edge %0d after presetn fell", apb_paddr, pclk_reset_edges);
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
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits;

    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;

    pclk_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;

    pclk_drive_point();
    apb_penable = 1'b1;

    @(posedge pclk);
    waits = 0;
    apb_abandoned = 1'b0;
    while (apb_pready !== 1'b1 && waits < 32 && !(presetn === 1'b0 && pclk_reset_edges > RESET_EDGES)) begin
      waits++;
      @(posedge pclk);
    end

    // An access phase that meets the synchronized presetn never completes, so the master gives it up.
    if (apb_pready !== 1'b1 && presetn === 1'b0) begin
      apb_abandoned = 1'b1;
      $display("APB access to %03h given up in presetn", address);
    end else if (waits >= 32) fail($sformatf("APB access to %03h never completed", address));
    else if (waits > apb_allowed_waits) fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    read_data = apb_prdata;
    error = apb_abandoned ? 1'b0 : apb_pslverr;

    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_progress = cycle;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit refused = 1'b0);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, strobe, ignored, error);
    if (!apb_abandoned && error !== refused)
      fail($sformatf("write of %08h to %03h: pslverr %b, expected %b", data, address, error, refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // ERROR and FRAME_COUNT are refreshed copies, so wait out the refresh and then read until two reads agree.
  task automatic apb_read_settled(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] again;
    repeat (40) @(posedge pclk);
    apb_read(address, data);
    for (int attempt = 0; attempt < 16; attempt++) begin
      apb_read(address, again);
      if (again === data) return;
      data = again;
    end
    fail($sformatf("register %03h never read the same twice", address));
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) return;
    end
    fail("COMMIT_PENDING stayed 1");
  endtask

  // staging values after the writes of frames 0 to f
  function automatic logic [31:0] staged_value(input logic [11:0] address, input int last_frame);
    logic [31:0] value;
    value = 32'h0;
    for (int f = 0; f <= last_frame; f++)
      for (int i = 0; i < write_count[f]; i++)
        if (case_words[write_start[f] + 2 * i][11:0] == address)
          value = case_words[write_start[f] + 2 * i + 1];
    return value;
  endfunction

  task automatic check_staging(input int last_frame);
    for (int address = 0; address < 'h80; address += 4)
      if (staged_mask(12'(address)) != 0)
        apb_expect(12'(address), staged_mask(12'(address)), staged_value(12'(address), last_frame));
  endtask

  // register checks after reset
  task automatic register_prologue();
    logic [31:0] status;
    int attempt;

    $display("checking registers after reset");

    // wait for CLK_READY
    attempt = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      attempt++;
    end while (!status[1] && attempt < 100);
    if (!status[1]) fail("STATUS.CLK_READY never rose");
    if (status[0]) fail("STATUS.COMMIT_PENDING is 1 after reset");

    // check reset values
    check_staging(-1);
    apb_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ERROR, ERROR_BITS, 32'h0);
    apb_expect(ADDR_FRAME_COUNT, 32'h0000_FFFF, 32'h0);

    // try refused writes
    apb_write(12'h038, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h07C, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h100, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_expect(ADDR_STATUS, 32'h1, 32'h0);
    apb_expect(ADDR_FRAME_COUNT, 32'h0000_FFFF, 32'h0);
    check_staging(-1);

    // check byte strobes
    apb_write(ADDR_OUT_SIZE, 32'hFFFF_FFFF, 4'b0010);
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, 32'h0000_0700);
    apb_write(ADDR_OUT_SIZE, 32'hFFFF_FFFF, 4'b0100);
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, 32'h00FF_0700);
    apb_write(ADDR_OUT_SIZE, 32'hFFFF_FFFF, 4'b1000);
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, 32'h0FFF_0700);
    apb_write(ADDR_OUT_SIZE, 32'hFFFF_FFFF, 4'b0001);
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, 32'h0FFF_07FF);
    apb_write(ADDR_OUT_SIZE, 32'h0000_0000, 4'b0101);
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, 32'h0F00_0700);
    apb_write(ADDR_OUT_SIZE, 32'h0000_0000, 4'hF);
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, 32'h0);
  endtask

  // frame configuration
  task automatic configure_frame(input int f, input bit commit_only, input bit replay, input bit pending_checks);
    logic [31:0] status;
    logic [11:0] address;
    logic [31:0] data;

    address = ADDR_COMMIT;
    data = 32'h0;
    wait_commit_idle();
    if (!commit_only) begin
      for (int g = replay ? 0 : f; g <= f; g++)
        for (int i = 0; i < write_count[g]; i++)
          apb_write(case_words[write_start[g] + 2 * i][11:0], case_words[write_start[g] + 2 * i + 1]);
    end
    check_staging(f);
    apb_write(ADDR_COMMIT, 32'h1);
    config_cycle = cycle;

    if (pending_checks) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) fail($sformatf("COMMIT_PENDING is 0 after the commit for frame %0d", f));

      // A staging write while the commit waits for its frame start must be refused.
      if (f == 0 && !commit_only && write_count[0] > 0) begin
        for (int i = 0; i < write_count[0]; i++) begin
          if (staged_mask(case_words[write_start[0] + 2 * i][11:0]) != 0) begin
            address = case_words[write_start[0] + 2 * i][11:0];
            data = staged_value(address, 0);
          end
        end
        if (staged_mask(address) != 0) begin
          apb_write(address, ~data, 4'hF, 1'b1);
          apb_expect(address, staged_mask(address), data);
        end
      end
    end
  endtask

  // background configuration of the next frame while the current one streams
  task automatic spawn_early_config(input int f);
    fork
      begin
        while (!first_accepted[f - 1] && !pass_abort) @(posedge clk);
        if (!pass_abort) begin
          configure_frame(f, 1'b0, 1'b0, 1'b0);
          config_ready_cycle[f] = config_cycle;
          config_ready[f] = 1'b1;
        end
      end
    join_none
  endtask

  // source
  task automatic offer_beat(input logic [31:0] data, input bit user, input bit last, output bit accepted);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    accepted = 1'b0;
    while (!accepted && !pass_abort) begin
      @(posedge clk);
      accepted = s_axis_tready === 1'b1;
      #(DRIVE_SKEW);
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame(input int f, input int frame_number);
    int length;
    bit accepted;

    for (int row = 0; row < sent_rows[f] && !pass_abort; row++) begin
      length = (row == odd_row[f]) ? odd_len[f] : src_w[f];
      for (int x = 0; x < length && !pass_abort; x++) begin
        if (source_gap_pct > 0 && (xorshift(source_random) % 100) < source_gap_pct)
          repeat (1 + xorshift(source_random) % source_gap_max) clk_drive_point();
        offer_beat(source_pixel(x, row, frame_number), row == 0 && x == 0, x == length - 1, accepted);
        if (accepted && row == 0 && x == 0) first_accepted[f] = 1'b1;
      end
    end
    if (!pass_abort) source_done[f] = 1'b1;
  endtask

  // frame results
  task automatic wait_frame_output(input int f, input longint limit);
    longint start;
    while (!source_done[f] && !pass_abort) @(posedge clk);
    start = cycle;
    if (pixel_count[f] == 0) begin
      repeat (200) @(posedge clk);
      return;
    end
    while (!frame_output_done[f] && !pass_abort) begin
      @(posedge clk);
      if (limit > 0 && cycle - start > limit) begin
        fail($sformatf("frame %0d: %0d of %0d output pixels within %0d cycles",
                       f, monitor_frame == f ? monitor_index : 0, pixel_count[f], limit));
        return;
      end
    end
  endtask

  task automatic check_frame_status(input int f, input bit exact_count);
    logic [31:0] value;
    wait_frame_output(f, test_name == "identity" ? 4 * longint'(pixel_count[f]) + 5000 : 0);
    if (pass_abort) return;

    if (expected_error[f] !== NOT_CHECKED) begin
      apb_read_settled(ADDR_ERROR, value);
      if ((value & error_check_mask) !== (expected_error[f] & error_check_mask))
        fail($sformatf("frame %0d: ERROR %02h, expected %02h (checked bits %02h)",
                       f, value & ERROR_BITS, expected_error[f] & ERROR_BITS, error_check_mask));
      else
        $display("frame %0d: ERROR %02h as expected", f, value & ERROR_BITS);
    end

    if (exact_count) begin
      apb_read_settled(ADDR_FRAME_COUNT, value);
      if (value[15:0] != 16'(frames_completed))
        fail($sformatf("frame %0d: FRAME_COUNT %0d, expected %0d", f, value[15:0], frames_completed));
    end
  endtask

  task automatic spawn_status_check(input int f);
    status_threads++;
    fork
      begin
        check_frame_status(f, 1'b0);
        status_threads--;
      end
    join_none
  endtask

  // one pass over the case
  task automatic run_case_pass(input bit commit_only_first);
    bit needs_config;

    pass_number++;
    pass_abort = 1'b0;
    pass_beats = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      first_accepted[f] = 1'b0;
      source_done[f] = 1'b0;
      config_ready[f] = 1'b0;
      frame_output_done[f] = 1'b0;
    end
    $display("pass %0d: %0d frames of %0s", pass_number, case_frames, case_name);

    for (int f = 0; f < case_frames && !pass_abort; f++) begin
      needs_config = write_count[f] > 0 || (f == 0 && commit_only_first) || replay_config;

      // A commit carried across a reset of clk is taken by this frame instead of a new one.
      if (f == 0 && commit_carried) begin
        needs_config = 1'b0;
        commit_carried = 1'b0;
        config_cycle = cycle;
      end

      // configure and commit
      if (f == 0 || !back_to_back) begin
        if (needs_config) begin
          configure_frame(f, f == 0 && commit_only_first, replay_config, 1'b1);
          replay_config = 1'b0;
        end
        do clk_drive_point(); while (cycle < config_cycle + COMMIT_SETTLE);
      end else if (needs_config) begin
        if (!config_ready[f] || cycle < config_ready_cycle[f] + COMMIT_SETTLE)
          fail($sformatf("commit for frame %0d not settled when frame %0d ended", f, f - 1));
        while (!config_ready[f] || cycle < config_ready_cycle[f] + COMMIT_SETTLE) clk_drive_point();
      end
      if (back_to_back && f + 1 < case_frames && write_count[f + 1] > 0) spawn_early_config(f + 1);

      // send the source frame
      $display("frame %0d: sending %0d rows of %0d pixels", f, sent_rows[f], src_w[f]);
      send_frame(f, f);

      // Hold the next frame until this one is judged, unless it can only finish after the next frame start.
      if (!back_to_back && sent_rows[f] >= src_h[f]) check_frame_status(f, 1'b1);
      else spawn_status_check(f);
    end

    while (monitor_frame < case_frames && !pass_abort) @(posedge clk);
    while (status_threads > 0 && !pass_abort) @(posedge clk);
  endtask

  task automatic reset_monitor();
    monitor_frame = next_output_frame(0);
    monitor_index = 0;
    in_row = 1'b0;
    pass_beats = 0;
  endtask

  // end of run
  task automatic final_checks();
    logic [31:0] value;
    int expected_frames;

    // wait for stray beats
    repeat (IDLE_CYCLES) @(posedge clk);
    if (monitor_frame < case_frames)
      fail($sformatf("output stopped in frame %0d at pixel %0d", monitor_frame, monitor_index));
    if (total_beats == 0) fail("no output pixel was compared");

    // check the status registers
    apb_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b10) fail($sformatf("STATUS %08h at the end, expected CLK_READY alone", value));
    apb_read_settled(ADDR_FRAME_COUNT, value);
    if (value[15:0] != 16'(frames_completed))
      fail($sformatf("FRAME_COUNT %0d at the end, expected %0d", value[15:0], frames_completed));

    expected_frames = 0;
    for (int f = 0; f < case_frames; f++) if (pixel_count[f] > 0) expected_frames++;
    $display("compared %0d output pixels, %0d frames in the last pass (%0d enabled)",
             total_beats, frames_completed, expected_frames);

    // report the throughput
    if (figure_name != "") begin
      if (rows_measured == 0) fail("no row was measured");
      else begin
        $display("FIGURE %0s %0.4f", figure_name, $floor(least_row_rate * 10000.0) / 10000.0);
        if (least_row_rate < figure_target)
          fail($sformatf("%0s %0.4f is below %0.2f", figure_name, least_row_rate, figure_target));
      end
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic clk_reset_attempt(input int attempt);
    real phase;
    int threshold;
    logic [31:0] status;
    int edges;

    phase = CLK_RESET_PHASES[attempt];
    threshold = out_w[next_output_frame(0)] * (1 + attempt) + 5 * attempt;
    while (pass_beats < threshold) @(posedge clk);

    // Assert rst_n between edges. Both streams keep moving until the synchronized reset has fallen.
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    $display("rst_n asserted %0.2f of a period after an edge, %0d pixels into pass %0d", phase, pass_beats, pass_number);
    repeat (RESET_EDGES) @(posedge clk);
    pass_abort = 1'b1;

    // access registers during the reset
    apb_read(ADDR_STATUS, status);
    frames_completed = 0;
    apb_expect(ADDR_OUT_SIZE, 32'h0FFF_07FF, staged_value(ADDR_OUT_SIZE, 0));
    apb_write(ADDR_RSQ_SHIFT, staged_value(ADDR_RSQ_SHIFT, 0));
    repeat (40) @(posedge clk);

    // release and offer a frame start at once
    #(0.37 * period_ns);
    reset_monitor();
    rst_n = 1'b1;
    s_axis_tdata = 32'h0;
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    fork
      apb_read(ADDR_STATUS, status);
    join_none
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (s_axis_tready !== 1'b1 && edges < 64);
    if (s_axis_tready !== 1'b1) fail("source pixel after rst_n release never accepted");
    #(DRIVE_SKEW);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    $display("frame start offered after release taken at clk edge %0d", edges);
    while (apb_busy) @(posedge pclk);
  endtask

  // rst_n while a commit waits for its frame start
  task automatic pending_commit_reset();
    logic [31:0] status;

    // commit frame 0 with no frame start to take it
    wait_commit_idle();
    check_staging(0);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_expect(ADDR_STATUS, 32'h1, 32'h1);

    // pulse rst_n and keep reading STATUS
    clk_drive_point();
    rst_n = 1'b0;
    $display("rst_n asserted with a commit pending");
    frames_completed = 0;
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) fail($sformatf("COMMIT_PENDING fell during rst_n (read %0d)", i));
    end
    clk_drive_point();
    rst_n = 1'b1;

    // The acknowledge path needs about 16 pclk cycles, so 40 cycles show a commit that was taken or dropped.
    repeat (40) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (!status[0]) fail("COMMIT_PENDING fell after rst_n with no frame start");
    reset_monitor();
    commit_carried = 1'b1;
  endtask

  // Report the transfers that met a reset between its pin and its synchronized reset. Each stream must
  // have one on the last edges before the outputs fall, or the runs never tried that case.
  task automatic report_reset_transfers(input string pin, input string names [3], input bit apb);
    string line;
    for (int stream = 0; stream < 3; stream++) begin
      int late;
      if (names[stream] == "") continue;
      line = "";
      late = 0;
      for (int edge_number = 1; edge_number <= RESET_EDGES; edge_number++) begin
        int count;
        count = apb ? apb_reset_transfers[edge_number]
              : stream == 0 ? source_reset_transfers[edge_number] : output_reset_transfers[edge_number];
        line = {line, $sformatf(" %0d", count)};
        if (edge_number >= 2) late += count;
      end
      $display("%0s transfers at edges 1 to %0d after %0s fell:%0s", names[stream], RESET_EDGES, pin, line);
      if (late == 0) fail($sformatf("no %0s transfer met the edge where the synchronized %0s falls", names[stream], pin));
    end
  endtask

  task automatic clk_reset_test();
    for (int attempt = 0; attempt < $size(CLK_RESET_PHASES); attempt++) begin
      fork
        run_case_pass(attempt > 0);
        clk_reset_attempt(attempt);
      join
      // Frame starts offered after a release make the writer report stream errors that the case does not model.
      error_check_mask = ERROR_MAP_BITS;
    end

    report_reset_transfers("rst_n", '{"source", "output", ""}, 1'b0);

    // The configuration slots return to ENABLE = 0, so any output of this pass comes from the carried commit.
    pending_commit_reset();
    run_case_pass(1'b0);
  endtask

  // presetn alone in mid-traffic
  task automatic apb_reset_event();
    logic [31:0] value;
    bit withdraw;
    bit completed;

    // With a later frame that has no writes, queue a commit in the second frame for presetn to withdraw.
    withdraw = case_frames > 2 && write_count[2] == 0;
    if (withdraw) begin
      while (!first_accepted[1]) @(posedge clk);
      wait_commit_idle();
      apb_write(ADDR_COMMIT, 32'h1);
      apb_expect(ADDR_STATUS, 32'h1, 32'h1);
      $display("commit pending in frame 1, %0d pixels into pass %0d", pass_beats, pass_number);
    end else begin
      while (pass_beats < 2 * out_w[next_output_frame(0)]) @(posedge clk);
    end
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;

    // Assert presetn in an access phase, which still completes on the next edge.
    pclk_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_CTRL;
    pclk_drive_point();
    apb_penable = 1'b1;
    #1.6;
    if (apb_pready !== 1'b1) fail("apb_pready not 1 in the access phase");
    presetn = 1'b0;
    $display("presetn asserted in an access phase, %0d pixels into pass %0d", pass_beats, pass_number);
    @(posedge pclk);
    if (apb_pready !== 1'b1) fail("the access phase under way when presetn fell did not complete on the next edge");
    else if (withdraw && apb_prdata !== staged_value(ADDR_CTRL, 1))
      fail($sformatf("CTRL read %08h as presetn fell, expected %08h", apb_prdata, staged_value(ADDR_CTRL, 1)));

    // Set up a read on the edge where the synchronized reset falls. Its access phase must not complete.
    #(DRIVE_SKEW);
    apb_paddr = ADDR_OUT_SIZE;
    apb_penable = 1'b0;
    pclk_drive_point();
    apb_penable = 1'b1;
    completed = 1'b0;
    repeat (6) begin
      @(posedge pclk);
      completed |= apb_pready === 1'b1;
    end
    $display("access set up at the second pclk edge after presetn fell %0s", completed ? "completed" : "given up");
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge pclk);
    #2.2;
    presetn = 1'b1;

    // read in the first cycle after release
    apb_busy = 1'b0;
    apb_allowed_waits = 4;
    apb_read(ADDR_OUT_SIZE, value);
    apb_allowed_waits = 0;
    if ((value & 32'h0FFF_07FF) != 0) fail($sformatf("OUT_SIZE %08h after presetn", value));
    check_staging(-1);
    apb_expect(ADDR_STATUS, 32'h1, 32'h0);

    // Frame 2 keeps the configuration of frame 1, and a commit taken after all would disable it.
    replay_config = !withdraw;
  endtask

  // configuration k of commit.hex, staged in full and committed
  task automatic configure_choice(input int k);
    logic [31:0] status;
    wait_commit_idle();
    for (int i = 0; i < choice_write_count[k]; i++)
      apb_write(choice_words[choice_write_start[k] + 2 * i][11:0], choice_words[choice_write_start[k] + 2 * i + 1]);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_STATUS, status);
    if (!status[0]) fail($sformatf("COMMIT_PENDING is 0 after the commit of configuration %0d", k));
  endtask

  // Send frame 0's source once and return which configuration the output shows, or -1.
  task automatic choice_frame(input int offset, output int outcome, output int start_edge);
    bit accepted;
    longint start;

    choice_alive = '{1'b1, 1'b1};
    choice_index = 0;
    choice_seen = -1;
    choice_active = 1'b1;

    // offer the frame start and count the clk edges to its transfer
    s_axis_tdata = source_pixel(0, 0, 0);
    s_axis_tuser = 1'b1;
    s_axis_tlast = choice_src_w == 1;
    s_axis_tvalid = 1'b1;
    start_edge = offset;
    do begin
      @(posedge clk);
      start_edge++;
    end while (s_axis_tready !== 1'b1 && start_edge < offset + 64);
    if (s_axis_tready !== 1'b1) fail("sweep frame start never accepted");
    #(DRIVE_SKEW);
    s_axis_tvalid = 1'b0;

    // send the rest of the frame
    for (int row = 0; row < choice_src_h; row++)
      for (int x = (row == 0) ? 1 : 0; x < choice_src_w; x++)
        offer_beat(source_pixel(x, row, 0), 1'b0, x == choice_src_w - 1, accepted);

    // wait for the output
    start = cycle;
    while (choice_active && cycle - start < STALL_CYCLES) @(posedge clk);
    if (choice_active) begin
      fail($sformatf("sweep frame with offset %0d gave %0d output pixels", offset, choice_index));
      choice_active = 1'b0;
    end
    outcome = choice_seen;
  endtask

  // A frame start close behind presetn with a commit pending takes the running configuration or the
  // committed one, whole. Sweep the frame start over the clk cycles after the synchronized reset falls.
  task automatic commit_sweep();
    localparam int OFFSETS = 13;
    localparam real PCLK_PHASES [3] = '{0.1, 0.5, 0.9};
    int running;
    int outcome;
    int start_edge;
    int seen [OFFSETS];
    logic [31:0] status;
    bit missed;
    string line;

    load_choices();
    $display("commit sweep: %0d x %0d and %0d x %0d outputs of one source frame", choice_out_w[0],
             choice_pixels[0] / choice_out_w[0], choice_out_w[1], choice_pixels[1] / choice_out_w[1]);
    configure_choice(0);
    repeat (COMMIT_SETTLE) clk_drive_point();
    choice_frame(0, running, start_edge);
    if (running != 0) fail("the first sweep frame does not show configuration 0");

    missed = 1'b0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      configure_choice(1 - running);
      repeat (COMMIT_SETTLE) clk_drive_point();

      // read STATUS back to back while presetn falls
      sweep_reads = 1'b1;
      fork
        while (sweep_reads) begin
          apb_read(ADDR_STATUS, status);
          if (!apb_abandoned && presetn === 1'b0 && status[0] !== 1'b1)
            fail("STATUS read during presetn lost COMMIT_PENDING before the reset took effect");
        end
      join_none
      @(posedge pclk);
      #(PCLK_PHASES[offset % 3] * 5.0);
      presetn = 1'b0;

      // The synchronized reset falls on the second pclk edge.
      repeat (2) @(posedge pclk);
      repeat (offset) @(posedge clk);
      #(DRIVE_SKEW);
      fork
        begin
          repeat (RESET_HOLD + 2) @(posedge pclk);
          sweep_reads = 1'b0;
          while (apb_busy) @(posedge pclk);
          #2.2;
          presetn = 1'b1;
        end
      join_none
      choice_frame(offset, outcome, start_edge);
      seen[offset] = outcome == 1 - running ? 1 : outcome == running ? 0 : -1;
      $display("commit sweep: frame start at clk edge %0d after the synchronized presetn fell, %0s configuration",
               start_edge, seen[offset] == 1 ? "committed" : seen[offset] == 0 ? "running" : "no");

      // A frame start before the withdrawal takes the commit, and none after a missed one can take it.
      if (outcome == running && start_edge <= 3) fail("a frame start before the commit was withdrawn missed it");
      if (outcome == 1 - running && missed) fail("a frame start took the commit after an earlier one had missed it");
      missed |= outcome == running;
      if (outcome >= 0) running = outcome;

      // the register file is back to its reset values
      while (presetn !== 1'b1) @(posedge pclk);
      repeat (40) @(posedge pclk);
      apb_expect(ADDR_STATUS, 32'h1, 32'h0);
      check_staging(-1);
    end

    line = "";
    for (int offset = 0; offset < OFFSETS; offset++) line = {line, $sformatf(" %0d", seen[offset])};
    $display("commit sweep outcomes by offset (1 = committed, 0 = running):%0s", line);
    if (!missed) fail("no sweep frame start came after the commit was withdrawn");
  endtask

  task automatic apb_reset_test();
    fork
      run_case_pass(1'b0);
      apb_reset_event();
    join
    if (case_frames == 1) run_case_pass(1'b0);
    commit_sweep();
    report_reset_transfers("presetn", '{"APB", "", ""}, 1'b1);
  endtask

  // both resets with the bus moving
  task automatic tbus_test();
    // pulse rst_n
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // pulse presetn
    @(posedge pclk);
    #3.1;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);
    run_case_pass(1'b0);
  endtask

  // settings per run
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "identity";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = test_name;
    case (test_name)
      "worst": begin
        figure_name = "worst_row_pixels_per_cycle";
        figure_target = 0.5;
      end
      "shared": begin
        figure_name = "shared_pixels_per_cycle";
        figure_target = 0.99;
        check_bursts = 1'b1;
      end
      "random": begin
        case_name = $sformatf("random%0d", seed);
        source_gap_pct = (seed == 1) ? 50 : 10;
        source_gap_max = (seed == 1) ? 4 : 16;
        sink_ready_pct = (seed == 1) ? 50 : 25;
      end
      "backtoback": begin
        back_to_back = 1'b1;
        sink_ready_pct = 30;
      end
      "midframe": begin
        source_gap_pct = 10;
        source_gap_max = 3;
        sink_ready_pct = 70;
      end
      "identity": ;
      "clamp": begin
        source_gap_pct = 5;
        source_gap_max = 2;
        sink_ready_pct = 80;
      end
      "reset_clk", "reset_apb": begin
        case_name = "reset";
        source_gap_pct = 10;
        source_gap_max = 3;
        sink_ready_pct = 75;
      end
      "tbus": begin
        case_name = "reset";
        random_tbus = 1'b1;
      end
      "lateral": ;
      default: begin
        fail($sformatf("unknown test %0s", test_name));
        finish_run();
      end
    endcase
    source_random ^= seed * 32'h9E37_79B9;
    sink_random ^= seed * 32'h85EB_CA6B;
    tbus_random ^= seed * 32'hC2B2_AE35;
    $display("test %0s, case %0s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
  endtask

  // main sequence
  initial begin
    int source_beats;

    read_settings();
    start_clocks();
    load_case();

    source_beats = 0;
    for (int f = 0; f < case_frames; f++) source_beats += sent_rows[f] * src_w[f] + pixel_count[f];
    watchdog_cycles = 200000 + 40 * longint'(source_beats) * (test_name == "reset_clk" ? 4 : 2);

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
    last_progress = cycle;
    checks_on = 1'b1;
    reset_monitor();

    register_prologue();

    case (test_name)
      "reset_clk": clk_reset_test();
      "reset_apb": apb_reset_test();
      "tbus": tbus_test();
      default: run_case_pass(1'b0);
    endcase

    final_checks();
    finish_run();
  end

endmodule
