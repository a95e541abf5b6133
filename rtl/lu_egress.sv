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
  localparam int DEPTH = 12;  // one word a cycle needs a credit round trip of DEPTH cycles or less
  localparam int RESERVED_WIDTH = $clog2(DEPTH + 1);
  localparam int WORDS = 64 * UNITS;
  localparam int INDEX_WIDTH = $clog2(WORDS + 1);
  localparam logic [15:0] VOLTAGE_COUNT = 16'(WORDS);

  // UNIT PORT REGISTERS
  logic [UNITS-1:0]       arrived;
  logic [UNITS-1:0][63:0] arrived_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= volt_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_data <= volt_data;
  end

  // FRAME CONTROL
  // Credits go to one unit at a time, in unit order, and only while the output FIFO has an
  // entry for every word still owed, so a held-off out_ready never loses a word. The next unit
  // gets its first credit only once every word of the previous one has arrived, because the
  // units answer credits with different latencies and their words must not overtake.
  logic                      readout_request;
  logic                      skip_pending;
  logic [15:0]               skip_number;
  logic                      handing;   // voltage credits still to give
  logic                      receiving; // voltage words still to come
  logic [INDEX_WIDTH-1:0]    credit_index;
  logic [INDEX_WIDTH-1:0]    word_index;
  logic [RESERVED_WIDTH-1:0] reserved;  // FIFO entries used or owed
  logic                      room;
  logic                      push_header;
  logic                      push_voltage_header;
  logic                      give_credit;
  logic                      unit_boundary;
  logic                      caught_up;  // every word credited so far has arrived
  logic                      word_arrives;
  logic                      pop;
  logic                      push;
  logic [63:0]               push_data;
  logic [UNIT_WIDTH-1:0]     word_unit;

  assign room = reserved != RESERVED_WIDTH'(DEPTH);
  assign push_header = room && !handing && !receiving && (skip_pending || readout_request);
  assign push_voltage_header = push_header && !skip_pending;
  assign word_unit = word_index[UNIT_WIDTH+5:6];
  assign word_arrives = receiving && arrived[word_unit];
  assign unit_boundary = credit_index[5:0] == 6'd0;
  assign caught_up = word_index == credit_index;
  assign give_credit = room && handing && !(unit_boundary && !caught_up);

  assign skip_ready = !skip_pending;
  assign readout_pending = readout_request || receiving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_request <= 1'b0;
    end else if (readout_start) begin
      readout_request <= 1'b1;
    end else if (push_voltage_header) begin
      readout_request <= 1'b0;
    end
  end

  // A skipped step reported before a read-out request always goes out first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
    end else if (skip_valid) begin
      skip_pending <= 1'b1;
    end else if (push_header) begin
      skip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skip_valid) begin
      skip_number <= skip_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handing <= 1'b0;
      credit_index <= '0;
    end else if (push_voltage_header) begin
      handing <= 1'b1;
      credit_index <= '0;
    end else if (give_credit) begin
      handing <= credit_index != INDEX_WIDTH'(WORDS - 1);
      credit_index <= credit_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      word_index <= '0;
    end else if (push_voltage_header) begin
      receiving <= 1'b1;
      word_index <= '0;
    end else if (word_arrives) begin
      receiving <= word_index != INDEX_WIDTH'(WORDS - 1);
      word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                  + RESERVED_WIDTH'(push_header)
                  + RESERVED_WIDTH'(give_credit)
                  - RESERVED_WIDTH'(pop);
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        volt_credit[unit] <= 1'b0;
      end else begin
        volt_credit[unit] <= give_credit && credit_index[UNIT_WIDTH+5:6] == UNIT_WIDTH'(unit);
      end
    end
  end

  // OUTPUT FIFO
  logic head_valid;

  always_comb begin
    if (push_header && skip_pending) begin
      push_data = {HEADER_MARK, FRAME_SKIPPED, 12'd0, skip_number, 16'd0};
    end else if (push_header) begin
      push_data = {HEADER_MARK, FRAME_VOLTAGE, 12'd0, solve_step, VOLTAGE_COUNT};
    end else begin
      push_data = arrived_data[word_unit];
    end
  end

  assign push = push_header || word_arrives;
  assign pop = out_valid && out_ready;

  lu_fifo #(
    .WIDTH(64),
    .DEPTH(DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (out_data),
    .count     ()
  );

  assign out_valid = head_valid && rst_n;

endmodule
