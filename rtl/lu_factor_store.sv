// Factor store: four banks interleaved by entry address, with the remote server first.
module lu_factor_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SERVER
  input  logic             srv_fac_valid,
  input  logic [9:0]       srv_fac_addr,
  output logic [63:0]      srv_fac_data,

  // UPDATE RECEIVER
  input  logic [3:0]       upd_enable,
  input  logic [3:0]       upd_write,
  input  logic [3:0][7:0]  upd_addr,
  input  logic [3:0][63:0] upd_wdata,
  output logic [3:0][63:0] bank_data,

  // WALKER READS
  input  logic             walk_valid,
  output logic             walk_ready,
  input  logic [9:0]       walk_addr,
  input  logic [6:0]       walk_tag,
  output logic             walk_data_valid,
  output logic [6:0]       walk_data_tag,
  output logic [9:0]       walk_data_addr,
  output logic [63:0]      walk_data,

  // WRITE-BACK
  input  logic             wb_valid,
  output logic             wb_ready,
  input  logic [9:0]       wb_addr,
  input  logic [63:0]      wb_data,
  input  logic [7:0]       wb_tag,
  output logic             wb_done,
  output logic [7:0]       wb_done_tag,
  output logic             wb_empty
);

  // The server's claim on a bank is known late in the cycle, because its address comes from
  // the column table read. Walker and write-back requests therefore wait in two-entry queues
  // whose ready comes from flops, and the late claim only decides whether the head fires.

  // SERVER CLAIM
  logic [3:0] srv_hit;
  logic [1:0] srv_bank;

  for (genvar b = 0; b < 4; b++) begin : g_srv_hit
    assign srv_hit[b] = srv_fac_valid && srv_fac_addr[1:0] == 2'(b);
  end

  always_ff @(posedge clk) begin
    if (srv_fac_valid) begin
      srv_bank <= srv_fac_addr[1:0];
    end
  end

  // WALKER QUEUE
  logic [1:0][9:0] walk_queue_addr;
  logic [1:0][6:0] walk_queue_tag;
  logic walk_read_ptr;
  logic walk_write_ptr;
  logic [1:0] walk_count;
  logic walk_head_valid;
  logic [9:0] walk_head_addr;
  logic [6:0] walk_head_tag;
  logic walk_push;
  logic walk_fire;
  logic walk_queue_push;
  logic walk_queue_pop;

  // An empty queue lets the request through in the same cycle.
  assign walk_ready = walk_count != 2'd2;
  assign walk_push = walk_valid && walk_ready;
  assign walk_head_valid = walk_count != 2'd0 || walk_valid;
  assign walk_head_addr = walk_count != 2'd0 ? walk_queue_addr[walk_read_ptr] : walk_addr;
  assign walk_head_tag = walk_count != 2'd0 ? walk_queue_tag[walk_read_ptr] : walk_tag;
  assign walk_queue_push = walk_push && !(walk_count == 2'd0 && walk_fire);
  assign walk_queue_pop = walk_fire && walk_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read_ptr <= 1'b0;
      walk_write_ptr <= 1'b0;
      walk_count <= 2'd0;
    end else begin
      if (walk_queue_push) begin
        walk_write_ptr <= ~walk_write_ptr;
      end
      if (walk_queue_pop) begin
        walk_read_ptr <= ~walk_read_ptr;
      end
      walk_count <= walk_count + 2'(walk_queue_push) - 2'(walk_queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_queue_push) begin
      walk_queue_addr[walk_write_ptr] <= walk_addr;
      walk_queue_tag[walk_write_ptr] <= walk_tag;
    end
  end

  // WRITE-BACK QUEUE
  logic [1:0][9:0] wb_queue_addr;
  logic [1:0][63:0] wb_queue_data;
  logic [1:0][7:0] wb_queue_tag;
  logic wb_read_ptr;
  logic wb_write_ptr;
  logic [1:0] wb_count;
  logic wb_head_valid;
  logic [9:0] wb_head_addr;
  logic [63:0] wb_head_data;
  logic [7:0] wb_head_tag;
  logic wb_push;
  logic wb_fire;
  logic wb_queue_push;
  logic wb_queue_pop;

  assign wb_ready = wb_count != 2'd2;
  assign wb_empty = wb_count == 2'd0;
  assign wb_push = wb_valid && wb_ready;
  assign wb_head_valid = wb_count != 2'd0 || wb_valid;
  assign wb_head_addr = wb_count != 2'd0 ? wb_queue_addr[wb_read_ptr] : wb_addr;
  assign wb_head_data = wb_count != 2'd0 ? wb_queue_data[wb_read_ptr] : wb_data;
  assign wb_head_tag = wb_count != 2'd0 ? wb_queue_tag[wb_read_ptr] : wb_tag;
  assign wb_queue_push = wb_push && !(wb_count == 2'd0 && wb_fire);
  assign wb_queue_pop = wb_fire && wb_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_read_ptr <= 1'b0;
      wb_write_ptr <= 1'b0;
      wb_count <= 2'd0;
    end else begin
      if (wb_queue_push) begin
        wb_write_ptr <= ~wb_write_ptr;
      end
      if (wb_queue_pop) begin
        wb_read_ptr <= ~wb_read_ptr;
      end
      wb_count <= wb_count + 2'(wb_queue_push) - 2'(wb_queue_pop);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_wb_slot
    logic slot_clk;
    logic [9:0] addr;
    logic [63:0] data;
    logic [7:0] tag;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_queue_push && wb_write_ptr == 1'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= wb_addr;
      data <= wb_data;
      tag <= wb_tag;
    end

    assign wb_queue_addr[i] = addr;
    assign wb_queue_data[i] = data;
    assign wb_queue_tag[i] = tag;
  end

  // BANK ARBITRATION
  // Server first, then the update receiver, then the write-back, then the walker. The
  // walker also gives way to a write-back head of its bank that the server holds off.
  logic [1:0] wb_bank;
  logic [1:0] walk_bank;
  logic wb_blocked;
  logic walk_blocked;

  assign wb_bank = wb_head_addr[1:0];
  assign walk_bank = walk_head_addr[1:0];
  assign wb_blocked = srv_hit[wb_bank] || upd_enable[wb_bank];
  assign walk_blocked = srv_hit[walk_bank] || upd_enable[walk_bank] || (wb_head_valid && wb_bank == walk_bank);
  assign wb_fire = wb_head_valid && !wb_blocked;
  assign walk_fire = walk_head_valid && !walk_blocked;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic wb_here;
    logic walk_here;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] write_data;

    assign wb_here = wb_head_valid && wb_bank == 2'(b);
    assign walk_here = walk_head_valid && walk_bank == 2'(b);
    assign enable = srv_hit[b] || upd_enable[b] || wb_here || walk_here;

    always_comb begin
      if (srv_hit[b]) begin
        write = 1'b0;
        address = srv_fac_addr[9:2];
      end else if (upd_enable[b]) begin
        write = upd_write[b];
        address = upd_addr[b];
      end else if (wb_here) begin
        write = 1'b1;
        address = wb_head_addr[9:2];
      end else begin
        write = 1'b0;
        address = walk_head_addr[9:2];
      end
    end

    assign write_data = upd_enable[b] ? upd_wdata[b] : wb_head_data;

    lu_sram_factor u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // READ DATA
  logic [1:0] walk_data_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_data_valid <= 1'b0;
      wb_done <= 1'b0;
    end else begin
      walk_data_valid <= walk_fire;
      wb_done <= wb_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fire) begin
      walk_data_bank <= walk_bank;
      walk_data_tag <= walk_head_tag;
      walk_data_addr <= walk_head_addr;
    end
    if (wb_fire) begin
      wb_done_tag <= wb_head_tag;
    end
  end

  assign walk_data = bank_data[walk_data_bank];
  assign srv_fac_data = bank_data[srv_bank];

endmodule
