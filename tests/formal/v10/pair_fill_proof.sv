// Proof that the walker without the second term of fill_skip takes the same path.
module pair_fill_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       seq_start,
  input logic       back,
  input logic       refactor,
  input logic       pair_take,
  input logic       pair_fill,
  input logic       pair_pending,
  input logic       pre_result,
  input logic       return_soon,
  input logic [3:0] pre_tail,
  input logic [3:0] pre_fill,
  input logic [3:0] pre_head,
  input logic [3:0] pre_product,
  input logic [3:0] pre_write,
  input logic [7:0] pre_pair,
  input logic [7:0] pre_has,
  input logic [3:0] pair_entry,
  input logic [8:0] returning_pre,       // op register, skid, issue, read, wait, align, add, round, write
  input logic [8:0] returning_stage,
  input logic [8:0] returning_other,     // tags that the walker never gives
  input logic       sweep_running,
  input logic       swept,
  input logic [3:0] planner,
  input logic [2:0] stream,
  input logic       pre_left,
  input logic [1:0] mode,
  input logic [2:0] job_head,
  input logic [2:0] job_tail,
  input logic [2:0] job_stream,
  input logic [3:0] job_count,
  input logic [3:0] stream_count,
  input logic [7:0][2:0] job_kind,
  input logic [7:0][2:0] job_pre,
  input logic [3:0][3:0] job_sums,       // by plan slot
  input logic [3:0] job_lead,
  input logic       pair_scale,
  input logic [2:0] scale_count,
  input logic [2:0] scale_stages,        // scaling multiplier stages holding an operation
  input logic       operand_valid,
  input logic       scale_direct,
  input logic [3:0] stage_tail,
  input logic [3:0] stage_fill,
  input logic [3:0] stage_issue,
  input logic [3:0] stage_product,
  input logic [3:0] stage_head,
  input logic       pre_take,
  input logic [7:0] stream_row,
  input logic [3:0][7:0] job_row,        // by plan slot
  input logic [7:0] column,
  input logic [7:0] read_row,
  input logic       read_seen,
  input logic       pair_seen,
  input logic [7:0] pipe_pair_row,
  input logic [3:0] capturing,           // op register, skid, issue, read
  input logic [3:0][7:0] capture_addr,
  input logic [15:0][4:0] entry_flags,
  input logic [7:0] stream_remaining,
  input logic [7:0] job_remaining,
  input logic [7:0][7:0] job_entries,    // entry count of each job
  input logic [3:0] entry_head,
  input logic [3:0] entry_tail,
  input logic [4:0] entry_count,
  input logic [4:0] entry_outstanding,
  input logic [1:0] walk_count,
  input logic       walk_read_ptr,
  input logic       walk_write_ptr,
  input logic [1:0][6:0] walk_queue_tag,
  input logic       fac_data_valid,
  input logic [6:0] fac_data_tag
);

  // PLANNER, STREAM READER AND JOB CODES
  localparam logic [3:0] PL_IDLE = 4'd0;
  localparam logic [3:0] PL_LOAD = 4'd4;
  localparam logic [3:0] PL_STAGE = 4'd8;
  localparam logic [3:0] PL_END = 4'd9;
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_SUMS_APPLY = 3'd1;
  localparam logic [2:0] ST_PRE = 3'd2;
  localparam logic [2:0] ST_REMOTE = 3'd3;
  localparam logic [2:0] ST_REMOTE_WAIT = 3'd4;
  localparam logic [2:0] ST_FETCH = 3'd5;
  localparam logic [2:0] JOB_REMOTE = 3'd2;
  localparam logic [2:0] JOB_SOLVE = 3'd4;
  localparam logic [2:0] PRE_READ = 3'd2;
  localparam logic [2:0] PRE_SCALE = 3'd3;

  // WALKER WITHOUT THE TERM
  // shadow_fill is the fill pointer of a walker whose fill_skip lacks the term, driven by
  // the same signals. Every reader of pre_fill looks at it only with a read result, with a
  // returning operation in the pipeline (late_body) or in a back sweep. If shadow_fill
  // equals pre_fill in each such cycle, the two walkers take the same path.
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

  // The walker with both terms removed is checked against the property alone.
`ifndef BROKEN_SHADOW
  // PRE FIFO AGAINST THE PIPELINE
  // Each read through the pipeline that returns a multiplier belongs to its own read entry
  // between the fill pointer and the tail, so there are never more such reads than read
  // entries there. A pair entry has no read. Staging reads return only in a refactorization.
  logic [3:0] unfilled;
  logic [3:0] reads_due;
  logic [3:0] reads_in_flight;

  assign unfilled = pre_tail - pre_fill;

  always_comb begin
    reads_due = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < unfilled && !pre_pair[3'(pre_fill + 4'(i))]) reads_due = reads_due + 4'd1;
    end
    reads_in_flight = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (returning_pre[i]) reads_in_flight = reads_in_flight + 4'd1;
    end
  end

  // ASSUMPTIONS
  // Both hold in the forward sweep only and are not proved. In that sweep the op issuer may
  // pop an entry whose read is still in the pipeline, so the fill pointer can fall behind the
  // head, and the tail is assumed to stay within eight entries of the fill pointer, so that
  // no slot is taken again before its result. The walker steps over one pair entry at a time,
  // so no two pair entries between the fill pointer and the tail may be next to each other.
  // Rising column rows rule that out. With ADJACENT this rule is asserted and the invariants
  // on rows and entries below are added, and with ASSERT_RULES both rules are asserted for
  // the reduced harness.
  logic [6:0] pairs_adjacent;

  always_comb begin
    pairs_adjacent = 7'd0;
    for (int i = 0; i < 7; i++) begin
      if (4'(i + 1) < unfilled && pre_pair[3'(pre_fill + 4'(i))] && pre_pair[3'(pre_fill + 4'(i + 1))]) pairs_adjacent[i] = 1'b1;
    end
  end

`ifdef ASSERT_RULES
  always_comb begin
    if (rst_n && !back && !refactor) begin
      assert (unfilled <= 4'd8);
      assert (pairs_adjacent == 7'd0);
    end
  end
`else
  always_comb begin
    if (rst_n && !back && !refactor) begin
      assume (unfilled <= 4'd8);
`ifndef ADJACENT
      assume (pairs_adjacent == 7'd0);
`endif
    end
  end
`endif

  always @(posedge clk) begin
    if (rst_n) begin
      assert (unfilled <= 4'd8);
      assert (4'(pre_tail - pre_head) <= 4'd8);
      assert (reads_in_flight <= reads_due);
      assert (refactor || returning_stage == 9'd0);
      assert (returning_other == 9'd0);
      if (back) begin
        assert (4'(pre_fill - pre_product) == 4'(scale_count) + 4'(pair_scale));
        assert (4'(pre_product - pre_write) <= 4'(pre_fill - pre_write));
        assert (4'(pre_fill - pre_write) <= 4'(pre_tail - pre_write));
        assert (4'(pre_tail - pre_write) <= 4'd8);
      end else if (refactor) begin
        assert (4'(pre_fill - pre_head) <= 4'(pre_tail - pre_head));
      end
    end
  end

  // A read entry holds no multiplier before its result. A waiting pair entry has none either,
  // and in the back sweep it is the last entry taken.
  logic [7:0] filled_early;

  always_comb begin
    filled_early = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < unfilled && !pre_pair[3'(pre_fill + 4'(i))] && pre_has[3'(pre_fill + 4'(i))]) filled_early[i] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (!back) assert (filled_early == 8'd0);
      if (pair_pending) begin
        assert (!refactor && pre_pair[pair_entry[2:0]] && !pre_has[pair_entry[2:0]]);
        if (back) begin
          assert (pair_entry + 4'd1 == pre_tail && 4'(pair_entry - pre_fill) < unfilled);
        end else begin
          assert (4'(pair_entry - pre_head) < 4'(pre_tail - pre_head));
        end
      end
    end
  end

  // JOBS AGAINST THE PRE FIFO
  // The op issuer may pop a job that the stream reader has not passed yet, because a solve
  // column without entries below the diagonal needs nothing from the stream reader but its
  // partial sums. Such a job never takes a pre entry. Every other job that takes one is
  // popped only after the stream reader has taken it, so the pre entries are exactly those
  // of the passed jobs still in the FIFO and of the stream job once its read is out.
  logic [3:0] passed;
  logic [3:0] stale;
  logic [7:0] fetched;
  logic [3:0] entries_held;
  logic [7:0] stale_fetched;
  logic stream_popped;
  logic stream_holds_entry;

  assign passed = job_count >= stream_count ? job_count - stream_count : 4'd0;
  assign stale = stream_count > job_count ? stream_count - job_count : 4'd0;
  assign stream_popped = stream_count > job_count;
  assign stream_holds_entry = !stream_popped && stream != ST_IDLE && !pre_left
                              && (job_pre[job_stream] == PRE_READ || job_pre[job_stream] == PRE_SCALE);

  for (genvar i = 0; i < 8; i++) begin : g_fetched
    assign fetched[i] = job_pre[i] == PRE_READ || job_pre[i] == PRE_SCALE;
  end

  always_comb begin
    entries_held = 4'(stream_holds_entry);
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < passed && fetched[3'(job_head + 3'(i))]) entries_held = entries_held + 4'd1;
    end
    stale_fetched = 8'd0;
    for (int i = 1; i < 8; i++) begin
      if (4'(i) < stale && fetched[3'(job_stream + 3'(i))]) stale_fetched[i] = 1'b1;
    end
  end

  // Only a solve job has partial sums, a diagonal or a scaled multiplier, and it never
  // takes its multiplier as a value or from the cache.
  logic [3:0] window;
  logic [2:0] window_start;
  logic [7:0] misshapen;

  assign window = stream_popped ? stream_count : job_count;
  assign window_start = stream_popped ? job_stream : job_head;

  always_comb begin
    misshapen = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < window) begin
        if (job_kind[3'(window_start + 3'(i))] == JOB_SOLVE) begin
          if (job_pre[3'(window_start + 3'(i))] > PRE_SCALE || job_pre[3'(window_start + 3'(i))] == 3'd1) misshapen[i] = 1'b1;
        end else if (job_pre[3'(window_start + 3'(i))] == PRE_SCALE) begin
          misshapen[i] = 1'b1;
        end
      end
      if (i < 4 && 4'(i) < stream_count && (job_sums[2'(job_stream + 3'(i))] != 4'd0 || job_lead[2'(job_stream + 3'(i))])
          && job_kind[3'(job_stream + 3'(i))] != JOB_SOLVE) misshapen[i] = 1'b1;
      if (i < 4 && 4'(i) < stream_count && job_lead[2'(job_stream + 3'(i))] != (job_pre[3'(job_stream + 3'(i))] == PRE_SCALE)) misshapen[i] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (misshapen == 8'd0);
      assert (stream != ST_SUMS_APPLY || job_kind[job_stream] == JOB_SOLVE);
      assert (stream <= ST_FETCH);
      assert ((stream == ST_PRE || stream == ST_REMOTE || stream == ST_REMOTE_WAIT) == (stream != ST_IDLE && job_kind[job_stream] == JOB_REMOTE)
              || stream == ST_SUMS_APPLY);
      assert (!pre_left || stream != ST_IDLE && stream != ST_REMOTE && stream != ST_REMOTE_WAIT && fetched[job_stream]);
      assert (4'(pre_tail - pre_head) == entries_held);
      assert (stale_fetched == 8'd0);
      if (stream_popped) begin
        assert (stream == ST_IDLE ? !fetched[job_stream] : !pre_left);
      end
      assert (stream != ST_PRE || pre_left);
    end
  end

  // Between sweeps, and in a back sweep once its columns have drained, the walker holds
  // no job, no pre entry and no returning read. The planner makes solve jobs in a sweep of
  // the solve and none in a refactorization.
  logic [7:0] job_other;

  for (genvar i = 0; i < 8; i++) begin : g_job
    assign job_other[i] = 4'(3'(3'(i) - job_head)) < job_count && (job_kind[i] == JOB_SOLVE) == refactor;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (mode != 2'd3);
      assert (job_count <= 4'd8 && 3'(job_tail - job_head) == job_count[2:0]);
      assert (stream_count <= 4'd4 && 3'(job_tail - job_stream) == stream_count[2:0]);
      assert (stream == ST_IDLE || stream_count != 4'd0);
      if (!sweep_running || swept) begin
        assert (planner == PL_IDLE || planner == PL_END);
        assert (job_count == 4'd0 && pre_tail == pre_head);
        assert (reads_in_flight == 4'd0 && returning_stage == 9'd0);
        assert (scale_count == 3'd0 && !pair_scale && !pair_pending);
        if (back) assert (pre_write == pre_tail && pre_fill == pre_tail && pre_product == pre_tail);
      end
      assert (job_other == 8'd0);
      if (!refactor) assert (planner < PL_LOAD || planner > PL_STAGE);
    end
  end

  // WRITE-BACK
  // Staging reads fill the staging FIFO in order, and every staging entry between the issue
  // and product pointers is in the operand register or the multiplier. In a sweep of the
  // solve the write-back stages nothing, so it takes every scaling the moment it comes, and
  // each scaling is in the multiplier until its product leaves.
  logic [3:0] staging_reads;

  always_comb begin
    staging_reads = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (returning_stage[i]) staging_reads = staging_reads + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (4'(stage_product - stage_head) <= 4'(stage_issue - stage_head));
      assert (4'(stage_issue - stage_head) <= 4'(stage_fill - stage_head));
      assert (4'(stage_fill - stage_head) <= 4'(stage_tail - stage_head));
      assert (4'(stage_tail - stage_head) <= 4'd8);
      assert (staging_reads == 4'(stage_tail - stage_fill));
      assert (!operand_valid || !scale_direct);
      if (refactor) begin
        assert (scale_count == 3'd0);
        assert (4'(operand_valid) + 4'(scale_stages) == 4'(stage_issue - stage_product));
      end else begin
        assert (stage_tail == stage_head && scale_direct && !operand_valid);
        assert (4'(scale_count) == 4'(scale_stages));
      end
      if (!back) assert (scale_count == 3'd0 && !pair_scale);
      if (!sweep_running) assert (stage_tail == stage_head);
    end
  end

  // The walkers part only when a pair entry is taken after every read has returned. The
  // real pointer is then past it, and the other walker steps over it in the next cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (shadow_fill == pre_fill
              || !back && !refactor && pair_pending && shadow_fill + 4'd1 == pre_fill && pre_fill == pre_tail
                 && pre_pair[shadow_fill[2:0]]);
    end
  end
`ifdef ADJACENT
  always @(posedge clk) begin
    if (rst_n && !back && !refactor) assert (pairs_adjacent == 7'd0);
  end

  // ROWS OF THE FORWARD SWEEP
  // Jobs come in rising rows, and every read through the pipeline that can catch a pair row
  // reads a row at or below the latest read entry. A pair entry needs the other row of the
  // latest read, or the pipeline's pair row, so the entry after a pair entry never is one.
  localparam logic [1:0] DEST_ENTRIES = 2'd1;

  logic forward;
  logic [7:0] last_row;                  // row of the latest pre entry of this sweep
  logic last_valid;
  logic last_pair;

  assign forward = !back && !refactor;

  always @(posedge clk) begin
    if (!rst_n || seq_start) begin
      last_valid <= 1'b0;
    end else if (pre_take) begin
      last_valid <= 1'b1;
      last_row <= stream_row;
      last_pair <= pair_take;
    end
  end

  logic [3:0] rows_wrong;
  logic [7:0] row_here;
  logic [7:0] row_next;

  always_comb begin
    rows_wrong = 4'd0;
    row_here = 8'd0;
    row_next = 8'd0;
    for (int i = 0; i < 4; i++) begin
      row_here = job_row[2'(job_stream + 3'(i))];
      row_next = 4'(i + 1) < stream_count ? job_row[2'(job_stream + 3'(i + 1))] : column;
      if (4'(i) >= stale && 4'(i) < stream_count) begin
        if (row_here[7] || row_here >= row_next) rows_wrong[i] = 1'b1;
        if (i == 0 && stream_holds_entry) begin
          if (!last_valid || row_here != last_row) rows_wrong[i] = 1'b1;
        end else if (last_valid && row_here <= last_row) begin
          rows_wrong[i] = 1'b1;
        end
      end
    end
  end

  logic [3:0] captures_wrong;

  for (genvar i = 0; i < 4; i++) begin : g_capture
    assign captures_wrong[i] = capturing[i] && (!read_seen || capture_addr[i] > read_row);
  end

  // Kinds and entry counts of the jobs
  logic [3:0] stream_other;
  logic [3:0] stale_entries;
  logic [7:0] remote_entries;

  for (genvar i = 0; i < 8; i++) begin : g_remote_entries
    assign remote_entries[i] = 4'(i) < window && job_kind[3'(window_start + 3'(i))] == JOB_REMOTE
                               && job_entries[3'(window_start + 3'(i))] != 8'd0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_stale_entries
    assign stale_entries[i] = 4'(i) < stale && job_entries[3'(job_stream + 3'(i))] != 8'd0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_stream_kind
    assign stream_other[i] = 4'(i) >= stale && 4'(i) < stream_count && (job_kind[3'(job_stream + 3'(i))] == JOB_SOLVE) == refactor;
  end

  // Entries in the FIFO and on their way are those still due to the jobs that the stream
  // reader has passed, and those of the stream job fetched so far.
  logic [11:0] entries_due;

  always_comb begin
    entries_due = 12'd0;
    if (!stream_popped) begin
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < passed && job_kind[3'(job_head + 3'(i))] != JOB_REMOTE) begin
          entries_due = entries_due + 12'(i == 0 ? job_remaining : job_entries[3'(job_head + 3'(i))]);
        end
      end
      if (stream == ST_FETCH) begin
        if (passed == 4'd0) begin
          entries_due = entries_due + 12'(job_remaining) - 12'(stream_remaining);
        end else begin
          entries_due = entries_due + 12'(job_entries[job_stream]) - 12'(stream_remaining);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (stream_other == 4'd0 && stale_entries == 4'd0 && remote_entries == 8'd0);
      assert (12'(entry_count) + 12'(entry_outstanding) == entries_due);
      if (stream_popped && stream == ST_FETCH) assert (stream_remaining == 8'd0);
      if (stream != ST_IDLE && stream != ST_FETCH) assert (stream_remaining == job_entries[job_stream]);
      if (stream == ST_FETCH) assert (stream_remaining <= job_entries[job_stream]);
      if (stream == ST_FETCH && !stream_popped && passed == 4'd0) assert (stream_remaining <= job_remaining);
      if (job_count != 4'd0) assert (job_remaining <= job_entries[job_head]);
      if (job_count != 4'd0 && (stream_popped || passed == 4'd0 && stream != ST_FETCH)) assert (job_remaining == job_entries[job_head]);
    end
  end

  always @(posedge clk) begin
    if (rst_n && forward) begin
      assert (rows_wrong == 4'd0);
      assert (column <= 8'd128 && (!column[7] || planner == PL_IDLE || planner == PL_END));
      assert (!last_valid || last_row < column);
      assert (!last_valid || pre_pair[3'(pre_tail - 4'd1)] == last_pair);
      assert (!read_seen || last_valid && read_row <= last_row && (!last_pair || read_row < last_row));
      assert (!pair_seen || read_seen && 9'(pipe_pair_row) <= 9'(read_row) + 9'd1);
      assert (captures_wrong == 4'd0);
    end
  end

  // Entry reads of a solve carry the solve flag, which sets the row of a fused read.
  logic [15:0] entry_unflagged;
  logic [1:0] queue_unflagged;
  logic [1:0] queue_entries;
  logic [6:0] queue_tag;

  always_comb begin
    entry_unflagged = 16'd0;
    for (int i = 0; i < 16; i++) begin
      if (5'(4'(4'(i) - entry_head)) < entry_count && !entry_flags[i][0]) entry_unflagged[i] = 1'b1;
    end
    queue_unflagged = 2'd0;
    queue_entries = 2'd0;
    queue_tag = 7'd0;
    for (int i = 0; i < 2; i++) begin
      queue_tag = walk_queue_tag[walk_read_ptr ^ 1'(i)];
      if (2'(i) < walk_count && queue_tag[6:5] == DEST_ENTRIES) begin
        queue_entries = queue_entries + 2'd1;
        if (!queue_tag[0]) queue_unflagged[i] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (entry_tail == entry_head + entry_count[3:0]);
      assert (walk_count <= 2'd2 && walk_write_ptr == (walk_read_ptr ^ walk_count[0]) && 6'(entry_count) + 6'(entry_outstanding) <= 6'd16);
      assert (entry_outstanding == 5'(queue_entries) + 5'(fac_data_valid && fac_data_tag[6:5] == DEST_ENTRIES));
      if (!sweep_running) assert (entry_count == 5'd0 && entry_outstanding == 5'd0);
      if (!refactor) begin
        assert (entry_unflagged == 16'd0 && queue_unflagged == 2'd0);
        assert (!fac_data_valid || fac_data_tag[6:5] != DEST_ENTRIES || fac_data_tag[0]);
      end
    end
  end
`endif
`endif


endmodule
