`timescale 1ns/1ps
module lu_msub_pipe_tb;

  localparam logic [31:0] NO_CHECK = 32'hffff_ffff;
  localparam int COMMAND_OP = 0;
  localparam int COMMAND_RESET = 1;
  localparam int COMMAND_WAIT_IDLE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [2:0] op_kind = '0;
  logic [7:0] op_addr = '0;
  logic [31:0] op_b = '0;
  logic [31:0] op_c = '0;
  logic [1:0] op_tag = '0;
  logic res_valid;
  logic [31:0] res_data;
  logic [1:0] res_tag;
  logic idle;
  logic srv_valid = 1'b0;
  logic [7:0] srv_addr = '0;
  logic [31:0] srv_data;
  logic res_word_valid;
  logic [63:0] res_word;
  logic put_valid = 1'b0;
  logic put_ready;
  logic [7:0] put_row = '0;
  logic [31:0] put_value = '0;

  lu_msub_pipe dut (.*);

  always #0.5555 clk = ~clk;

  logic [31:0] ops [0:2000000];
  logic [31:0] server [0:200000];
  string directory;
  string name;
  int op_count;
  int server_count;
  int errors = 0;

  task automatic fail(input string text);
    if (errors < 30) $display("cycle error: %s", text);
    errors++;
  endtask

  // Expected results in issue order
  logic [31:0] expect_data [$];
  logic [1:0] expect_tag [$];
  logic [31:0] expect_cycle [$];
  int expect_index [$];

  int cycle = 0;
  int position = 0;
  int wait_count = 0;
  int accepted = 0;
  int server_index = 0;
  int reset_count = 0;
  logic reset_done = 1'b0;
  logic server_check = 1'b0;
  logic [31:0] server_expected;
  int results = 0;
  int timed = 0;
  int served = 0;
  int collisions = 0;
  int resets = 0;

  function automatic logic [31:0] word(input int index, input int field);
    return ops[1 + 5 * index + field];
  endfunction

  function automatic int gap_of(input int index);
    logic [31:0] control;
    if (index >= op_count) return 0;
    control = ops[1 + 5 * index];
    return int'(control[27:20]);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    if (!$value$plusargs("case=%s", name)) $fatal(1, "no +case");
    $readmemh({directory, "/", name, "_ops.hex"}, ops);
    $readmemh({directory, "/", name, "_server.hex"}, server);
    op_count = ops[0] / 5;
    server_count = server[0] / 3;
    wait_count = gap_of(0);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Cycle 0 is the first cycle after reset is released.
    forever begin
      logic [31:0] control;
      int command;
      logic accept;

      // RESULTS OF THIS CYCLE
      if (res_valid) begin
        if (expect_data.size() == 0) begin
          fail($sformatf("%0d: result without a pending read", cycle));
        end else begin
          int index;
          logic [31:0] want_cycle;
          index = expect_index.pop_front();
          want_cycle = expect_cycle.pop_front();
          if (res_data !== expect_data[0]) fail($sformatf("%0d: op %0d result %08x, expected %08x", cycle, index, res_data, expect_data[0]));
          if (res_tag !== expect_tag[0]) fail($sformatf("%0d: op %0d tag %0d, expected %0d", cycle, index, res_tag, expect_tag[0]));
          if (want_cycle != NO_CHECK) begin
            if (cycle != int'(want_cycle)) fail($sformatf("op %0d result in cycle %0d, expected %0d", index, cycle, want_cycle));
            timed++;
          end
          void'(expect_data.pop_front());
          void'(expect_tag.pop_front());
          results++;
        end
      end
      if (server_check) begin
        if (srv_data !== server_expected) fail($sformatf("%0d: server read %08x, expected %08x", cycle, srv_data, server_expected));
        served++;
      end
      server_check = 1'b0;

      // INPUTS OF THIS CYCLE
      control = position < op_count ? word(position, 0) : 32'd0;
      command = int'(control[31:28]);
      srv_valid = 1'b0;
      op_valid = 1'b0;

      if (position < op_count && command == COMMAND_RESET) begin
        if (!reset_done) begin
          rst_n = 1'b0;
          reset_done = 1'b1;
          reset_count = int'(control[27:20]);
          resets++;
        end else if (reset_count > 0) begin
          reset_count--;
        end
        if (reset_count == 0) begin
          // Whatever was in flight is lost.
          rst_n = 1'b1;
          reset_done = 1'b0;
          expect_data.delete();
          expect_tag.delete();
          expect_cycle.delete();
          expect_index.delete();
          position++;
          wait_count = gap_of(position);
        end
      end else begin
        if (server_index < server_count && accepted == int'(server[1 + 3 * server_index]) + 1) begin
          srv_valid = 1'b1;
          srv_addr = server[2 + 3 * server_index][7:0];
          server_expected = server[3 + 3 * server_index];
          server_check = 1'b1;
          server_index++;
        end
        if (position < op_count && command == COMMAND_OP && wait_count == 0) begin
          op_valid = 1'b1;
          op_kind = control[10:8];
          op_addr = control[7:0];
          op_tag = control[17:16];
          op_b = word(position, 1);
          op_c = word(position, 2);
        end else begin
          op_kind = 3'(cycle);
          op_addr = 8'(cycle * 37);
          op_b = 32'hdead_beef;
          op_c = 32'hdead_beef;
        end
        accept = op_valid & op_ready;
        if (srv_valid && !idle && op_valid) collisions++;
        if (accept) begin
          if (word(position, 3) != NO_CHECK) begin
            expect_data.push_back(word(position, 3));
            expect_tag.push_back(control[17:16]);
            expect_cycle.push_back(word(position, 4));
            expect_index.push_back(position);
          end
          accepted++;
          position++;
          wait_count = gap_of(position);
        end else if (position < op_count && command == COMMAND_OP && wait_count > 0) begin
          wait_count--;
        end else if (position < op_count && command == COMMAND_WAIT_IDLE && idle) begin
          position++;
          wait_count = gap_of(position);
        end
      end

      @(negedge clk);
      cycle++;

      // Control outputs are never unknown after reset (four-state simulators).
      if ((^{op_ready, res_valid, idle}) === 1'bx) fail($sformatf("%0d: unknown control output %b%b%b", cycle, op_ready, res_valid, idle));

      // RESET BEHAVIOUR
      if (reset_done && (res_valid || !idle)) fail($sformatf("%0d: pipeline busy during reset", cycle));

      if (position >= op_count && server_index >= server_count && idle && expect_data.size() == 0 && !server_check) begin
        break;
      end
      if (cycle > 4 * op_count + 1000) begin
        fail($sformatf("watchdog at op %0d of %0d", position, op_count));
        break;
      end
    end

    $display("lu_msub_pipe %s: %0d ops, %0d results (%0d with cycle checks), %0d server reads (%0d beside ops), %0d resets, %0d cycles",
             name, op_count, results, timed, served, collisions, resets, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
