// Register block of the top ring node.
module lu_top_registers (
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [5:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,

  // STATUS AND COUNTERS
  input  logic        factors_valid,
  input  logic        refactor_running,
  input  logic        solve_running,
  input  logic        pivot_zero,
  input  logic [15:0] refactor_cycles,
  input  logic [15:0] solve_cycles,
  input  logic [7:0]  dropped_words,
  input  logic [7:0]  skipped_steps,
  input  logic [7:0]  step,

  // STEP LOAD
  output logic        step_write,
  output logic [7:0]  step_wdata
);

  localparam logic [5:0] STATUS = 6'h00;
  localparam logic [5:0] REFACTOR_LO = 6'h01;
  localparam logic [5:0] REFACTOR_HI = 6'h02;
  localparam logic [5:0] SOLVE_LO = 6'h03;
  localparam logic [5:0] SOLVE_HI = 6'h04;
  localparam logic [5:0] DROPPED_WORDS = 6'h05;
  localparam logic [5:0] SKIPPED_STEPS = 6'h06;
  localparam logic [5:0] STEP = 6'h07;

  // READ
  logic [7:0] value;

  always_comb begin
    case (reg_addr)
      STATUS: value = {4'd0, pivot_zero, solve_running, refactor_running, factors_valid};
      REFACTOR_LO: value = refactor_cycles[7:0];
      REFACTOR_HI: value = refactor_cycles[15:8];
      SOLVE_LO: value = solve_cycles[7:0];
      SOLVE_HI: value = solve_cycles[15:8];
      DROPPED_WORDS: value = dropped_words;
      SKIPPED_STEPS: value = skipped_steps;
      STEP: value = step;
      default: value = 8'd0;
    endcase
  end

  assign reg_rdata = reg_read ? value : 8'd0;

  // WRITE
  assign step_write = reg_write && reg_addr == STEP;
  assign step_wdata = reg_wdata;

endmodule
