// Clock gate on the kit's integrated clock-gating cell.
module lu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Open while reset is asserted, so the registers behind the gate take their reset values.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
