`timescale 1ns/1ps

module xcheck_tb;

  localparam int UNITS = 8;
  localparam int WINDOW_CYCLES = 400;
  localparam int READY_WAIT = 1000;
  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime RING_PERIOD = 10.0;
  localparam logic [15:0] HEADER_MARK = 16'hFFA5;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = 64'd0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;
  logic ring_scan_out;

  dabola_lu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .ring_scan_in  (1'b0),
    .scan_out      (scan_out),
    .ring_scan_out (ring_scan_out)
  );

  // CLOCKS
  longint cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // CHECKS
  bit checking = 1'b0;
  int samples = 0;
  int checked_cycles = 0;
  int unknown = 0;
  int reported = 0;

  task automatic check(input string name, input logic [7:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (reported < 40) begin
        reported++;
        $display("UNKNOWN cycle %0d: %s = %b", cycle, name, value);
      end
    end
  endtask

`define CHECK(signal) check(`"signal`", signal);

`define CHECK_UNIT(n) \
  `CHECK(dut.u_column``n``.xbar_req_out_valid) \
  `CHECK(dut.u_column``n``.xbar_rsp_out_valid) \
  `CHECK(dut.u_column``n``.xbar_req_in_credit) \
  `CHECK(dut.u_column``n``.upd_in_credit) \
  `CHECK(dut.u_column``n``.seq_done) \
  `CHECK(dut.u_column``n``.seq_reached) \
  `CHECK(dut.u_column``n``.volt_out_valid) \
  `CHECK(dut.u_column``n``.ring_out_valid)

  // Outputs settle at the rising edge, so they are sampled at the falling one.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      `CHECK(in_ready)
      `CHECK(out_valid)
      `CHECK(ring_out_valid)
      `CHECK(dut.seq_start)
      `CHECK(dut.seq_open)
      `CHECK(dut.upd_in_valid)
      `CHECK(dut.volt_out_credit)
      `CHECK(dut.xbar_req_in_valid)
      `CHECK(dut.xbar_req_out_credit)
      `CHECK(dut.xbar_rsp_in_valid)
      `CHECK(dut.xbar_rsp_out_credit)
      `CHECK_UNIT(0)
      `CHECK_UNIT(1)
      `CHECK_UNIT(2)
      `CHECK_UNIT(3)
      `CHECK_UNIT(4)
      `CHECK_UNIT(5)
      `CHECK_UNIT(6)
      `CHECK_UNIT(7)
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      `CHECK(ring_out_valid)
    end
  end

`undef CHECK_UNIT
`undef CHECK

  // STIMULUS
  int reset_cycles = 64;
  int ring_reset_cycles = 8;
  int settle_edges = 0;
  int words_sent = 0;
  int words_received = 0;
  int ring_bytes = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready) words_received <= words_received + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_bytes <= ring_bytes + 1;
  end

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [2:0] unit, input logic [15:0] count);
    return {HEADER_MARK, kind, 1'b0, unit, 10'd0, 14'd0, count};
  endfunction

  task automatic send(input logic [63:0] word);
    int waited;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = word;
    @(posedge clk);
    waited = 0;
    while (in_ready !== 1'b1) begin
      if (waited == READY_WAIT) begin
        $display("ERROR: in_ready not high for %0d cycles, word %0d not sent", READY_WAIT, words_sent);
        finish();
      end
      waited++;
      @(posedge clk);
    end
    words_sent++;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_ring(input logic [7:0] node, input logic [7:0] operation);
    logic [7:0] frame [4];
    frame[0] = node;
    frame[1] = operation;
    frame[2] = 8'd0;
    frame[3] = 8'd0;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("settle_edges=%d", settle_edges));
    $display("core reset %0d cycles, ring reset %0d ring cycles, checks from %0d ring edges after release",
             reset_cycles, ring_reset_cycles, settle_edges);

    // Both resets from time zero, with both clocks running
    fork
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // The resets pass a register at the top pin and another at each partition pin.
    repeat (settle_edges) @(posedge ring_clk);
    @(negedge clk);
    checking = 1'b1;
    $display("resets released, checking from cycle %0d", cycle);

    // Idle inputs
    repeat (WINDOW_CYCLES) @(posedge clk);

    // A few words: entries for unit 2, table words for unit 5, one bad word, and an injection
    // frame, which is dropped and answered with a skipped step because no factors are valid.
    send(header(4'd1, 3'd2, 16'd3));
    send(64'h0800_0000_3F80_0000);
    send(64'h0000_0401_BF00_0000);
    send(64'h0000_0802_3E80_0000);
    send(header(4'd2, 3'd5, 16'd2));
    send(64'h0000_0000_0000_0000);
    send(64'h0000_0000_0000_0000);
    send(64'h1234_5678_9ABC_DEF0);
    send(header(4'd5, 3'd0, 16'd512));
    for (int word = 0; word < 512; word++) send({32'h3F80_0000, 32'hBF80_0000});
    send_ring(8'd8, 8'h80);
    send_ring(8'd3, 8'h80);
    repeat (WINDOW_CYCLES) @(posedge clk);
    finish();
  end

  task automatic finish();
    checking = 1'b0;
    $display("xcheck input words %0d, output words %0d, ring bytes out %0d", words_sent, words_received, ring_bytes);
    $display("xcheck checked cycles %0d, samples %0d, unknown %0d", checked_cycles, samples, unknown);
    $finish;
  endtask

  initial begin
    #(20us);
    $display("ERROR: time limit");
    finish();
  end

endmodule
