// The walker, column table and remote server against a copy whose ahead_col lacks its planner != PL_IDLE term.
module ahead_col_miter;

  import lu_pkg::*;

  // CLOCK, RESET AND FREE INPUTS
  // rst_n stands for the core reset that lu_column registers at its pin. It is low at the
  // first edge and free afterwards. Both copies start from the same state, whatever it is.
  logic clk;
  logic started;
  logic settled;
  logic rst_n;
  logic after_reset;
  logic [255:0] free;
  logic [255:0] more;
  logic [255:0] data;
  logic [63:0] table_word;

  formal_clock u_clock (.clk(clk));
  formal_flag u_started (.clk(clk), .set(1'b1), .value(started));
  formal_flag u_settled (.clk(clk), .set(started), .value(settled));
  formal_free u_free (.value(free));
  formal_free u_more (.value(more));
  formal_free u_data (.value(data));

  assign rst_n = started && free[0];
  assign table_word = data[63:0];

  always_ff @(posedge clk) begin
    after_reset <= !rst_n;
  end

  // PIN REGISTERS OF LU_COLUMN
  // seq_start and the update bus's valid bit are registered with the core reset.
  logic sweep_start;
  logic upd_valid;
  logic [2:0] upd_kind;
  logic [9:0] upd_addr;
  logic [63:0] upd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
`ifdef SWEEP_START_UNRESET
      sweep_start <= free[1];
`endif
      upd_valid <= 1'b0;
    end else begin
      sweep_start <= free[1];
      upd_valid <= free[2];
    end
  end

  always_ff @(posedge clk) begin
    upd_kind <= free[5:3];
    upd_addr <= free[15:6];
    upd_data <= more[63:0];
  end

  // UPDATE RECEIVER
  // One receiver writes both copies' column tables. Its other outputs go to the factor store
  // and the pipeline, which are outside the miter.
  logic upd_col_valid;
  logic [6:0] upd_col_addr;
  logic [63:0] upd_col_data;

  lu_update_receiver u_receiver (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .upd_valid  (upd_valid),
    .upd_kind   (upd_kind),
    .upd_addr   (upd_addr),
    .upd_data   (upd_data),
    .upd_credit (),
    .fac_enable (),
    .fac_write  (),
    .fac_addr   (),
    .fac_wdata  (),
    .bank_data  ({4{more[127:64]}}),
    .col_valid  (upd_col_valid),
    .col_addr   (upd_col_addr),
    .col_data   (upd_col_data),
    .op_valid   (),
    .op_ready   (free[16]),
    .op_word    (),
    .op_data    (),
    .op_ordered ()
  );

  // TWO COPIES
  // The rest of the unit answers both copies with the same free inputs. That is exact while
  // every output that leaves the copies is equal, which the proof asserts.
  typedef struct packed {
    logic [5:0]  seq_reached;
    logic        seq_done;
    logic        sweep_running;
    logic        fac_valid;
    logic [9:0]  fac_addr;
    logic [6:0]  fac_tag;
    logic        req_valid;
    logic [2:0]  req_server;
    logic [6:0]  req_column;
    logic [1:0]  req_section;
    logic [4:0]  req_group;
    logic [1:0]  req_kind;
    logic        q_ready;
    logic        op_valid;
    logic [2:0]  op_kind;
    logic [7:0]  op_addr;
    logic [31:0] op_b;
    logic [31:0] op_c;
    logic [1:0]  op_tag;
    logic        op_late;
    logic        late_valid;
    logic [31:0] late_value;
    logic        pair_lock;
    logic [7:0]  pair_lock_row;
    logic        put_valid;
    logic [7:0]  put_row;
    logic [31:0] put_value;
    logic        stage_valid;
    logic [9:0]  stage_addr;
    logic [31:0] stage_fields;
    logic [1:0]  stage_part;
    logic        stage_last;
    logic [6:0]  stage_column;
    logic        scale_valid;
    logic [31:0] scale_a;
    logic [31:0] scale_b;
    logic        volt_out_valid;
    logic [63:0] volt_out_data;
    logic        xbar_req_in_credit;
    logic        xbar_rsp_out_valid;
    logic [47:0] xbar_rsp_out_data;
    logic        srv_fac_valid;
    logic        srv_valid;
    logic [7:0]  srv_addr;
  } outputs_t;

  outputs_t [1:0] outputs;
  logic [1:0][9:0] factor_address;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    // Walker ports
    logic        scan_en;
    logic [2:0]  unit_id;
    logic        seq_start;
    logic [1:0]  seq_mode;
    logic        injected;
    logic [6:0]  injection_count;
    logic        injection_order;
    logic [5:0]  seq_open;
    logic [5:0]  seq_reached;
    logic        seq_done;
    logic        sweep_running;
    logic        col_valid;
    logic        col_ready;
    logic [6:0]  col_addr;
    logic        col_data_valid;
    logic [63:0] col_data;
    logic        fac_valid;
    logic        fac_ready;
    logic [9:0]  fac_addr;
    logic [6:0]  fac_tag;
    logic        fac_data_valid;
    logic [6:0]  fac_data_tag;
    logic [9:0]  fac_data_addr;
    logic [63:0] fac_data;
    logic        store_written;
    logic        req_valid;
    logic        req_ready;
    logic [2:0]  req_server;
    logic [6:0]  req_column;
    logic [1:0]  req_section;
    logic [4:0]  req_group;
    logic [1:0]  req_kind;
    logic        q_valid;
    logic        q_ready;
    logic [31:0] q_value;
    logic [9:0]  q_row;
    logic        q_last;
    logic        q_void;
    logic        q_full;
    logic        op_valid;
    logic        op_ready;
    logic [2:0]  op_kind;
    logic [7:0]  op_addr;
    logic [31:0] op_b;
    logic [31:0] op_c;
    logic [1:0]  op_tag;
    logic        op_late;
    logic        late_valid;
    logic [31:0] late_value;
    logic        late_taken;
    logic        return_soon;
    logic        pair_lock;
    logic [7:0]  pair_lock_row;
    logic        pair_valid;
    logic [7:0]  pair_row;
    logic        pair_capture;
    logic        pair_ready;
    logic [31:0] pair_value;
    logic        res_valid;
    logic [31:0] res_data;
    logic [1:0]  res_tag;
    logic        res_word_valid;
    logic [63:0] res_word;
    logic        pipe_idle;
    logic        put_valid;
    logic        put_ready;
    logic [7:0]  put_row;
    logic [31:0] put_value;
    logic        stage_valid;
    logic        stage_ready;
    logic [9:0]  stage_addr;
    logic [31:0] stage_fields;
    logic [1:0]  stage_part;
    logic        stage_last;
    logic [6:0]  stage_column;
    logic        pending_clear;
    logic [6:0]  pending_column;
    logic        scale_valid;
    logic        scale_ready;
    logic [31:0] scale_a;
    logic [31:0] scale_b;
    logic        scale_done;
    logic [31:0] scale_result;
    logic        writeback_idle;
    logic        volt_out_valid;
    logic [63:0] volt_out_data;
    logic        volt_out_credit;

    // Server ports
    logic        xbar_req_in_credit;
    logic        xbar_rsp_out_valid;
    logic [47:0] xbar_rsp_out_data;
    logic        srv_col_valid;
    logic [6:0]  srv_col_addr;
    logic [63:0] srv_col_data;
    logic        srv_fac_valid;
    logic [9:0]  srv_fac_addr;
    logic        srv_valid;
    logic [7:0]  srv_addr;

    assign scan_en = 1'b0;
    assign unit_id = free[19:17];
    assign seq_start = sweep_start;
    assign seq_mode = free[21:20];
    assign injected = free[22];
    // Frames are not ordered here, so every forward column waits for all 64 words.
    assign injection_count = {injected, 6'd0};
    assign injection_order = 1'b0;
    assign seq_open = free[28:23];
    assign fac_ready = free[29];
    assign fac_data_valid = free[30];
    assign fac_data_tag = free[37:31];
    assign fac_data_addr = free[47:38];
    assign fac_data = more[191:128];
    assign store_written = free[48];
    assign req_ready = free[49];
    assign q_valid = free[50];
    assign q_value = free[82:51];
    assign q_row = free[92:83];
    assign q_last = free[93];
    assign q_void = free[94];
    assign q_full = free[95];
    assign op_ready = free[96];
    assign late_taken = free[97];
    assign return_soon = free[98];
    assign pair_valid = free[99];
    assign pair_row = free[107:100];
    assign pair_capture = free[108];
    assign pair_ready = free[109];
    assign pair_value = free[141:110];
    assign res_valid = free[142];
    assign res_data = free[174:143];
    assign res_tag = free[176:175];
    assign res_word_valid = free[177];
    assign res_word = more[255:192];
    assign pipe_idle = free[178];
    assign put_ready = free[179];
    assign stage_ready = free[180];
    assign pending_clear = free[181];
    assign pending_column = free[188:182];
    assign scale_ready = free[189];
    assign scale_done = free[190];
    assign scale_result = data[95:64];
    assign writeback_idle = free[191];
    assign volt_out_credit = free[192];

    if (copy == 0) begin : g_walker
      lu_walker u_walker (.*);
    end else begin : g_walker
      lu_walker_mutant u_walker (.*);
    end

    lu_column_table u_table (
      .clk                 (clk),
      .rst_n               (rst_n),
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

    lu_remote_server u_server (
      .clk                 (clk),
      .rst_n               (rst_n),
      .xbar_req_in_valid   (free[193]),
      .xbar_req_in_data    (free[217:194]),
      .xbar_req_in_credit  (xbar_req_in_credit),
      .xbar_rsp_out_valid  (xbar_rsp_out_valid),
      .xbar_rsp_out_data   (xbar_rsp_out_data),
      .xbar_rsp_out_credit (free[218]),
      .srv_col_valid       (srv_col_valid),
      .srv_col_addr        (srv_col_addr),
      .srv_col_data        (srv_col_data),
      .srv_fac_valid       (srv_fac_valid),
      .srv_fac_addr        (srv_fac_addr),
      .srv_fac_data        (data[191:128]),
      .srv_valid           (srv_valid),
      .srv_addr            (srv_addr),
      .srv_data            (data[223:192])
    );

    assign outputs[copy] = '{seq_reached, seq_done, sweep_running, fac_valid, fac_addr, fac_tag, req_valid,
                             req_server, req_column, req_section, req_group, req_kind, q_ready, op_valid,
                             op_kind, op_addr, op_b, op_c, op_tag, op_late, late_valid, late_value, pair_lock,
                             pair_lock_row, put_valid, put_row, put_value, stage_valid, stage_addr,
                             stage_fields, stage_part, stage_last, stage_column, scale_valid, scale_a,
                             scale_b, volt_out_valid, volt_out_data, xbar_req_in_credit,
                             xbar_rsp_out_valid, xbar_rsp_out_data, srv_fac_valid, srv_valid, srv_addr};
    assign factor_address[copy] = srv_fac_addr;
  end

  // SAME OUTPUTS
  // Every output that leaves the walker, the column table and the server for the rest of the
  // unit or the crossbar, in every cycle. The server's factor address follows the column
  // table's output in every cycle, and the factor store reads it only with srv_fac_valid
  // (srv_hit and srv_bank), so it is compared then.
  always @(posedge clk) begin
    if (started) begin
      assert (outputs[0] == outputs[1]);
      if (outputs[0].srv_fac_valid) begin
        assert (factor_address[0] == factor_address[1]);
      end
    end
  end

  // The failing case keeps every assumption and asserts the outputs only.
  logic invariants;

`ifdef OUTPUTS_ONLY
  assign invariants = 1'b0;
`else
  assign invariants = 1'b1;
`endif

  // COLUMN TABLE MACROS
  // Both macros read the same word in a cycle, which stands for equal contents only while
  // they read the same address whenever both read and write alike.
  logic [1:0] ram_read;
  logic [1:0] ram_write;
  logic [1:0][6:0] ram_address;
  logic [1:0][63:0] ram_word;
  logic [1:0][63:0] ram_data;

  for (genvar copy = 0; copy < 2; copy++) begin : g_ram
    assign ram_read[copy] = g_copy[copy].u_table.u_sram.u_ram.ce_in && !g_copy[copy].u_table.u_sram.u_ram.we_in;
    assign ram_write[copy] = g_copy[copy].u_table.u_sram.u_ram.ce_in && g_copy[copy].u_table.u_sram.u_ram.we_in;
    assign ram_address[copy] = g_copy[copy].u_table.u_sram.u_ram.addr_in;
    assign ram_word[copy] = g_copy[copy].u_table.u_sram.u_ram.rd_out;
    assign ram_data[copy] = g_copy[copy].u_table.u_sram.u_ram.wd_in;
  end

  always @(posedge clk) begin
    if (started && invariants) begin
      assert (ram_write[0] == ram_write[1]);
      if (ram_write[0]) begin
        assert (ram_address[0] == ram_address[1]);
        assert (ram_data[0] == ram_data[1]);
      end
      if (ram_read == 2'b11) begin
        assert (ram_address[0] == ram_address[1]);
      end
    end
  end

  // PAIRED REGISTERS
  // Generated: every register of the walker, the column table and the server, and the
  // receiver's, equal in both copies, except those listed below.
  walker_pairs u_walker_pairs (.clk(clk), .first_cycle(!started), .check(started && invariants));
  table_pairs u_table_pairs (.clk(clk), .first_cycle(!started), .check(started && invariants));
  server_pairs u_server_pairs (.clk(clk), .first_cycle(!started), .check(started && invariants));

  // READ-AHEAD STATE
  // The copies may differ only in the walker's read-ahead state and the column table's port
  // state. While the planner is idle, between a core reset and the first seq_start, the
  // original reads nothing and the copy reads column 1 once, at the first cycle after the
  // reset, when neither the server nor the receiver holds the table. The word comes back in
  // the next cycle and waits as the next word, which seq_start discards. From then on each
  // register is equal whenever it is read.
  typedef struct packed {
    logic [1:0]  next_state;
    logic        busy;
    logic        ahead;
    logic [63:0] next_word;
    logic        held;
    logic [6:0]  held_addr;
    logic        data_valid;
    logic [63:0] word;
    logic        next_gate;
  } ahead_t;

  ahead_t [1:0] ahead;
  logic idle;
  logic server_reads;

  for (genvar copy = 0; copy < 2; copy++) begin : g_ahead
    assign ahead[copy] = '{g_copy[copy].g_walker.u_walker.next_state, g_copy[copy].g_walker.u_walker.col_busy,
                           g_copy[copy].g_walker.u_walker.col_ahead, g_copy[copy].g_walker.u_walker.next_word,
                           g_copy[copy].u_table.held, g_copy[copy].u_table.held_addr,
                           g_copy[copy].u_table.walk_col_data_valid, ram_word[copy],
                           g_copy[copy].g_walker.u_walker.u_next_word_gate.u_icg.enable_latch};
  end

  assign idle = g_copy[0].g_walker.u_walker.planner == 4'd0;
  assign server_reads = g_copy[0].u_server.lookup_valid && g_copy[0].u_server.lookup_group;

  always_comb begin
    if (!started) begin
      assume (ahead[0] == ahead[1]);
      assume (g_copy[0].g_walker.u_walker.kword == g_copy[1].g_walker.u_walker.kword);
      assume (g_copy[0].g_walker.u_walker.kword_local == g_copy[1].g_walker.u_walker.kword_local);
      assume (g_copy[0].g_walker.u_walker.jword == g_copy[1].g_walker.u_walker.jword);
    end
  end

  // COLUMN WORDS
  // The planner's word registers sit behind clock gates that are open in reset, so a reset
  // loads them from the column table output, which may differ. kword and kword_local are loaded
  // again before the column check reads them, and jword before the push of a U entry's column.
  logic [3:0] planner;

  assign planner = g_copy[0].g_walker.u_walker.planner;

  always @(posedge clk) begin
    if (settled && invariants) begin
      if (planner >= 4'd3 && planner <= 4'd8) begin
        assert (g_copy[0].g_walker.u_walker.kword == g_copy[1].g_walker.u_walker.kword);
        assert (g_copy[0].g_walker.u_walker.kword_local == g_copy[1].g_walker.u_walker.kword_local);
      end
      if (planner == 4'd7) begin
        assert (g_copy[0].g_walker.u_walker.jword == g_copy[1].g_walker.u_walker.jword);
      end
    end
  end

  always @(posedge clk) begin
    if (settled && invariants) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (ahead[copy].data_valid || ahead[copy].held) begin
          assert (ahead[copy].busy);
        end
      end
      if (server_reads) begin
        assert (ahead[0].word == ahead[1].word);
      end
      if (after_reset) begin
        assert (!g_copy[0].u_server.request_valid && g_copy[0].u_server.fifo_count == '0);
        assert (!upd_valid && u_receiver.count == '0);
      end
      if (idle) begin
        assert (ahead[0].next_state == 2'd0 && !ahead[0].busy && !ahead[0].held && !ahead[0].data_valid);
        assert (!ahead[1].held);
        if (ahead[1].next_state == 2'd0) begin
          assert (!ahead[1].busy && !ahead[1].data_valid && after_reset);
        end else if (ahead[1].next_state == 2'd1) begin
          assert (ahead[1].busy && ahead[1].data_valid && ahead[1].ahead);
        end else begin
          assert (ahead[1].next_state == 2'd2 && !ahead[1].busy && !ahead[1].data_valid);
        end
      end else begin
        assert (ahead[0].next_state == ahead[1].next_state);
        assert (ahead[0].busy == ahead[1].busy);
        assert (ahead[0].held == ahead[1].held);
        assert (ahead[0].data_valid == ahead[1].data_valid);
        if (ahead[0].busy) begin
          assert (ahead[0].ahead == ahead[1].ahead);
        end
        if (ahead[0].next_state == 2'd2) begin
          assert (ahead[0].next_word == ahead[1].next_word);
        end
        if (ahead[0].held) begin
          assert (ahead[0].held_addr == ahead[1].held_addr);
        end
        if (ahead[0].data_valid) begin
          assert (ahead[0].word == ahead[1].word);
        end
      end
    end
  end
endmodule
