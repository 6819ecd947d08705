// Scan shift of the final netlist

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int CYCLES = 1400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] tbus_out;
  wire [31:0] m_axis_tdata;
  wire [31:0] apb_prdata;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire apb_pready;
  wire apb_pslverr;

  // expected chain lengths, from the stitching report
  int length [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int errors = 0;

  ldc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tbus_in       (32'h0),
    .tbus_out      (tbus_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the tester's 10 ns, in phase, since no chain mixes them.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    string file;
    int handle;
    int chain;
    int flops;
    int delay;
    int inverted;
    bit match_plain;
    bit match_inverted;
    int code;

    // read the chain lengths
    if (!$value$plusargs("chains=%s", file)) begin
      $display("BENCH FAIL: no +chains=FILE");
      $fatal(1, "no chain file");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot read %s", file);
      $fatal(1, "no chain file");
    end
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    while (!$feof(handle)) begin
      code = $fscanf(handle, "%d %d\n", chain, flops);
      if (code == 2 && chain >= 0 && chain < CHAINS) length[chain] = flops;
    end
    $fclose(handle);

    // shift a random pattern through every chain
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      sent[cycle] = scan_in;
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // find each chain's delay and polarity and compare with the report
    for (int i = 0; i < CHAINS; i++) begin
      delay = length[i];
      if (delay < 1 || delay + 64 > CYCLES) begin
        $display("scan: chain %0d has no usable length (%0d)", i, delay);
        errors++;
        continue;
      end
      match_plain = 1'b1;
      match_inverted = 1'b1;
      for (int cycle = delay; cycle < CYCLES; cycle++) begin
        if (seen[cycle][i] !== sent[cycle - delay + 1][i]) match_plain = 1'b0;
        if (seen[cycle][i] !== ~sent[cycle - delay + 1][i]) match_inverted = 1'b0;
      end
      inverted = match_inverted ? 1 : 0;
      if (match_plain || match_inverted) begin
        $display("scan: chain %0d shifts through %0d flops%s", i, delay, inverted ? ", inverted" : "");
      end else begin
        $display("scan: chain %0d does not shift through %0d flops", i, delay);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d chains)", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
