// Sweep sequencer that runs refactorizations and solves across the eight units.
module lu_sequencer
  import lu_pkg::UNITS, lu_pkg::MODE_REFACTOR, lu_pkg::MODE_FORWARD, lu_pkg::MODE_BACK;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // COMMANDS FROM THE INGRESS
  input  logic                  start_refactor,
  input  logic                  start_solve,
  input  logic                  invalidate,

  // UNITS
  output logic                  seq_start,
  output logic [1:0]            seq_mode,
  output logic [5:0]            seq_open,
  input  logic [UNITS-1:0][5:0] seq_reached,
  input  logic [UNITS-1:0]      seq_done,
  input  logic [UNITS-1:0]      unit_pivot_zero,

  // EGRESS
  output logic                  readout_start,
  input  logic                  readout_pending,

  // STATUS
  output logic                  running,
  output logic                  factors_valid,
  output logic                  refactor_running,
  output logic                  solve_running,
  output logic                  pivot_zero,
  output logic [15:0]           refactor_cycles,
  output logic [15:0]           solve_cycles
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;
  localparam logic [5:0] BARRIER_LAST = 6'd63;

  // UNIT REPORTS
  logic [UNITS-1:0][5:0] reached;
  logic [UNITS-1:0]      done;
  logic [UNITS-1:0]      pivot_zero_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reached <= '0;
      done <= '0;
      pivot_zero_seen <= '0;
    end else begin
      reached <= seq_reached;
      done <= seq_done;
      pivot_zero_seen <= unit_pivot_zero;
    end
  end

  // Barrier bounds
  // Every pair is compared at once, and a unit is picked when it is not above (or below) any
  // other. Ties pick several units with the same value, so OR-ing the picks is exact. This is
  // about half the depth of a tree of comparators.
  logic [UNITS-1:0][UNITS-1:0] not_above;  // [unit][other]: reached[unit] <= reached[other]
  logic [UNITS-1:0][UNITS-1:0] not_below;  // [unit][other]: reached[unit] >= reached[other]
  logic [UNITS-1:0]            lowest_pick;
  logic [UNITS-1:0]            highest_pick;
  logic [5:0]                  lowest;
  logic [5:0]                  highest;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_pick
    for (genvar other = 0; other < UNITS; other++) begin : g_other
      assign not_above[unit][other] = reached[unit] <= reached[other];
      assign not_below[other][unit] = not_above[unit][other];
    end

    assign lowest_pick[unit] = not_above[unit] == '1;
    assign highest_pick[unit] = not_below[unit] == '1;
  end

  always_comb begin
    lowest = '0;
    highest = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      lowest = lowest | (reached[unit] & {6{lowest_pick[unit]}});
      highest = highest | (reached[unit] & {6{highest_pick[unit]}});
    end
  end

  // SWEEPS
  // The units see a new seq_start only a few cycles later, and until then they report the
  // previous sweep. The bound is held at its start value and seq_done is ignored for
  // HOLD_CYCLES cycles after every seq_start to avoid acting on those stale reports.
  logic [2:0] hold;
  logic       sweep_finished;

  assign sweep_finished = running
                          && hold == '0
                          && done == '1
                          && !(seq_mode == MODE_BACK && readout_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      seq_start <= 1'b0;
      seq_mode <= MODE_REFACTOR;
      seq_open <= '0;
      hold <= '0;
      readout_start <= 1'b0;
    end else begin
      seq_start <= 1'b0;
      readout_start <= 1'b0;
      if (!running) begin
        if (start_refactor || start_solve) begin
          running <= 1'b1;
          seq_start <= 1'b1;
          seq_mode <= start_refactor ? MODE_REFACTOR : MODE_FORWARD;
          seq_open <= '0;
          hold <= HOLD_CYCLES;
        end
      end else if (sweep_finished) begin
        case (seq_mode)
          // The units send their voltages while they sweep back, so the egress starts the
          // frame with the back sweep.
          MODE_FORWARD: begin
            seq_start <= 1'b1;
            seq_mode <= MODE_BACK;
            seq_open <= BARRIER_LAST;
            hold <= HOLD_CYCLES;
            readout_start <= 1'b1;
          end
          default: begin
            running <= 1'b0;
          end
        endcase
      end else if (hold != '0) begin
        hold <= hold - 3'd1;
      end else begin
        seq_open <= seq_mode == MODE_BACK ? highest : lowest;
      end
    end
  end

  assign refactor_running = running && seq_mode == MODE_REFACTOR;
  assign solve_running = running && seq_mode != MODE_REFACTOR;

  // FACTOR STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factors_valid <= 1'b0;
    end else if (!running && (start_refactor || invalidate)) begin
      factors_valid <= 1'b0;
    end else if (refactor_running && sweep_finished) begin
      factors_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_zero <= 1'b0;
    end else if (!running && start_refactor) begin
      pivot_zero <= 1'b0;
    end else if (refactor_running && pivot_zero_seen != '0) begin
      pivot_zero <= 1'b1;
    end
  end

  // CYCLE COUNTERS
  // Each counts the cycles in which its STATUS bit is high, from its last start, and saturates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refactor_cycles <= '0;
    end else if (!running && start_refactor) begin
      refactor_cycles <= '0;
    end else if (refactor_running && refactor_cycles != '1) begin
      refactor_cycles <= refactor_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_cycles <= '0;
    end else if (!running && start_solve && !start_refactor) begin
      solve_cycles <= '0;
    end else if (solve_running && solve_cycles != '1) begin
      solve_cycles <= solve_cycles + 16'd1;
    end
  end

endmodule
