// Queue whose oldest entry is held in a register of its own.
module lu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,  // 2 or more
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int STORED_WIDTH = $clog2(STORE + 1);

  // Slots are picked by one-hot pointers, so the read is a flat AND-OR and each slot's clock
  // enable is a single AND.
  typedef logic [STORE-1:0] select_t;

  function automatic select_t advance(input select_t select);
    return select_t'({select, select} >> (STORE - 1));  // rotate left by one
  endfunction

  logic [WIDTH-1:0] store [STORE];
  logic [WIDTH-1:0] oldest;
  select_t read_select;
  select_t write_select;
  logic [STORED_WIDTH-1:0] stored;  // entries behind the head
  logic head_free;
  logic store_read;
  logic store_write;

  // HEAD
  // A late pop only steers the head register and the pointers, never the store's clock gates.
  assign head_free = !head_valid || pop;
  assign store_read = head_free && stored != '0;
  assign store_write = push && !(head_free && stored == '0);

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < STORE; slot++) begin
      oldest = oldest | (store[slot] & {WIDTH{read_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= store_read || push;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      head_data <= oldest;
    end else if (head_free && push) begin
      head_data <= push_data;
    end
  end

  // STORE
  // Every push writes the slot at the write pointer, which is free whenever a push is allowed,
  // and the pointer moves only when the entry really stays in the store. Each slot has its own
  // clock gate in place of a load multiplexer on every bit.
  for (genvar slot = 0; slot < STORE; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] value;

    lu_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_select[slot]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= push_data;
    end

    assign store[slot] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= select_t'(1);
      write_select <= select_t'(1);
      stored <= '0;
    end else begin
      if (store_read) begin
        read_select <= advance(read_select);
      end
      if (store_write) begin
        write_select <= advance(write_select);
      end
      stored <= stored + STORED_WIDTH'(store_write) - STORED_WIDTH'(store_read);
    end
  end

  assign count = COUNT_WIDTH'(head_valid) + COUNT_WIDTH'(stored);

endmodule
