// Input stream decoder that steers frames onto the units' update buses.
module lu_ingress
  import lu_pkg::UNITS, lu_pkg::UPDATE_CREDITS, lu_pkg::HEADER_MARK;
  import lu_pkg::FRAME_LOAD_FACTOR, lu_pkg::FRAME_LOAD_COLUMN, lu_pkg::FRAME_CONDUCTANCE;
  import lu_pkg::FRAME_REFACTOR, lu_pkg::FRAME_INJECTION;
  import lu_pkg::UPDATE_FACTOR, lu_pkg::UPDATE_COLUMN, lu_pkg::UPDATE_VALUE_PAIR, lu_pkg::UPDATE_VALUE;
  import lu_pkg::UPDATE_INJECTION, lu_pkg::UPDATE_INJECTION_ORDERED;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INPUT STREAM
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [63:0]            in_data,

  // UPDATE BUSES
  output logic [UNITS-1:0]       upd_valid,
  output logic [UNITS-1:0][2:0]  upd_kind,
  output logic [UNITS-1:0][9:0]  upd_addr,
  output logic [UNITS-1:0][63:0] upd_data,
  input  logic [UNITS-1:0]       upd_credit,

  // SEQUENCER
  input  logic                   running,
  input  logic                   factors_valid,
  input  logic                   refactor_running,
  input  logic                   solve_running,
  output logic                   start_refactor,
  output logic                   start_solve,
  output logic                   invalidate,

  // EGRESS
  output logic                   skip_valid,
  output logic [15:0]            skip_step,
  input  logic                   skip_ready,
  output logic [15:0]            solve_step,

  // REGISTERS
  input  logic                   step_write,
  input  logic [7:0]             step_wdata,
  output logic [7:0]             step_low,
  output logic [7:0]             dropped_words,
  output logic [7:0]             skipped_steps
);

  localparam int UNIT_WIDTH = $clog2(UNITS);
  localparam int CREDIT_WIDTH = $clog2(UPDATE_CREDITS + 1);
  localparam logic [15:0] INJECTION_WORDS = 16'd512;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    FRAME_DATA,
    FRAME_DROP,
    SOLVE_WAIT
  } state_t;

  // INPUT BUFFER
  // in_ready comes from a register, so a word can arrive in the cycle after the decoder
  // stalls. The buffer has room for it.
  logic        ready;
  logic        push;
  logic        pop;
  logic        word_valid;
  logic [63:0] word;
  logic [1:0]  buffered;

  assign in_ready = ready && rst_n;
  assign push = in_valid && in_ready;

  lu_fifo #(
    .WIDTH(64),
    .DEPTH(2)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (in_data),
    .pop       (pop),
    .head_valid(word_valid),
    .head_data (word),
    .count     (buffered)
  );

  // HEADER CHECKS
  logic [3:0]  header_kind;
  logic [15:0] header_count;
  logic        count_ok;
  logic        header_ok;

  assign header_kind = word[47:44];
  assign header_count = word[15:0];

  always_comb begin
    case (header_kind)
      FRAME_LOAD_FACTOR, FRAME_LOAD_COLUMN, FRAME_CONDUCTANCE: count_ok = 1'b1;
      FRAME_REFACTOR: count_ok = header_count == '0;
      FRAME_INJECTION: count_ok = header_count == INJECTION_WORDS;
      default: count_ok = 1'b0;
    endcase
  end

  assign header_ok = word[63:48] == HEADER_MARK && !word[43] && word[29:16] == '0 && count_ok;

  // SEQUENCER VIEW
  // A command issued in the last cycle has not reached the sequencer's state yet.
  logic idle;
  logic refactor_busy;
  logic solve_busy;
  logic factors_ready;

  assign idle = !running && !start_refactor && !start_solve;
  assign refactor_busy = refactor_running || start_refactor;
  assign solve_busy = solve_running || start_solve;
  assign factors_ready = factors_valid && !invalidate && !start_refactor;

  // UPDATE CREDITS
  logic [UNITS-1:0][CREDIT_WIDTH-1:0] credits;
  logic [UNITS-1:0]                   credit_returned;
  logic [UNITS-1:0]                   credit_left;
  logic                               credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int unit = 0; unit < UNITS; unit++) begin
      credit_left[unit] = credits[unit] != '0;
      credits_home = credits_home && credits[unit] == CREDIT_WIDTH'(UPDATE_CREDITS);
    end
  end

  // FRAME STATE
  state_t                state;
  logic [3:0]            frame_kind;
  logic [UNIT_WIDTH-1:0] frame_unit;
  logic [9:0]            address;    // next entry or word, or the injection word index
  logic [15:0]           remaining;  // words, or values of a conductance frame
  logic                  ordered;    // injection words take the units in turn

  // Update of the next data word
  logic                  injection;
  logic                  conductance;
  logic                  pair;
  logic [UNIT_WIDTH-1:0] target;
  logic [2:0]            update_kind;
  logic [9:0]            update_addr;
  logic                  last_word;

  assign injection = frame_kind == FRAME_INJECTION;
  assign conductance = frame_kind == FRAME_CONDUCTANCE;
  assign pair = remaining != 16'd1;
  // Words of an ordered injection frame take the units in turn, and each unit places its
  // k-th word by the order its host loaded.
  assign target = !injection ? frame_unit : ordered ? address[2:0] : address[8:6];
  assign last_word = conductance ? remaining <= 16'd2 : remaining == 16'd1;

  // Skip slots of a conductance word
  // A value slot marked like a header writes nothing and moves the entry address on by its
  // count. A word whose only value sits in the upper slot goes out as a single value, moved
  // into the lower half, and a word of skips alone goes nowhere.
  logic                  low_skip;
  logic                  high_skip;
  logic                  high_value;
  logic                  carries_update;
  logic [9:0]            low_step;
  logic [9:0]            high_step;
  logic [9:0]            value_addr;
  logic [63:0]           update_data;

  assign low_skip = word[31:16] == HEADER_MARK;
  assign high_skip = word[63:48] == HEADER_MARK;
  assign high_value = pair && !high_skip;
  assign carries_update = !conductance || !low_skip || high_value;
  assign low_step = low_skip ? word[9:0] : 10'd1;
  assign high_step = !pair ? 10'd0 : high_skip ? word[41:32] : 10'd1;
  assign value_addr = low_skip ? address + word[9:0] : address;
  assign update_addr = !injection ? (conductance ? value_addr : address)
                       : ordered ? {4'd0, address[8:3]} : {4'd0, address[5:0]};
  assign update_data = conductance && low_skip ? {word[31:0], word[63:32]} : word;

  always_comb begin
    case (frame_kind)
      FRAME_LOAD_FACTOR: update_kind = UPDATE_FACTOR;
      FRAME_LOAD_COLUMN: update_kind = UPDATE_COLUMN;
      FRAME_CONDUCTANCE: update_kind = !low_skip && high_value ? UPDATE_VALUE_PAIR : UPDATE_VALUE;
      default: update_kind = ordered ? UPDATE_INJECTION_ORDERED : UPDATE_INJECTION;
    endcase
  end

  // DECODER
  logic send;
  logic drop_bad;
  logic take_frame;
  logic take_refactor;
  logic take_injection;
  logic skip_injection;
  logic finish_injection;

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    drop_bad = 1'b0;
    take_frame = 1'b0;
    take_refactor = 1'b0;
    take_injection = 1'b0;
    skip_injection = 1'b0;
    finish_injection = 1'b0;
    case (state)
      EXPECT_HEADER: begin
        if (word_valid && !header_ok) begin
          pop = 1'b1;
          drop_bad = 1'b1;
        end else if (word_valid) begin
          case (header_kind)
            FRAME_REFACTOR: begin
              take_refactor = idle && credits_home;
            end
            FRAME_INJECTION: begin
              take_injection = !solve_busy && !refactor_busy && factors_ready;
              skip_injection = !solve_busy && (refactor_busy || !factors_ready) && skip_ready;
            end
            default: begin
              take_frame = idle;
            end
          endcase
          pop = take_refactor || take_injection || skip_injection || take_frame;
        end
      end
      FRAME_DATA: begin
        send = word_valid && credit_left[target] && carries_update;
        pop = word_valid && (credit_left[target] || !carries_update);
      end
      FRAME_DROP: begin
        pop = word_valid;
      end
      default: begin
        finish_injection = credits_home;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
    end else begin
      case (state)
        EXPECT_HEADER: begin
          if (take_frame && header_count != '0) begin
            state <= FRAME_DATA;
          end else if (take_injection) begin
            state <= FRAME_DATA;
          end else if (skip_injection) begin
            state <= FRAME_DROP;
          end
        end
        FRAME_DATA: begin
          if (pop && last_word && injection) begin
            state <= SOLVE_WAIT;
          end else if (pop && last_word) begin
            state <= EXPECT_HEADER;
          end
        end
        FRAME_DROP: begin
          if (pop && remaining == 16'd1) begin
            state <= EXPECT_HEADER;
          end
        end
        default: begin
          if (finish_injection) begin
            state <= EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_kind <= '0;
      frame_unit <= '0;
      address <= '0;
      remaining <= '0;
      ordered <= 1'b0;
    end else if (take_frame) begin
      frame_kind <= header_kind;
      frame_unit <= word[42:40];
      address <= word[39:30];
      remaining <= header_count;
    end else if (take_injection || skip_injection) begin
      frame_kind <= FRAME_INJECTION;
      address <= '0;
      remaining <= INJECTION_WORDS;
      ordered <= word[40];
    end else if (state == FRAME_DATA && pop) begin
      address <= conductance ? address + low_step + high_step : address + 10'd1;
      remaining <= remaining - (conductance && pair ? 16'd2 : 16'd1);
    end else if (state == FRAME_DROP && pop) begin
      remaining <= remaining - 16'd1;
    end
  end

  // INPUT READY
  // An injection frame that meets a running solve must wait with its header at the port, not in
  // the buffer. Once the last word of a delivered injection frame has been accepted, in_ready
  // stays low until its solve is over.
  logic [9:0] unaccepted;     // words of the delivered injection frame still to come
  logic       counting;
  logic       last_accepted;
  logic       closed;
  logic       opening;

  assign last_accepted = counting && push && unaccepted == 10'd1;
  assign opening = state == EXPECT_HEADER && !solve_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      unaccepted <= '0;
    end else if (take_injection) begin
      counting <= 1'b1;
      unaccepted <= 10'd513 - 10'(buffered) - 10'(push);
    end else if (counting && push) begin
      counting <= unaccepted != 10'd1;
      unaccepted <= unaccepted - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else if (last_accepted) begin
      closed <= 1'b1;
    end else if (opening) begin
      closed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= buffered + 2'(push) - 2'(pop) != 2'd2 && !last_accepted && !(closed && !opening);
    end
  end

  // Credit counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= upd_credit;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_credit
    logic spent;

    assign spent = send && target == UNIT_WIDTH'(unit);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[unit] <= CREDIT_WIDTH'(UPDATE_CREDITS);
      end else begin
        credits[unit] <= credits[unit] - CREDIT_WIDTH'(spent) + CREDIT_WIDTH'(credit_returned[unit]);
      end
    end
  end

  // UPDATE STAGE
  // One shared register at the decoder, then a register beside each unit, so the wire across
  // the strip has a cycle of its own.
  logic                  stage_valid;
  logic [UNIT_WIDTH-1:0] stage_unit;
  logic [2:0]            stage_kind;
  logic [9:0]            stage_addr;
  logic [63:0]           stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    stage_unit <= target;
    stage_kind <= update_kind;
    stage_addr <= update_addr;
    stage_data <= update_data;
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_bus
    logic        selected;
    logic        bus_clk;
    logic [2:0]  kind;
    logic [9:0]  addr;
    logic [63:0] data;

    assign selected = stage_valid && stage_unit == UNIT_WIDTH'(unit);

    lu_clock_gate u_gate (
      .clk        (clk),
      .enable     (selected),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (bus_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_valid[unit] <= 1'b0;
      end else begin
        upd_valid[unit] <= selected;
      end
    end

    always_ff @(posedge bus_clk) begin
      kind <= stage_kind;
      addr <= stage_addr;
      data <= stage_data;
    end

    assign upd_kind[unit] = kind;
    assign upd_addr[unit] = addr;
    assign upd_data[unit] = data;
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_refactor <= 1'b0;
      start_solve <= 1'b0;
      invalidate <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      start_refactor <= take_refactor;
      start_solve <= take_injection;
      invalidate <= take_frame;
      skip_valid <= skip_injection;
    end
  end

  // STEP NUMBER
  // Every injection frame taken, delivered or dropped, advances the step. Its frame carries
  // the advanced number.
  logic [15:0] step;
  logic [15:0] next_step;

  assign step_low = step[7:0];
  assign next_step = step + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (step_write) begin
      step <= {8'd0, step_wdata};
    end else if (take_injection || skip_injection) begin
      step <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_step <= '0;
      solve_step <= '0;
    end else if (skip_injection) begin
      skip_step <= next_step;
    end else if (take_injection) begin
      solve_step <= next_step;
    end
  end

  // ERROR COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_words <= '0;
    end else if (drop_bad && dropped_words != '1) begin
      dropped_words <= dropped_words + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_steps <= '0;
    end else if (skip_injection && skipped_steps != '1) begin
      skipped_steps <= skipped_steps + 8'd1;
    end
  end

endmodule
