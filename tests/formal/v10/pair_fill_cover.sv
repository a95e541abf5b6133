// Covers and checks on the walker's pre FIFO fill pointer, bound into lu_walker.
module pair_fill_cover (
  input logic       clk,
  input logic       rst_n,
  input logic       seq_start,
  input logic       back,
  input logic       pair_take,
  input logic       pair_fill,
  input logic       pre_result,
  input logic       return_soon,
  input logic       fill_skip,
  input logic [3:0] fill_after,
  input logic [3:0] pre_tail,
  input logic [3:0] pre_fill,
  input logic [7:0] pre_pair
);

  // TERM UNDER TEST
  // The second term of fill_skip: a pair entry taken when every read has returned.
  logic late_pair;

  assign late_pair = !back && pair_take && fill_after == pre_tail;

`ifdef REACH
  always @(posedge clk) begin
    if (rst_n) cover (late_pair);
  end
`endif

  // The walker never skips a fill slot in a back sweep, so this cover must stay unreached.
`ifdef BACK_SWEEP
  always @(posedge clk) begin
    if (rst_n) cover (back && fill_skip);
  end
`endif

  // WALKER WITHOUT THE TERM
  // shadow_fill is the fill pointer of a walker whose fill_skip lacks the term, driven by
  // the same signals. Every reader of pre_fill looks at it only with a read result, with a
  // returning operation in the pipeline (late_body) or in a back sweep. If shadow_fill
  // equals pre_fill in each such cycle, the two walkers take the same path.
`ifdef REDUNDANT
  logic [3:0] shadow_fill;
  logic [3:0] shadow_after;
  logic shadow_skip;

  assign shadow_after = shadow_fill + 4'(pre_result || back && pair_fill);
`ifdef BROKEN_SHADOW
  // A walker that never steps over a pair entry, so the check must fail.
  assign shadow_skip = 1'b0;
`else
  assign shadow_skip = !back && shadow_after != pre_tail && pre_pair[shadow_after[2:0]];
`endif

  always @(posedge clk) begin
    if (!rst_n || seq_start) begin
      shadow_fill <= 4'd0;
    end else begin
      shadow_fill <= shadow_after + 4'(shadow_skip);
    end
  end

  always @(posedge clk) begin
    if (rst_n && (pre_result || return_soon || back)) assert (shadow_fill == pre_fill);
  end
`endif

endmodule

bind lu_walker pair_fill_cover u_pair_fill_cover (.*);
