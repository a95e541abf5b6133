// Simulation model of the fakeram7_128x64 macro.
module fakeram7_128x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input  [6:0] addr_in;
  input  we_in;
  input  [63:0] wd_in;
  input  clk;
  input  ce_in;

  reg [63:0] memory [0:127];

  // A write replaces the word and leaves rd_out as it was, where the kit's model ORs the data in.
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
