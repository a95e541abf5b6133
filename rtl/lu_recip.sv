// Radix-4 digit-recurrence FP32 reciprocal, correctly rounded, with a zero-pivot flag.
module lu_recip
  import lu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] x,
  output logic        busy,
  output logic        done,
  output logic [31:0] r,
  output logic        pivot_zero
);

  localparam logic [3:0] LAST_DIGIT = 4'd13;

  // CONTROL
  logic accept;
  logic prepare;
  logic iterate;
  logic finish;
  logic [3:0] digit_count;

  assign accept = start & ~busy;
  assign finish = busy & ~prepare & ~iterate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      prepare <= 1'b0;
      iterate <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (accept) begin
        busy <= 1'b1;
        prepare <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (prepare) begin
        prepare <= 1'b0;
        iterate <= 1'b1;
      end else if (iterate && digit_count == LAST_DIGIT) begin
        iterate <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digit_count <= 4'd0;
    end else if (prepare) begin
      digit_count <= 4'd1;
    end else if (iterate) begin
      digit_count <= digit_count + 4'd1;
    end
  end

  // OPERAND
  logic x_sign;
  logic [7:0] x_exp;
  logic [22:0] divisor_fraction;
  logic [23:0] divisor;

  always_ff @(posedge clk) begin
    if (accept) begin
      x_sign <= x[31];
      x_exp <= x[30:23];
      divisor_fraction <= x[22:0];
    end
  end

  // The hidden bit stays out of the register. A register that is always loaded with 1 and
  // has no reset gets a power-up value in one reading of the RTL.
  assign divisor = {1'b1, divisor_fraction};

  // RECURRENCE
  // The partial remainder stays at or below the divisor. It equals the
  // divisor only for a mantissa of exactly 1.0, where every digit is 3 and
  // the rounding carries the quotient up to 1.0.
  logic [25:0] triple;
  logic [23:0] remainder;
  logic [25:0] quotient;
  logic [26:0] shifted;
  logic [26:0] minus_one;
  logic [26:0] minus_two;
  logic [26:0] minus_three;
  logic [1:0] digit;
  logic [23:0] next_remainder;

  assign shifted = {1'b0, remainder, 2'b00};
  assign minus_one = shifted - {3'd0, divisor};
  assign minus_two = shifted - {2'd0, divisor, 1'b0};
  assign minus_three = shifted - {1'b0, triple};

  always_comb begin
    if (!minus_three[26]) begin
      digit = 2'd3;
      next_remainder = minus_three[23:0];
    end else if (!minus_two[26]) begin
      digit = 2'd2;
      next_remainder = minus_two[23:0];
    end else if (!minus_one[26]) begin
      digit = 2'd1;
      next_remainder = minus_one[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
      remainder <= 24'h80_0000;
      quotient <= 26'd0;
    end else if (iterate) begin
      remainder <= next_remainder;
      quotient <= {quotient[23:0], digit};
    end
  end

  // ROUND AND PACK
  // 1/x = 0.quotient x 2^(127 - exp), so the biased exponent is 253 - exp. An infinity
  // falls below the smallest normal like the largest finite x and gives zero.
  logic [23:0] mant;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic [9:0] exp_final;
  logic x_zero;
  logic x_nan;
  logic [31:0] result;

  assign mant = quotient[25:2];
  assign guard = quotient[1];
  assign sticky = quotient[0] | (remainder != 24'd0);
  assign round_up = guard & (sticky | mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, round_up};
  assign exp_final = 10'd253 - {2'd0, x_exp} + {9'd0, rounded[24]};
  assign x_zero = x_exp == 8'd0;
  assign x_nan = x_exp == 8'hff && divisor_fraction != 23'd0;

  always_comb begin
    if (x_zero) begin
      result = {x_sign, 8'hff, 23'd0};
    end else if (x_nan) begin
      result = FP_NAN;
    end else if (exp_final[9] || exp_final == 10'd0) begin
      result = {x_sign, 31'd0};
    end else begin
      result = {x_sign, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_zero <= 1'b0;
    end else if (finish) begin
      pivot_zero <= x_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      r <= result;
    end
  end

endmodule
