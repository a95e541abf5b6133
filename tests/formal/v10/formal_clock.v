// Clock, reset and free inputs for the formal harnesses, read with read_verilog -formal.
module formal_clock (output reg clk);
  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule

module formal_reset (input clk, output reg rst_n);
  initial rst_n = 1'b0;

  always @(posedge clk)
    rst_n <= 1'b1;

endmodule

module formal_free (output [255:0] value);
  assign value = $anyseq;
endmodule

module formal_fixed (output [7:0] value);
  assign value = $anyconst;
endmodule
