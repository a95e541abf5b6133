// Walker with the pipeline, stores, write-back and remote-read queue, driven by free inputs.
module lu_walker_env;

  import lu_pkg::*;

  // CLOCK, RESET AND FREE INPUTS
  // One core reset at the start stands for every later one, because it resets every block
  // here at once and the stores keep whatever they held, which free contents cover.
  logic clk;
  logic rst_n;
  logic [255:0] free;
  logic [7:0] fixed;

  formal_clock u_clock (.clk(clk));
  formal_reset u_reset (.clk(clk), .rst_n(rst_n));
  formal_free u_free (.value(free));
  formal_fixed u_fixed (.value(fixed));

  // SEQUENCER
  logic seq_start;
  logic [1:0] seq_mode;
  logic [5:0] seq_open;
  logic [5:0] seq_reached;
  logic seq_done;
  logic sweep_running;
  logic injected;
  logic [2:0] unit;
  logic volt_credit;

  assign seq_start = free[0];
  assign seq_mode = free[2:1];
  assign seq_open = free[8:3];
  assign injected = free[9];
  assign volt_credit = free[10];
  assign unit = fixed[2:0];

  // INJECTIONS
  logic inject_valid;
  logic [5:0] inject_word;
  logic [63:0] inject_data;

  assign inject_valid = free[11];
  assign inject_word = free[17:12];
  assign inject_data = free[81:18];

  // OTHER UNITS' READS OF THIS UNIT
  // Free in every cycle, which is more than the remote server and the crossbar can send.
  logic srv_valid;
  logic [7:0] srv_addr;
  logic srv_fac_valid;
  logic [9:0] srv_fac_addr;
  logic srv_col_valid;
  logic [6:0] srv_col_addr;

  assign srv_valid = free[82];
  assign srv_addr = free[90:83];
  assign srv_fac_valid = free[91];
  assign srv_fac_addr = free[101:92];
  assign srv_col_valid = free[102];
  assign srv_col_addr = free[109:103];

  // CROSSBAR
  logic xbar_req_out_credit;
  logic xbar_rsp_in_valid;
  logic [47:0] xbar_rsp_in_data;

  assign xbar_req_out_credit = free[110];
  assign xbar_rsp_in_valid = free[111];
  assign xbar_rsp_in_data = free[159:112];

  // ENVIRONMENT ASSUMPTIONS
  // The sequencer starts a sweep only after every unit has reported done, and a unit is
  // done only when it has drained, so no start meets a sweep in progress.
  always_comb assume (!seq_start || !sweep_running);

  // Mode 3 is unused and the sequencer never sends it.
  always_comb assume (!seq_start || seq_mode != 2'd3);

  // PIPELINE
  // Injection words may come in any cycle, and the walker's operation goes first, as in
  // lu_column. This allows more than the update receiver does.
  logic op_ready;
  logic walk_op_valid;
  logic op_valid;
  logic [2:0] op_kind;
  logic [7:0] op_addr;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic [1:0] op_tag;
  logic res_valid;
  logic [31:0] res_data;
  logic [1:0] res_tag;
  logic pipe_idle;
  logic [31:0] srv_data;
  logic res_word_valid;
  logic [63:0] res_word;
  logic put_valid;
  logic put_ready;
  logic [7:0] put_row;
  logic [31:0] put_value;
  logic [2:0] walk_op_kind;
  logic [7:0] walk_op_addr;
  logic [31:0] walk_op_b;
  logic [31:0] walk_op_c;
  logic [1:0] walk_op_tag;
  logic walk_op_late;
  logic late_valid;
  logic [31:0] late_value;
  logic late_taken;
  logic return_soon;
  logic pair_lock;
  logic [7:0] pair_lock_row;
  logic pair_valid;
  logic [7:0] pair_row;
  logic pair_capture;
  logic pair_ready;
  logic [31:0] pair_value;

  assign op_valid = walk_op_valid || inject_valid;
  assign op_kind = walk_op_valid ? walk_op_kind : OP_WORD_WRITE;
  assign op_addr = walk_op_valid ? walk_op_addr : {1'b0, inject_word, 1'b0};
  assign op_b = walk_op_valid ? walk_op_b : inject_data[63:32];
  assign op_c = walk_op_valid ? walk_op_c : inject_data[31:0];
  assign op_tag = walk_op_tag;

  lu_msub_pipe u_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_kind        (op_kind),
    .op_addr        (op_addr),
    .op_b           (op_b),
    .op_c           (op_c),
    .op_tag         (op_tag),
    .op_late        (walk_op_valid && walk_op_late),
    .late_valid     (late_valid),
    .late_value     (late_value),
    .late_taken     (late_taken),
    .return_soon    (return_soon),
    .pair_lock      (pair_lock),
    .pair_lock_row  (pair_lock_row),
    .pair_valid     (pair_valid),
    .pair_row       (pair_row),
    .pair_capture   (pair_capture),
    .pair_ready     (pair_ready),
    .pair_value     (pair_value),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .idle           (pipe_idle),
    .srv_valid      (srv_valid),
    .srv_addr       (srv_addr),
    .srv_data       (srv_data),
    .res_word_valid (res_word_valid),
    .res_word       (res_word),
    .put_valid      (put_valid),
    .put_ready      (put_ready),
    .put_row        (put_row),
    .put_value      (put_value)
  );

  // FACTOR STORE
  // The stores start with any contents, which stand for every structure the host can load.
  // Factor and column updates come only between steps, before a refactorization, so their
  // ports are idle here.
  logic [63:0] srv_fac_data;
  logic [3:0][63:0] bank_data;
  logic fac_valid;
  logic fac_ready;
  logic [9:0] fac_addr;
  logic [6:0] fac_tag;
  logic fac_data_valid;
  logic [6:0] fac_data_tag;
  logic [9:0] fac_data_addr;
  logic [63:0] fac_data;
  logic store_valid;
  logic store_ready;
  logic [9:0] store_addr;
  logic [63:0] store_data;
  logic [7:0] store_tag;
  logic store_done;
  logic [7:0] store_done_tag;
  logic store_empty;

  lu_factor_store u_factor_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .srv_fac_valid   (srv_fac_valid),
    .srv_fac_addr    (srv_fac_addr),
    .srv_fac_data    (srv_fac_data),
    .upd_enable      (4'd0),
    .upd_write       (4'd0),
    .upd_addr        ('0),
    .upd_wdata       ('0),
    .bank_data       (bank_data),
    .walk_valid      (fac_valid),
    .walk_ready      (fac_ready),
    .walk_addr       (fac_addr),
    .walk_tag        (fac_tag),
    .walk_data_valid (fac_data_valid),
    .walk_data_tag   (fac_data_tag),
    .walk_data_addr  (fac_data_addr),
    .walk_data       (fac_data),
    .wb_valid        (store_valid),
    .wb_ready        (store_ready),
    .wb_addr         (store_addr),
    .wb_data         (store_data),
    .wb_tag          (store_tag),
    .wb_done         (store_done),
    .wb_done_tag     (store_done_tag),
    .wb_empty        (store_empty)
  );

  // COLUMN TABLE
  logic [63:0] srv_col_data;
  logic col_valid;
  logic col_ready;
  logic [6:0] col_addr;
  logic col_data_valid;
  logic [63:0] col_data;

  lu_column_table u_column_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .srv_col_valid       (srv_col_valid),
    .srv_col_addr        (srv_col_addr),
    .srv_col_data        (srv_col_data),
    .upd_col_valid       (1'b0),
    .upd_col_addr        (7'd0),
    .upd_col_data        (64'd0),
    .walk_col_valid      (col_valid),
    .walk_col_ready      (col_ready),
    .walk_col_addr       (col_addr),
    .walk_col_data_valid (col_data_valid),
    .walk_col_data       (col_data)
  );

  // REMOTE READS
  logic req_valid;
  logic req_ready;
  logic [2:0] req_server;
  logic [6:0] req_column;
  logic [1:0] req_section;
  logic [4:0] req_group;
  logic [1:0] req_kind;
  logic q_valid;
  logic q_ready;
  logic [31:0] q_value;
  logic [9:0] q_row;
  logic q_last;
  logic q_void;
  logic q_full;
  logic [7:0] request_count;
  logic xbar_req_out_valid;
  logic [23:0] xbar_req_out_data;

  lu_remote_queue u_remote_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_server          (req_server),
    .req_column          (req_column),
    .req_section         (req_section),
    .req_group           (req_group),
    .req_kind            (req_kind),
    .q_valid             (q_valid),
    .q_ready             (q_ready),
    .q_value             (q_value),
    .q_row               (q_row),
    .q_last              (q_last),
    .q_void              (q_void),
    .q_full              (q_full),
    .xbar_req_out_valid  (xbar_req_out_valid),
    .xbar_req_out_data   (xbar_req_out_data),
    .xbar_req_out_credit (xbar_req_out_credit),
    .xbar_rsp_in_valid   (xbar_rsp_in_valid),
    .xbar_rsp_in_data    (xbar_rsp_in_data),
    .sweep_start         (seq_start),
    .request_count       (request_count)
  );

  // CROSSBAR RULES
  // The free crossbar inputs are held to the rules of the interface description (Credits,
  // Remote read response) and of the specification (Remote reads). A credit comes back only
  // for a request that the station holds, which starts with two credits at the sender. A
  // response carries the tag of a request that was sent and is not yet ended by last. A
  // partial-sum request gets one response, and a factor request at most eight. Nothing
  // arrives in reset.
  logic [1:0] station_held;               // requests sent, credit not yet back
  logic [15:0] awaiting;                  // by tag: sent, last not yet received
  logic [15:0] partial;                   // by tag: a partial-sum request
  logic [15:0][2:0] answered;             // by tag: responses received so far
  logic [4:0] sent_tag;
  logic [4:0] answer_tag;
  logic answer_last;

  assign sent_tag = xbar_req_out_data[6:2];
  assign answer_tag = xbar_rsp_in_data[47:43];
  assign answer_last = xbar_rsp_in_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_held <= 2'd0;
      awaiting <= 16'd0;
    end else begin
      station_held <= station_held + 2'(xbar_req_out_valid) - 2'(xbar_req_out_credit);
      for (int i = 0; i < 16; i++) begin
        if (xbar_req_out_valid && sent_tag[3:0] == 4'(i)) begin
          awaiting[i] <= 1'b1;
        end else if (xbar_rsp_in_valid && answer_tag[3:0] == 4'(i) && answer_last) begin
          awaiting[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (xbar_req_out_valid && sent_tag[3:0] == 4'(i)) begin
        partial[i] <= xbar_req_out_data[1:0] == REQUEST_PARTIAL;
        answered[i] <= 3'd0;
      end else if (xbar_rsp_in_valid && answer_tag[3:0] == 4'(i)) begin
        answered[i] <= answered[i] + 3'd1;
      end
    end
  end

  always_comb begin
    if (!rst_n) begin
      assume (!xbar_req_out_credit && !xbar_rsp_in_valid);
    end
`ifndef FREE_CREDIT
    assume (!xbar_req_out_credit || station_held != 2'd0);
`endif
    assume (!xbar_rsp_in_valid || !answer_tag[4] && awaiting[answer_tag[3:0]]);
    assume (!xbar_rsp_in_valid || answer_last || !partial[answer_tag[3:0]] && answered[answer_tag[3:0]] != 3'd7);
  end

  // Credits held by the queue, on their way back and at the station add up to two.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (3'(u_remote_queue.credits) + 3'(u_remote_queue.credit_returned) + 3'(station_held) + 3'(xbar_req_out_valid)
              == 3'(REQUEST_STATION_CREDITS));
    end
  end

  // WRITE-BACK
  logic stage_valid;
  logic stage_ready;
  logic [9:0] stage_addr;
  logic [31:0] stage_fields;
  logic [1:0] stage_part;
  logic stage_last;
  logic [6:0] stage_column;
  logic pending_clear;
  logic [6:0] pending_column;
  logic scale_valid;
  logic scale_ready;
  logic [31:0] scale_a;
  logic [31:0] scale_b;
  logic scale_done;
  logic [31:0] scale_result;
  logic writeback_idle;
  logic pivot_zero_found;

  lu_writeback u_writeback (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stage_valid      (stage_valid),
    .stage_ready      (stage_ready),
    .stage_addr       (stage_addr),
    .stage_fields     (stage_fields),
    .stage_part       (stage_part),
    .stage_last       (stage_last),
    .stage_column     (stage_column),
    .value_valid      (res_valid && res_tag == 2'd1),
    .value            (res_data),
    .store_valid      (store_valid),
    .store_ready      (store_ready),
    .store_addr       (store_addr),
    .store_data       (store_data),
    .store_tag        (store_tag),
    .store_done       (store_done),
    .store_done_tag   (store_done_tag),
    .store_empty      (store_empty),
    .pending_clear    (pending_clear),
    .pending_column   (pending_column),
    .scale_valid      (scale_valid),
    .scale_ready      (scale_ready),
    .scale_a          (scale_a),
    .scale_b          (scale_b),
    .scale_done       (scale_done),
    .scale_result     (scale_result),
    .idle             (writeback_idle),
    .pivot_zero_found (pivot_zero_found)
  );

  // WALKER
  logic volt_out_valid;
  logic [63:0] volt_out_data;

  lu_walker u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .unit_id         (unit),
    .seq_start       (seq_start),
    .seq_mode        (seq_mode),
    .injected        (injected),
    .injection_count ({injected, 6'd0}),
    .injection_order (1'b0),
    .seq_open        (seq_open),
    .seq_reached     (seq_reached),
    .seq_done        (seq_done),
    .sweep_running   (sweep_running),
    .col_valid       (col_valid),
    .col_ready       (col_ready),
    .col_addr        (col_addr),
    .col_data_valid  (col_data_valid),
    .col_data        (col_data),
    .fac_valid       (fac_valid),
    .fac_ready       (fac_ready),
    .fac_addr        (fac_addr),
    .fac_tag         (fac_tag),
    .fac_data_valid  (fac_data_valid),
    .fac_data_tag    (fac_data_tag),
    .fac_data_addr   (fac_data_addr),
    .fac_data        (fac_data),
    .store_written   (store_done),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_server      (req_server),
    .req_column      (req_column),
    .req_section     (req_section),
    .req_group       (req_group),
    .req_kind        (req_kind),
    .q_valid         (q_valid),
    .q_ready         (q_ready),
    .q_value         (q_value),
    .q_row           (q_row),
    .q_last          (q_last),
    .q_void          (q_void),
    .q_full          (q_full),
    .op_valid        (walk_op_valid),
    .op_ready        (op_ready),
    .op_kind         (walk_op_kind),
    .op_addr         (walk_op_addr),
    .op_b            (walk_op_b),
    .op_c            (walk_op_c),
    .op_tag          (walk_op_tag),
    .op_late         (walk_op_late),
    .late_valid      (late_valid),
    .late_value      (late_value),
    .late_taken      (late_taken),
    .return_soon     (return_soon),
    .pair_lock       (pair_lock),
    .pair_lock_row   (pair_lock_row),
    .pair_valid      (pair_valid),
    .pair_row        (pair_row),
    .pair_capture    (pair_capture),
    .pair_ready      (pair_ready),
    .pair_value      (pair_value),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_tag         (res_tag),
    .res_word_valid  (res_word_valid),
    .res_word        (res_word),
    .pipe_idle       (pipe_idle),
    .put_valid       (put_valid),
    .put_ready       (put_ready),
    .put_row         (put_row),
    .put_value       (put_value),
    .stage_valid     (stage_valid),
    .stage_ready     (stage_ready),
    .stage_addr      (stage_addr),
    .stage_fields    (stage_fields),
    .stage_part      (stage_part),
    .stage_last      (stage_last),
    .stage_column    (stage_column),
    .pending_clear   (pending_clear),
    .pending_column  (pending_column),
    .scale_valid     (scale_valid),
    .scale_ready     (scale_ready),
    .scale_a         (scale_a),
    .scale_b         (scale_b),
    .scale_done      (scale_done),
    .scale_result    (scale_result),
    .writeback_idle  (writeback_idle),
    .volt_out_valid  (volt_out_valid),
    .volt_out_data   (volt_out_data),
    .volt_out_credit (volt_credit)
  );

  // REDUNDANCY OF THE SECOND FILL_SKIP TERM
`ifdef REDUNDANT
  function automatic logic returns(input logic [2:0] kind);
    return kind == OP_READ || kind == OP_FIRST_READ || kind == OP_UPDATE_READ;
  endfunction

  logic [8:0] returning;
  logic [8:0][1:0] returning_tag;

  assign returning = {walk_op_valid && returns(walk_op_kind),
                      u_pipe.skid_valid && u_pipe.skid_flags.returns,
                      u_pipe.issue_valid && u_pipe.issue_flags.returns,
                      u_pipe.read_stage_valid && u_pipe.read_stage_flags.returns,
                      u_pipe.wait_stage_valid && u_pipe.wait_stage_flags.returns,
                      u_pipe.align_stage_valid && u_pipe.align_stage_flags.returns,
                      u_pipe.add_stage_valid && u_pipe.add_stage_flags.returns,
                      u_pipe.round_stage_valid && u_pipe.round_stage_flags.returns,
                      u_pipe.write_stage_valid && u_pipe.write_stage_flags.returns};
  assign returning_tag = {walk_op_tag, u_pipe.skid_tag, u_pipe.issue_tag, u_pipe.read_stage_tag, u_pipe.wait_stage_tag,
                          u_pipe.align_stage_tag, u_pipe.add_stage_tag, u_pipe.round_stage_tag, u_pipe.write_stage_tag};

  logic [8:0] returning_pre;
  logic [8:0] returning_stage;
  logic [8:0] returning_other;

  for (genvar i = 0; i < 9; i++) begin : g_returning
    assign returning_pre[i] = returning[i] && returning_tag[i] == 2'd0;
    assign returning_stage[i] = returning[i] && returning_tag[i] == 2'd1;
    assign returning_other[i] = returning[i] && returning_tag[i][1];
  end

  logic [7:0][2:0] job_kind;
  logic [7:0][2:0] job_pre;
  logic [3:0][3:0] job_sums;
  logic [3:0] job_lead;

  for (genvar i = 0; i < 8; i++) begin : g_job_kind
    assign job_kind[i] = u_walker.bodies[i].kind;
    assign job_pre[i] = u_walker.bodies[i].pre;
  end

  for (genvar i = 0; i < 4; i++) begin : g_job_plan
    assign job_sums[i] = u_walker.plans[i].sums_count;
    assign job_lead[i] = u_walker.plans[i].lead;
  end

  logic [2:0] scale_stages;

  assign scale_stages = 3'(u_writeback.u_multiplier.s1_valid) + 3'(u_writeback.u_multiplier.s2_valid)
                        + 3'(u_writeback.u_multiplier.out_valid);

  logic [3:0][7:0] job_row;
  logic [7:0][7:0] job_entries;

  for (genvar i = 0; i < 8; i++) begin : g_job_entries
    assign job_entries[i] = u_walker.bodies[i].count;
  end

  for (genvar i = 0; i < 4; i++) begin : g_job_row
    assign job_row[i] = u_walker.plans[i].row;
  end

  function automatic logic captures(input logic [2:0] kind);
    return kind == OP_READ || kind == OP_UPDATE_READ;
  endfunction

  logic [3:0] capturing;
  logic [3:0][7:0] capture_addr;

  assign capturing = {walk_op_valid && captures(walk_op_kind),
                      u_pipe.skid_valid && u_pipe.skid_flags.returns && u_pipe.skid_flags.uses_old,
                      u_pipe.issue_valid && u_pipe.issue_flags.returns && u_pipe.issue_flags.uses_old,
                      u_pipe.read_stage_valid && u_pipe.read_stage_flags.returns && u_pipe.read_stage_flags.uses_old};
  assign capture_addr = {walk_op_addr, u_pipe.skid_addr, u_pipe.issue_addr, u_pipe.read_stage_addr};

  pair_fill_proof u_pair_fill_proof (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_start       (seq_start),
    .back            (u_walker.back),
    .refactor        (u_walker.refactor),
    .pair_take       (u_walker.pair_take),
    .pair_fill       (u_walker.pair_fill),
    .pair_pending    (u_walker.pair_pending),
    .pre_result      (u_walker.pre_result),
    .return_soon     (return_soon),
    .pre_tail        (u_walker.pre_tail),
    .pre_fill        (u_walker.pre_fill),
    .pre_head        (u_walker.pre_head),
    .pre_product     (u_walker.pre_product),
    .pre_write       (u_walker.pre_write),
    .pre_pair        (u_walker.pre_pair),
    .pre_has         (u_walker.pre_has),
    .pair_entry      (u_walker.pair_entry),
    .returning_pre   (returning_pre),
    .returning_stage (returning_stage),
    .returning_other (returning_other),
    .sweep_running   (sweep_running),
    .swept           (u_walker.swept),
    .planner         (u_walker.planner),
    .stream          (u_walker.stream),
    .pre_left        (u_walker.pre_left),
    .mode            (u_walker.mode),
    .job_head        (u_walker.job_head),
    .job_tail        (u_walker.job_tail),
    .job_stream      (u_walker.job_stream),
    .job_count       (u_walker.job_count),
    .stream_count    (u_walker.stream_count),
    .job_kind        (job_kind),
    .job_pre         (job_pre),
    .job_sums        (job_sums),
    .job_lead        (job_lead),
    .pair_scale      (u_walker.pair_scale),
    .scale_count     (u_writeback.scale_count),
    .scale_stages    (scale_stages),
    .operand_valid   (u_writeback.operand_valid),
    .scale_direct    (u_writeback.scale_direct),
    .stage_tail      (u_writeback.tail),
    .stage_fill      (u_writeback.fill),
    .stage_issue     (u_writeback.issue_ptr),
    .stage_product   (u_writeback.product),
    .stage_head      (u_writeback.head),
    .pre_take        (u_walker.pre_take),
    .stream_row      (u_walker.stream_job.row),
    .job_row         (job_row),
    .column          (u_walker.column),
    .read_row        (u_walker.read_row),
    .read_seen       (u_walker.read_seen),
    .pair_seen       (u_walker.pair_seen),
    .pipe_pair_row   (u_pipe.pair_row),
    .capturing       (capturing),
    .capture_addr    (capture_addr),
    .entry_flags     (u_walker.entry_flags),
    .stream_remaining (u_walker.stream_remaining),
    .job_remaining   (u_walker.job_remaining),
    .job_entries     (job_entries),
    .entry_head      (u_walker.entry_head),
    .entry_tail      (u_walker.entry_tail),
    .entry_count     (u_walker.entry_count),
    .entry_outstanding (u_walker.entry_outstanding),
    .walk_count      (u_factor_store.walk_count),
    .walk_read_ptr   (u_factor_store.walk_read_ptr),
    .walk_write_ptr  (u_factor_store.walk_write_ptr),
    .walk_queue_tag  (u_factor_store.walk_queue_tag),
    .fac_data_valid  (fac_data_valid),
    .fac_data_tag    (fac_data_tag)
  );
`endif

endmodule
