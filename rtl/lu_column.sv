// Column unit partition: walker, pipeline, stores, remote reads and ring node.
module lu_column
  import lu_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        ring_scan_in,
  output logic        ring_scan_out,
  input  logic [2:0]  unit_id,

  output logic        xbar_req_out_valid,
  output logic [23:0] xbar_req_out_data,
  input  logic        xbar_req_out_credit,
  input  logic        xbar_req_in_valid,
  input  logic [23:0] xbar_req_in_data,
  output logic        xbar_req_in_credit,
  output logic        xbar_rsp_out_valid,
  output logic [47:0] xbar_rsp_out_data,
  input  logic        xbar_rsp_out_credit,
  input  logic        xbar_rsp_in_valid,
  input  logic [47:0] xbar_rsp_in_data,

  input  logic        upd_in_valid,
  input  logic [2:0]  upd_in_kind,
  input  logic [9:0]  upd_in_addr,
  input  logic [63:0] upd_in_data,
  output logic        upd_in_credit,

  output logic        volt_out_valid,
  output logic [63:0] volt_out_data,
  input  logic        volt_out_credit,

  input  logic        seq_start,
  input  logic [1:0]  seq_mode,
  input  logic [5:0]  seq_open,
  output logic [5:0]  seq_reached,
  output logic        seq_done,
  output logic        seq_pivot_zero,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // RESETS
  logic core_rst_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // The unit number is a tie-off, so the ring domain takes its own copy without a synchronizer.
  logic [2:0] ring_unit;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    ring_unit <= unit_id;
  end

  // PORT REGISTERS
  // The crossbar ports are registered inside the remote-read queue and server.
  logic [2:0] unit;
  logic upd_valid;
  logic [2:0] upd_kind;
  logic [9:0] upd_addr;
  logic [63:0] upd_data;
  logic volt_credit;
  logic sweep_start;
  logic [1:0] sweep_mode;
  logic [5:0] barrier_open;

  // PIVOT STATUS
  logic pivot_zero_found;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_pivot_zero <= 1'b0;
    end else begin
      seq_pivot_zero <= pivot_zero_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      upd_valid <= 1'b0;
      volt_credit <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      upd_valid <= upd_in_valid;
      volt_credit <= volt_out_credit;
      sweep_start <= seq_start;
    end
  end

  always_ff @(posedge clk) begin
    unit <= unit_id;
    upd_kind <= upd_in_kind;
    upd_addr <= upd_in_addr;
    upd_data <= upd_in_data;
    sweep_mode <= seq_mode;
    barrier_open <= seq_open;
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'd0;
  assign ring_scan_out = 1'b0;

  // PIPELINE
  logic op_valid;
  logic op_ready;
  logic [2:0] op_kind;
  logic [7:0] op_addr;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic [1:0] op_tag;
  logic res_valid;
  logic [31:0] res_data;
  logic [1:0] res_tag;
  logic pipe_idle;
  logic srv_valid;
  logic [7:0] srv_addr;
  logic [31:0] srv_data;
  logic res_word_valid;
  logic [63:0] res_word;
  logic put_valid;
  logic put_ready;
  logic [7:0] put_row;
  logic [31:0] put_value;

  logic walk_op_valid;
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
  logic inject_valid;
  logic [5:0] inject_word;
  logic [63:0] inject_data;
  logic inject_ordered;

  // Injection words come in while the forward sweep runs. The walker still goes first, and a
  // word cannot starve, because no column issues anything until the words it needs are in.
  assign op_valid = walk_op_valid || inject_valid;
  assign op_kind = walk_op_valid ? walk_op_kind : OP_WORD_WRITE;
  assign op_addr = walk_op_valid ? walk_op_addr : {1'b0, inject_word, 1'b0};
  assign op_b = walk_op_valid ? walk_op_b : inject_data[63:32];
  assign op_c = walk_op_valid ? walk_op_c : inject_data[31:0];
  assign op_tag = walk_op_tag;

  lu_msub_pipe u_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_kind   (op_kind),
    .op_addr   (op_addr),
    .op_b      (op_b),
    .op_c      (op_c),
    .op_tag    (op_tag),
    .op_late   (walk_op_valid && walk_op_late),
    .late_valid (late_valid),
    .late_value (late_value),
    .late_taken (late_taken),
    .return_soon (return_soon),
    .pair_lock (pair_lock),
    .pair_lock_row (pair_lock_row),
    .pair_valid (pair_valid),
    .pair_row  (pair_row),
    .pair_capture (pair_capture),
    .pair_ready (pair_ready),
    .pair_value (pair_value),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .idle      (pipe_idle),
    .srv_valid (srv_valid),
    .srv_addr  (srv_addr),
    .srv_data  (srv_data),
    .res_word_valid (res_word_valid),
    .res_word  (res_word),
    .put_valid (put_valid),
    .put_ready (put_ready),
    .put_row   (put_row),
    .put_value (put_value)
  );

  // FACTOR STORE
  logic srv_fac_valid;
  logic [9:0] srv_fac_addr;
  logic [63:0] srv_fac_data;
  logic [3:0] upd_fac_enable;
  logic [3:0] upd_fac_write;
  logic [3:0][7:0] upd_fac_addr;
  logic [3:0][63:0] upd_fac_wdata;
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
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .srv_fac_valid   (srv_fac_valid),
    .srv_fac_addr    (srv_fac_addr),
    .srv_fac_data    (srv_fac_data),
    .upd_enable      (upd_fac_enable),
    .upd_write       (upd_fac_write),
    .upd_addr        (upd_fac_addr),
    .upd_wdata       (upd_fac_wdata),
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
  logic srv_col_valid;
  logic [6:0] srv_col_addr;
  logic [63:0] srv_col_data;
  logic upd_col_valid;
  logic [6:0] upd_col_addr;
  logic [63:0] upd_col_data;
  logic col_valid;
  logic col_ready;
  logic [6:0] col_addr;
  logic col_data_valid;
  logic [63:0] col_data;

  lu_column_table u_column_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .srv_col_valid       (srv_col_valid),
    .srv_col_addr        (srv_col_addr),
    .srv_col_data        (srv_col_data),
    .upd_col_valid       (upd_col_valid),
    .upd_col_addr        (upd_col_addr),
    .upd_col_data        (upd_col_data),
    .walk_col_valid      (col_valid),
    .walk_col_ready      (col_ready),
    .walk_col_addr       (col_addr),
    .walk_col_data_valid (col_data_valid),
    .walk_col_data       (col_data)
  );

  // UPDATE RECEIVER
  lu_update_receiver u_update_receiver (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid),
    .upd_kind   (upd_kind),
    .upd_addr   (upd_addr),
    .upd_data   (upd_data),
    .upd_credit (upd_in_credit),
    .fac_enable (upd_fac_enable),
    .fac_write  (upd_fac_write),
    .fac_addr   (upd_fac_addr),
    .fac_wdata  (upd_fac_wdata),
    .bank_data  (bank_data),
    .col_valid  (upd_col_valid),
    .col_addr   (upd_col_addr),
    .col_data   (upd_col_data),
    .op_valid   (inject_valid),
    .op_ready   (op_ready && !walk_op_valid),
    .op_word    (inject_word),
    .op_data    (inject_data),
    .op_ordered (inject_ordered)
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

  lu_remote_queue u_remote_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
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
    .sweep_start         (sweep_start),
    .request_count       (request_count)
  );

  lu_remote_server u_remote_server (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .xbar_req_in_valid   (xbar_req_in_valid),
    .xbar_req_in_data    (xbar_req_in_data),
    .xbar_req_in_credit  (xbar_req_in_credit),
    .xbar_rsp_out_valid  (xbar_rsp_out_valid),
    .xbar_rsp_out_data   (xbar_rsp_out_data),
    .xbar_rsp_out_credit (xbar_rsp_out_credit),
    .srv_col_valid       (srv_col_valid),
    .srv_col_addr        (srv_col_addr),
    .srv_col_data        (srv_col_data),
    .srv_fac_valid       (srv_fac_valid),
    .srv_fac_addr        (srv_fac_addr),
    .srv_fac_data        (srv_fac_data),
    .srv_valid           (srv_valid),
    .srv_addr            (srv_addr),
    .srv_data            (srv_data)
  );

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

  lu_writeback u_writeback (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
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

  // INJECTIONS
  // The forward sweep starts with the injection frame, so the walker waits for the words that a
  // column needs, or for all 64 of a frame that is not ordered. The count clears at the start of
  // every other sweep, which lies between two frames.
  logic [6:0] injection_words;
  logic injected;
  logic injection_ordered;

  always_ff @(posedge clk) begin
    if (!core_rst_n || sweep_start && sweep_mode != MODE_FORWARD) begin
      injection_words <= 7'd0;
      injection_ordered <= 1'b0;
    end else if (inject_valid && op_ready && !walk_op_valid) begin
      injection_words <= injection_words + 7'd1;
      injection_ordered <= inject_ordered;
    end
  end

  assign injected = injection_words[6];

  // WALKER
  logic sweep_running;

  lu_walker u_walker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .unit_id         (unit),
    .seq_start       (sweep_start),
    .seq_mode        (sweep_mode),
    .injected        (injected),
    .injection_count (injection_words),
    .injection_order (injection_ordered),
    .seq_open        (barrier_open),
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
    .pair_ready    (pair_ready),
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

  // RING
  logic reg_write;
  logic reg_read;
  logic [5:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  lu_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .node_id        ({1'b0, ring_unit}),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  lu_unit_registers u_unit_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .unit_id          (unit),
    .sweep_running    (sweep_running),
    .refactor_start   (sweep_start && sweep_mode == MODE_REFACTOR),
    .pivot_zero_found (pivot_zero_found),
    .request_count    (request_count),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

endmodule
