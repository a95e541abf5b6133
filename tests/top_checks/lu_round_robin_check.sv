`timescale 1ns/1ps

module lu_round_robin_check #(
  parameter int REQUESTERS = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [REQUESTERS-1:0] request,
  input logic [REQUESTERS-1:0] grant
);

  bit armed = 1'b0;                       // a reset has been seen
  int last = REQUESTERS - 1;              // requester of the last grant

  function automatic int first_after(logic [REQUESTERS-1:0] asking, int after);
    for (int step = 1; step <= REQUESTERS; step++) begin
      if (asking[(after + step) % REQUESTERS]) return (after + step) % REQUESTERS;
    end
    return -1;
  endfunction

  // REFERENCE ORDER
  int next;
  logic [REQUESTERS-1:0] expected;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      last <= REQUESTERS - 1;
    end else if (armed && (request != '0 || grant != '0)) begin
      next = first_after(request, last);
      expected = next < 0 ? '0 : REQUESTERS'(1) << next;
      if (grant != expected) begin
        $error("grant %b for requests %b, round-robin order after requester %0d gives %b",
               grant, request, last, expected);
      end
      if (next >= 0) last <= next;
    end
  end

endmodule

bind lu_round_robin lu_round_robin_check #(
  .REQUESTERS(REQUESTERS)
) u_round_robin_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .request(request),
  .grant  (grant)
);
