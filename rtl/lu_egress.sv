// Output stream builder for voltage frames and skipped-step headers.
module lu_egress
  import lu_pkg::UNITS, lu_pkg::HEADER_MARK, lu_pkg::FRAME_VOLTAGE, lu_pkg::FRAME_SKIPPED;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // SEQUENCER AND INGRESS
  input  logic                   readout_start,
  output logic                   readout_pending,
  input  logic [15:0]            solve_step,
  input  logic                   skip_valid,
  input  logic [15:0]            skip_step,
  output logic                   skip_ready,

  // UNITS
  input  logic [UNITS-1:0]       volt_valid,
  input  logic [UNITS-1:0][63:0] volt_data,
  output logic [UNITS-1:0]       volt_credit,

  // OUTPUT STREAM
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data
);

  localparam int UNIT_WIDTH = $clog2(UNITS);
  localparam int WAYS = 2;           // words of one unit in flight
  localparam int WAY_WIDTH = $clog2(WAYS);
  localparam int SLOTS = WAYS * UNITS;
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int RESERVED_WIDTH = $clog2(SLOTS + 1);
  localparam int WORDS = 64 * UNITS;
  localparam int INDEX_WIDTH = $clog2(WORDS + 1);
  localparam logic [15:0] VOLTAGE_COUNT = 16'(WORDS);

  // LOCAL RESET
  // The core reset is registered again inside the egress, so that out_valid and the output
  // register's load do not wait on a reset register at the far end of the strip. The egress then
  // enters and leaves reset in the same cycle as the units, which register the reset at their
  // pins.
  logic egress_rst_n;

  always_ff @(posedge clk) begin
    egress_rst_n <= rst_n;
  end

  // UNIT PORT REGISTERS
  logic [UNITS-1:0]       arrived;
  logic [UNITS-1:0][63:0] arrived_data;

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= volt_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_data <= volt_data;
  end

  // FRAME CONTROL
  // Word w of a frame belongs to unit w mod UNITS. Credits go out in word order, and only while
  // the word buffer has a slot for every word credited and not yet sent. Each word lands in the
  // slot of its own index, so the units may answer in any order.
  logic                      readout_request;
  logic                      skip_pending;
  logic [15:0]               skip_number;
  logic                      handing;   // voltage credits still to give
  logic                      receiving; // voltage words still to arrive
  logic                      sending;   // voltage words still to leave the buffer
  logic [INDEX_WIDTH-1:0]    credit_index;
  logic [INDEX_WIDTH-1:0]    arrival_count;
  logic [INDEX_WIDTH-1:0]    send_index;
  logic [RESERVED_WIDTH-1:0] reserved;  // slots credited and not yet sent
  logic                      out_free;  // the output register may load
  logic                      out_held;
  logic                      skid_full;
  logic                      load_header;
  logic                      load_voltage_header;
  logic                      load_word;
  logic                      give_credit;

  assign out_free = !out_held || !skid_full;
  assign load_header = out_free && !sending && (skip_pending || readout_request);
  assign load_voltage_header = load_header && !skip_pending;
  assign give_credit = handing && reserved != RESERVED_WIDTH'(SLOTS);

  assign skip_ready = !skip_pending && egress_rst_n;
  assign readout_pending = readout_request || receiving;

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      readout_request <= 1'b0;
    end else if (readout_start) begin
      readout_request <= 1'b1;
    end else if (load_voltage_header) begin
      readout_request <= 1'b0;
    end
  end

  // A skipped step reported before a read-out request always goes out first.
  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      skip_pending <= 1'b0;
    end else if (skip_valid) begin
      skip_pending <= 1'b1;
    end else if (load_header) begin
      skip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skip_valid) begin
      skip_number <= skip_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      handing <= 1'b0;
      credit_index <= '0;
    end else if (load_voltage_header) begin
      handing <= 1'b1;
      credit_index <= '0;
    end else if (give_credit) begin
      handing <= credit_index != INDEX_WIDTH'(WORDS - 1);
      credit_index <= credit_index + 1'b1;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!egress_rst_n) begin
        volt_credit[unit] <= 1'b0;
      end else begin
        volt_credit[unit] <= give_credit && credit_index[UNIT_WIDTH-1:0] == UNIT_WIDTH'(unit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVED_WIDTH'(give_credit) - RESERVED_WIDTH'(load_word);
    end
  end

  // ARRIVALS
  // A unit has at most WAYS words in flight, whose slots differ in the top bits, so each unit
  // writes only its own slots and counts its words modulo WAYS.
  logic [UNITS-1:0][WAY_WIDTH-1:0] turn;
  logic [UNIT_WIDTH:0] arrivals;         // words arriving in this cycle

  always_comb begin
    arrivals = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      arrivals = arrivals + (UNIT_WIDTH+1)'(arrived[unit]);
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_turn
    always_ff @(posedge clk) begin
      if (!egress_rst_n || load_voltage_header) begin
        turn[unit] <= '0;
      end else if (arrived[unit]) begin
        turn[unit] <= turn[unit] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      receiving <= 1'b0;
      arrival_count <= '0;
    end else if (load_voltage_header) begin
      receiving <= 1'b1;
      arrival_count <= '0;
    end else if (receiving) begin
      receiving <= arrival_count + INDEX_WIDTH'(arrivals) != INDEX_WIDTH'(WORDS);
      arrival_count <= arrival_count + INDEX_WIDTH'(arrivals);
    end
  end

  // WORD BUFFER
  logic [SLOTS-1:0]       slot_full;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOT_WIDTH-1:0]  send_slot;

  assign send_slot = send_index[SLOT_WIDTH-1:0];
  assign load_word = out_free && sending && slot_full[send_slot];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int UNIT = slot % UNITS;
    logic write;
    logic slot_clk;
    logic [63:0] value;

    assign write = arrived[UNIT] && turn[UNIT] == WAY_WIDTH'(slot / UNITS);

    always_ff @(posedge clk) begin
      if (!egress_rst_n) begin
        slot_full[slot] <= 1'b0;
      end else if (write) begin
        slot_full[slot] <= 1'b1;
      end else if (load_word && send_slot == SLOT_WIDTH'(slot)) begin
        slot_full[slot] <= 1'b0;
      end
    end

    lu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .reset      (!egress_rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= arrived_data[UNIT];
    end

    assign slot_data[slot] = value;
  end

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (load_voltage_header) begin
      sending <= 1'b1;
      send_index <= '0;
    end else if (load_word) begin
      sending <= send_index != INDEX_WIDTH'(WORDS - 1);
      send_index <= send_index + 1'b1;
    end
  end

  // OUTPUT REGISTER
  logic [63:0] next_data;
  logic [63:0] held_data;
  logic [63:0] skid_data;

  always_comb begin
    if (load_header && skip_pending) begin
      next_data = {HEADER_MARK, FRAME_SKIPPED, 12'd0, skip_number, 16'd0};
    end else if (load_header) begin
      next_data = {HEADER_MARK, FRAME_VOLTAGE, 12'd0, solve_step, VOLTAGE_COUNT};
    end else begin
      next_data = slot_data[send_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      out_held <= 1'b0;
    end else if (out_free) begin
      out_held <= load_header || load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header || load_word) begin
      held_data <= next_data;
    end
  end

  // OUTPUT SKID REGISTER
  // out_ready drives only this register's flag. A word that the port does not take moves from
  // the output register into the skid register, which then drives the port until it is taken,
  // so the output register never waits on out_ready. The port's half-cycle input budget would
  // not cover the frame control behind it.
  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      skid_full <= 1'b0;
    end else if (out_ready) begin
      skid_full <= 1'b0;
    end else if (out_held) begin
      skid_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_full) begin
      skid_data <= held_data;
    end
  end

  assign out_valid = (out_held || skid_full) && egress_rst_n;
  assign out_data = skid_full ? skid_data : held_data;

endmodule
