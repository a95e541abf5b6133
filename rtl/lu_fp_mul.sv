// Three-stage FP32 multiplier with flush to zero and rounding to nearest even.
module lu_fp_mul
  import lu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_product
);

  // The Booth rows carry an inverted sign bit, and this constant takes the
  // place of their sign extension.
  localparam logic [47:0] SIGN_BIAS = 48'h5555_5600_0000;

  function automatic logic [47:0] majority(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  // STAGE 1: OPERANDS
  logic a_zero;
  logic b_zero;
  logic a_special;                        // infinity or NaN
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_mant;
  logic [26:0] b_digits;                  // b mantissa, one zero below, two above
  logic [9:0] exp_sum;

  assign a_zero = in_a[30:23] == 8'd0;
  assign b_zero = in_b[30:23] == 8'd0;
  assign a_special = in_a[30:23] == 8'hff;
  assign b_special = in_b[30:23] == 8'hff;
  assign a_nan = a_special & (in_a[22:0] != 23'd0);
  assign b_nan = b_special & (in_b[22:0] != 23'd0);
  assign a_mant = {1'b1, in_a[22:0]};
  assign b_digits = {3'b001, in_b[22:0], 1'b0};
  assign exp_sum = {2'b00, in_a[30:23]} + {2'b00, in_b[30:23]} - 10'd127;

  // STAGE 1: RADIX-4 BOOTH ROWS
  logic [47:0] rows [13];
  logic [12:0] row_negative;

  for (genvar i = 0; i < 13; i++) begin : g_booth
    logic single;
    logic double;
    logic [25:0] magnitude;
    logic [25:0] term;
    logic [25:0] biased;

    assign single = b_digits[2*i+1] ^ b_digits[2*i];
    assign double = (b_digits[2*i+2] & ~b_digits[2*i+1] & ~b_digits[2*i]) | (~b_digits[2*i+2] & b_digits[2*i+1] & b_digits[2*i]);
    assign row_negative[i] = b_digits[2*i+2];
    assign magnitude = single ? {2'b00, a_mant} : (double ? {1'b0, a_mant, 1'b0} : 26'd0);
    assign term = magnitude ^ {26{row_negative[i]}};
    assign biased = {~term[25], term[24:0]};

    // The +1 of a negative row goes into the free low bits of the next row.
    if (i == 0) begin : g_first
      assign rows[i] = {22'd0, biased} + SIGN_BIAS;
    end else begin : g_other
      assign rows[i] = ({22'd0, biased} << (2 * i)) | ({47'd0, row_negative[i-1]} << (2 * i - 2));
    end
  end

  // STAGE 1: CARRY-SAVE TREE
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level1[2*g+1] = majority(rows[3*g], rows[3*g+1], rows[3*g+2]) << 1;
  end
  assign level1[8] = rows[12];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
    assign level3[2*g+1] = majority(level2[3*g], level2[3*g+1], level2[3*g+2]) << 1;
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
  assign level4[2] = level3[3];

  // STAGE 1 REGISTERS
  logic s1_valid;
  logic [47:0] s1_rows [3];
  logic [9:0] s1_exp;
  logic s1_sign;
  logic s1_zero;
  logic s1_infinite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_rows[0] <= level4[0];
    s1_rows[1] <= level4[1];
    s1_rows[2] <= level4[2];
    s1_exp <= exp_sum;
    s1_sign <= in_a[31] ^ in_b[31];
    s1_zero <= a_zero | b_zero | a_nan | b_nan;
    s1_infinite <= a_special | b_special;
  end

  // STAGE 2: LAST CARRY-SAVE LEVEL AND CARRY PROPAGATE
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [47:0] product;

  assign tree_sum = s1_rows[0] ^ s1_rows[1] ^ s1_rows[2];
  assign tree_carry = majority(s1_rows[0], s1_rows[1], s1_rows[2]) << 1;
  assign product = tree_sum + tree_carry;

  // STAGE 2: EXPONENT BOUNDS
  // The final exponent is s1_exp plus 0, 1 or 2 (normalization and rounding
  // carry), so each bound is decided here for all three.
  logic signed [9:0] exp_signed;

  assign exp_signed = s1_exp;

  // STAGE 2 REGISTERS
  // An infinity has the mantissa 1.0, so its product never normalizes or carries and only
  // the first overflow bound needs the flag. A NaN operand counts as zero and infinite at
  // once, as infinity times zero does, and that pair gives the NaN.
  logic s2_valid;
  logic [47:22] s2_product;
  logic s2_sticky;                        // any of product bits 21 to 0
  logic [7:0] s2_exp [3];                 // exponent plus 0, 1, 2
  logic [2:0] s2_tiny;                    // exponent plus 0, 1, 2 at or below 0
  logic [2:0] s2_huge;                    // exponent plus 0, 1, 2 at or above 255
  logic [1:0] s2_edge;                    // exponent plus 0, 1 exactly 0
  logic s2_sign;
  logic s2_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_product <= product[47:22];
    s2_sticky <= |product[21:0];
    s2_exp[0] <= s1_exp[7:0];
    s2_exp[1] <= s1_exp[7:0] + 8'd1;
    s2_exp[2] <= s1_exp[7:0] + 8'd2;
    s2_tiny[0] <= exp_signed <= 10'sd0;
    s2_tiny[1] <= exp_signed <= -10'sd1;
    s2_tiny[2] <= exp_signed <= -10'sd2;
    s2_huge[0] <= s1_infinite | exp_signed >= 10'sd255;
    s2_huge[1] <= exp_signed >= 10'sd254;
    s2_huge[2] <= exp_signed >= 10'sd253;
    s2_edge[0] <= exp_signed == 10'sd0;
    s2_edge[1] <= exp_signed == -10'sd1;
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
  end

  // STAGE 3: ROUND
  // Both normalizations are rounded in parallel from the register. Just below
  // the smallest normal an all-ones mantissa rounds up to it whatever the
  // guard bit, because the subnormal result keeps one bit less.
  logic high;
  logic [1:0] round_up;
  logic [1:0] carry;
  logic [22:0] fraction [2];

  assign high = s2_product[47];

  for (genvar h = 0; h < 2; h++) begin : g_normalization
    logic [23:0] mant;
    logic [23:0] next;
    logic guard;
    logic sticky;
    logic all_ones;

    assign mant = s2_product[46+h -: 24];
    assign guard = s2_product[22+h];
    assign sticky = h == 1 ? s2_product[22] | s2_sticky : s2_sticky;
    assign next = mant + 24'd1;
    assign all_ones = &mant;
    assign round_up[h] = (guard & (sticky | mant[0])) | (s2_edge[h] & all_ones);
    assign carry[h] = round_up[h] & all_ones;
    assign fraction[h] = round_up[h] ? next[22:0] : mant[22:0];
  end

  // STAGE 3: PACK
  logic [1:0] step;
  logic [22:0] round_fraction;
  logic [31:0] packed_result;

  assign step = {1'b0, high} + {1'b0, carry[high]};
  assign round_fraction = fraction[high];

  always_comb begin
    if (s2_zero && s2_huge[0]) begin
      packed_result = FP_NAN;
    end else if (s2_zero || s2_tiny[step]) begin
      packed_result = {s2_sign, 31'd0};
    end else if (s2_huge[step]) begin
      packed_result = {s2_sign, 8'hff, 23'd0};
    end else begin
      packed_result = {s2_sign, s2_exp[step], round_fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_product <= packed_result;
  end

endmodule
