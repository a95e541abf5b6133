// Three-stage FP32 subtractor (a - b) with flush to zero and rounding to nearest even.
module lu_fp_sub
  import lu_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_pass,            // give in_a back unchanged
  output logic [31:0] out_result
);

  // STAGE 1: UNPACK
  logic a_zero;
  logic b_zero;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic a_sign;
  logic b_sign;
  logic a_special;                        // infinity or NaN
  logic b_special;
  logic nan;

  assign a_exp = in_a[30:23];
  assign b_exp = in_b[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign a_mant = a_zero ? 24'd0 : {1'b1, in_a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, in_b[22:0]};
  assign a_sign = in_a[31];
  assign b_sign = ~in_b[31];
  assign a_special = a_exp == 8'hff;
  assign b_special = b_exp == 8'hff;

  // A NaN operand, or infinities of opposite signs once b is negated
  assign nan = a_special & (in_a[22:0] != 23'd0) | b_special & (in_b[22:0] != 23'd0) | a_special & b_special & (a_sign ^ b_sign);

  // STAGE 1: SWAP AND ALIGN
  // Both operands are aligned in parallel and the smaller one is kept, so the
  // swap decision does not wait in front of the shifter.
  function automatic logic [26:0] align(input logic [23:0] mant, input logic [7:0] distance);
    logic far;
    logic [25:0] wide;
    logic [25:0] shifted;
    logic [25:0] lost_mask;
    far = |distance[7:5];
    wide = {mant, 2'b00};
    shifted = wide >> distance[4:0];
    lost_mask = ~({26{1'b1}} << distance[4:0]);
    if (far) begin
      align = {26'd0, |mant};
    end else begin
      align = {shifted, |(wide & lost_mask)};
    end
  endfunction

  logic [8:0] exp_diff;
  logic [8:0] exp_diff_swapped;
  logic swap;
  logic [26:0] a_aligned;                 // mantissa, guard, round, sticky
  logic [26:0] b_aligned;

  assign exp_diff = {1'b0, a_exp} - {1'b0, b_exp};
  assign exp_diff_swapped = {1'b0, b_exp} - {1'b0, a_exp};
  assign swap = exp_diff[8];
  assign a_aligned = align(a_mant, exp_diff_swapped[7:0]);
  assign b_aligned = align(b_mant, exp_diff[7:0]);

  // STAGE 1 REGISTERS
  logic [23:0] s1_big;
  logic [26:0] s1_small;
  logic [7:0] s1_exp;
  logic s1_sign;
  logic s1_subtract;
  logic s1_pass;
  logic [31:0] s1_raw;
  logic s1_special;
  logic s1_nan;

  always_ff @(posedge clk) begin
    s1_big <= swap ? b_mant : a_mant;
    s1_small <= swap ? a_aligned : b_aligned;
    s1_exp <= swap ? b_exp : a_exp;
    s1_sign <= swap ? b_sign : a_sign;
    s1_subtract <= a_sign ^ b_sign;
    s1_pass <= in_pass;
    s1_raw <= in_a;
    s1_special <= a_special | b_special;
    s1_nan <= nan;
  end

  // STAGE 2: ADD
  logic [27:0] big_wide;
  logic [27:0] small_ext;
  logic [28:0] sum_carry_in;
  logic [27:0] sum;
  logic [27:0] reverse;
  logic negative;

  assign big_wide = {1'b0, s1_big, 3'b000};
  assign small_ext = {1'b0, s1_small};

  // The low bit pair turns the subtract flag into the carry input.
  assign sum_carry_in = {big_wide, 1'b1} + {small_ext ^ {28{s1_subtract}}, s1_subtract};
  assign sum = sum_carry_in[28:1];

  // A negative difference only occurs with equal exponents, where nothing was
  // shifted out, so the reverse difference is exact.
  assign reverse = small_ext - big_wide;
  assign negative = s1_subtract & sum[27];

  // STAGE 2: NIBBLE LEADING ZEROS
  // Counted on both differences, and picked together with the difference.
  function automatic logic [20:0] nibbles(input logic [27:0] value);
    logic [3:0] nibble;
    for (int g = 0; g < 7; g++) begin
      nibble = value[27-4*g -: 4];
      nibbles[g] = nibble == 4'd0;
      nibbles[7+2*g +: 2] = nibble[3] ? 2'd0 : (nibble[2] ? 2'd1 : (nibble[1] ? 2'd2 : 2'd3));
    end
  endfunction

  logic [20:0] sum_nibbles;
  logic [20:0] reverse_nibbles;

  assign sum_nibbles = nibbles(sum);
  assign reverse_nibbles = nibbles(reverse);

  // STAGE 2: EXPONENT CANDIDATES
  logic [8:0] exp_plus_one;

  assign exp_plus_one = {1'b0, s1_exp} + 9'd1;

  // STAGE 2 REGISTERS
  logic [27:0] s2_magnitude;
  logic [6:0] s2_nibble_zero;
  logic [13:0] s2_nibble_count;
  logic [7:0] s2_exp;
  logic [8:0] s2_exp_plus_one;
  logic [7:0] s2_exp_plus_two;
  logic [7:0] s2_exp_minus_one;
  logic s2_exp_is_one;
  logic s2_exp_above_252;
  logic s2_exp_above_253;
  logic s2_sign;
  logic s2_subtract;
  logic s2_pass;
  logic [31:0] s2_raw;
  logic s2_special;
  logic s2_nan;

  always_ff @(posedge clk) begin
    s2_magnitude <= negative ? reverse : sum;
    {s2_nibble_count, s2_nibble_zero} <= negative ? reverse_nibbles : sum_nibbles;
    s2_exp <= s1_exp;
    s2_exp_plus_one <= exp_plus_one;
    s2_exp_plus_two <= s1_exp + 8'd2;
    s2_exp_minus_one <= s1_exp - 8'd1;
    s2_exp_is_one <= s1_exp == 8'd1;
    s2_exp_above_252 <= s1_exp > 8'd252;
    s2_exp_above_253 <= s1_exp > 8'd253;
    s2_sign <= s1_sign ^ negative;
    s2_subtract <= s1_subtract;
    s2_pass <= s1_pass;
    s2_raw <= s1_raw;
    s2_special <= s1_special;
    s2_nan <= s1_nan;
  end

  // STAGE 3: ROUNDING PATH
  // Exponents two or more apart cancel at most one bit, so the leading one of
  // an inexact sum lies at bit 27, 26 or 25. Each position is rounded in
  // parallel from the register.
  logic [2:0] at;                         // leading one at bit 25, 26, 27
  logic [2:0] round_up;
  logic [2:0] carry;
  logic [22:0] fraction [3];
  logic [22:0] round_fraction;
  logic [7:0] round_exp;
  logic round_tiny;
  logic round_huge;

  assign at[2] = s2_magnitude[27];
  assign at[1] = ~s2_magnitude[27] & s2_magnitude[26];
  assign at[0] = ~s2_magnitude[27] & ~s2_magnitude[26] & s2_magnitude[25];

  for (genvar k = 0; k < 3; k++) begin : g_position
    logic [23:0] mant;
    logic [23:0] next;
    logic guard;
    logic sticky;
    logic all_ones;

    assign mant = s2_magnitude[25+k -: 24];
    assign guard = s2_magnitude[k+1];
    assign sticky = |s2_magnitude[k:0];
    assign next = mant + 24'd1;
    assign round_up[k] = guard & (sticky | mant[0]);
    assign all_ones = &mant;
    assign carry[k] = round_up[k] & all_ones;
    assign fraction[k] = round_up[k] ? next[22:0] : mant[22:0];
  end

  assign round_fraction = ({23{at[2]}} & fraction[2]) | ({23{at[1]}} & fraction[1]) | ({23{at[0]}} & fraction[0]);

  always_comb begin
    if (at[2]) begin
      round_exp = carry[2] ? s2_exp_plus_two : s2_exp_plus_one[7:0];
    end else if (at[1]) begin
      round_exp = carry[1] ? s2_exp_plus_one[7:0] : s2_exp;
    end else begin
      round_exp = carry[0] ? s2_exp : s2_exp_minus_one;
    end
  end

  // One bit of cancellation at exponent 1 leaves a subnormal result.
  assign round_tiny = at[0] & ~carry[0] & s2_exp_is_one;
  assign round_huge = (at[2] & (s2_exp_above_253 | (carry[2] & s2_exp_above_252))) | (at[1] & carry[1] & s2_exp_above_253);

  // STAGE 3: NORMALIZATION PATH
  // A leading one at bit 24 or below only comes from cancellation with
  // exponents at most one apart, where the difference is exact.
  logic [2:0] first_nibble;
  logic [1:0] fine;
  logic [27:0] coarse;
  logic [27:0] normalized;
  logic [4:0] leading;
  logic [7:0] norm_exp;
  logic norm_tiny;

  always_comb begin
    first_nibble = 3'd6;
    for (int g = 5; g >= 0; g--) begin
      if (!s2_nibble_zero[g]) begin
        first_nibble = 3'(g);
      end
    end
  end

  assign fine = s2_nibble_count[2*first_nibble +: 2];
  assign coarse = s2_magnitude << {first_nibble, 2'b00};
  assign normalized = coarse << fine;
  assign leading = {first_nibble, fine};
  assign norm_tiny = {4'd0, leading} >= s2_exp_plus_one;
  assign norm_exp = s2_exp_plus_one[7:0] - {3'd0, leading};

  // STAGE 3: PACK
  // An exact zero difference is +0, a sum of two zeros keeps their sign. An infinite result
  // takes s2_sign, which is the sign of the infinite operand because that operand has the
  // larger exponent and nothing cancels.
  logic zero;
  logic [31:0] result;

  assign zero = &s2_nibble_zero;

  always_comb begin
    if (s2_pass) begin
      result = s2_raw;
    end else if (s2_nan) begin
      result = FP_NAN;
    end else if (s2_special) begin
      result = {s2_sign, 8'hff, 23'd0};
    end else if (zero) begin
      result = {s2_sign & ~s2_subtract, 31'd0};
    end else if (|at) begin
      if (round_tiny) begin
        result = {s2_sign, 31'd0};
      end else if (round_huge) begin
        result = {s2_sign, 8'hff, 23'd0};
      end else begin
        result = {s2_sign, round_exp, round_fraction};
      end
    end else if (norm_tiny) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, norm_exp, normalized[26:4]};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
  end

endmodule
