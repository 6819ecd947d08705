// Register file status crossing test

`timescale 1ns / 1ps

module regs_tb;

  import ldc_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam real REQUIRED_GAP = 2.0;
  localparam int RESET_HOLD = 4;
  localparam int DELAYS = 9;
  localparam int PHASES = 24;
  localparam int REPORT_LIMIT = 12;
  localparam real DRIVE_SKEW = 0.1;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  real pclk_shift = 0.0;

  logic [ERR_W-1:0] error_set = '0;
  logic frame_count = 1'b0;
  cfg_t cfg0;
  cfg_t cfg1;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  ldc_regs dut (
    .pclk         (pclk),
    .prst_n       (prst_n),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h000),
    .apb_pwdata   (32'h0),
    .apb_pstrb    (4'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .commit_open  (),
    .capture      (1'b0),
    .capture_commit (1'b0),
    .capture_slot (1'b0),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .error_set    (error_set),
    .frame_count  (frame_count)
  );

  // bench state
  int failures = 0;
  int copies = 0;
  int close_copies = 0;
  int tries = 0;
  bit checking = 1'b0;
  real clk_rise_time = 0.0;
  real hold_change_time = 0.0;
  logic [ERR_W-1:0] seen_error_hold = '0;
  logic [15:0] seen_frame_count_hold = '0;
  real worst_gap = 1.0e9;
  real try_worst_gap = 1.0e9;
  int worst_phase = -1;
  int worst_delay = -1;
  int phase = 0;
  int delay = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
        if (clk) clk_rise_time = $realtime;
      end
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
  end

  // Note each change of the hold words. They load only on rising clk edges, and every falling edge looks
  // for a change, so the last rising edge is the time of any change not yet noted.
  function automatic void note_hold_change();
    if (dut.error_hold !== seen_error_hold || dut.frame_count_hold !== seen_frame_count_hold) begin
      hold_change_time = clk_rise_time;
      seen_error_hold = dut.error_hold;
      seen_frame_count_hold = dut.frame_count_hold;
    end
  endfunction

  always @(negedge clk) note_hold_change();

  // The copy edge samples the hold words across an unchecked path of at most 1.0 ns, so they must have
  // stood still for twice that.
  always @(posedge pclk) begin
    real gap;
    note_hold_change();
    if (checking && prst_n && dut.status_request && dut.status_ack_sync) begin
      gap = $realtime - hold_change_time;
      copies++;
      if (gap < try_worst_gap) try_worst_gap = gap;
      if (gap < worst_gap) begin
        worst_gap = gap;
        worst_phase = phase;
        worst_delay = delay;
      end
      if (gap < REQUIRED_GAP) begin
        failures++;
        close_copies++;
        if (close_copies <= REPORT_LIMIT)
          $display("ERROR: pclk copies the hold words at %0.3f ns, %0.3f ns after they changed (phase %0d, rst_n %0d cycles after the acknowledge), error_hold %02h, frame_count_hold %0d",
                   $realtime, gap, phase, delay, dut.error_hold, dut.frame_count_hold);
      end
    end
  end

  // Set an error bit and count frames, so the next acknowledge loads non-zero hold words.
  task automatic make_status(input int number);
    @(posedge clk);
    #(DRIVE_SKEW);
    error_set = ERR_W'(1 << (number % ERR_W));
    frame_count = 1'b1;
    repeat (1 + number % 3) begin
      @(posedge clk);
      #(DRIVE_SKEW);
      error_set = '0;
    end
    frame_count = 1'b0;
  endtask

  // Wait for the clk edge where the acknowledge rises and loads non-zero hold words.
  task automatic wait_acknowledge(output bit found);
    for (int edges = 0; edges < 200; edges++) begin
      @(posedge clk);
      if (dut.status_request_sync && !dut.status_ack && dut.error_q != '0 && dut.frame_count_q != 16'h0) begin
        found = 1'b1;
        return;
      end
    end
    found = 1'b0;
  endtask

  initial begin
    bit found;
    string line;

    // reset both domains
    #0.05;
    repeat (4) @(posedge pclk);
    #(DRIVE_SKEW);
    prst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    checking = 1'b1;
    $display("status copy: rst_n for %0d clk cycles, 0 to %0d cycles after the acknowledge, %0d pclk phases",
             RESET_HOLD, DELAYS - 1, PHASES);

    for (phase = 0; phase < PHASES; phase++) begin
      line = "";
      for (delay = 0; delay < DELAYS; delay++) begin
        tries++;
        try_worst_gap = 1.0e9;
        make_status(tries);
        wait_acknowledge(found);
        if (!found) begin
          failures++;
          $display("ERROR: no status acknowledge with non-zero hold words (phase %0d, delay %0d)", phase, delay);
          continue;
        end

        // reset clk a few cycles after the acknowledge, before pclk copies the hold words
        repeat (delay) @(posedge clk);
        #(DRIVE_SKEW);
        rst_n = 1'b0;
        repeat (RESET_HOLD) @(posedge clk);
        #(DRIVE_SKEW);
        rst_n = 1'b1;
        repeat (8) @(posedge pclk);
        line = {line, try_worst_gap < 1.0e8 ? $sformatf(" %0.3f", try_worst_gap) : " -"};
      end
      $display("phase %0d (pclk moved %0.3f ns): least gap in ns by delay 0 to %0d:%0s", phase,
               phase * PCLK_PERIOD / real'(PHASES), DELAYS - 1, line);

      // Move pclk against clk by a share of its period for the next phase.
      pclk_shift = PCLK_PERIOD / real'(PHASES);
    end

    $display("%0d tries, %0d copies checked, worst gap %0.3f ns (phase %0d, rst_n %0d cycles after the acknowledge), %0d copies under %0.1f ns",
             tries, copies, worst_gap, worst_phase, worst_delay, close_copies, REQUIRED_GAP);
    if (copies == 0) begin
      failures++;
      $display("ERROR: no copy of the hold words was checked");
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
