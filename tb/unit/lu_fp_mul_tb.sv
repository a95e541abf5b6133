`timescale 1ns/1ps
module lu_fp_mul_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic out_valid;
  logic [31:0] out_product;

  lu_fp_mul dut (.*);

  always #0.5555 clk = ~clk;

  logic [31:0] words [0:4000000];
  string path;
  int count;
  int errors = 0;
  int checked = 0;
  int sent = 0;
  int cycle = 0;
  int sent_at [$];

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    $readmemh(path, words);
    count = words[0] / 3;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      cycle++;
      if (out_valid === 1'bx) begin
        $display("unknown out_valid in cycle %0d", cycle);
        errors++;
      end
      if (out_valid) begin
        int index;
        if (sent_at.size() == 0) $fatal(1, "product without operands");
        index = checked;
        if (cycle - sent_at.pop_front() != LATENCY) begin
          $display("BENCH FAIL latency at vector %0d", index);
          errors++;
        end
        if (out_product !== words[3*index+3]) begin
          if (errors < 20) $display("mismatch %0d: %08x * %08x = %08x, expected %08x", index, words[3*index+1], words[3*index+2], out_product, words[3*index+3]);
          errors++;
        end
        checked++;
      end
      if (sent < count) begin
        in_valid = 1'b1;
        in_a = words[3*sent+1];
        in_b = words[3*sent+2];
        sent_at.push_back(cycle);
        sent++;
      end else begin
        in_valid = 1'b0;
        in_a = 32'hdead_beef;
        in_b = 32'hdead_beef;
      end
      if (checked == count) begin
        if (errors == 0) $display("lu_fp_mul: %0d products checked", checked);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
      if (cycle > count + 100) $fatal(1, "BENCH FAIL watchdog");
    end
  end

endmodule
