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

  assign issue_go = issue_valid & ~hazard & ~(issue_flags.uses_old & srv_valid) & ~word_stall;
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
    .in_a        (issue_b),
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
  assign res_data = write_stage_result;
  assign res_tag = write_stage_tag;

  assign idle = ~(skid_valid | issue_valid | read_stage_valid | wait_stage_valid | align_stage_valid | add_stage_valid | round_stage_valid | write_stage_valid);

endmodule
