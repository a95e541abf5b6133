// Update bus receiver: factor and column writes, conductance read-modify-writes and injections.
module lu_update_receiver
  import lu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // UPDATE BUS
  input  logic             upd_valid,
  input  logic [2:0]       upd_kind,
  input  logic [9:0]       upd_addr,
  input  logic [63:0]      upd_data,
  output logic             upd_credit,

  // FACTOR STORE
  output logic [3:0]       fac_enable,
  output logic [3:0]       fac_write,
  output logic [3:0][7:0]  fac_addr,
  output logic [3:0][63:0] fac_wdata,
  input  logic [3:0][63:0] bank_data,

  // COLUMN TABLE
  output logic             col_valid,
  output logic [6:0]       col_addr,
  output logic [63:0]      col_data,

  // SCATTER BUFFER
  output logic             op_valid,
  input  logic             op_ready,
  output logic [5:0]       op_word,
  output logic [63:0]      op_data,
  output logic             op_ordered
);

  // The ingress sends every update but injection words only while the sequencer is idle, so
  // the receiver uses the factor store and the column table without waiting for a grant. An
  // update counts as performed, and its credit goes back, once nothing can hold it off: a
  // conductance value when its entry is read, because the write follows in the next cycle.

  // INJECTION ORDER
  // Words 2k and 2k+1 of an ordered injection frame go to buffer words 2 order[k] and
  // 2 order[k] + 1. A factor entry with its order bit set loads eight fields, group addr[1:0],
  // and is stored as well. The fields have no reset, because they belong to the structure, which
  // a core reset keeps.
  logic [31:0][4:0] order;
  logic order_load;
  logic [1:0] order_group;
  logic [39:0] order_fields;

  for (genvar g = 0; g < 4; g++) begin : g_order_group
    logic group_clk;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (order_load && order_group == 2'(g)),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [39:0] fields;

    always_ff @(posedge group_clk) begin
      fields <= order_fields;
    end

    for (genvar f = 0; f < 8; f++) begin : g_field
      assign order[8 * g + f] = fields[5 * f +: 5];
    end
  end

  // INPUT FIFO
  // An update that finds the FIFO empty is taken straight from the port register, except an
  // ordered injection word, whose buffer word is looked up on its way into a slot.
  localparam int INDEX = $clog2(UPDATE_CREDITS);

  logic [UPDATE_CREDITS-1:0][2:0] slot_kind;
  logic [UPDATE_CREDITS-1:0][9:0] slot_addr;
  logic [UPDATE_CREDITS-1:0][63:0] slot_data;
  logic [INDEX-1:0] read_ptr;
  logic [INDEX-1:0] write_ptr;
  logic [INDEX:0] count;
  logic fifo_empty;
  logic push;
  logic pop;
  logic fifo_pop;

  logic port_ordered;
  logic [9:0] slot_addr_new;

  assign fifo_empty = count == '0;
  assign push = upd_valid && !(fifo_empty && pop);
  assign port_ordered = upd_kind == UPDATE_INJECTION_ORDERED;
  assign slot_addr_new = port_ordered ? {4'd0, order[upd_addr[5:1]], upd_addr[0]} : upd_addr;
  assign fifo_pop = pop && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (INDEX+1)'(push) - (INDEX+1)'(fifo_pop);
    end
  end

  for (genvar i = 0; i < UPDATE_CREDITS; i++) begin : g_slot
    logic slot_clk;

    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == INDEX'(i)),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [2:0] kind;
    logic [9:0] addr;
    logic [63:0] data;

    always_ff @(posedge slot_clk) begin
      kind <= upd_kind;
      addr <= slot_addr_new;
      data <= upd_data;
    end

    assign slot_kind[i] = kind;
    assign slot_addr[i] = addr;
    assign slot_data[i] = data;
  end

  // HEAD
  logic head_valid;
  logic [2:0] head_kind;
  logic [9:0] head_addr;
  logic [9:0] head_next_addr;
  logic [63:0] head_data;

  assign head_valid = !fifo_empty || upd_valid && !port_ordered;
  assign head_kind = !fifo_empty ? slot_kind[read_ptr] : upd_kind;
  assign head_addr = !fifo_empty ? slot_addr[read_ptr] : upd_addr;
  assign head_next_addr = head_addr + 10'd1;
  assign head_data = !fifo_empty ? slot_data[read_ptr] : upd_data;

  // WRITE STAGE
  // A conductance value is read in one cycle and written back in the next, with the row and
  // flags taken straight from the bank output.
  logic write_valid;
  logic write_pair;
  logic [9:0] write_addr;
  logic [9:0] write_next_addr;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic [3:0] write_banks;

  assign write_next_addr = write_addr + 10'd1;

  for (genvar b = 0; b < 4; b++) begin : g_write_bank
    assign write_banks[b] = write_valid && (write_addr[1:0] == 2'(b) || (write_pair && write_next_addr[1:0] == 2'(b)));
  end

  // HEAD DECODE
  logic [3:0] head_read_banks;
  logic head_modify;
  logic head_factor;
  logic head_injection;
  logic head_blocked;
  logic head_go;

  assign head_modify = head_kind == UPDATE_VALUE_PAIR || head_kind == UPDATE_VALUE;
  assign head_factor = head_kind == UPDATE_FACTOR;
  assign head_injection = head_kind == UPDATE_INJECTION || head_kind == UPDATE_INJECTION_ORDERED;

  for (genvar b = 0; b < 4; b++) begin : g_head_bank
    assign head_read_banks[b] = head_addr[1:0] == 2'(b) || (head_kind == UPDATE_VALUE_PAIR && head_next_addr[1:0] == 2'(b));
  end

  always_comb begin
    if (head_modify) begin
      head_blocked = (head_read_banks & write_banks) != 4'd0;
    end else if (head_factor) begin
      head_blocked = write_banks[head_addr[1:0]];
    end else if (head_injection) begin
      head_blocked = !op_ready;
    end else begin
      head_blocked = 1'b0;
    end
  end

  assign head_go = head_valid && !head_blocked;
  assign pop = head_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= head_go && head_modify;
    end
  end

  logic write_clk;

  lu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (head_go && head_modify),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pair <= head_kind == UPDATE_VALUE_PAIR;
    write_addr <= head_addr;
    write_low <= head_data[31:0];
    write_high <= head_data[63:32];
  end

  // FACTOR STORE
  for (genvar b = 0; b < 4; b++) begin : g_store
    logic head_here;
    logic [31:0] write_value;
    logic [7:0] write_word;

    assign head_here = head_go && head_addr[1:0] == 2'(b) && (head_modify || head_factor)
                       || head_go && head_kind == UPDATE_VALUE_PAIR && head_next_addr[1:0] == 2'(b);
    assign write_value = write_addr[1:0] == 2'(b) ? write_low : write_high;
    assign write_word = write_addr[1:0] == 2'(b) ? write_addr[9:2] : write_next_addr[9:2];

    assign fac_enable[b] = write_banks[b] || head_here;
    assign fac_write[b] = write_banks[b] || (head_here && head_factor);

    always_comb begin
      if (write_banks[b]) begin
        fac_addr[b] = write_word;
        fac_wdata[b] = {bank_data[b][63:32], write_value};
      end else begin
        fac_addr[b] = head_addr[1:0] == 2'(b) ? head_addr[9:2] : head_next_addr[9:2];
        fac_wdata[b] = head_data;
      end
    end
  end

  // COLUMN TABLE
  assign col_valid = head_valid && head_kind == UPDATE_COLUMN;
  assign col_addr = head_addr[6:0];
  assign col_data = head_data;

  // SCATTER BUFFER
  // Each injection word is one word write through the pipeline.
  assign op_valid = head_valid && head_injection;
  assign op_word = head_addr[5:0];
  assign op_data = head_data;
  assign op_ordered = head_kind == UPDATE_INJECTION_ORDERED;

  // Order fields from the factor entry being written
  assign order_load = rst_n && head_go && head_factor && head_data[63];
  assign order_group = head_addr[1:0];
  assign order_fields = head_data[39:0];

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= head_go;
    end
  end

endmodule
