// Line buffer SRAM wrapper test

`timescale 1ns / 1ps

module sram_tb;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;

  ldc_sram dut (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  logic [255:0] reference [256];
  int failures = 0;
  int reads = 0;
  int idle_checks = 0;
  logic unknown_probe = 1'bx;
  bit four_state;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned xorshift();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32 * i +: 32] = xorshift();
    return word;
  endfunction

  // Drive a little after each rising edge, because Verilator lets a task's assignment at the edge reach the
  // flip-flops of that same edge.
  task automatic drive_point();
    @(posedge clk);
    #0.1;
  endtask

  task automatic write_word(input logic [7:0] where, input logic [255:0] data);
    drive_point();
    ce = 1'b1;
    we = 1'b1;
    address = where;
    write_data = data;
    drive_point();
    ce = 1'b0;
    we = 1'b0;
    reference[where] = data;
  endtask

  task automatic read_word(input logic [7:0] where);
    drive_point();
    ce = 1'b1;
    we = 1'b0;
    address = where;
    drive_point();
    ce = 1'b0;
    check_read(where);
  endtask

  function automatic void check_read(input logic [7:0] where);
    reads++;
    if (read_data !== reference[where]) begin
      failures++;
      $display("ERROR: address %02h read %064h, expected %064h", where, read_data, reference[where]);
    end
  endfunction

  // Read data must go unknown after an idle cycle or a write, so that the line buffer cannot rely on held data.
  // A two-state simulator turns the unknown value into some other value, so there the data need only change.
  task automatic check_not_held(input logic [7:0] where, input string after);
    idle_checks++;
    if (four_state ? !$isunknown(read_data) : read_data === reference[where]) begin
      failures++;
      $display("ERROR: read data of %02h still %064h after %0s", where, read_data, after);
    end
  endtask

  // reads on consecutive edges
  task automatic read_burst(input logic [7:0] first, input int length);
    drive_point();
    for (int i = 0; i < length; i++) begin
      ce = 1'b1;
      we = 1'b0;
      address = first + 8'(i);
      drive_point();
      check_read(first + 8'(i));
    end
    ce = 1'b0;
  endtask

  initial begin
    logic [255:0] pattern;
    logic [7:0] where;

    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // pattern then complement on one word
    $display("pattern and complement");
    pattern = {8{32'hA5C3_0FF1}};
    write_word(8'h5A, pattern);
    write_word(8'h5A, ~pattern);
    read_word(8'h5A);

    // a write followed at once by a read of the same word
    write_word(8'h00, {256{1'b1}});
    read_word(8'h00);
    write_word(8'hFF, 256'h0);
    read_word(8'hFF);

    // every address, so address bits cannot alias
    $display("all addresses");
    for (int i = 0; i < 256; i++) write_word(8'(i), random_word());
    for (int i = 0; i < 256; i += 64) read_burst(8'(i), 64);

    // random writes and reads
    $display("random accesses");
    for (int i = 0; i < 400; i++) begin
      where = 8'(xorshift());
      if (xorshift() % 2 == 0) write_word(where, random_word());
      else read_word(where);
    end
    read_burst(8'h00, 256);

    // read data after an idle cycle and after a write
    $display("read data after idle cycles and writes");
    four_state = unknown_probe === 1'bx;
    for (int i = 0; i < 16; i++) begin
      where = 8'(xorshift());
      read_word(where);
      drive_point();
      check_not_held(where, "an idle cycle");
      read_word(where);
      ce = 1'b1;
      we = 1'b1;
      address = where ^ 8'h01;
      write_data = random_word();
      drive_point();
      ce = 1'b0;
      we = 1'b0;
      reference[where ^ 8'h01] = write_data;
      check_not_held(where, "a write");
    end

    $display("%0d reads and %0d idle outputs checked (%0s)", reads, idle_checks,
             four_state ? "four-state" : "two-state");
    if (failures == 0 && reads > 0 && idle_checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
