// Multiply-subtract pipeline on the section scatter buffer, with forwarding of in-flight rows.
module lu_msub_pipe
  import lu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [2:0]  op_kind,
  input  logic [7:0]  op_addr,
  input  logic [31:0] op_b,
  input  logic [31:0] op_c,
  input  logic [1:0]  op_tag,
  input  logic        op_late,
  input  logic        late_valid,
  input  logic [31:0] late_value,
  output logic        late_taken,
  output logic        return_soon,
  input  logic        pair_lock,
  input  logic [7:0]  pair_lock_row,
  output logic        pair_valid,
  output logic [7:0]  pair_row,
  output logic        pair_capture,
  output logic        pair_ready,
  output logic [31:0] pair_value,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [1:0]  res_tag,
  output logic        idle,
  input  logic        srv_valid,
  input  logic [7:0]  srv_addr,
  output logic [31:0] srv_data,
  output logic        res_word_valid,
  output logic [63:0] res_word,
  input  logic        put_valid,
  output logic        put_ready,
  input  logic [7:0]  put_row,
  input  logic [31:0] put_value
);

  typedef struct packed {
    logic uses_old;                       // reads the row before it writes it
    logic writes;
    logic returns;
    logic pass;                           // no arithmetic: the base value is the result
    logic loads_c;                        // base value is op_c
    logic word_write;                     // both rows of a word from op_b and op_c, at issue
    logic word_read;                      // both rows of a word, on res_word
    logic late;                           // the multiplier comes on late_value, after the op
  } flags_t;

  // DECODE
  flags_t op_flags;

  assign op_flags.uses_old = op_kind == OP_UPDATE || op_kind == OP_READ || op_kind == OP_UPDATE_READ;
  assign op_flags.writes = op_kind == OP_UPDATE || op_kind == OP_FIRST || op_kind == OP_WRITE || op_kind == OP_FIRST_READ || op_kind == OP_UPDATE_READ;
  assign op_flags.returns = op_kind == OP_READ || op_kind == OP_FIRST_READ || op_kind == OP_UPDATE_READ;
  assign op_flags.pass = op_kind == OP_READ || op_kind == OP_WRITE;
  assign op_flags.loads_c = op_kind == OP_WRITE;
  assign op_flags.word_write = op_kind == OP_WORD_WRITE;
  assign op_flags.word_read = op_kind == OP_WORD_READ;
  assign op_flags.late = op_late;

  // SKID REGISTER
  // op_ready comes straight from a flop. An op that arrives while the issue
  // stage stalls waits here.
  logic accept;
  logic skid_valid;
  flags_t skid_flags;
  logic [7:0] skid_addr;
  logic [31:0] skid_b;
  logic [31:0] skid_c;
  logic [1:0] skid_tag;

  assign op_ready = ~skid_valid;
  assign accept = op_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_flags <= op_flags;
      skid_addr <= op_addr;
      skid_b <= op_b;
      skid_c <= op_c;
      skid_tag <= op_tag;
    end
  end

  // ISSUE STAGE
  logic issue_valid;
  flags_t issue_flags;
  logic [7:0] issue_addr;
  logic [31:0] issue_b;
  logic [31:0] issue_c;
  logic [1:0] issue_tag;
  logic hazard;
  logic issue_go;
  logic issue_free;

  // Pipeline stages after issue, declared here for the hazard check.
  logic read_stage_valid;
  flags_t read_stage_flags;
  logic [7:0] read_stage_addr;
  logic [31:0] read_stage_c;
  logic [1:0] read_stage_tag;
  logic wait_stage_valid;
  flags_t wait_stage_flags;
  logic [7:0] wait_stage_addr;
  logic [31:0] wait_stage_base;
  logic [1:0] wait_stage_tag;
  logic align_stage_valid;
  flags_t align_stage_flags;
  logic [7:0] align_stage_addr;
  logic add_stage_valid;
  flags_t add_stage_flags;
  logic [7:0] add_stage_addr;
  logic round_stage_valid;
  flags_t round_stage_flags;
  logic [7:0] round_stage_addr;
  logic write_stage_valid;
  flags_t write_stage_flags;
  logic [7:0] write_stage_addr;
  logic write_enable;

  // A reader waits while a writer of its row is one or two stages ahead. From
  // three stages on, the writer's result reaches it through forwarding.
  assign hazard = issue_flags.uses_old & ((read_stage_valid & read_stage_flags.writes & read_stage_addr == issue_addr) | (wait_stage_valid & wait_stage_flags.writes & wait_stage_addr == issue_addr));

  // Word operations use the buffer ports at issue, without forwarding, so they wait until
  // no operation in flight writes either row of the word. A word write also waits for a free
  // write port, and a word read for the write of the write stage, which its read would miss.
  logic [5:0] word_hit;
  logic word_busy;
  logic word_stall;

  assign word_hit[0] = read_stage_valid & read_stage_flags.writes & read_stage_addr[7:1] == issue_addr[7:1];
  assign word_hit[1] = wait_stage_valid & wait_stage_flags.writes & wait_stage_addr[7:1] == issue_addr[7:1];
  assign word_hit[2] = align_stage_valid & align_stage_flags.writes & align_stage_addr[7:1] == issue_addr[7:1];
  assign word_hit[3] = add_stage_valid & add_stage_flags.writes & add_stage_addr[7:1] == issue_addr[7:1];
  assign word_hit[4] = round_stage_valid & round_stage_flags.writes & round_stage_addr[7:1] == issue_addr[7:1];
  assign word_hit[5] = write_enable & write_stage_addr[7:1] == issue_addr[7:1];
  assign word_busy = word_hit[4:0] != 5'd0;
  assign word_stall = issue_flags.word_write & (word_busy | write_enable)
                      | issue_flags.word_read & (word_busy | word_hit[5] | srv_valid);

  // LATE MULTIPLIER
  // A late op waits in the issue stage for its multiplier, which the walker sends once. It is
  // kept here if it comes before the op reaches the issue stage.
  logic late_held;
  logic [31:0] late_hold;
  logic late_wait;
  logic [31:0] multiplier_in;

  assign late_wait = issue_flags.late & ~late_held & ~late_valid;
  assign late_taken = issue_go & issue_flags.late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_held <= 1'b0;
    end else if (late_taken) begin
      late_held <= 1'b0;
    end else if (late_valid) begin
      late_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (late_valid) begin
      late_hold <= late_value;
    end
  end

  always_comb begin
    if (!issue_flags.late) begin
      multiplier_in = issue_b;
    end else if (late_held) begin
      multiplier_in = late_hold;
    end else begin
      multiplier_in = late_value;
    end
  end

  assign issue_go = issue_valid & ~hazard & ~(issue_flags.uses_old & srv_valid) & ~word_stall & ~late_wait;
  assign issue_free = ~issue_valid | issue_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      if (issue_free) begin
        skid_valid <= 1'b0;
        issue_valid <= skid_valid | accept;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free && (skid_valid || accept)) begin
      issue_flags <= skid_valid ? skid_flags : op_flags;
      issue_addr <= skid_valid ? skid_addr : op_addr;
      issue_b <= skid_valid ? skid_b : op_b;
      issue_c <= skid_valid ? skid_c : op_c;
      issue_tag <= skid_valid ? skid_tag : op_tag;
    end
  end

  // MULTIPLIER
  // The product never depends on the buffer, so it starts in the issue stage
  // and meets the base value at the subtractor three cycles later.
  logic [31:0] product;

  lu_fp_mul u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (issue_go),
    .in_a        (multiplier_in),
    .in_b        (issue_c),
    .out_valid   (),
    .out_product (product)
  );

  // PUT
  // A put writes one row straight into the buffer in a cycle without a pipeline write. It
  // waits while an operation that has not read the buffer yet uses the row, or while a
  // writer of the row is in flight, so it never passes an earlier use of the row.
  logic put_hit;
  logic put_go;

  assign put_hit = skid_valid & (skid_addr == put_row | (skid_flags.word_write | skid_flags.word_read) & skid_addr[7:1] == put_row[7:1])
                   | issue_valid & (issue_addr == put_row | (issue_flags.word_write | issue_flags.word_read) & issue_addr[7:1] == put_row[7:1])
                   | read_stage_valid & read_stage_flags.writes & read_stage_addr == put_row
                   | wait_stage_valid & wait_stage_flags.writes & wait_stage_addr == put_row
                   | align_stage_valid & align_stage_flags.writes & align_stage_addr == put_row
                   | add_stage_valid & add_stage_flags.writes & add_stage_addr == put_row
                   | round_stage_valid & round_stage_flags.writes & round_stage_addr == put_row;
  assign put_go = put_valid & ~write_enable & ~(issue_valid & issue_flags.word_write) & ~put_hit;
  assign put_ready = put_go;

  // SCATTER BUFFER
  logic [1:0] write_stage_tag;
  logic [31:0] write_stage_result;
  logic [31:0] read_data;
  logic [63:0] read_word;

  assign write_enable = write_stage_valid & write_stage_flags.writes;

  lu_section_buffer u_buffer (
    .clk         (clk),
    .read_valid  (issue_go & (issue_flags.uses_old | issue_flags.word_read)),
    .read_row    (issue_addr),
    .srv_valid   (srv_valid),
    .srv_row     (srv_addr),
    .read_data   (read_data),
    .read_word   (read_word),
    .write_valid (write_enable | put_go),
    .write_row   (write_enable ? write_stage_addr : put_row),
    .write_value (write_enable ? write_stage_result : put_value),
    .word_valid  (issue_go & issue_flags.word_write),
    .word_index  (issue_addr[7:1]),
    .word_data   ({issue_b, issue_c})
  );

  assign srv_data = read_data;

  // Word read data leave straight from the buffer, ahead of the results of earlier
  // operations.
  assign res_word_valid = read_stage_valid & read_stage_flags.word_read;
  assign res_word = read_word;

  // LAST WRITE
  // The write of the previous cycle, which a read in that same cycle missed.
  logic echo_valid;
  logic [7:0] echo_addr;
  logic [31:0] echo_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
    end else begin
      echo_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    echo_addr <= write_stage_addr;
    echo_value <= write_stage_result;
  end

  // READ STAGE
  logic read_hit_write;
  logic read_hit_echo;
  logic [31:0] base_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_flags <= issue_flags;
    read_stage_addr <= issue_addr;
    read_stage_c <= issue_c;
    read_stage_tag <= issue_tag;
  end

  assign read_hit_write = write_enable & write_stage_addr == read_stage_addr;
  assign read_hit_echo = echo_valid & echo_addr == read_stage_addr;

  always_comb begin
    if (!read_stage_flags.uses_old) begin
      base_value = read_stage_flags.loads_c ? read_stage_c : 32'd0;
    end else if (read_hit_write) begin
      base_value = write_stage_result;
    end else if (read_hit_echo) begin
      base_value = echo_value;
    end else begin
      base_value = read_data;
    end
  end

  // PAIR ROWS
  // A returning read of one row also brings the other row of its word. The latest such value
  // is kept with its row and follows every later write to the row. When the walker takes a
  // row as a multiplier without a read, a second register takes that row from the latest one,
  // or from its read if that is still on its way, and follows it until no writer of the row
  // is left in front of the write stage. A word write or a put drops a row, because neither
  // passes the write stage.
  logic [31:0] pair_other;
  logic [7:0] pair_next;
  logic [31:0] pair_kept;
  logic [31:0] pair_fresh;                // the other row of the read, with the writes it missed
  logic pair_stale;
  logic pair_lost;
  logic [31:0] pair_value_latest;
  logic put_last_valid;
  logic [7:0] put_last_row;
  logic held_valid;
  logic [31:0] held_kept;
  logic held_catch;
  logic held_copy;
  logic held_lost;
  logic [5:0] held_hit;

  assign pair_capture = read_stage_valid & read_stage_flags.returns & read_stage_flags.uses_old;
  assign pair_next = read_stage_addr ^ 8'd1;
  assign pair_other = read_stage_addr[0] ? read_word[31:0] : read_word[63:32];

  always_comb begin
    if (write_enable & write_stage_addr == pair_next) begin
      pair_fresh = write_stage_result;
    end else if (echo_valid & echo_addr == pair_next) begin
      pair_fresh = echo_value;
    end else begin
      pair_fresh = pair_other;
    end
  end

  // A put in the cycle of the read is missed by it.
  assign pair_stale = issue_go & issue_flags.word_write & issue_addr[7:1] == pair_next[7:1]
                      | put_go & put_row == pair_next
                      | put_last_valid & put_last_row == pair_next;
  assign pair_lost = issue_go & issue_flags.word_write & issue_addr[7:1] == pair_row[7:1]
                     | put_go & put_row == pair_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      put_last_valid <= 1'b0;
    end else begin
      put_last_valid <= put_go;
      if (pair_capture) begin
        pair_valid <= ~pair_stale;
      end else if (pair_lost) begin
        pair_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    put_last_row <= put_row;
    if (pair_capture) begin
      pair_row <= pair_next;
      pair_kept <= pair_fresh;
    end else if (write_enable & write_stage_addr == pair_row) begin
      pair_kept <= write_stage_result;
    end
  end

  assign pair_value_latest = write_enable & write_stage_addr == pair_row ? write_stage_result : pair_kept;

  // Held row
  assign held_catch = pair_lock & ~held_valid & pair_capture & pair_next == pair_lock_row & ~pair_stale;
  assign held_copy = pair_lock & ~held_valid & pair_valid & pair_row == pair_lock_row & ~pair_lost;
  assign held_lost = issue_go & issue_flags.word_write & issue_addr[7:1] == pair_lock_row[7:1]
                     | put_go & put_row == pair_lock_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (!pair_lock || held_lost) begin
      held_valid <= 1'b0;
    end else if (held_catch || held_copy) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (held_catch) begin
      held_kept <= pair_fresh;
    end else if (held_copy) begin
      held_kept <= pair_value_latest;
    end else if (write_enable & write_stage_addr == pair_lock_row) begin
      held_kept <= write_stage_result;
    end
  end

  // Ready in the cycle after no writer of the row is left in front of the write stage, so
  // that the held value then has every write and the ready flag comes from a register.
  assign held_hit[0] = op_valid & op_flags.writes & op_addr == pair_lock_row;
  assign held_hit[1] = skid_valid & skid_flags.writes & skid_addr == pair_lock_row;
  assign held_hit[2] = issue_valid & issue_flags.writes & issue_addr == pair_lock_row;
  assign held_hit[3] = read_stage_valid & read_stage_flags.writes & read_stage_addr == pair_lock_row;
  assign held_hit[4] = wait_stage_valid & wait_stage_flags.writes & wait_stage_addr == pair_lock_row;
  assign held_hit[5] = align_stage_valid & align_stage_flags.writes & align_stage_addr == pair_lock_row
                       | add_stage_valid & add_stage_flags.writes & add_stage_addr == pair_lock_row
                       | round_stage_valid & round_stage_flags.writes & round_stage_addr == pair_lock_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= pair_lock & (held_valid | held_catch | held_copy) & ~held_lost & held_hit == 6'd0;
    end
  end

  assign pair_value = held_kept;

  // WAIT STAGE
  logic wait_hit_write;
  logic [31:0] align_stage_base;
  logic [1:0] align_stage_tag;
  logic align_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_stage_valid <= 1'b0;
    end else begin
      wait_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_stage_flags <= read_stage_flags;
    wait_stage_addr <= read_stage_addr;
    wait_stage_base <= base_value;
    wait_stage_tag <= read_stage_tag;
  end

  assign wait_hit_write = wait_stage_flags.uses_old & write_enable & write_stage_addr == wait_stage_addr;

  // ALIGN STAGE
  // The forward select is decided one cycle early against the round stage,
  // whose op is in the write stage when this op aligns.
  logic [31:0] subtract_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_stage_valid <= 1'b0;
      align_forward <= 1'b0;
    end else begin
      align_stage_valid <= wait_stage_valid;
      align_forward <= wait_stage_flags.uses_old & round_stage_valid & round_stage_flags.writes & round_stage_addr == wait_stage_addr;
    end
  end

  always_ff @(posedge clk) begin
    align_stage_flags <= wait_stage_flags;
    align_stage_addr <= wait_stage_addr;
    align_stage_base <= wait_hit_write ? write_stage_result : wait_stage_base;
    align_stage_tag <= wait_stage_tag;
  end

  assign subtract_a = align_forward ? write_stage_result : align_stage_base;

  lu_fp_sub u_subtractor (
    .clk        (clk),
    .in_a       (subtract_a),
    .in_b       (product),
    .in_pass    (align_stage_flags.pass),
    .out_result (write_stage_result)
  );

  // ADD AND ROUND STAGES
  logic [1:0] add_stage_tag;
  logic [1:0] round_stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_stage_valid <= 1'b0;
      round_stage_valid <= 1'b0;
      write_stage_valid <= 1'b0;
    end else begin
      add_stage_valid <= align_stage_valid;
      round_stage_valid <= add_stage_valid;
      write_stage_valid <= round_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_stage_flags <= align_stage_flags;
    add_stage_addr <= align_stage_addr;
    add_stage_tag <= align_stage_tag;
    round_stage_flags <= add_stage_flags;
    round_stage_addr <= add_stage_addr;
    round_stage_tag <= add_stage_tag;
    write_stage_flags <= round_stage_flags;
    write_stage_addr <= round_stage_addr;
    write_stage_tag <= round_stage_tag;
  end

  // RESULTS
  assign res_valid = write_stage_valid & write_stage_flags.returns;
  assign return_soon = align_stage_valid & align_stage_flags.returns
                       | add_stage_valid & add_stage_flags.returns
                       | round_stage_valid & round_stage_flags.returns;
  assign res_data = write_stage_result;
  assign res_tag = write_stage_tag;

  assign idle = ~(skid_valid | issue_valid | read_stage_valid | wait_stage_valid | align_stage_valid | add_stage_valid | round_stage_valid | write_stage_valid);

endmodule
