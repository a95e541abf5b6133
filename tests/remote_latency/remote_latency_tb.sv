`timescale 1ns/1ps

module remote_latency_tb;

  localparam int UNITS = 8;
  localparam int SETUP_LIMIT = 4096;
  localparam int FRAME_LIMIT = 1024;
  localparam int READ_LIMIT = 256;
  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int DRAIN_CYCLES = 500;
  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime RING_PERIOD = 10.0;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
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
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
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

  // PARTITION PORTS
  logic [UNITS-1:0]       request_valid;
  logic [UNITS-1:0][23:0] request_data;
  logic [UNITS-1:0]       response_valid;
  logic [UNITS-1:0][47:0] response_data;

`define UNIT_PORTS(n) \
  assign request_valid[n] = dut.u_column``n``.xbar_req_out_valid; \
  assign request_data[n] = dut.u_column``n``.xbar_req_out_data; \
  assign response_valid[n] = dut.u_column``n``.xbar_rsp_in_valid; \
  assign response_data[n] = dut.u_column``n``.xbar_rsp_in_data;

  `UNIT_PORTS(0)
  `UNIT_PORTS(1)
  `UNIT_PORTS(2)
  `UNIT_PORTS(3)
  `UNIT_PORTS(4)
  `UNIT_PORTS(5)
  `UNIT_PORTS(6)
  `UNIT_PORTS(7)

`undef UNIT_PORTS

  // VECTORS
  logic [63:0] counts [4];
  logic [63:0] setup_words [SETUP_LIMIT];
  logic [63:0] injection_words [FRAME_LIMIT];
  logic [63:0] voltage_words [FRAME_LIMIT];
  logic [63:0] read_words [READ_LIMIT];
  int setup_count;
  int injection_count;
  int voltage_count;
  int read_count;

  task automatic load_vectors();
    string data;
    if (!$value$plusargs("data=%s", data)) begin
      $display("ERROR: no +data=DIR given");
      $finish;
    end
    $readmemh({data, "/count.hex"}, counts);
    $readmemh({data, "/setup.hex"}, setup_words);
    $readmemh({data, "/injection.hex"}, injection_words);
    $readmemh({data, "/voltages.hex"}, voltage_words);
    $readmemh({data, "/reads.hex"}, read_words);
    setup_count = int'(counts[0]);
    injection_count = int'(counts[1]);
    voltage_count = int'(counts[2]);
    read_count = int'(counts[3]);
  endtask

  // ERRORS
  int errors = 0;

  task automatic error(string message);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // INPUT STREAM
  logic [63:0] stream_words [SETUP_LIMIT + FRAME_LIMIT];
  int stream_end = 0;
  int sent = 0;

  assign in_valid = sent < stream_end;
  assign in_data = sent < stream_end ? stream_words[sent] : 64'd0;

  always @(posedge clk) begin
    if (in_valid && in_ready) sent <= sent + 1;
  end

  // OUTPUT STREAM
  int received = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (received >= voltage_count) begin
        error($sformatf("extra output word %016x", out_data));
      end else if (out_data !== voltage_words[received]) begin
        error($sformatf("output word %0d is %016x, expected %016x", received, out_data, voltage_words[received]));
      end
      received++;
    end
  end

  // REMOTE READ MONITOR
  // Ports are sampled at the falling edge, so a value seen there was loaded at the rising edge
  // counted in cycle. The requesting unit's response register loads one edge after its
  // xbar_rsp_in_valid is seen.
  bit monitoring = 1'b0;
  bit outstanding = 1'b0;
  bit answered;
  int requester;
  int server;
  int kind;
  int tag;
  longint issued;
  int measured = 0;
  int worst = -1;
  int worst_by_pair [UNITS][UNITS][2];

  initial begin
    for (int a = 0; a < UNITS; a++)
      for (int b = 0; b < UNITS; b++)
        for (int k = 0; k < 2; k++)
          worst_by_pair[a][b][k] = -1;
  end

  task automatic take_response(int unit);
    int cycles;
    if (!outstanding || unit != requester) begin
      error($sformatf("response at unit %0d with no read of its own outstanding", unit));
      return;
    end
    if (int'(response_data[unit][47:43]) != tag) begin
      error($sformatf("response tag %0d at unit %0d, request tag %0d", response_data[unit][47:43], unit, tag));
    end
    if (!answered) begin
      answered = 1'b1;
      cycles = int'(cycle + 1 - issued);
      if (cycles > worst_by_pair[requester][server][kind]) worst_by_pair[requester][server][kind] = cycles;
      if (cycles > worst) worst = cycles;
      $display("read %0d phase %0d requester %0d server %0d kind %0d tag %0d: %0d cycles",
               measured, read_words[measured][13:12], requester, server, kind, tag, cycles);
      measured++;
    end
    if (response_data[unit][0]) outstanding = 1'b0;
  endtask

  task automatic take_request(int unit);
    int expected_requester;
    int expected_server;
    int expected_kind;
    if (outstanding) begin
      error($sformatf("request from unit %0d while the read of unit %0d is outstanding", unit, requester));
    end
    requester = unit;
    server = int'(request_data[unit][23:21]);
    kind = int'(request_data[unit][1:0]);
    tag = int'(request_data[unit][6:2]);
    issued = cycle;
    outstanding = 1'b1;
    answered = 1'b0;
    if (measured >= read_count) begin
      error($sformatf("unexpected read from unit %0d to unit %0d, kind %0d", requester, server, kind));
      return;
    end
    expected_requester = int'(read_words[measured][11:8]);
    expected_server = int'(read_words[measured][7:4]);
    expected_kind = int'(read_words[measured][3:0]);
    if (requester != expected_requester || server != expected_server || kind != expected_kind) begin
      error($sformatf("read %0d from unit %0d to unit %0d kind %0d, expected %0d to %0d kind %0d", measured,
                      requester, server, kind, expected_requester, expected_server, expected_kind));
    end
    if (kind > 1) begin
      error($sformatf("read of reserved kind %0d", kind));
      kind = 1;
    end
  endtask

  always @(negedge clk) begin
    if (monitoring) begin
      if ($isunknown(request_valid) || $isunknown(response_valid)) begin
        error("unknown valid at a crossbar port");
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        if (response_valid[unit] === 1'b1) take_response(unit);
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        if (request_valid[unit] === 1'b1) take_request(unit);
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog, %0d of %0d input words sent, %0d of %0d output words, %0d of %0d reads",
               sent, setup_count + injection_count, received, voltage_count, measured, read_count);
      $display("remote_latency errors %0d", errors + 1);
      $finish;
    end
  end

  // SEQUENCE
  initial begin
    load_vectors();
    if (setup_count <= 0 || setup_count > SETUP_LIMIT || injection_count <= 0 || injection_count > FRAME_LIMIT
        || voltage_count <= 0 || voltage_count > FRAME_LIMIT || read_count <= 0 || read_count > READ_LIMIT) begin
      $display("ERROR: bad vector counts %0d %0d %0d %0d", setup_count, injection_count, voltage_count, read_count);
      $display("remote_latency errors 1");
      $finish;
    end

    // Reset
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (cycle < RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    monitoring = 1'b1;

    // Structure, conductances and refactorization
    for (int index = 0; index < setup_count; index++) stream_words[index] = setup_words[index];
    @(negedge clk);
    stream_end = setup_count;
    while (sent < stream_end) @(posedge clk);

    // Injections are dropped until the refactorization has ended.
    while (dut.factors_valid !== 1'b1) @(posedge clk);
    $display("refactorization done at cycle %0d", cycle);
    for (int index = 0; index < injection_count; index++) stream_words[setup_count + index] = injection_words[index];
    @(negedge clk);
    stream_end = setup_count + injection_count;

    while (received < voltage_count) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
    monitoring = 1'b0;

    // Results
    if (outstanding) error("a remote read was never answered");
    if (measured != read_count) error($sformatf("%0d remote reads measured, %0d expected", measured, read_count));
    for (int a = 0; a < UNITS; a++)
      for (int b = 0; b < UNITS; b++)
        for (int k = 0; k < 2; k++)
          if (worst_by_pair[a][b][k] >= 0)
            $display("pair requester %0d server %0d kind %0d: %0d cycles", a, b, k, worst_by_pair[a][b][k]);
    $display("remote_reads %0d", measured);
    if (measured > 0) $display("remote_read_cycles %0d", worst);
    $display("remote_latency errors %0d", errors);
    $finish;
  end

endmodule
