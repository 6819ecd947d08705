// Unknown values after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 400;
  localparam int SETTLE_EDGES = 2;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam int FAILURE_LIMIT = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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

  logic [31:0] tbus_in = 32'h5A5A_0F0F;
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

  int failures = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int clk_edges_after_release = -1;
  int pclk_edges_after_release = -1;
  bit read_done = 1'b0;

  // With +axis_rule, m_axis_tuser and m_axis_tlast are judged only while m_axis_tvalid is 1, as AXI4-Stream
  // allows. By default they are judged on every edge.
  bit axis_rule = 1'b0;
  initial axis_rule = $test$plusargs("axis_rule");

  function automatic void fail(input string message);
    failures++;
    $display("ERROR: %0t: %0s", $time, message);
    $error("%0s", message);
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", failures);
      $finish;
    end
  endfunction

  // clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    // Start pclk 1.3 ns late so that its edges never meet those of clk.
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // count edges after each release
  always @(posedge clk) if (rst_n) clk_edges_after_release++;
  always @(posedge pclk) if (presetn) pclk_edges_after_release++;

  // check the clk outputs
  always @(posedge clk) begin
    if (clk_edges_after_release >= SETTLE_EDGES) begin
      clk_checks++;
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if (!axis_rule || m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tuser)) fail($sformatf("m_axis_tuser is %b", m_axis_tuser));
        if ($isunknown(m_axis_tlast)) fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      end
      if ($isunknown(tbus_out)) fail($sformatf("tbus_out is %h", tbus_out));
    end
  end

  // check the pclk outputs
  always @(posedge pclk) begin
    if (pclk_edges_after_release >= SETTLE_EDGES) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
    end
  end

  // read STATUS once
  task automatic apb_read(input logic [11:0] address);
    int waits;

    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;

    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 8);
    if (apb_pready !== 1'b1) fail($sformatf("read of %03h never completed", address));
    else if ($isunknown(apb_prdata)) fail($sformatf("read of %03h returned %h", address, apb_prdata));
    else $display("read %03h: %08h after %0d cycles", address, apb_prdata, waits);
    if (apb_pslverr !== 1'b0) fail($sformatf("read of %03h: pslverr %b", address, apb_pslverr));

    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    read_done = 1'b1;
  endtask

  initial begin
    $display("holding both resets for %0d pclk cycles, %0s", RESET_CYCLES,
             axis_rule ? "stream sideband judged while valid" : "every output judged on every edge");
    repeat (RESET_CYCLES) @(posedge pclk);

    // release the resets between edges
    #1.1;
    presetn = 1'b1;
    #0.3;
    rst_n = 1'b1;
    $display("resets released at %0t", $time);

    // idle streams and one register read
    repeat (20) @(posedge pclk);
    apb_read(ADDR_STATUS);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("%0d clk edges and %0d pclk edges checked", clk_checks, pclk_checks);
    if (clk_checks < RUN_CYCLES || pclk_checks < 20 || !read_done) fail("too few edges checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
