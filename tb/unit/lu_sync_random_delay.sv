// Synchronizer model for unit benches: a changed input is taken one cycle late at random.
module lu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic late;   // the last change was taken late

  // A late capture stands for a first stage that resolved to the old value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
      late <= 1'b0;
    end else begin
      late <= 1'b0;
      if (d == meta || late || $urandom_range(1) == 0)
        meta <= d;
      else
        late <= 1'b1;
      q <= meta;
    end
  end

endmodule
