// Round-robin arbiter that starts after the last requester it granted.
module lu_round_robin #(
  parameter int REQUESTERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] after_last;  // requesters above the last grant
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] plain_first;

  // Lowest set bit of each vector, by two's complement
  assign masked = request & after_last;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first = request & (~request + 1'b1);
  assign grant = masked != '0 ? masked_first : plain_first;

  // Every grant is taken, so the pointer moves whenever anyone asks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (request != '0) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
