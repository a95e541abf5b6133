// Column table macro whose read returns the harness's word of that cycle, the same in both copies.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) rd_out <= ahead_col_miter.table_word;
  end

endmodule
