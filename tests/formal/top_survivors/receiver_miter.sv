// The update receiver against its mutant, with head_injection held at 1 where it selects head_blocked.
module receiver_miter;

  import lu_pkg::*;

  // CLOCK, RESET AND FREE INPUTS
  // rst_n is low at the first edge and free afterwards. Registers without a reset start with
  // any value, and independently in the two copies.
  logic clk;
  logic started;
  logic [255:0] free;
  logic [255:0] bank_data;
  logic rst_n;

  formal_clock u_clock (.clk(clk));
  formal_flag u_started (.clk(clk), .set(1'b1), .value(started));
  formal_free u_free (.value(free));
  formal_free u_bank_data (.value(bank_data));

  assign rst_n = started && free[0];

  // UPDATE BUS AT THE PINS
  // The ingress drives the pins from registers, and lu_column registers the bus there, the
  // valid bit with the core reset. Every input of the harness changes at the clock edge
  // only, as the flops that drive it do.
  logic send;
  logic [2:0] send_kind;
  logic [9:0] send_addr;
  logic [63:0] send_data;
  logic upd_valid;
  logic [2:0] upd_kind;
  logic [9:0] upd_addr;
  logic [63:0] upd_data;

  always_ff @(posedge clk) begin
    send <= free[1];
    send_kind <= free[4:2];
    send_addr <= free[14:5];
    send_data <= free[78:15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    upd_kind <= send_kind;
    upd_addr <= send_addr;
    upd_data <= send_data;
  end

  // BOTH RECEIVERS
  // op_ready is the pipeline's, behind the walker's operations, and bank_data the factor
  // store's. Both answer the receiver's outputs, which the proof holds equal.
  logic op_ready;

  always_ff @(posedge clk) begin
    op_ready <= free[79];
  end

  typedef struct packed {
    logic             upd_credit;
    logic [3:0]       fac_enable;
    logic [3:0]       fac_write;
    logic [3:0][7:0]  fac_addr;
    logic [3:0][63:0] fac_wdata;
    logic             col_valid;
    logic [6:0]       col_addr;
    logic [63:0]      col_data;
    logic             op_valid;
    logic [5:0]       op_word;
    logic [63:0]      op_data;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  lu_update_receiver u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .upd_valid  (upd_valid),
    .upd_kind   (upd_kind),
    .upd_addr   (upd_addr),
    .upd_data   (upd_data),
    .upd_credit (original.upd_credit),
    .fac_enable (original.fac_enable),
    .fac_write  (original.fac_write),
    .fac_addr   (original.fac_addr),
    .fac_wdata  (original.fac_wdata),
    .bank_data  (bank_data),
    .col_valid  (original.col_valid),
    .col_addr   (original.col_addr),
    .col_data   (original.col_data),
    .op_valid   (original.op_valid),
    .op_ready   (op_ready),
    .op_word    (original.op_word),
    .op_data    (original.op_data)
  );

  lu_update_receiver_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .upd_valid  (upd_valid),
    .upd_kind   (upd_kind),
    .upd_addr   (upd_addr),
    .upd_data   (upd_data),
    .upd_credit (mutant.upd_credit),
    .fac_enable (mutant.fac_enable),
    .fac_write  (mutant.fac_write),
    .fac_addr   (mutant.fac_addr),
    .fac_wdata  (mutant.fac_wdata),
    .bank_data  (bank_data),
    .col_valid  (mutant.col_valid),
    .col_addr   (mutant.col_addr),
    .col_data   (mutant.col_data),
    .op_valid   (mutant.op_valid),
    .op_ready   (op_ready),
    .op_word    (mutant.op_word),
    .op_data    (mutant.op_data)
  );

  // UPDATES IN THE UNIT
  // Sent on the pins and not yet answered by a credit, oldest first. The unit performs its
  // updates in order, so each credit answers the oldest. other marks the structure and
  // conductance updates (kinds 0 to 3), as against injection words (kinds 4 and 6).
  logic [3:0] outstanding;
  logic [UPDATE_CREDITS-1:0] other;
  logic [UPDATE_CREDITS-1:0] other_left;
  logic [3:0] kept;

  assign other_left = original.upd_credit ? other >> 1 : other;
  assign kept = outstanding - 4'(original.upd_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      other <= '0;
    end else begin
      outstanding <= kept + 4'(send);
      other <= other_left | (UPDATE_CREDITS'(send && send_kind < UPDATE_INJECTION) << kept);
    end
  end

  // SEQUENCER
  // quiet is high while the unit is between sweeps: its walker has drained and reported
  // seq_done (or has not started since the core reset), and neither a seq_start nor an
  // injection word has reached it since.
  logic quiet;
  logic quiet_before;

  always_ff @(posedge clk) begin
    quiet <= free[80];
    quiet_before <= quiet;
  end

  // ENVIRONMENT ASSUMPTIONS
  // The ingress holds eight credits for the unit and sends only with one (interface,
  // Credits).
  always_comb assume (!send || outstanding - 4'(original.upd_credit) < 4'(UPDATE_CREDITS));

  // The ingress sends kinds 0 to 4 and 6 only (interface, Update bus).
  always_comb assume (!send || send_kind <= UPDATE_INJECTION || send_kind == UPDATE_INJECTION_ORDERED);

  // Structure and conductance updates go out only while the sequencer is idle, so they
  // reach a unit between its sweeps (specification, Resources where requests meet, update
  // bus write and a sweep).
  always_comb assume (!send || send_kind >= UPDATE_INJECTION || quiet);

  // A refactorization starts only when every update credit is back, and a solve only with
  // valid factors, which every load or conductance header clears until the next
  // refactorization. So no sweep and no injection word reaches the unit while one of its
  // structure or conductance updates is still to be performed (specification, Frames and
  // Solve).
  always_comb assume (!(started && quiet_before && !quiet) || other_left == '0);

  // Between sweeps the walker offers no operation and the idle pipeline takes one at once
  // (specification, Internal interfaces, update receiver and pipeline).
`ifndef BUSY_PIPELINE
  always_comb assume (!quiet || op_ready);
`endif

  // INJECTION ORDER
  // The order fields have no reset and keep the structure's order through a core reset, so
  // an ordered word before the first load goes to an undefined buffer word (interface,
  // Factor store entry). Both copies start with the same fields and gate latches, as one unit
  // would.
  for (genvar g = 0; g < 4; g++) begin : g_order
    always_comb begin
      if (!started) begin
        assume (u_original.g_order_group[g].fields == u_mutant.g_order_group[g].fields);
        assume (u_original.g_order_group[g].u_gate.u_icg.enable_latch == u_mutant.g_order_group[g].u_gate.u_icg.enable_latch);
      end
    end
  end

  // SAME OUTPUTS
  always @(posedge clk) begin
    if (started) begin
      assert (original == mutant);
    end
  end

`ifndef BUSY_PIPELINE
  // INVARIANTS
  // Both copies hold the same state, except slots and write registers that hold no update.
  // The oldest update in the unit is the one whose credit is on its way, then the FIFO from
  // read_ptr, then the pin register. Every structure or conductance update among them came
  // while quiet, and quiet has not fallen since.
  localparam int INDEX = $clog2(UPDATE_CREDITS);

  logic credit_due;
  logic [INDEX:0] count;
  logic [INDEX-1:0] read_ptr;

  assign credit_due = u_original.upd_credit;
  assign count = u_original.count;
  assign read_ptr = u_original.read_ptr;

  always @(posedge clk) begin
    if (started) begin
      assert (u_original.read_ptr == u_mutant.read_ptr);
      assert (u_original.write_ptr == u_mutant.write_ptr);
      assert (u_original.count == u_mutant.count);
      assert (u_original.write_valid == u_mutant.write_valid);
      assert (u_original.upd_credit == u_mutant.upd_credit);
      assert (u_original.u_write_gate.u_icg.enable_latch == u_mutant.u_write_gate.u_icg.enable_latch);
      assert (u_original.order == u_mutant.order);
      assert (outstanding <= 4'(UPDATE_CREDITS));
      assert (u_original.write_ptr == read_ptr + INDEX'(count));
      if (u_original.write_valid) begin
        assert (u_original.write_pair == u_mutant.write_pair);
        assert (u_original.write_addr == u_mutant.write_addr);
        assert (u_original.write_low == u_mutant.write_low);
        assert (u_original.write_high == u_mutant.write_high);
      end
      assert (5'(outstanding) == 5'(credit_due) + 5'(count) + 5'(upd_valid));
      assert ((other >> outstanding) == '0);
      assert (other == '0 || quiet_before);
      if (upd_valid) begin
        assert (other[4'(credit_due) + 4'(count)] == (upd_kind < UPDATE_INJECTION));
        assert (upd_kind <= UPDATE_INJECTION || upd_kind == UPDATE_INJECTION_ORDERED);
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_order_latch
    always @(posedge clk) begin
      if (started) begin
        assert (u_original.g_order_group[g].u_gate.u_icg.enable_latch == u_mutant.g_order_group[g].u_gate.u_icg.enable_latch);
      end
    end
  end

  for (genvar i = 0; i < UPDATE_CREDITS; i++) begin : g_slot
    logic [INDEX-1:0] place;

    assign place = INDEX'(i) - read_ptr;

    always @(posedge clk) begin
      if (started) begin
        assert (u_original.g_slot[i].u_gate.u_icg.enable_latch == u_mutant.g_slot[i].u_gate.u_icg.enable_latch);
        if ((INDEX+1)'(place) < count) begin
          assert (u_original.g_slot[i].kind == u_mutant.g_slot[i].kind);
          assert (u_original.g_slot[i].addr == u_mutant.g_slot[i].addr);
          assert (u_original.g_slot[i].data == u_mutant.g_slot[i].data);
          assert (u_original.g_slot[i].kind <= UPDATE_INJECTION || u_original.g_slot[i].kind == UPDATE_INJECTION_ORDERED);
          assert (other[4'(credit_due) + 4'(place)] == (u_original.g_slot[i].kind < UPDATE_INJECTION));
        end
      end
    end
  end
`endif

endmodule
