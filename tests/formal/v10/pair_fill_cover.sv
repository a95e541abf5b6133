// Covers on the walker's pre FIFO fill pointer, bound into lu_walker.
module pair_fill_cover (
  input logic       clk,
  input logic       rst_n,
  input logic       back,
  input logic       refactor,
  input logic       pair_take,
  input logic       fill_skip,
  input logic [3:0] fill_after,
  input logic [3:0] pre_tail,
  input logic [3:0] pre_fill,
  input logic [3:0] pre_head,
  input logic       sweep_running,
  input logic       sweep_finished,
  input logic [3:0] stream_count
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

  // The op issuer may pop an entry whose read is still in the pipeline, and the pointers
  // must not wrap.
`ifdef ORDER
  always @(posedge clk) begin
    if (rst_n && !back && !refactor) begin
      cover (4'(pre_head - pre_fill) != 4'd0 && 4'(pre_head - pre_fill) < 4'd8);
      cover (4'(pre_tail - pre_fill) > 4'd8);
    end
  end
`endif

  // A forward sweep can finish while the stream reader still holds a solve column without
  // L entries, whose partial sums are then applied after seq_done.
`ifdef EARLY_DONE
  always @(posedge clk) begin
    if (rst_n) cover (sweep_running && sweep_finished && stream_count != 4'd0);
  end
`endif

endmodule

bind lu_walker pair_fill_cover u_pair_fill_cover (.*);
