// Column walker: runs the refactor, forward, back and read-out sweeps of one unit.
module lu_walker
  import lu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  unit_id,

  // SEQUENCER
  input  logic        seq_start,
  input  logic [1:0]  seq_mode,
  input  logic        injected,           // the pipeline has taken every injection word of the step
  input  logic [6:0]  injection_count,    // injection words that the pipeline has taken
  input  logic        injection_order,    // they follow the host's order
  input  logic [5:0]  seq_open,
  output logic [5:0]  seq_reached,
  output logic        seq_done,
  output logic        sweep_running,

  // COLUMN TABLE
  output logic        col_valid,
  input  logic        col_ready,
  output logic [6:0]  col_addr,
  input  logic        col_data_valid,
  input  logic [63:0] col_data,

  // FACTOR STORE
  output logic        fac_valid,
  input  logic        fac_ready,
  output logic [9:0]  fac_addr,
  output logic [6:0]  fac_tag,
  input  logic        fac_data_valid,
  input  logic [6:0]  fac_data_tag,
  input  logic [9:0]  fac_data_addr,
  input  logic [63:0] fac_data,
  input  logic        store_written,

  // REMOTE-READ QUEUE
  output logic        req_valid,
  input  logic        req_ready,
  output logic [2:0]  req_server,
  output logic [6:0]  req_column,
  output logic [1:0]  req_section,
  output logic [4:0]  req_group,
  output logic [1:0]  req_kind,
  input  logic        q_valid,
  output logic        q_ready,
  input  logic [31:0] q_value,
  input  logic [9:0]  q_row,
  input  logic        q_last,
  input  logic        q_void,
  input  logic        q_full,

  // PIPELINE
  output logic        op_valid,
  input  logic        op_ready,
  output logic [2:0]  op_kind,
  output logic [7:0]  op_addr,
  output logic [31:0] op_b,
  output logic [31:0] op_c,
  output logic [1:0]  op_tag,
  output logic        op_late,
  output logic        late_valid,
  output logic [31:0] late_value,
  input  logic        late_taken,
  input  logic        return_soon,
  output logic        pair_lock,
  output logic [7:0]  pair_lock_row,
  input  logic        pair_valid,
  input  logic [7:0]  pair_row,
  input  logic        pair_capture,
  input  logic        pair_ready,
  input  logic [31:0] pair_value,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic [1:0]  res_tag,
  input  logic        res_word_valid,
  input  logic [63:0] res_word,
  input  logic        pipe_idle,
  output logic        put_valid,
  input  logic        put_ready,
  output logic [7:0]  put_row,
  output logic [31:0] put_value,

  // WRITE-BACK
  output logic        stage_valid,
  input  logic        stage_ready,
  output logic [9:0]  stage_addr,
  output logic [31:0] stage_fields,
  output logic [1:0]  stage_part,
  output logic        stage_last,
  output logic [6:0]  stage_column,
  input  logic        pending_clear,
  input  logic [6:0]  pending_column,
  output logic        scale_valid,
  input  logic        scale_ready,
  output logic [31:0] scale_a,
  output logic [31:0] scale_b,
  input  logic        scale_done,
  input  logic [31:0] scale_result,
  input  logic        writeback_idle,

  // VOLTAGES
  output logic        volt_out_valid,
  output logic [63:0] volt_out_data,
  input  logic        volt_out_credit
);

  // RESULT TAGS
  localparam logic [1:0] TAG_PRE = 2'd0;
  localparam logic [1:0] TAG_STAGE = 2'd1;

  // STORE READ DESTINATIONS
  localparam logic [1:0] DEST_UPPER = 2'd0;
  localparam logic [1:0] DEST_ENTRIES = 2'd1;
  localparam logic [1:0] DEST_SUMS = 2'd2;
  localparam logic [1:0] DEST_LEAD = 2'd3;

  // ENTRY PARTS
  localparam logic [1:0] PART_UPPER = 2'd0;
  localparam logic [1:0] PART_DIAGONAL = 2'd1;
  localparam logic [1:0] PART_LOWER = 2'd2;

  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;

  localparam int JOB_DEPTH = 8;
  localparam int JOB_INDEX = $clog2(JOB_DEPTH);
  localparam int STREAM_DEPTH = 4;
  localparam int STREAM_INDEX = $clog2(STREAM_DEPTH);
  localparam int ENTRY_DEPTH = 16;
  localparam int ENTRY_INDEX = $clog2(ENTRY_DEPTH);
  localparam int PRE_DEPTH = 8;
  localparam int PRE_INDEX = $clog2(PRE_DEPTH);
  localparam int DIAGONAL_DEPTH = 8;
  localparam int DIAGONAL_INDEX = $clog2(DIAGONAL_DEPTH);
  localparam int UPPER_DEPTH = 2;
  localparam int CACHE_DEPTH = 8;

  // JOBS
  // The planner cuts each sweep into jobs. A job is a run of entries of one column turned into
  // pipeline operations, after an optional fetch of its multiplier.
  typedef enum logic [2:0] {
    JOB_LOAD,                             // section entries into the buffer
    JOB_UPDATE,                           // local L entries times f(j)
    JOB_REMOTE,                           // remote L entries times f(j), group by group
    JOB_STAGE,                            // buffer rows to the write-back
    JOB_SOLVE                             // partial sums, then L or U entries times y(j) or x(j)
  } job_kind_t;

  typedef enum logic [2:0] {
    PRE_NONE,
    PRE_VALUE,                            // multiplier given with the job
    PRE_READ,                             // multiplier read from buffer row 'row'
    PRE_SCALE,                            // buffer row times the diagonal, written back to the row
    PRE_CACHE                             // staging result number 'value' of this column
  } pre_t;

  typedef struct packed {
    job_kind_t kind;
    pre_t pre;
    logic [7:0] row;
    logic [31:0] value;                   // f(j), a staging number, or the diagonal entry address
    logic [9:0] address;
    logic [7:0] count;
    logic lead;                           // fetch the diagonal entry first
    logic [9:0] sums_address;
    logic [3:0] sums_count;
    logic [2:0] server;
    logic [6:0] column;
    logic [1:0] section;
    logic single;                         // the remote column fits one group
    logic independent;                    // the multiplier read may pass remote jobs
    logic last;                           // the column's last section
  } job_t;

  // The op issuer needs only a few fields of a job, and only these are kept for all JOB_DEPTH
  // jobs. The rest is read by the stream reader and the prefetcher, which never work more
  // than STREAM_DEPTH jobs behind the tail.
  typedef struct packed {
    job_kind_t kind;
    pre_t pre;
    logic [31:0] value;
    logic [7:0] count;
    logic [6:0] column;
  } body_t;

  typedef struct packed {
    logic [7:0] row;
    logic [9:0] address;
    logic lead;
    logic [9:0] sums_address;
    logic [3:0] sums_count;
    logic [2:0] server;
    logic [1:0] section;
    logic single;
    logic independent;
    logic last;
  } plan_t;

  function automatic job_t join_job(input body_t body, input plan_t plan);
    job_t joined;
    joined.kind = body.kind;
    joined.pre = body.pre;
    joined.value = body.value;
    joined.count = body.count;
    joined.column = body.column;
    joined.row = plan.row;
    joined.address = plan.address;
    joined.lead = plan.lead;
    joined.sums_address = plan.sums_address;
    joined.sums_count = plan.sums_count;
    joined.server = plan.server;
    joined.section = plan.section;
    joined.single = plan.single;
    joined.independent = plan.independent;
    joined.last = plan.last;
    return joined;
  endfunction

  function automatic logic first_segment(input column_t word);
    return word.barrier == 6'd0 && word.forward_sources == 4'd0;
  endfunction

  function automatic logic [7:0] section_bound(input column_t word, input logic [2:0] index);
    case (index)
      3'd0: section_bound = 8'd0;
      3'd1: section_bound = word.sec1;
      3'd2: section_bound = word.sec2;
      3'd3: section_bound = word.sec3;
      default: section_bound = word.fend;
    endcase
  endfunction

  // SWEEP
  logic [1:0] mode;
  logic back;
  logic refactor;

  assign back = mode == MODE_BACK;
  assign refactor = mode == MODE_REFACTOR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_REFACTOR;
    end else if (seq_start) begin
      mode <= seq_mode;
    end
  end

  // JOB FIFO
  // The op issuer pops at job_head; the stream reader runs ahead at job_stream.
  body_t [JOB_DEPTH-1:0] bodies;
  plan_t [STREAM_DEPTH-1:0] plans;
  logic [JOB_INDEX-1:0] job_head;
  logic [JOB_INDEX-1:0] job_stream;
  logic [JOB_INDEX-1:0] job_tail;
  logic [JOB_INDEX:0] job_count;
  logic [JOB_INDEX:0] stream_count;
  logic job_room;
  logic job_push;
  job_t job_new;
  logic job_pop;
  logic stream_next;
  job_t job;                              // at the op issuer
  job_t stream_job;                       // at the stream reader

  assign job_room = job_count != (JOB_INDEX+1)'(JOB_DEPTH) && stream_count != (JOB_INDEX+1)'(STREAM_DEPTH);
  assign job = join_job(bodies[job_head], '0);
  assign stream_job = join_job(bodies[job_stream], plans[job_stream[STREAM_INDEX-1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_stream <= '0;
      job_tail <= '0;
      job_count <= '0;
      stream_count <= '0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 1'b1;
      end
      if (job_pop) begin
        job_head <= job_head + 1'b1;
      end
      if (stream_next) begin
        job_stream <= job_stream + 1'b1;
      end
      job_count <= job_count + (JOB_INDEX+1)'(job_push) - (JOB_INDEX+1)'(job_pop);
      stream_count <= stream_count + (JOB_INDEX+1)'(job_push) - (JOB_INDEX+1)'(stream_next);
    end
  end

  // Job slots take a new job without logic in front of them.
  body_t body_new;
  plan_t plan_new;

  always_comb begin
    body_new.kind = job_new.kind;
    body_new.pre = job_new.pre;
    body_new.value = job_new.value;
    body_new.count = job_new.count;
    body_new.column = job_new.column;
    plan_new.row = job_new.row;
    plan_new.address = job_new.address;
    plan_new.lead = job_new.lead;
    plan_new.sums_address = job_new.sums_address;
    plan_new.sums_count = job_new.sums_count;
    plan_new.server = job_new.server;
    plan_new.section = job_new.section;
    plan_new.single = job_new.single;
    plan_new.independent = job_new.independent;
    plan_new.last = job_new.last;
  end

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_body_slot
    logic slot_clk;
    body_t slot;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push && job_tail == JOB_INDEX'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= body_new;
    end

    assign bodies[i] = slot;
  end

  for (genvar i = 0; i < STREAM_DEPTH; i++) begin : g_plan_slot
    logic slot_clk;
    plan_t slot;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push && job_tail[STREAM_INDEX-1:0] == STREAM_INDEX'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= plan_new;
    end

    assign plans[i] = slot;
  end

  // PLANNER
  typedef enum logic [3:0] {
    PL_IDLE,
    PL_COLUMN,
    PL_COLUMN_WAIT,
    PL_COLUMN_CHECK,
    PL_LOAD,
    PL_UENTRY,
    PL_JCOLUMN_WAIT,
    PL_JCOLUMN_PUSH,
    PL_STAGE,
    PL_END
  } planner_t;

  typedef enum logic [1:0] {
    NEXT_NONE,
    NEXT_PENDING,
    NEXT_READY
  } next_t;

  planner_t planner;
  logic [7:0] column;                     // local column; bit 7 set past either end
  logic [7:0] column_count;
  logic [7:0] next_column;
  column_t kword;                         // column k
  logic kword_local;                      // column k is in segment 0 and has no forward sums
  column_t jword;                         // column j of the U entry at hand
  column_t next_word;                     // column after k, read ahead
  next_t next_state;
  entry_t entry;
  logic [2:0] section;
  logic [7:0] section_lo;
  logic [7:0] section_hi;
  logic [7:0] upper_end;
  logic [7:0] uoffset;
  logic [5:0] last_barrier;
  logic [5:0] next_barrier;
  logic next_known;
  logic first_stage;
  logic [9:0] stage_sequence;             // write-back entries staged so far
  logic [9:0] column_base;                // staging number of the column's first entry
  logic [9:0] written;                    // write-back entries in the store so far
  logic [COLUMNS-1:0] pending;
  logic barrier_open;
  logic column_start;
  logic column_finish;
  logic column_ready_now;
  column_t column_word_now;

  assign next_column = back ? column - 8'd1 : column + 8'd1;
  assign barrier_open = back ? kword.barrier >= seq_open : kword.barrier <= seq_open;

  // Sections
  logic [4:0][7:0] bound;
  logic [3:0] section_filled;
  logic [2:0] section_pick;

  for (genvar s = 0; s < 5; s++) begin : g_bound
    assign bound[s] = section_bound(kword, 3'(s));
  end

  // The next section with entries, from the first one at the column start or after the
  // section being staged
  logic [2:0] section_from;

  assign section_from = planner == PL_COLUMN_CHECK ? 3'd0 : section + 3'd1;

  for (genvar s = 0; s < 4; s++) begin : g_filled
    assign section_filled[s] = bound[s] < bound[s+1] && section_from <= 3'(s);
  end

  always_comb begin
    if (section_filled[0]) begin
      section_pick = 3'd0;
    end else if (section_filled[1]) begin
      section_pick = 3'd1;
    end else if (section_filled[2]) begin
      section_pick = 3'd2;
    end else if (section_filled[3]) begin
      section_pick = 3'd3;
    end else begin
      section_pick = 3'd4;
    end
  end

  // Column table port: one read at a time, the planner before the read-ahead
  logic col_busy;
  logic col_ahead;                        // the read in flight is the read-ahead
  logic col_free;
  logic planner_col;
  logic ahead_col;
  logic [6:0] planner_col_addr;
  logic upper_valid;
  entry_t upper_head;

  assign col_free = !col_busy || col_data_valid;
  assign planner_col = planner == PL_COLUMN && !column[7] || planner == PL_UENTRY && uoffset != upper_end && upper_valid && upper_head.owner == unit_id;
  assign planner_col_addr = planner == PL_UENTRY ? upper_head.local_index : column[6:0];
  assign ahead_col = !planner_col && next_state == NEXT_NONE && !next_column[7]
                     && planner != PL_IDLE && planner != PL_END && planner != PL_COLUMN && planner != PL_COLUMN_WAIT;
  assign col_valid = col_free && (planner_col || ahead_col);
  assign col_addr = planner_col ? planner_col_addr : next_column[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_busy <= 1'b0;
    end else if (col_valid && col_ready) begin
      col_busy <= 1'b1;
    end else if (col_data_valid) begin
      col_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid && col_ready) begin
      col_ahead <= !planner_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start || column_finish) begin
      next_state <= NEXT_NONE;
    end else if (col_valid && col_ready && !planner_col) begin
      next_state <= NEXT_PENDING;
    end else if (col_data_valid && col_ahead && planner != PL_COLUMN_WAIT) begin
      next_state <= NEXT_READY;
    end
  end

  logic next_word_clk;

  lu_clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      (col_data_valid && col_ahead),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_word_clk)
  );

  always_ff @(posedge next_word_clk) begin
    next_word <= col_data;
  end

  assign column_ready_now = next_state == NEXT_READY || next_state == NEXT_PENDING && col_data_valid;
  assign column_word_now = next_state == NEXT_READY ? next_word : col_data;

  // Jobs from the planner
  logic [7:0] upper_after;                // entries of the section above the U entry
  logic [7:0] jlo;
  logic [7:0] jhi;
  logic [7:0] jcount;
  logic [7:0] jdiag_next;
  logic pre_read;
  logic pre_cache;
  logic [31:0] upper_value;
  pre_t upper_pre;
  logic [31:0] entry_value;
  logic solve_needed;

  assign pre_read = uoffset >= section_lo;
  assign pre_cache = section_lo <= 8'(CACHE_DEPTH);
  assign upper_value = pre_cache ? 32'(column_base + 10'(uoffset)) : upper_head.value;
  assign upper_after = section_hi - (pre_read ? uoffset + 8'd1 : section_lo);
  assign jdiag_next = jword.diag + 8'd1;
  assign jlo = section_bound(jword, section) > jword.diag ? section_bound(jword, section) : jdiag_next;
  assign jhi = section_bound(jword, section + 3'd1);
  assign jcount = jhi > jlo ? jhi - jlo : 8'd0;
  always_comb begin
    if (pre_read) begin
      upper_pre = PRE_READ;
    end else if (pre_cache) begin
      upper_pre = PRE_CACHE;
    end else begin
      upper_pre = PRE_VALUE;
    end
  end

  assign solve_needed = back || kword.fend != kword.diag + 8'd1 || kword.forward_sources != 4'd0;

  always_comb begin
    job_new = '0;
    job_push = 1'b0;
    case (planner)
      PL_LOAD: begin
        job_new.kind = JOB_LOAD;
        job_new.address = kword.start + 10'(section_lo);
        job_new.count = section_hi - section_lo;
        job_push = job_room;
      end
      PL_UENTRY: begin
        job_new.kind = JOB_REMOTE;
        job_new.pre = upper_pre;
        job_new.row = upper_head.row[7:0];
        job_new.value = upper_value;
        job_new.server = upper_head.owner;
        job_new.column = upper_head.local_index;
        job_new.section = section[1:0];
        job_new.single = upper_after < 8'd8 || upper_head.single;
        job_new.independent = upper_head.independent;
        job_push = job_room && uoffset != upper_end && upper_valid && upper_head.owner != unit_id;
      end
      PL_JCOLUMN_PUSH: begin
        job_new.kind = JOB_UPDATE;
        job_new.pre = upper_pre;
        job_new.row = entry.row[7:0];
        job_new.value = entry_value;
        job_new.address = jword.start + 10'(jlo);
        job_new.count = jcount;
        job_new.independent = entry.independent;
        job_push = job_room && jcount != 8'd0 && !pending[entry.local_index];
      end
      PL_STAGE: begin
        job_new.kind = JOB_STAGE;
        job_new.value = 32'(kword.start + 10'(kword.diag));
        job_new.address = kword.start + 10'(section_lo);
        job_new.count = section_hi - section_lo;
        job_new.column = column[6:0];
        job_new.last = section_hi == kword.fend;
        job_push = job_room;
      end
      PL_COLUMN_CHECK: begin
        job_new.kind = JOB_SOLVE;
        job_new.row = {1'b0, column[6:0]};
        if (back) begin
          job_new.pre = PRE_SCALE;
          job_new.lead = 1'b1;
          job_new.value = 32'(kword.start + 10'(kword.diag));
          // U entries from the diagonal down, so the next column's row is usually updated first
          job_new.address = kword.start + 10'(kword.diag) - 10'd1;
          job_new.count = kword.diag;
          job_new.sums_address = kword.start + 10'(kword.fend) + 10'(kword.forward_sources);
          job_new.sums_count = kword.back_sources;
        end else begin
          // The diagonal entry brings the count of injection words that the column needs.
          if (kword.fend != kword.diag + 8'd1) begin
            job_new.pre = PRE_READ;
            job_new.lead = 1'b1;
            job_new.value = 32'(kword.start + 10'(kword.diag));
          end else begin
            job_new.pre = PRE_NONE;
          end
          job_new.address = kword.start + 10'(kword.diag) + 10'd1;
          job_new.count = kword.fend - kword.diag - 8'd1;
          job_new.sums_address = kword.start + 10'(kword.fend);
          job_new.sums_count = kword.forward_sources;
        end
        job_push = !refactor && column_start && solve_needed && job_room;
      end
      default: begin
        job_push = 1'b0;
      end
    endcase
  end

  // Column start and finish
  logic list_end;

  assign list_end = !back && kword.fend == 8'd0;
  // A column of the first segment without partial sums waits for its injection words through
  // its diagonal, any other forward column for all of them.
  assign column_start = planner == PL_COLUMN_CHECK && !list_end && barrier_open
                        && (mode != MODE_FORWARD || injected || kword_local);
  assign column_finish = planner == PL_COLUMN_CHECK && column_start && !refactor && (job_push || !solve_needed)
                         || planner == PL_STAGE && job_push && section_pick == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planner <= PL_IDLE;
      column <= 8'd0;
      column_count <= 8'd0;
      section <= 3'd0;
      uoffset <= 8'd0;
      last_barrier <= 6'd0;
      next_barrier <= 6'd0;
      next_known <= 1'b0;
    end else if (seq_start) begin
      if (seq_mode == MODE_BACK) begin
        column <= column_count - 8'd1;
        last_barrier <= 6'd63;
      end else begin
        column <= 8'd0;
        last_barrier <= 6'd0;
      end
      next_known <= 1'b0;
      planner <= PL_COLUMN;
    end else begin
      if (column_start) begin
        last_barrier <= kword.barrier;
        next_known <= 1'b0;
      end else if (planner == PL_COLUMN_CHECK && !list_end) begin
        next_barrier <= kword.barrier;
        next_known <= 1'b1;
      end
      if (column_finish) begin
        column <= next_column;
        if (next_column[7]) begin
          if (!back) begin
            column_count <= next_column;
          end
          next_barrier <= back ? 6'd0 : 6'd63;
          next_known <= 1'b1;
          planner <= PL_END;
        end else if (column_ready_now) begin
          planner <= PL_COLUMN_CHECK;
        end else if (next_state == NEXT_PENDING || ahead_col && col_valid && col_ready) begin
          planner <= PL_COLUMN_WAIT;
        end else begin
          planner <= PL_COLUMN;
        end
      end else begin
        case (planner)
          PL_COLUMN: begin
            if (column[7]) begin
              next_barrier <= back ? 6'd0 : 6'd63;
              next_known <= 1'b1;
              planner <= PL_END;
            end else if (col_valid && col_ready) begin
              planner <= PL_COLUMN_WAIT;
            end
          end

          PL_COLUMN_WAIT: begin
            if (col_data_valid) begin
              planner <= PL_COLUMN_CHECK;
            end
          end

          PL_COLUMN_CHECK: begin
            if (list_end) begin
              column_count <= column;
              next_barrier <= 6'd63;
              next_known <= 1'b1;
              planner <= PL_END;
            end else if (barrier_open && refactor) begin
              section <= section_pick;
              section_lo <= bound[section_pick];
              section_hi <= bound[section_pick + 3'd1];
              planner <= PL_LOAD;
            end
          end

          PL_LOAD: begin
            upper_end <= kword.diag < section_hi ? kword.diag : section_hi;
            uoffset <= 8'd0;
            if (job_push) begin
              planner <= PL_UENTRY;
            end
          end

          PL_UENTRY: begin
            if (uoffset == upper_end) begin
              planner <= PL_STAGE;
            end else if (job_push) begin
              uoffset <= uoffset + 8'd1;
            end else if (planner_col && col_valid && col_ready) begin
              planner <= PL_JCOLUMN_WAIT;
            end
          end

          PL_JCOLUMN_WAIT: begin
            if (col_data_valid) begin
              planner <= PL_JCOLUMN_PUSH;
            end
          end

          PL_JCOLUMN_PUSH: begin
            if (jcount == 8'd0 || job_push) begin
              uoffset <= uoffset + 8'd1;
              planner <= PL_UENTRY;
            end
          end

          PL_STAGE: begin
            if (job_push) begin
              section <= section_pick;
              section_lo <= bound[section_pick];
              section_hi <= bound[section_pick + 3'd1];
              planner <= PL_LOAD;
            end
          end

          default: begin
            planner <= planner;
          end
        endcase
      end
    end
  end

  // Staging numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      stage_sequence <= 10'd0;
      column_base <= 10'd0;
    end else if (refactor && column_start) begin
      first_stage <= 1'b1;
    end else if (planner == PL_STAGE && job_push) begin
      stage_sequence <= stage_sequence + 10'(job_new.count);
      if (first_stage) begin
        column_base <= stage_sequence;
      end
      first_stage <= 1'b0;
    end
  end

  // Planner words
  logic kword_clk;
  logic jword_clk;
  logic entry_clk;

  lu_clock_gate u_kword_gate (
    .clk         (clk),
    .enable      (planner == PL_COLUMN_WAIT && col_data_valid || column_finish && column_ready_now),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (kword_clk)
  );

  lu_clock_gate u_jword_gate (
    .clk         (clk),
    .enable      (planner == PL_JCOLUMN_WAIT && col_data_valid),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (jword_clk)
  );

  lu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (planner == PL_UENTRY && planner_col && col_valid && col_ready),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge kword_clk) begin
    kword <= planner == PL_COLUMN_WAIT ? col_data : column_word_now;
    kword_local <= planner == PL_COLUMN_WAIT ? first_segment(col_data) : first_segment(column_word_now);
  end

  always_ff @(posedge jword_clk) begin
    jword <= col_data;
  end

  always_ff @(posedge entry_clk) begin
    entry <= upper_head;
    entry_value <= upper_value;
  end

  // Pending columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (refactor && column_start && column[6:0] == 7'(c)) begin
          pending[c] <= 1'b1;
        end else if (pending_clear && pending_column == 7'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Entries in the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 10'd0;
    end else if (store_written) begin
      written <= written + 10'd1;
    end
  end

  // U VALUE CACHE
  // The last staging reads to return, by staging number. When a section starts at offset
  // CACHE_DEPTH or less, the U entries of earlier sections take f(j) from here, so neither the
  // planner nor the op issuer waits for the write-back to reach the store.
  logic [CACHE_DEPTH-1:0][31:0] cache;
  logic [9:0] stage_returned;             // staging reads returned so far
  logic stage_result;

  assign stage_result = res_valid && res_tag == TAG_STAGE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_returned <= 10'd0;
    end else if (stage_result) begin
      stage_returned <= stage_returned + 10'd1;
    end
  end

  for (genvar i = 0; i < CACHE_DEPTH; i++) begin : g_cache_slot
    logic slot_clk;
    logic [31:0] slot;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_result && stage_returned[2:0] == 3'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= res_data;
    end

    assign cache[i] = slot;
  end

  // U ENTRY READER
  // Reads the U entries of the section ahead of the planner. When f(j) is to come from the
  // store, an entry of an earlier section is read only once the write-back has put it there.
  logic upper_active;
  logic [7:0] upper_offset;
  logic [9:0] upper_addr;
  logic [1:0] upper_count;
  logic [1:0] upper_outstanding;
  logic upper_head_ptr;
  logic upper_tail_ptr;
  logic [UPPER_DEPTH-1:0][63:0] upper_word;
  logic [9:0] upper_lag;
  logic upper_written;
  logic upper_read;
  logic upper_write;
  logic upper_pop;

  assign upper_active = planner == PL_UENTRY || planner == PL_JCOLUMN_WAIT || planner == PL_JCOLUMN_PUSH;
  assign upper_lag = written - column_base - 10'(upper_offset) - 10'd1;
  assign upper_written = upper_offset >= section_lo || pre_cache || !upper_lag[9];
  assign upper_read = upper_active && upper_offset != upper_end && upper_written
                      && 2'(upper_count + upper_outstanding) != 2'(UPPER_DEPTH);
  assign upper_write = fac_data_valid && fac_data_tag[6:5] == DEST_UPPER;
  assign upper_valid = upper_count != 2'd0;
  assign upper_head = upper_word[upper_head_ptr];
  assign upper_pop = planner == PL_UENTRY && uoffset != upper_end && upper_valid
                     && (job_push || planner_col && col_valid && col_ready);

  always_ff @(posedge clk) begin
    if (planner == PL_LOAD) begin
      upper_offset <= 8'd0;
      upper_addr <= kword.start;
    end else if (upper_read && fac_ready) begin
      upper_offset <= upper_offset + 8'd1;
      upper_addr <= upper_addr + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_count <= 2'd0;
      upper_outstanding <= 2'd0;
      upper_head_ptr <= 1'b0;
      upper_tail_ptr <= 1'b0;
    end else begin
      if (upper_write) begin
        upper_tail_ptr <= !upper_tail_ptr;
      end
      if (upper_pop) begin
        upper_head_ptr <= !upper_head_ptr;
      end
      upper_count <= upper_count + 2'(upper_write) - 2'(upper_pop);
      upper_outstanding <= upper_outstanding + 2'(upper_read && fac_ready) - 2'(upper_write);
    end
  end

  for (genvar i = 0; i < UPPER_DEPTH; i++) begin : g_upper_slot
    logic slot_clk;
    logic [63:0] word;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (upper_write && upper_tail_ptr == 1'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= fac_data;
    end

    assign upper_word[i] = word;
  end

  // STREAM READER
  // For the job at job_stream: the partial sums, then either the multiplier read and the remote
  // request, or the diagonal, the multiplier read and the entries together. A job's first phase
  // runs in the cycle the job is taken up. Partial sums are applied here, ahead of the
  // multiplier read, while the op issuer works on earlier jobs. Their requests went out ahead.
  typedef enum logic [2:0] {
    ST_IDLE,
    ST_SUMS_APPLY,
    ST_PRE,
    ST_REMOTE,
    ST_REMOTE_WAIT,
    ST_FETCH
  } stream_t;

  // Keep the state binary. Yosys would recode it to one-hot and keep a binary copy for the
  // phase logic, and the sign-off rtl check cannot pair that copy with this register.
  (* fsm_encoding = "none" *)
  stream_t stream;
  stream_t phase;                         // what the stream reader does in this cycle
  stream_t phase_next;
  stream_t after_sums;
  logic taken;                            // a job is taken up in this cycle
  logic [9:0] stream_addr;
  logic [7:0] stream_remaining;
  logic [9:0] fetch_addr;
  logic [7:0] fetch_remaining;
  logic [4:0] stream_group;
  logic lead_ok;                          // no diagonal, or it is in, with its need met when forward
  logic pre_left;                         // the multiplier read is still to be issued
  logic fetch_entry;
  logic fetch_pre;
  logic [ENTRY_INDEX:0] entry_count;
  logic [ENTRY_INDEX:0] entry_outstanding;
  logic [ENTRY_INDEX:0] earlier_outstanding;  // reads in flight for jobs before the stream job
  logic [ENTRY_INDEX:0] entry_total;
  logic entry_credit;
  logic stream_read;
  logic ask_read;                         // from the prefetcher: a partial-sum source read
  logic ask_lead;                         // from the prefetcher: a diagonal read
  logic ask_remote;                       // from the prefetcher: the request of a one-group remote column
  logic stream_asked;                     // the prefetcher has passed the stream job
  logic [1:0] stream_part;
  logic stream_last;
  logic stream_writes;
  logic remote_next;                      // from the op issuer: the group brought eight entries
  logic remote_done;                      // from the op issuer: the remote column is complete
  logic sums_read_done;
  logic lead_read_done;
  logic entry_write;
  logic entry_pop;
  logic pre_issue;                        // the multiplier read goes out on its own
  logic pre_take;                         // the multiplier read goes out, alone or fused
  logic fuse_entry;
  logic fuse_sum;
  logic fuse_response;
  logic response_take;                    // from the op issuer: the head remote response is used
  logic entry_zero;                       // from the op issuer: the head entry is a zero L value
  logic entry_take;                       // from the op issuer: the head entry is used
  logic [PRE_INDEX:0] pre_tail;           // next pre FIFO entry to take
  logic hoist_free;
  logic [3:0] sums_left;                  // partial sums of the stream job still to apply
  logic sums_take;
  logic sums_load;
  logic [JOB_INDEX:0] remote_passed;      // remote jobs passed by the stream reader, not popped

  // Phase order
  always_comb begin
    if (stream_job.kind == JOB_REMOTE) begin
      if (stream_job.pre == PRE_READ) begin
        after_sums = ST_PRE;
      end else begin
        after_sums = ST_REMOTE;
      end
    end else if (stream_job.count != 8'd0 || stream_job.lead || stream_job.pre == PRE_READ || stream_job.pre == PRE_SCALE) begin
      after_sums = ST_FETCH;
    end else begin
      after_sums = ST_IDLE;
    end
  end

  assign taken = stream == ST_IDLE && stream_count != '0;

  always_comb begin
    if (!taken) begin
      phase = stream;
    end else if (stream_job.sums_count != 4'd0) begin
      phase = ST_SUMS_APPLY;
    end else begin
      phase = after_sums;
    end
  end

  assign fetch_addr = taken ? stream_job.address : stream_addr;
  assign fetch_remaining = taken ? stream_job.count : stream_remaining;

  assign entry_total = entry_count + entry_outstanding;
  assign entry_credit = entry_total < (ENTRY_INDEX+1)'(ENTRY_DEPTH);

  // In the fetch phase the entries go out one a cycle and the multiplier read whenever it may.
  assign fetch_entry = phase == ST_FETCH && fetch_remaining != 8'd0 && entry_credit;
  assign fetch_pre = phase == ST_FETCH && (taken ? stream_job.pre == PRE_READ || stream_job.pre == PRE_SCALE : pre_left);

  assign stream_read = !upper_read && !ask_read && !ask_lead && fetch_entry;
  assign sums_read_done = fac_data_valid && fac_data_tag[6:5] == DEST_SUMS;
  assign lead_read_done = fac_data_valid && fac_data_tag[6:5] == DEST_LEAD;
  assign entry_write = fac_data_valid && fac_data_tag[6:5] == DEST_ENTRIES;
  assign stream_writes = stream_job.kind == JOB_LOAD || stream_job.kind == JOB_UPDATE || stream_job.kind == JOB_SOLVE;

  always_comb begin
    if (fetch_addr < stream_job.value[9:0]) begin
      stream_part = PART_UPPER;
    end else if (fetch_addr == stream_job.value[9:0]) begin
      stream_part = PART_DIAGONAL;
    end else begin
      stream_part = PART_LOWER;
    end
  end

  assign stream_last = fetch_remaining == 8'd1 && stream_job.last;

  // PREFETCH
  // Reads the diagonal and the partial-sum sources of the jobs from job_stream on and sends
  // the partial-sum requests, so that the stream reader seldom waits for either. It also
  // sends the request of a remote column that fits one group. It is never behind the stream
  // reader, which waits for a diagonal, a response or a request that is not asked for yet,
  // so a job cannot leave the FIFO before the prefetcher has passed it.
  typedef enum logic [2:0] {
    ASK_IDLE,
    ASK_LEAD,
    ASK_READ,
    ASK_WAIT,
    ASK_REQUEST,
    ASK_REMOTE
  } ask_t;

  ask_t ask;
  logic [JOB_INDEX-1:0] ask_ptr;
  logic [JOB_INDEX:0] ask_count;           // jobs not yet passed by the prefetcher
  job_t ask_job;
  logic [9:0] ask_addr;
  logic [3:0] ask_left;
  logic ask_next;
  logic ask_single;
  logic [JOB_INDEX:0] multi_ahead;        // remote jobs of several groups between the two readers

  // Diagonal FIFO: the diagonals of solve jobs in job order, one for each pre entry. A
  // multiplier read goes out only after its diagonal has landed. In the back sweep the read
  // result then goes straight to the scaling multiplier, which the write-back leaves free in a
  // sweep, and the diagonal leaves with it, before its pre entry is free, so this FIFO may be
  // shallower. In the forward sweep only the injection need is used, and the diagonal leaves as
  // its read goes out. The pointers count like the pre pointers, so that they can be compared.
  logic [DIAGONAL_DEPTH-1:0][31:0] diagonals;
  logic [PRE_INDEX:0] diagonal_asked;
  logic [PRE_INDEX:0] diagonal_tail;
  logic [PRE_INDEX:0] diagonal_head;

  assign ask_job = join_job(bodies[ask_ptr], plans[ask_ptr[STREAM_INDEX-1:0]]);
  assign ask_read = ask == ASK_READ && !upper_read;
  assign ask_lead = ask == ASK_LEAD && !upper_read && diagonal_asked - diagonal_head != (PRE_INDEX+1)'(DIAGONAL_DEPTH);
  // Responses come back in request order, so a remote column of several groups, whose later
  // groups the stream reader asks for, holds back every request of the jobs behind it.
  assign ask_single = ask_job.kind == JOB_REMOTE && ask_job.single;
  assign ask_remote = ask == ASK_REMOTE && !req_valid && multi_ahead == '0;
  assign ask_next = ask == ASK_IDLE && ask_count != '0 && !ask_job.lead && ask_job.sums_count == 4'd0 && !ask_single
                    || ask == ASK_LEAD && ask_lead && fac_ready && ask_job.sums_count == 4'd0
                    || ask == ASK_REQUEST && req_ready && ask_left == 4'd1
                    || ask_remote;
  assign stream_asked = ask_count != stream_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask <= ASK_IDLE;
      ask_ptr <= '0;
      ask_count <= '0;
    end else begin
      if (ask_next) begin
        ask_ptr <= ask_ptr + 1'b1;
      end
      ask_count <= ask_count + (JOB_INDEX+1)'(job_push) - (JOB_INDEX+1)'(ask_next);
      case (ask)
        ASK_IDLE: begin
          if (ask_count != '0 && ask_job.lead) begin
            ask <= ASK_LEAD;
          end else if (ask_count != '0 && ask_job.sums_count != 4'd0) begin
            ask <= ASK_READ;
          end else if (ask_count != '0 && ask_single) begin
            ask <= ASK_REMOTE;
          end
        end
        ASK_REMOTE: begin
          if (ask_remote) begin
            ask <= ASK_IDLE;
          end
        end
        ASK_LEAD: begin
          if (ask_lead && fac_ready && ask_job.sums_count != 4'd0) begin
            ask <= ASK_READ;
          end else if (ask_lead && fac_ready) begin
            ask <= ASK_IDLE;
          end
        end
        ASK_READ: begin
          if (ask_read && fac_ready) begin
            ask <= ASK_WAIT;
          end
        end
        ASK_WAIT: begin
          if (sums_read_done) begin
            ask <= ASK_REQUEST;
          end
        end
        default: begin
          if (req_ready && ask_left == 4'd1) begin
            ask <= ASK_IDLE;
          end else if (req_ready) begin
            ask <= ASK_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multi_ahead <= '0;
    end else begin
      multi_ahead <= multi_ahead + (JOB_INDEX+1)'(ask_next && ask_job.kind == JOB_REMOTE && !ask_job.single)
                                 - (JOB_INDEX+1)'(stream_next && stream_job.kind == JOB_REMOTE && !stream_job.single);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      diagonal_asked <= '0;
      diagonal_tail <= '0;
      diagonal_head <= '0;
    end else begin
      if (ask_lead && fac_ready) begin
        diagonal_asked <= diagonal_asked + 1'b1;
      end
      if (lead_read_done) begin
        diagonal_tail <= diagonal_tail + 1'b1;
      end
      if (scale_valid || !back && pre_take) begin
        diagonal_head <= diagonal_head + 1'b1;
      end
    end
  end

  // INJECTION NEEDS
  // In the forward sweep the slot field of a diagonal entry gives the count of injection words
  // that the pipeline must have taken before the column reads y(j), in the order of an ordered
  // frame. Every row of the unit that the column writes is among them, and its operations follow
  // the read. A count of 0, or a frame that is not ordered, waits for all 64 words. The verdict
  // for the next pre entry is registered, for the entry after it as well, and pre_take only
  // selects between the two, so the multiplier read sees a flop. A diagonal therefore counts one
  // cycle after it lands.
  logic [DIAGONAL_DEPTH-1:0][6:0] diagonal_need;
  logic [PRE_INDEX:0] pre_tail_after;
  logic need_here;
  logic need_after;
  logic lead_ready;                       // the next pre entry's diagonal is in and its words too

  for (genvar i = 0; i < DIAGONAL_DEPTH; i++) begin : g_need_slot
    logic slot_clk;
    logic [6:0] need;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lead_read_done && diagonal_tail[DIAGONAL_INDEX-1:0] == DIAGONAL_INDEX'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      need <= fac_data[58:52];
    end

    assign diagonal_need[i] = need;
  end

  function automatic logic words_in(input logic [6:0] need);
    return injected || injection_order && need != 7'd0 && injection_count >= need;
  endfunction

  assign pre_tail_after = pre_tail + 1'b1;
  assign need_here = diagonal_tail != pre_tail && words_in(diagonal_need[pre_tail[DIAGONAL_INDEX-1:0]]);
  assign need_after = diagonal_tail != pre_tail_after && words_in(diagonal_need[pre_tail_after[DIAGONAL_INDEX-1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      lead_ready <= 1'b0;
    end else begin
      lead_ready <= pre_take ? need_after : need_here;
    end
  end

  for (genvar i = 0; i < DIAGONAL_DEPTH; i++) begin : g_diagonal_slot
    logic slot_clk;
    logic [31:0] slot;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lead_read_done && diagonal_tail[DIAGONAL_INDEX-1:0] == DIAGONAL_INDEX'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= fac_data[31:0];
    end

    assign diagonals[i] = slot;
  end

  // The head diagonal waits in a register of its own, so that the scaling multiplier takes it
  // without the slot multiplexer in front.
  logic [PRE_INDEX:0] diagonal_next;
  logic [31:0] diagonal_front;

  assign diagonal_next = diagonal_head + (PRE_INDEX+1)'(scale_valid);

  always_ff @(posedge clk) begin
    if (lead_read_done && diagonal_tail == diagonal_next) begin
      diagonal_front <= fac_data[31:0];
    end else if (scale_valid) begin
      diagonal_front <= diagonals[diagonal_next[DIAGONAL_INDEX-1:0]];
    end
  end

  // The stream job's diagonal is the next one after those of the pre entries taken so far.
  assign lead_ok = !stream_job.lead || (back ? diagonal_tail != pre_tail : lead_ready);

  always_ff @(posedge clk) begin
    if (ask == ASK_IDLE) begin
      ask_addr <= ask_job.sums_address;
      ask_left <= ask_job.sums_count;
    end else if (ask == ASK_REQUEST && req_ready) begin
      ask_addr <= ask_addr + 10'd1;
      ask_left <= ask_left - 4'd1;
    end
  end

  // Store reads: the U entry reader, the prefetcher, the stream reader
  always_comb begin
    fac_valid = upper_read || stream_read || ask_read || ask_lead;
    if (upper_read) begin
      fac_addr = upper_addr;
      fac_tag = {DEST_UPPER, 5'd0};
    end else if (ask_lead) begin
      fac_addr = ask_job.value[9:0];
      fac_tag = {DEST_LEAD, 5'd0};
    end else if (ask_read) begin
      fac_addr = ask_addr;
      fac_tag = {DEST_SUMS, 5'd0};
    end else begin
      fac_addr = fetch_addr;
      fac_tag = {DEST_ENTRIES, stream_part, stream_last, stream_writes, stream_job.kind == JOB_SOLVE};
    end
  end

  // Requests
  logic request_load;
  logic [2:0] request_server;
  logic [6:0] request_column;
  logic [4:0] request_group;
  logic [1:0] request_kind;

  always_comb begin
    request_load = 1'b0;
    request_server = stream_job.server;
    request_column = stream_job.column;
    request_group = 5'd0;
    request_kind = REQUEST_FACTOR;
    if (phase == ST_REMOTE && !stream_job.single && !req_valid) begin
      request_load = 1'b1;
    end else if (ask_remote) begin
      request_load = 1'b1;
      request_server = ask_job.server;
      request_column = ask_job.column;
    end else if (phase == ST_REMOTE_WAIT && remote_next) begin
      request_load = 1'b1;
      request_group = stream_group + 5'd1;
    end else if (ask == ASK_WAIT && sums_read_done) begin
      request_load = 1'b1;
      request_server = fac_data[44:42];
      request_column = fac_data[51:45];
      request_kind = REQUEST_PARTIAL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (request_load) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      req_server <= request_server;
      req_column <= request_column;
      req_section <= ask_remote ? ask_job.section : stream_job.section;
      req_group <= request_group;
      req_kind <= request_kind;
    end
  end

  // Phase sequence
  logic fetch_finished;

  assign fetch_finished = (fetch_remaining == 8'd0 || fetch_remaining == 8'd1 && fetch_entry && stream_read && fac_ready)
                          && (!(taken ? stream_job.pre == PRE_READ || stream_job.pre == PRE_SCALE : pre_left) || pre_take);

  always_comb begin
    phase_next = phase;
    case (phase)
      ST_SUMS_APPLY: begin
        if (sums_take && sums_left == 4'd1) begin
          phase_next = after_sums;
        end
      end
      ST_PRE: begin
        if (pre_take) begin
          phase_next = ST_REMOTE;
        end
      end
      ST_REMOTE: begin
        if (stream_job.single) begin
          if (stream_asked) begin
            phase_next = ST_IDLE;
          end
        end else if (!req_valid) begin
          phase_next = ST_REMOTE_WAIT;
        end
      end
      ST_REMOTE_WAIT: begin
        if (remote_done && job_head == job_stream) begin
          phase_next = ST_IDLE;
        end
      end
      ST_FETCH: begin
        if (fetch_finished) begin
          phase_next = ST_IDLE;
        end
      end
      default: begin
        phase_next = ST_IDLE;
      end
    endcase
  end

  // A job is finished when its last phase ends; a job with nothing to do ends when taken.
  assign stream_next = (taken || phase != ST_IDLE) && phase_next == ST_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream <= ST_IDLE;
    end else begin
      stream <= phase_next;
    end
  end

  // Partial sums, applied once no earlier operation still to be issued writes the row
  assign sums_take = phase == ST_SUMS_APPLY && !taken && q_valid && (q_void || sums_load);
  assign sums_load = phase == ST_SUMS_APPLY && !taken && q_valid && !q_void && hoist_free && (!op_valid || op_ready)
                     && !(sums_left == 4'd1 && pre_left && !lead_ok);

  always_ff @(posedge clk) begin
    if (taken) begin
      sums_left <= stream_job.sums_count;
    end else if (sums_take) begin
      sums_left <= sums_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (back) begin
      stream_addr <= fetch_addr - 10'(fetch_entry && stream_read && fac_ready);
    end else begin
      stream_addr <= fetch_addr + 10'(fetch_entry && stream_read && fac_ready);
    end
    stream_remaining <= fetch_remaining - 8'(fetch_entry && stream_read && fac_ready);
    if (taken) begin
      stream_group <= 5'd0;
    end else if (phase == ST_REMOTE_WAIT && remote_next) begin
      stream_group <= stream_group + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_left <= 1'b0;
    end else begin
      if (taken) begin
        pre_left <= (stream_job.pre == PRE_READ || stream_job.pre == PRE_SCALE) && !pre_take;
      end else if (pre_take) begin
        pre_left <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_passed <= '0;
    end else begin
      remote_passed <= remote_passed + (JOB_INDEX+1)'(stream_next && stream_job.kind == JOB_REMOTE) - (JOB_INDEX+1)'(job_pop && job.kind == JOB_REMOTE);
    end
  end

  // Reads of earlier jobs land before the stream job's own, in order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      earlier_outstanding <= '0;
    end else if (taken) begin
      earlier_outstanding <= entry_outstanding - (ENTRY_INDEX+1)'(entry_write);
    end else if (entry_write && earlier_outstanding != '0) begin
      earlier_outstanding <= earlier_outstanding - 1'b1;
    end
  end

  // ENTRY FIFO
  // Store data go straight into a slot without logic in front of it.
  logic [ENTRY_DEPTH-1:0][63:0] entry_word;
  logic [ENTRY_DEPTH-1:0][9:0] entry_addr;
  logic [ENTRY_DEPTH-1:0][4:0] entry_flags;       // part, last, writes, solve
  logic [ENTRY_INDEX-1:0] entry_head;
  logic [ENTRY_INDEX-1:0] entry_tail;
  entry_t head_entry;
  logic [4:0] head_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_head <= '0;
      entry_tail <= '0;
      entry_count <= '0;
      entry_outstanding <= '0;
    end else begin
      if (entry_write) begin
        entry_tail <= entry_tail + 1'b1;
      end
      if (entry_pop) begin
        entry_head <= entry_head + 1'b1;
      end
      entry_count <= entry_count + (ENTRY_INDEX+1)'(entry_write) - (ENTRY_INDEX+1)'(entry_pop);
      entry_outstanding <= entry_outstanding + (ENTRY_INDEX+1)'(fetch_entry && stream_read && fac_ready) - (ENTRY_INDEX+1)'(entry_write);
    end
  end

  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_entry_slot
    logic slot_clk;
    logic [63:0] word;
    logic [9:0] addr;
    logic [4:0] flags;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && entry_tail == ENTRY_INDEX'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= fac_data;
      addr <= fac_data_addr;
      flags <= fac_data_tag[4:0];
    end

    assign entry_word[i] = word;
    assign entry_addr[i] = addr;
    assign entry_flags[i] = flags;
  end

  assign head_entry = entry_word[entry_head];
  assign head_flags = entry_flags[entry_head];

  // Rows that entries in the FIFO will still write
  logic [ENTRY_DEPTH-1:0] row_hit;
  logic row_busy;

  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_row_hit
    entry_t slot_entry;
    logic [7:0] target;
    logic [ENTRY_INDEX-1:0] place;          // position behind the head
    logic held;

    assign slot_entry = entry_word[i];
    assign place = ENTRY_INDEX'(i) - entry_head;
    assign held = (ENTRY_INDEX+1)'(place) < entry_count;
    assign target = !entry_flags[i][0] ? slot_entry.row[7:0]
                    : (slot_entry.owner == unit_id ? {1'b0, slot_entry.local_index} : {1'b1, slot_entry.slot});
    assign row_hit[i] = held && entry_flags[i][1] && target == stream_job.row;
  end

  assign row_busy = row_hit != '0;

  // PRE FIFO
  // Multipliers fetched ahead of the op issuer, in job order. In the back sweep each one is
  // also scaled by the diagonal on its way back and put into the buffer as x(j).
  //   tail     next entry to take, with the multiplier read
  //   fill     next entry to get its read result
  //   product  next entry to get its product
  //   write    next entry to put x(j) into the buffer
  //   head     next entry for the op issuer
  logic [PRE_DEPTH-1:0][7:0] pre_row;
  logic [PRE_DEPTH-1:0][31:0] pre_value;
  logic [PRE_INDEX:0] pre_fill;
  logic [PRE_INDEX:0] pre_product;
  logic [PRE_INDEX:0] pre_write;
  logic [PRE_INDEX:0] pre_head;
  logic pre_room;
  logic pair_pending;                     // a pair entry waits for its value
  logic pair_hit;                         // the stream job's multiplier can come from a pair row
  logic pre_result;
  logic [PRE_DEPTH-1:0] pre_has;          // the entry holds its multiplier (x(j) in the back sweep)
  logic pre_ready;
  logic pre_pop;
  logic hoist_ok;

  // An entry stays taken until its x(j) is in the buffer, so the op issuer may run ahead of
  // the puts. In the back sweep no entry is taken behind a pair entry that waits, because
  // scalings go in entry order.
  assign pre_room = pre_tail - pre_head != (PRE_INDEX+1)'(PRE_DEPTH)
                    && !(back && (pre_tail - pre_write == (PRE_INDEX+1)'(PRE_DEPTH) || pair_pending));
  assign pre_result = res_valid && res_tag == TAG_PRE;
  assign pre_ready = pre_head != pre_tail && pre_has[pre_head[PRE_INDEX-1:0]];

  // A write or read of the stream job's row may pass operations of earlier jobs that are still
  // to be issued, as long as none of them writes that row. Remote entries are unknown until
  // they arrive, so only a multiplier read that the host has marked independent passes a
  // remote job.
  assign hoist_free = (taken ? entry_outstanding == '0 : earlier_outstanding == '0)
                      && (remote_passed == '0 || stream_job.independent) && !row_busy;
  assign hoist_ok = hoist_free && pre_room && lead_ok;
  assign pre_issue = (phase == ST_PRE || fetch_pre) && hoist_ok && !pair_hit && (!op_valid || op_ready);

  // FUSED MULTIPLIER READ
  // When the last earlier writer of the stream job's row is the update being loaded, that
  // update returns its result in place of a separate read. The same holds for the last
  // partial sum of the job, and for a remote response when the remote job at the head is
  // the only one the stream reader has passed, because a column updates a row at most once.
  logic fuse_free;

  assign fuse_free = (taken ? entry_outstanding == '0 : earlier_outstanding == '0) && remote_passed == '0
                     && (row_hit & ~(ENTRY_DEPTH'(1) << entry_head)) == '0 && row_hit[entry_head]
                     && pre_room && lead_ok && job_head != job_stream;
  assign fuse_entry = (phase == ST_PRE || fetch_pre) && fuse_free && entry_take
                      && (job.kind == JOB_UPDATE && !entry_zero || job.kind == JOB_SOLVE);
  assign fuse_sum = sums_load && sums_left == 4'd1 && pre_left && pre_room && lead_ok;
  assign fuse_response = (phase == ST_PRE || fetch_pre) && response_take && !q_void && q_row[7:0] == stream_job.row
                         && (taken ? entry_outstanding == '0 : earlier_outstanding == '0)
                         && remote_passed == (JOB_INDEX+1)'(1) && !row_busy
                         && pre_room && lead_ok && job_head != job_stream;
  // PAIR ROW
  // In a solve, a multiplier whose row shares its buffer word with the latest read comes from
  // the pipeline's pair registers and takes no operation. The read may still be on its way.
  // The pipeline holds the row while writers of it still in flight reach it, and the entry is
  // filled once none is left. One pair entry waits at a time. In the back sweep the value
  // goes to the scaling, once every earlier entry has gone there, through a register so that
  // the scaling multiplier keeps registers in front of it.
  logic pair_take;
  logic pair_fill;
  logic [PRE_INDEX:0] pair_entry;
  logic [7:0] read_row;                   // row of the last read through the pipeline
  logic read_seen;                        // read_row is from this sweep
  logic pair_seen;                        // the pipeline's latest pair row is from this sweep
  logic [PRE_DEPTH-1:0] pre_pair;         // the entry takes its multiplier from the pair register

  assign pair_hit = !refactor && stream_job.kind == JOB_SOLVE && !pair_pending
                    && (!back || pre_fill == pre_tail || pre_fill + 1'b1 == pre_tail && return_soon)
                    && (pair_seen && pair_valid && pair_row == stream_job.row && !pair_capture
                        || read_seen && read_row == (stream_job.row ^ 8'd1));
  // A fused read needs a writer of the row at the entry head, which hoist_ok rules out.
  assign pair_take = (phase == ST_PRE || fetch_pre) && hoist_ok && pair_hit;
  assign pair_fill = pair_pending && pair_ready && !pre_result && (!back || pre_fill == pair_entry);
  assign pair_lock = pair_pending;

  // Rows kept from an earlier sweep are left alone. In the forward sweep a column may start
  // while injection words, even those it needs, are still on their way to the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      pair_pending <= 1'b0;
      read_seen <= 1'b0;
      pair_seen <= 1'b0;
    end else begin
      if (pair_take) begin
        pair_pending <= 1'b1;
      end else if (pair_fill) begin
        pair_pending <= 1'b0;
      end
      if (pre_take && !pair_take) begin
        read_seen <= 1'b1;
      end
      if (pair_capture) begin
        pair_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      pair_entry <= pre_tail;
      pair_lock_row <= stream_job.row;
    end
    if (pre_take && !pair_take) begin
      read_row <= stream_job.row;
    end
  end

  assign pre_take = pre_issue || fuse_entry || fuse_sum || fuse_response || pair_take;

  // x(j) goes into its row through the pipeline's put port, off the op stream.
  assign put_valid = back && pre_write != pre_product;
  assign put_row = pre_row[pre_write[PRE_INDEX-1:0]];
  assign put_value = pre_value[pre_write[PRE_INDEX-1:0]];

  logic pair_scale;
  logic [31:0] pair_scale_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_scale <= 1'b0;
    end else begin
      pair_scale <= back && pair_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_fill) begin
      pair_scale_value <= pair_value;
    end
  end

  assign scale_valid = back && (pre_result || pair_scale);
  assign scale_a = pair_scale ? pair_scale_value : res_data;
  assign scale_b = diagonal_front;

  // Multipliers in: read results, or x(j) in the back sweep
  logic pre_in_valid;
  logic [PRE_INDEX:0] pre_in_entry;
  logic [31:0] pre_in;
  logic pre_arriving;

  logic fill_valid;
  logic [PRE_INDEX-1:0] fill_slot;
  logic [31:0] fill_value;
  logic [PRE_INDEX:0] fill_after;         // pre_fill past this cycle's read result
  logic fill_skip;

  assign pre_in_valid = back ? scale_done : pre_result;
  assign pre_in_entry = back ? pre_product : pre_fill;
  assign pre_in = back ? scale_result : res_data;

  // A pair fill takes a cycle without a read result.
  logic pair_direct;

  assign pair_direct = pair_fill && !back;
  assign fill_valid = pre_in_valid || pair_direct;
  assign fill_slot = pair_direct ? pair_entry[PRE_INDEX-1:0] : pre_in_entry[PRE_INDEX-1:0];
  assign fill_value = pair_direct ? pair_value : pre_in;

  // The head entry's multiplier goes to the op issuer in the cycle it arrives.
  assign pre_arriving = pre_in_valid && pre_in_entry == pre_head || pair_direct && pair_entry == pre_head;

  // In the forward sweep read results skip pair entries, which are never next to each other.
  // In the back sweep pair entries are counted in order with the read results.
  assign fill_after = pre_fill + (PRE_INDEX+1)'(pre_result || back && pair_fill);
  assign fill_skip = !back && (fill_after != pre_tail && pre_pair[fill_after[PRE_INDEX-1:0]] || pair_take && fill_after == pre_tail);

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      pre_tail <= '0;
      pre_fill <= '0;
      pre_product <= '0;
      pre_write <= '0;
      pre_head <= '0;
    end else begin
      if (pre_take) begin
        pre_tail <= pre_tail + 1'b1;
      end
      pre_fill <= fill_after + (PRE_INDEX+1)'(fill_skip);
      if (scale_done) begin
        pre_product <= pre_product + 1'b1;
      end
      if (put_valid && put_ready) begin
        pre_write <= pre_write + 1'b1;
      end
      if (pre_pop) begin
        pre_head <= pre_head + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < PRE_DEPTH; i++) begin : g_pre_slot
    logic issued_here;
    logic filled_here;
    logic row_clk;
    logic value_clk;
    logic [7:0] row;
    logic [31:0] value;

    assign issued_here = pre_take && pre_tail[PRE_INDEX-1:0] == PRE_INDEX'(i);
    assign filled_here = fill_valid && fill_slot == PRE_INDEX'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pre_has[i] <= 1'b0;
      end else if (issued_here) begin
        pre_has[i] <= 1'b0;
      end else if (filled_here) begin
        pre_has[i] <= 1'b1;
      end
    end

    lu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (issued_here),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    lu_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (filled_here),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= stream_job.row;
    end

    always_ff @(posedge value_clk) begin
      value <= fill_value;
    end

    always_ff @(posedge row_clk) begin
      pre_pair[i] <= pair_take;
    end

    assign pre_row[i] = row;
    assign pre_value[i] = value;
  end

  // OP ISSUER
  // Works on the job at job_head: its entries or remote responses once the multiplier is
  // there. A job's first operation can go out in the cycle the job reaches the head.
  logic started;
  logic [7:0] remaining;
  logic [7:0] job_remaining;
  logic job_valid;
  logic job_fetched;                      // the job takes its multiplier from the pre FIFO
  logic [9:0] cache_lag;
  logic multiplier_ready;
  logic in_body;
  logic [31:0] multiplier;
  logic op_free;
  logic issuer_free;
  logic op_load;
  logic [2:0] load_kind;
  logic [7:0] load_addr;
  logic [31:0] load_b;
  logic [31:0] load_c;
  logic [1:0] load_tag;
  logic body_local;
  logic [7:0] solve_target;
  logic body_end;
  logic [6:0] words_issued;
  logic [6:0] credits;
  logic [5:0] word_index;                 // next voltage word, counting down
  logic [7:0] x_floor;                    // rows from here up hold their final x
  logic word_load;

  assign job_valid = job_count != '0;
  assign job_remaining = started ? remaining : job.count;
  assign job_fetched = job.pre == PRE_READ || job.pre == PRE_SCALE;
  assign cache_lag = stage_returned - job.value[9:0] - 10'd1;
  // A back-sweep column without U entries leaves as soon as its read is out, because only its
  // put still needs x(j).
  assign multiplier_ready = job.pre == PRE_CACHE ? !cache_lag[9]
                            : !job_fetched || pre_ready || pre_arriving || back && job.count == 8'd0 && pre_head != pre_tail;
  assign in_body = job_valid && multiplier_ready;

  // LATE MULTIPLIER
  // In a solve the first operation of a column may go out while its multiplier is at most
  // three cycles away: y(j) in the last three stages of the pipeline, or x(j) in the scaling
  // multiplier. The pipeline holds the operation in its issue stage and takes the multiplier
  // as it arrives, which saves the op register and the issue register on the step from one
  // column to the next. One late operation is outstanding at a time.
  logic late_pending;                     // a late op is loaded and the pipeline has not issued it
  logic late_waiting;                     // its multiplier has not come yet
  logic [PRE_INDEX:0] late_entry;
  logic [PRE_INDEX:0] late_lead;          // read results returned ahead of the head entry
  logic late_body;
  logic late_load;

  assign late_lead = pre_fill - pre_head;
  // Results return in order, so the head's read is the oldest returning operation once every
  // earlier read result is in.
  assign late_body = job_valid && job.kind == JOB_SOLVE && !late_pending
                     && (back ? late_lead != '0 && !late_lead[PRE_INDEX] || pre_result && pre_fill == pre_head
                              : pre_fill == pre_head && pre_head != pre_tail && return_soon);
  assign late_load = entry_take && !in_body;
  assign late_valid = pre_in_valid && late_waiting && pre_in_entry == late_entry;
  assign late_value = pre_in;

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      late_pending <= 1'b0;
      late_waiting <= 1'b0;
    end else begin
      if (late_load) begin
        late_pending <= 1'b1;
      end else if (late_taken) begin
        late_pending <= 1'b0;
      end
      if (late_load) begin
        late_waiting <= 1'b1;
      end else if (late_valid) begin
        late_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (late_load) begin
      late_entry <= pre_head;
    end
  end

  always_comb begin
    if (job_fetched) begin
      multiplier = pre_arriving ? fill_value : pre_value[pre_head[PRE_INDEX-1:0]];
    end else if (job.pre == PRE_CACHE) begin
      multiplier = cache[job.value[2:0]];
    end else begin
      multiplier = job.value;
    end
  end

  assign op_free = !op_valid || op_ready;
  assign issuer_free = op_free && !sums_load && !pre_issue && !word_load;
  assign body_local = job.kind != JOB_REMOTE;
  assign entry_zero = head_entry.value[30:0] == 31'd0;
  assign solve_target = head_entry.owner == unit_id ? {1'b0, head_entry.local_index} : {1'b1, head_entry.slot};

  // Entries and responses taken
  always_comb begin
    entry_take = 1'b0;
    response_take = 1'b0;
    if ((in_body || late_body) && body_local && job_remaining != 8'd0 && entry_count != '0) begin
      case (job.kind)
        JOB_UPDATE: entry_take = entry_zero || issuer_free;
        JOB_STAGE: entry_take = issuer_free && stage_ready;
        default: entry_take = issuer_free;
      endcase
    end
    if (q_valid && in_body && job.kind == JOB_REMOTE) begin
      response_take = q_void || issuer_free;
    end
  end

  assign entry_pop = entry_take;
  assign q_ready = response_take || sums_take;
  assign remote_next = response_take && in_body && q_last && q_full;
  assign remote_done = response_take && in_body && q_last && !q_full;
  assign body_end = in_body && (body_local && job_remaining == 8'd0 || remote_done)
                    || (in_body || late_body) && body_local && entry_take && job_remaining == 8'd1;
  assign job_pop = body_end;
  assign pre_pop = body_end && job_fetched;

  // Operation to load
  always_comb begin
    op_load = 1'b0;
    load_kind = OP_READ;
    load_addr = stream_job.row;
    load_b = multiplier;
    load_c = head_entry.value;
    load_tag = TAG_PRE;
    if (sums_load) begin
      op_load = 1'b1;
      load_kind = fuse_sum ? OP_UPDATE_READ : OP_UPDATE;
      load_b = q_value;
      load_c = FP_MINUS_ONE;
    end else if (pre_issue) begin
      op_load = 1'b1;
    end else if (word_load) begin
      op_load = 1'b1;
      load_kind = OP_WORD_READ;
      load_addr = {1'b0, word_index, 1'b0};
    end else if (entry_take) begin
      load_addr = head_entry.row[7:0];
      case (job.kind)
        JOB_LOAD: begin
          op_load = 1'b1;
          load_kind = OP_WRITE;
          load_c = head_entry.a ? head_entry.value : 32'd0;
        end
        JOB_UPDATE: begin
          op_load = !entry_zero;
          load_kind = fuse_entry ? OP_UPDATE_READ : OP_UPDATE;
        end
        JOB_STAGE: begin
          op_load = 1'b1;
          load_tag = TAG_STAGE;
        end
        default: begin
          op_load = 1'b1;
          if (fuse_entry) begin
            load_kind = head_entry.first ? OP_FIRST_READ : OP_UPDATE_READ;
          end else begin
            load_kind = head_entry.first ? OP_FIRST : OP_UPDATE;
          end
          load_addr = solve_target;
        end
      endcase
    end else if (response_take && !q_void) begin
      op_load = 1'b1;
      load_kind = fuse_response ? OP_UPDATE_READ : OP_UPDATE;
      load_addr = q_row[7:0];
      load_c = q_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_load) begin
      op_valid <= 1'b1;
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  logic op_clk;

  lu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_kind <= load_kind;
    op_addr <= load_addr;
    op_b <= load_b;
    op_c <= load_c;
    op_tag <= load_tag;
    op_late <= late_load;
  end

  // Staging entries leave with their buffer read
  assign stage_valid = in_body && job.kind == JOB_STAGE && entry_take;
  assign stage_addr = entry_addr[entry_head];
  assign stage_fields = head_entry[63:32];
  assign stage_part = head_flags[4:3];
  assign stage_last = head_flags[2];
  assign stage_column = job.column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= job_valid && !body_end;
    end
  end

  always_ff @(posedge clk) begin
    remaining <= job_remaining - 8'(entry_take);
  end

  // READ-OUT
  // Each voltage word takes one credit, during the back sweep. The words go from the top down,
  // because the columns run downwards and no later column writes those rows. When x(2r+1) and
  // x(2r) of the next word leave the scaling one after the other, they are caught there and
  // the word goes out without the buffer. Otherwise the word is read from the buffer once both
  // rows have been put. Rows above the last column hold padding and go at once. A word read
  // goes ahead of the column operations, so that the output keeps pace with the sweep.
  logic [6:0] words_sent;
  logic [7:0] scaled_row;
  logic high_caught;                      // the last scaling was x(2r+1) of the next word
  logic word_caught;                      // both rows of the next word are caught
  logic [31:0] x_last;                    // the last two results of the scaling
  logic [31:0] x_before;
  logic word_direct;

  assign word_index = ~words_issued[5:0];
  assign word_load = back && words_issued != 7'd64 && credits != 7'd0 && {1'b0, word_index, 1'b0} >= x_floor
                     && !word_caught && op_free && !sums_load && !pre_issue;

  // A caught word waits for the word reads before it, which leave through the pipeline.
  assign scaled_row = pre_row[pre_product[PRE_INDEX-1:0]];
  assign word_direct = word_caught && credits != 7'd0 && words_sent == words_issued;

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      high_caught <= 1'b0;
      word_caught <= 1'b0;
    end else begin
      if (scale_done) begin
        high_caught <= back && scaled_row == {1'b0, word_index, 1'b1};
      end
      if (word_direct) begin
        word_caught <= 1'b0;
      end else if (scale_done && high_caught && scaled_row == {1'b0, word_index, 1'b0}) begin
        word_caught <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_done && !word_caught) begin
      x_last <= scale_result;
      x_before <= x_last;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_start) begin
      x_floor <= column_count;
    end else if (put_valid && put_ready) begin
      x_floor <= {1'b0, put_row[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_issued <= 7'd0;
      credits <= 7'd0;
    end else if (seq_start) begin
      words_issued <= 7'd0;
      credits <= credits + 7'(volt_out_credit);
    end else begin
      if (word_load || word_direct) begin
        words_issued <= words_issued + 7'd1;
      end
      credits <= credits + 7'(volt_out_credit) - 7'(word_load || word_direct);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      words_sent <= 7'd0;
      volt_out_valid <= 1'b0;
    end else begin
      volt_out_valid <= res_word_valid || word_direct;
      if (res_word_valid || word_direct) begin
        words_sent <= words_sent + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_word_valid) begin
      volt_out_data <= res_word;
    end else if (word_direct) begin
      volt_out_data <= {x_before, x_last};
    end
  end

  // BARRIER AND DONE
  // A unit reports the barrier of its oldest column that is not drained. Columns of two
  // barriers are never in flight at once, so the last started column stands for all of them
  // until everything has drained.
  logic drained;
  logic between_columns;
  logic sweep_finished;
  logic swept;                            // every column of the back sweep has drained

  // The op issuer pops a column without entries at once, possibly before the stream reader
  // has applied its partial sums, so the stream reader's own count must be empty as well.
  assign drained = job_count == '0 && stream_count == '0 && entry_count == '0 && entry_outstanding == '0
                   && stream == ST_IDLE && pre_tail == pre_head && (!back || pre_write == pre_tail)
                   && !op_valid && pipe_idle && pending == '0 && writeback_idle;
  assign between_columns = planner == PL_COLUMN || planner == PL_COLUMN_WAIT || planner == PL_COLUMN_CHECK || planner == PL_END;

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      swept <= 1'b0;
    end else if (back && sweep_running && planner == PL_END && drained) begin
      swept <= 1'b1;
    end
  end

  assign sweep_finished = back ? swept && words_sent == 7'd64
                          : planner == PL_END && drained && (mode != MODE_FORWARD || injected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_reached <= 6'd0;
      seq_done <= 1'b0;
      sweep_running <= 1'b0;
    end else if (seq_start) begin
      seq_reached <= seq_mode == MODE_BACK ? 6'd63 : 6'd0;
      seq_done <= 1'b0;
      sweep_running <= 1'b1;
    end else begin
      if (swept) begin
        seq_reached <= 6'd0;
      end else begin
        seq_reached <= between_columns && drained && next_known ? next_barrier : last_barrier;
      end
      if (sweep_running && sweep_finished) begin
        seq_done <= 1'b1;
        sweep_running <= 1'b0;
      end
    end
  end

endmodule
