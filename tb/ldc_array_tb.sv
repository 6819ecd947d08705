// Four-copy array testbench

`timescale 1ns / 1ps

// one copy's source, sink, register port and checker
module ldc_array_agent (
  input  int          copy,
  input  logic        clk,
  input  logic        pclk,
  input  logic        start,
  input  int unsigned seed,
  input  int          sink_ready_pct,
  output logic        presetn,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  output logic        s_axis_tuser,
  output logic        s_axis_tlast,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  input  logic        m_axis_tuser,
  input  logic        m_axis_tlast,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output bit          done,
  output int          failures
);

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_FRAMES = 16;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFF;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h080;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h084;
  localparam int RESET_HOLD = 4;
  localparam int RESET_EDGES = 3;
  localparam longint FRAME_LIMIT = 100000;

  // Inputs change this long after an edge, because Verilator lets a task's assignment at the edge reach the
  // flip-flops of that same edge.
  localparam real DRIVE_SKEW = 0.1;

  string test_name;
  string case_name;
  logic [31:0] case_words [CASE_WORDS];
  int frames = 0;
  int position = 0;
  int frame_start [MAX_FRAMES] = '{default: 0};
  bit frame_done [MAX_FRAMES] = '{default: 1'b0};
  int pixels_checked = 0;
  int frames_completed = 0;
  int monitor_frame = 0;
  int monitor_index = 0;
  int ready_pct = 100;
  int status_threads = 0;
  int pclk_reset_edges = 0;
  int unsigned sink_random = 32'h1357_9BDF;
  int unsigned source_random = 32'h2468_ACE0;
  int unsigned register_random = 32'h0F1E_2D3C;
  bit checks_on = 1'b0;
  bit apb_busy = 1'b0;
  bit apb_abandoned = 1'b0;
  int apb_allowed_waits = 0;
  bit status_finished = 1'b1;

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

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  logic previous_user = 1'b0;
  logic previous_last = 1'b0;

  initial begin
    presetn = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    done = 1'b0;
    failures = 0;
  end

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("ERROR: copy %0d: %0s", copy, message);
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
      12'h000: return 32'h0000_0003;
      12'h00C, 12'h010: return 32'h0FFF_07FF;
      12'h014, 12'h018: return 32'h07FF_07FF;
      12'h01C: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  // frame header fields after the writes
  function automatic int header(input int f, input int field);
    return case_words[frame_start[f] + 1 + 2 * case_words[frame_start[f]] + field];
  endfunction

  function automatic int out_w(input int f);
    return header(f, 5);
  endfunction

  function automatic int pixel_count(input int f);
    return header(f, 7);
  endfunction

  function automatic int next_output_frame(input int from);
    int f;
    f = from;
    while (f < frames && pixel_count(f) == 0) begin
      frame_done[f] = 1'b1;
      f++;
    end
    return f;
  endfunction

  // Follow both outcomes of a sweep frame until one is left.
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
      fail($sformatf("sweep frame pixel %0d, %08h, fits neither configuration", choice_index - 1, m_axis_tdata));
      choice_active = 1'b0;
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if (choice_alive[k] && choice_index == choice_pixels[k]) begin
        choice_seen = k;
        choice_active = 1'b0;
        pixels_checked += choice_index;
      end
    end
  endfunction

  // sink
  always @(posedge clk) begin
    int unsigned draw;
    draw = xorshift(sink_random);
    m_axis_tready <= (draw % 100) < ready_pct;
  end

  // output checker
  always @(posedge clk) begin
    int x;
    int y;
    logic [31:0] expected;

    if (checks_on) begin
      if (previous_valid && !previous_ready) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped without a transfer");
        else if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user || m_axis_tlast !== previous_last)
          fail("output beat changed while stalled");
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready && choice_active) choice_beat();
      else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (monitor_frame >= frames) fail($sformatf("output beat %08h beyond the expected pixels", m_axis_tdata));
        else begin
          x = monitor_index % out_w(monitor_frame);
          y = monitor_index / out_w(monitor_frame);
          expected = case_words[frame_start[monitor_frame] + 1 + 2 * case_words[frame_start[monitor_frame]] + 8
                                + monitor_index];
          // A frame whose output depends on timing marks its pixels as not checked.
          if (expected !== NOT_CHECKED && m_axis_tdata !== expected)
            fail($sformatf("%0s frame %0d row %0d column %0d: expected %08h, got %08h",
                           case_name, monitor_frame, y, x, expected, m_axis_tdata));
          if (m_axis_tuser !== (monitor_index == 0)) fail($sformatf("row %0d column %0d: tuser %b", y, x, m_axis_tuser));
          if (m_axis_tlast !== (x == out_w(monitor_frame) - 1))
            fail($sformatf("row %0d column %0d: tlast %b", y, x, m_axis_tlast));
          pixels_checked++;
          monitor_index++;
          if (monitor_index == pixel_count(monitor_frame)) begin
            frame_done[monitor_frame] = 1'b1;
            monitor_index = 0;
            frames_completed++;
            monitor_frame = next_output_frame(monitor_frame + 1);
          end
        end
      end
    end

    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
  end

  // APB
  always @(posedge pclk) begin
    pclk_reset_edges++;
    if (checks_on && apb_pslverr === 1'b1 && apb_pready !== 1'b1) fail("apb_pslverr without apb_pready");
    if (checks_on && presetn === 1'b0 && pclk_reset_edges > RESET_EDGES && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b at pclk edge %0d after presetn fell", apb_pready, pclk_reset_edges));
  end

  always @(presetn) pclk_reset_edges = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 32 && !(presetn === 1'b0 && pclk_reset_edges > RESET_EDGES)) begin
      waits++;
      @(posedge pclk);
    end

    // An access phase that meets the synchronized presetn never completes, so the master gives it up.
    apb_abandoned = apb_pready !== 1'b1 && presetn === 1'b0;
    if (apb_abandoned) $display("copy %0d: APB access to %03h given up in presetn", copy, address);
    else if (waits >= 32) fail($sformatf("APB access to %03h never completed", address));
    else if (waits > apb_allowed_waits) fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    read_data = apb_prdata;
    error = apb_abandoned ? 1'b0 : apb_pslverr;
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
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

  task automatic wait_clk_ready();
    logic [31:0] status;
    int attempt;
    attempt = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      attempt++;
    end while (!status[1] && attempt < 100);
    if (!status[1]) fail("STATUS.CLK_READY never rose");
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) return;
    end
    fail("COMMIT_PENDING stayed 1");
  endtask

  // source
  task automatic send_frame(input int f);
    int width;
    int height;
    int length;

    width = header(f, 0);
    height = header(f, 2);
    @(posedge clk);
    #(DRIVE_SKEW);
    for (int row = 0; row < height; row++) begin
      length = (row == header(f, 3)) ? header(f, 4) : width;
      for (int x = 0; x < length; x++) begin
        if (xorshift(source_random) % 100 < 20) begin
          @(posedge clk);
          #(DRIVE_SKEW);
        end
        s_axis_tdata = source_pixel(x, row, f);
        s_axis_tuser = row == 0 && x == 0;
        s_axis_tlast = x == length - 1;
        s_axis_tvalid = 1'b1;
        do @(posedge clk); while (s_axis_tready !== 1'b1);
        #(DRIVE_SKEW);
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  // case loading
  task automatic load_case();
    foreach (case_words[i]) case_words[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", case_name, ".hex"}, case_words);
    if (case_words[0] !== 32'h4C44_4331) fail({"tests/cases/", case_name, ".hex does not start with LDC1"});
    frames = case_words[1];
    if (frames < 1 || frames > MAX_FRAMES) begin
      fail($sformatf("%0s.hex has %0d frames", case_name, frames));
      frames = 0;
    end
    position = 2;
    for (int f = 0; f < frames; f++) begin
      frame_start[f] = position;
      frame_done[f] = 1'b0;
      position += 1 + 2 * case_words[position];
      position += 8 + case_words[position + 7] + 1;
    end
    if (case_words[position] !== 32'h454E_4431) fail({"tests/cases/", case_name, ".hex does not end with END1"});
    monitor_frame = next_output_frame(0);
    monitor_index = 0;
  endtask

  // Wait for a frame's output, then compare ERROR with the case.
  task automatic check_frame(input int f);
    logic [31:0] value;
    logic [31:0] expected_error;
    longint waited;
    waited = 0;
    while (!frame_done[f] && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!frame_done[f]) begin
      fail($sformatf("%0s frame %0d stopped at pixel %0d", case_name, f, monitor_index));
      return;
    end
    expected_error = header(f, 8 + pixel_count(f));
    if (expected_error != NOT_CHECKED) begin
      apb_read_settled(ADDR_ERROR, value);
      if (value[5:0] !== expected_error[5:0])
        fail($sformatf("%0s frame %0d: ERROR %02h, expected %02h", case_name, f, value[5:0], expected_error[5:0]));
    end
  endtask

  // run every frame of the case
  task automatic run_case();
    logic [31:0] value;
    int writes;

    load_case();
    checks_on = 1'b1;
    $display("copy %0d: case %0s, %0d frames, sink ready %0d%%", copy, case_name, frames, ready_pct);
    for (int frame = 0; frame < frames; frame++) begin
      // configure and commit
      writes = case_words[frame_start[frame]];
      if (writes > 0) begin
        wait_commit_idle();
        for (int i = 0; i < writes; i++)
          apb_write(case_words[frame_start[frame] + 1 + 2 * i][11:0], case_words[frame_start[frame] + 2 + 2 * i]);
        apb_write(ADDR_COMMIT, 32'h1);
        apb_read(ADDR_STATUS, value);
        if (!value[0]) fail("COMMIT_PENDING is 0 after the commit");
        repeat (12) @(posedge clk);
      end

      // A frame cut short by the next frame start ends only after it, so judge it in the background.
      $display("copy %0d: frame %0d", copy, frame);
      send_frame(frame);
      if (header(frame, 2) >= header(frame, 1)) check_frame(frame);
      else begin
        status_threads++;
        fork
          automatic int given_up = frame;
          begin
            check_frame(given_up);
            status_threads--;
          end
        join_none
      end
    end
    while (status_threads > 0) @(posedge clk);

    // check the frame count
    repeat (200) @(posedge clk);
    if (monitor_frame < frames) fail($sformatf("output stopped in frame %0d at pixel %0d", monitor_frame, monitor_index));
    apb_read_settled(ADDR_FRAME_COUNT, value);
    if (value[15:0] != 16'(frames_completed))
      fail($sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], frames_completed));
    if (pixels_checked == 0) fail("no output pixel was compared");
    $display("copy %0d: %0d pixels compared, %0d frames", copy, pixels_checked, frames_completed);
  endtask

  // register file
  logic [31:0] staged_model [32];

  task automatic check_staging();
    for (int word = 0; word < 32; word++)
      if (staged_mask(12'(4 * word)) != 0) apb_expect(12'(4 * word), staged_mask(12'(4 * word)), staged_model[word]);
  endtask

  task automatic register_test();
    logic [31:0] data;
    logic [31:0] bytes;
    logic [3:0] strobe;
    logic [11:0] address;

    wait_clk_ready();
    apb_expect(ADDR_STATUS, 32'h3, 32'h2);
    foreach (staged_model[i]) staged_model[i] = 32'h0;
    check_staging();
    apb_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ERROR, 32'h3F, 32'h0);
    apb_expect(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0);

    // write every staged register with random data and strobes
    for (int round = 0; round < 4; round++) begin
      for (int word = 0; word < 32; word++) begin
        address = 12'(4 * word);
        if (staged_mask(address) == 0) continue;
        data = xorshift(register_random);
        strobe = round == 0 ? 4'hF : 4'(xorshift(register_random));
        apb_write(address, data, strobe);
        for (int i = 0; i < 4; i++) bytes[8 * i +: 8] = {8{strobe[i]}};
        staged_model[word] = ((staged_model[word] & ~bytes) | (data & bytes)) & staged_mask(address);
      end
      check_staging();
    end

    // refused writes change nothing
    apb_write(12'h038, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h07C, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h100, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_expect(ADDR_STATUS, 32'h1, 32'h0);
    check_staging();

    // staging writes are refused while a commit waits for its frame start
    apb_write(ADDR_COMMIT, 32'h1);
    apb_expect(ADDR_STATUS, 32'h3, 32'h3);
    for (int word = 0; word < 32; word++) begin
      address = 12'(4 * word);
      if (staged_mask(address) != 0) apb_write(address, ~staged_model[word], 4'hF, 1'b1);
    end
    apb_write(ADDR_COMMIT, 32'h1);
    check_staging();
    apb_expect(ADDR_STATUS, 32'h1, 32'h1);

    // presetn withdraws the commit and clears the staging registers
    while (apb_busy) @(posedge pclk);
    @(posedge pclk);
    #(1.7 + 0.8 * copy);
    presetn = 1'b0;
    repeat (RESET_HOLD + 2) @(posedge pclk);
    #(2.2);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_allowed_waits = 4;
    apb_expect(ADDR_STATUS, 32'h1, 32'h0);
    apb_allowed_waits = 0;
    foreach (staged_model[i]) staged_model[i] = 32'h0;
    check_staging();
    wait_clk_ready();
    apb_expect(ADDR_STATUS, 32'h3, 32'h2);
    $display("copy %0d: registers checked", copy);
  endtask

  // presetn while a frame completes, then FRAME_COUNT read back to back
  task automatic status_reset_test();
    logic [31:0] value;
    int completed;
    int reads;

    while (frames_completed < 1 || monitor_index < 8) @(posedge clk);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #(1.7 + 0.8 * copy);
    presetn = 1'b0;
    $display("copy %0d: presetn asserted in frame %0d at pixel %0d", copy, monitor_frame, monitor_index);

    // The frame completes inside the reset, more than 16 pclk cycles before the first read.
    while (frames_completed < 2) @(posedge clk);
    completed = frames_completed;
    repeat (20) @(posedge pclk);
    #(2.2);
    presetn = 1'b1;
    apb_busy = 1'b0;

    // Each read shows 0 until the first refresh, then the count of the completed frames.
    apb_allowed_waits = 4;
    for (reads = 0; reads < 16; reads++) begin
      apb_read(ADDR_FRAME_COUNT, value);
      apb_allowed_waits = 0;
      if (value[15:0] != 0 && value[15:0] < completed)
        fail($sformatf("FRAME_COUNT read %0d after presetn shows %0d, but %0d frames were complete", reads, value[15:0],
                       completed));
      if (value[15:0] >= completed) break;
    end
    if (value[15:0] < completed) fail($sformatf("FRAME_COUNT still %0d after %0d reads", value[15:0], reads));
    else $display("copy %0d: FRAME_COUNT %0d at read %0d after presetn", copy, value[15:0], reads);
  endtask

  // the two configurations of commit.hex and their outputs
  task automatic load_choices();
    int position;
    foreach (choice_words[i]) choice_words[i] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/commit.hex", choice_words);
    if (choice_words[0] !== 32'h4C44_4331 || choice_words[1] !== 32'd2) begin
      fail("tests/cases/commit.hex does not hold two frames");
      return;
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
    if (choice_words[position] !== 32'h454E_4431) fail("tests/cases/commit.hex does not end with END1");
    if (choice_out_w[0] == choice_out_w[1] || choice_pixels[0] == 0 || choice_pixels[1] == 0)
      fail("the two frames of commit.hex must both have output and differ in OUT_W");
  endtask

  // stage configuration k in full and commit it
  task automatic configure_choice(input int k);
    logic [31:0] status;
    wait_commit_idle();
    for (int i = 0; i < choice_write_count[k]; i++)
      apb_write(choice_words[choice_write_start[k] + 2 * i][11:0], choice_words[choice_write_start[k] + 2 * i + 1]);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_STATUS, status);
    if (!status[0]) fail($sformatf("COMMIT_PENDING is 0 after the commit of configuration %0d", k));
  endtask

  // Send the sweep's source frame once and return which configuration the output shows, or -1.
  task automatic choice_frame(input int offset, output int outcome, output int start_edge);
    longint waited;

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

    // send the rest of the frame
    for (int row = 0; row < choice_src_h; row++) begin
      for (int x = (row == 0) ? 1 : 0; x < choice_src_w; x++) begin
        s_axis_tdata = source_pixel(x, row, 0);
        s_axis_tuser = 1'b0;
        s_axis_tlast = x == choice_src_w - 1;
        do @(posedge clk); while (s_axis_tready !== 1'b1);
        #(DRIVE_SKEW);
      end
    end
    s_axis_tvalid = 1'b0;

    // wait for the output
    waited = 0;
    while (choice_active && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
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
    $display("copy %0d: commit sweep, %0d x %0d and %0d x %0d outputs of one source frame", copy, choice_out_w[0],
             choice_pixels[0] / choice_out_w[0], choice_out_w[1], choice_pixels[1] / choice_out_w[1]);
    wait_clk_ready();
    configure_choice(0);
    repeat (12) @(posedge clk);
    choice_frame(0, running, start_edge);
    if (running != 0) fail("the first sweep frame does not show configuration 0");

    missed = 1'b0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      configure_choice(1 - running);
      repeat (12) @(posedge clk);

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
      // Clear the reset edge count here as well, because the watcher on presetn missed this drive in simulation.
      pclk_reset_edges = 0;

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
      $display("copy %0d: commit sweep, frame start at clk edge %0d after the synchronized presetn fell, %0s configuration",
               copy, start_edge, seen[offset] == 1 ? "committed" : seen[offset] == 0 ? "running" : "no");

      // A frame start before the withdrawal takes the commit, and none after a missed one can take it.
      if (outcome == running && start_edge <= 3) fail("a frame start before the commit was withdrawn missed it");
      if (outcome == 1 - running && missed) fail("a frame start took the commit after an earlier one had missed it");
      missed |= outcome == running;
      if (outcome >= 0) running = outcome;

      // the register file is back to its reset values
      while (presetn !== 1'b1) @(posedge pclk);
      repeat (40) @(posedge pclk);
      apb_expect(ADDR_STATUS, 32'h1, 32'h0);
      foreach (staged_model[i]) staged_model[i] = 32'h0;
      check_staging();
    end

    line = "";
    for (int offset = 0; offset < OFFSETS; offset++) line = {line, $sformatf(" %0d", seen[offset])};
    $display("copy %0d: commit sweep outcomes by offset (1 = committed, 0 = running):%0s", copy, line);
    if (!missed) fail("no sweep frame start came after the commit was withdrawn");
  endtask

  initial begin
    wait (start);
    sink_random ^= seed * 32'h85EB_CA6B;
    source_random ^= seed * 32'h9E37_79B9;
    register_random ^= seed * 32'hC2B2_AE35;
    ready_pct = sink_ready_pct;
    void'($value$plusargs($sformatf("ready%0d=%%d", copy), ready_pct));
    if (!$value$plusargs("test=%s", test_name)) test_name = "array";
    if (!$value$plusargs($sformatf("case%0d=%%s", copy), case_name))
      if (!$value$plusargs("case=%s", case_name)) case_name = "array";

    checks_on = 1'b1;
    if (test_name == "registers") register_test();
    if (test_name == "status") begin
      status_finished = 1'b0;
      fork
        begin
          status_reset_test();
          status_finished = 1'b1;
        end
      join_none
    end
    // One copy sweeps the commit against presetn, and the others run the case alongside.
    if (test_name == "commit" && copy == 0) commit_sweep();
    else run_case();
    wait (status_finished);
    done = 1'b1;
  end

endmodule

module ldc_array_tb;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic start = 1'b0;
  int unsigned tbus_random = 32'h0;
  logic [31:0] tbus_in = '0;
  logic [31:0] tbus_out;
  logic [31:0] tbus_history [4] = '{default: '0};
  int tbus_edges = 0;
  int tbus_changes = 0;
  int tbus_failures = 0;
  int edge_failures = 0;
  bit edge_checks = 1'b0;
  real clk_rise_time = 0.0;
  real pclk_rise_time = 0.0;

  // copy ports
  logic [31:0] s_axis_tdata [4];
  logic s_axis_tvalid [4];
  logic s_axis_tready [4];
  logic s_axis_tuser [4];
  logic s_axis_tlast [4];
  logic [31:0] m_axis_tdata [4];
  logic m_axis_tvalid [4];
  logic m_axis_tready [4];
  logic m_axis_tuser [4];
  logic m_axis_tlast [4];
  logic apb_psel [4];
  logic apb_penable [4];
  logic apb_pwrite [4];
  logic [11:0] apb_paddr [4];
  logic [31:0] apb_pwdata [4];
  logic [3:0] apb_pstrb [4];
  logic [31:0] apb_prdata [4];
  logic apb_pready [4];
  logic apb_pslverr [4];
  logic [15:0] scan_out [4];
  logic copy_presetn [4];
  bit done [4];
  int failures [4];

  ldc_array dut (
    .tbus_in         (tbus_in),
    .tbus_out        (tbus_out),
    .clk_0           (clk),
    .rst_n_0         (rst_n),
    .pclk_0          (pclk),
    .presetn_0       (presetn & copy_presetn[0]),
    .s_axis_tdata_0  (s_axis_tdata[0]),
    .s_axis_tvalid_0 (s_axis_tvalid[0]),
    .s_axis_tready_0 (s_axis_tready[0]),
    .s_axis_tuser_0  (s_axis_tuser[0]),
    .s_axis_tlast_0  (s_axis_tlast[0]),
    .m_axis_tdata_0  (m_axis_tdata[0]),
    .m_axis_tvalid_0 (m_axis_tvalid[0]),
    .m_axis_tready_0 (m_axis_tready[0]),
    .m_axis_tuser_0  (m_axis_tuser[0]),
    .m_axis_tlast_0  (m_axis_tlast[0]),
    .apb_psel_0      (apb_psel[0]),
    .apb_penable_0   (apb_penable[0]),
    .apb_pwrite_0    (apb_pwrite[0]),
    .apb_paddr_0     (apb_paddr[0]),
    .apb_pwdata_0    (apb_pwdata[0]),
    .apb_pstrb_0     (apb_pstrb[0]),
    .apb_prdata_0    (apb_prdata[0]),
    .apb_pready_0    (apb_pready[0]),
    .apb_pslverr_0   (apb_pslverr[0]),
    .scan_en_0       (1'b0),
    .test_mode_0     (1'b0),
    .scan_in_0       (16'h0000),
    .scan_out_0      (scan_out[0]),
    .clk_1           (clk),
    .rst_n_1         (rst_n),
    .pclk_1          (pclk),
    .presetn_1       (presetn & copy_presetn[1]),
    .s_axis_tdata_1  (s_axis_tdata[1]),
    .s_axis_tvalid_1 (s_axis_tvalid[1]),
    .s_axis_tready_1 (s_axis_tready[1]),
    .s_axis_tuser_1  (s_axis_tuser[1]),
    .s_axis_tlast_1  (s_axis_tlast[1]),
    .m_axis_tdata_1  (m_axis_tdata[1]),
    .m_axis_tvalid_1 (m_axis_tvalid[1]),
    .m_axis_tready_1 (m_axis_tready[1]),
    .m_axis_tuser_1  (m_axis_tuser[1]),
    .m_axis_tlast_1  (m_axis_tlast[1]),
    .apb_psel_1      (apb_psel[1]),
    .apb_penable_1   (apb_penable[1]),
    .apb_pwrite_1    (apb_pwrite[1]),
    .apb_paddr_1     (apb_paddr[1]),
    .apb_pwdata_1    (apb_pwdata[1]),
    .apb_pstrb_1     (apb_pstrb[1]),
    .apb_prdata_1    (apb_prdata[1]),
    .apb_pready_1    (apb_pready[1]),
    .apb_pslverr_1   (apb_pslverr[1]),
    .scan_en_1       (1'b0),
    .test_mode_1     (1'b0),
    .scan_in_1       (16'h0000),
    .scan_out_1      (scan_out[1]),
    .clk_2           (clk),
    .rst_n_2         (rst_n),
    .pclk_2          (pclk),
    .presetn_2       (presetn & copy_presetn[2]),
    .s_axis_tdata_2  (s_axis_tdata[2]),
    .s_axis_tvalid_2 (s_axis_tvalid[2]),
    .s_axis_tready_2 (s_axis_tready[2]),
    .s_axis_tuser_2  (s_axis_tuser[2]),
    .s_axis_tlast_2  (s_axis_tlast[2]),
    .m_axis_tdata_2  (m_axis_tdata[2]),
    .m_axis_tvalid_2 (m_axis_tvalid[2]),
    .m_axis_tready_2 (m_axis_tready[2]),
    .m_axis_tuser_2  (m_axis_tuser[2]),
    .m_axis_tlast_2  (m_axis_tlast[2]),
    .apb_psel_2      (apb_psel[2]),
    .apb_penable_2   (apb_penable[2]),
    .apb_pwrite_2    (apb_pwrite[2]),
    .apb_paddr_2     (apb_paddr[2]),
    .apb_pwdata_2    (apb_pwdata[2]),
    .apb_pstrb_2     (apb_pstrb[2]),
    .apb_prdata_2    (apb_prdata[2]),
    .apb_pready_2    (apb_pready[2]),
    .apb_pslverr_2   (apb_pslverr[2]),
    .scan_en_2       (1'b0),
    .test_mode_2     (1'b0),
    .scan_in_2       (16'h0000),
    .scan_out_2      (scan_out[2]),
    .clk_3           (clk),
    .rst_n_3         (rst_n),
    .pclk_3          (pclk),
    .presetn_3       (presetn & copy_presetn[3]),
    .s_axis_tdata_3  (s_axis_tdata[3]),
    .s_axis_tvalid_3 (s_axis_tvalid[3]),
    .s_axis_tready_3 (s_axis_tready[3]),
    .s_axis_tuser_3  (s_axis_tuser[3]),
    .s_axis_tlast_3  (s_axis_tlast[3]),
    .m_axis_tdata_3  (m_axis_tdata[3]),
    .m_axis_tvalid_3 (m_axis_tvalid[3]),
    .m_axis_tready_3 (m_axis_tready[3]),
    .m_axis_tuser_3  (m_axis_tuser[3]),
    .m_axis_tlast_3  (m_axis_tlast[3]),
    .apb_psel_3      (apb_psel[3]),
    .apb_penable_3   (apb_penable[3]),
    .apb_pwrite_3    (apb_pwrite[3]),
    .apb_paddr_3     (apb_paddr[3]),
    .apb_pwdata_3    (apb_pwdata[3]),
    .apb_pstrb_3     (apb_pstrb[3]),
    .apb_prdata_3    (apb_prdata[3]),
    .apb_pready_3    (apb_pready[3]),
    .apb_pslverr_3   (apb_pslverr[3]),
    .scan_en_3       (1'b0),
    .test_mode_3     (1'b0),
    .scan_in_3       (16'h0000),
    .scan_out_3      (scan_out[3])
  );

  // one agent per copy, each with its own sink rate
  for (genvar i = 0; i < 4; i++) begin : copy
    ldc_array_agent agent (
      .copy           (i),
      .clk            (clk),
      .pclk           (pclk),
      .start          (start),
      .seed           (32'(i + 1)),
      .sink_ready_pct (100 - 20 * i),
      .presetn        (copy_presetn[i]),
      .s_axis_tdata   (s_axis_tdata[i]),
      .s_axis_tvalid  (s_axis_tvalid[i]),
      .s_axis_tready  (s_axis_tready[i]),
      .s_axis_tuser   (s_axis_tuser[i]),
      .s_axis_tlast   (s_axis_tlast[i]),
      .m_axis_tdata   (m_axis_tdata[i]),
      .m_axis_tvalid  (m_axis_tvalid[i]),
      .m_axis_tready  (m_axis_tready[i]),
      .m_axis_tuser   (m_axis_tuser[i]),
      .m_axis_tlast   (m_axis_tlast[i]),
      .apb_psel       (apb_psel[i]),
      .apb_penable    (apb_penable[i]),
      .apb_pwrite     (apb_pwrite[i]),
      .apb_paddr      (apb_paddr[i]),
      .apb_pwdata     (apb_pwdata[i]),
      .apb_pstrb      (apb_pstrb[i]),
      .apb_prdata     (apb_prdata[i]),
      .apb_pready     (apb_pready[i]),
      .apb_pslverr    (apb_pslverr[i]),
      .done           (done[i]),
      .failures       (failures[i])
    );
  end

  // Handshake outputs change only on a rising edge of their own clock, since both resets are synchronized.
  function automatic void output_change(input int copy, input string name, input bit on_pclk);
    real delay;
    delay = $realtime - (on_pclk ? pclk_rise_time : clk_rise_time);
    if (edge_checks && delay > 0.05) begin
      edge_failures++;
      $display("ERROR: copy %0d: %0s changed %0.3f ns after a %0s edge", copy, name, delay, on_pclk ? "pclk" : "clk");
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : edges
    always @(s_axis_tready[i]) output_change(i, "s_axis_tready", 1'b0);
    always @(m_axis_tvalid[i]) output_change(i, "m_axis_tvalid", 1'b0);
    always @(apb_pready[i]) output_change(i, "apb_pready", 1'b1);
    always @(apb_pslverr[i]) output_change(i, "apb_pslverr", 1'b1);
  end

  // timing bus through all four copies
  always @(posedge clk) begin
    if (tbus_edges >= 5 && tbus_out !== tbus_history[3]) begin
      tbus_failures++;
      $display("ERROR: tbus_out %08h, expected %08h from four cycles earlier", tbus_out, tbus_history[3]);
    end
    tbus_history[3] = tbus_history[2];
    tbus_history[2] = tbus_history[1];
    tbus_history[1] = tbus_history[0];
    tbus_history[0] = tbus_in;
    if (tbus_edges < 5) tbus_edges++;
    tbus_random ^= tbus_random << 13;
    tbus_random ^= tbus_random >> 17;
    tbus_random ^= tbus_random << 5;
    if (tbus_random !== tbus_in) tbus_changes++;
    tbus_in <= tbus_random;
  end

  always @(negedge clk) begin
    if (tbus_edges >= 5 && tbus_out !== tbus_history[3]) begin
      tbus_failures++;
      $display("ERROR: tbus_out %08h between edges, expected %08h", tbus_out, tbus_history[3]);
    end
  end

  initial begin
    int total;
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) test_name = "array";
    void'($value$plusargs("period_ns=%f", period_ns));
    tbus_random = 32'hCAFE_0123;
    if (test_name != "array" && test_name != "registers" && test_name != "status" && test_name != "commit") begin
      $display("ERROR: unknown test %0s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %0s, clk period %0.3f ns", test_name, period_ns);
    // The generators note each rising edge before any flip-flop of that edge runs.
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
        if (clk) clk_rise_time = $realtime;
      end
      begin
        #1.3;
        forever begin
          #2.5 pclk = ~pclk;
          if (pclk) pclk_rise_time = $realtime;
        end
      end
    join_none

    // Hold both resets with the clocks running, since the synchronizers sample them.
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;

    // release the resets, then start all copies at once
    repeat (4) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);
    edge_checks = 1'b1;
    start = 1'b1;

    wait (done[0] && done[1] && done[2] && done[3]);
    // A bus that never moves checks nothing.
    $display("timing bus: %0d changes of tbus_in", tbus_changes);
    if (tbus_changes < 100) begin
      tbus_failures++;
      $display("ERROR: tbus_in changed only %0d times", tbus_changes);
    end
    total = tbus_failures + edge_failures;
    for (int i = 0; i < 4; i++) total += failures[i];
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  end

  // stop a run that has already failed
  always @(posedge clk) begin
    if (failures[0] + failures[1] + failures[2] + failures[3] + tbus_failures + edge_failures >= 20) begin
      $display("BENCH FAIL (stopped after 20 errors)");
      $finish;
    end
  end

  initial begin
    #500000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
