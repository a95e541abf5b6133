`timescale 1ns/1ps
module lu_fp_sub_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic in_pass = 1'b0;
  logic [31:0] out_result;

  lu_fp_sub dut (.*);

  always #0.5555 clk = ~clk;

  logic [31:0] words [0:4000000];
  string path;
  int count;
  int errors = 0;
  int checked = 0;
  int passed = 0;
  logic [31:0] expected [$];

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    $readmemh(path, words);
    count = words[0] / 3;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        logic [31:0] want;
        want = expected.pop_front();
        if (out_result !== want) begin
          if (errors < 20) $display("mismatch at cycle %0d: got %08x, expected %08x", cycle, out_result, want);
          errors++;
        end
        checked++;
      end
      if (cycle < count) begin
        in_a = words[3*cycle+1];
        in_b = words[3*cycle+2];
        in_pass = cycle % 7 == 3;
        if (in_pass) begin
          expected.push_back(in_a);
          passed++;
        end else begin
          expected.push_back(words[3*cycle+3]);
        end
      end
    end
    $display("lu_fp_sub: %0d results checked, %0d of them passed through", checked, passed);
    if (errors == 0 && checked == count) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
