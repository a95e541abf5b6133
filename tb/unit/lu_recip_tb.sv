`timescale 1ns/1ps
module lu_recip_tb;

  localparam int LATENCY = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [31:0] x = '0;
  logic busy;
  logic done;
  logic [31:0] r;
  logic pivot_zero;

  lu_recip dut (.*);

  always #0.5555 clk = ~clk;

  string path;
  int file;
  int count;
  int errors = 0;
  logic [31:0] operand;
  logic [31:0] expected;
  logic [31:0] expected_zero;

  task automatic fail(input string text);
    if (errors < 20) $display("%s", text);
    errors++;
  endtask

  // Control outputs are never unknown after reset (four-state simulators).
  always @(negedge clk) begin
    if (rst_n && (^{busy, done, pivot_zero}) === 1'bx) fail("unknown control output");
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%h", count) != 1) $fatal(1, "empty vector file");
    count = count / 3;
    repeat (3) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || pivot_zero !== 1'b0) fail("outputs not clear after reset");
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      int cycles;
      if ($fscanf(file, "%h %h %h", operand, expected, expected_zero) != 3) $fatal(1, "short vector file");
      @(negedge clk);
      start = 1'b1;
      x = operand;
      @(negedge clk);
      start = index % 5 == 0;
      x = ~operand;
      cycles = 1;
      while (!done) begin
        if (!busy) fail($sformatf("busy low before done, vector %0d", index));
        @(negedge clk);
        start = 1'b0;
        cycles++;
        if (cycles > 100) $fatal(1, "BENCH FAIL watchdog");
      end
      if (cycles != LATENCY) fail($sformatf("latency %0d at vector %0d", cycles, index));
      if (busy) fail("busy high with done");
      if (r !== expected) fail($sformatf("1/%08x = %08x, expected %08x", operand, r, expected));
      if (pivot_zero !== expected_zero[0]) fail($sformatf("pivot_zero wrong for %08x", operand));
      @(negedge clk);
      if (done) fail("done longer than one cycle");
      if (r !== expected) fail("result not held");
    end
    $display("lu_recip: %0d reciprocals checked, latency %0d cycles", count, LATENCY);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
