// Arithmetic models with free results and the real valid stages, for the reduced harness.
module lu_fp_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_product
);
  logic s1_valid;
  logic s2_valid;
  logic [31:0] any_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      out_valid <= s2_valid;
    end
  end

  assign out_product = any_product;
endmodule

module lu_fp_sub (
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_pass,
  output logic [31:0] out_result
);
  logic [31:0] any_result;

  assign out_result = any_result;
endmodule
