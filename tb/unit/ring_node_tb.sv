// Unit testbench of a chain of nine ring nodes on asynchronous clocks.
`timescale 1ps / 1ps

module ring_node_tb;

  localparam int NODES = 9;
  localparam logic [7:0] ACCEPTED = 8'hA5;
  localparam logic [7:0] REJECTED = 8'h5A;
  localparam logic [1:0] RESULT = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;
  localparam int FRAMES = 4096;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   ring_running = 1'b0;
  int   ring_cycle = 0;
  int   jitter_ps = 400;

  // 1.111 ns core clock
  initial forever begin
    #555;
    clk = 1'b1;
    #556;
    clk = 1'b0;
  end

  // The ring clock is about 10 ns with a random spread on every half period, so that the
  // phase against clk covers every offset.
  initial forever begin
    if (ring_running) begin
      #(5000 - jitter_ps / 2 + $urandom_range(jitter_ps));
      ring_clk = 1'b1;
      ring_cycle++;
      #(5000 - jitter_ps / 2 + $urandom_range(jitter_ps));
      ring_clk = 1'b0;
    end else begin
      #1000;
    end
  end

  // CHAIN

  wire [NODES:0]        link_valid;
  wire [NODES:0][7:0]   link_data;
  wire [NODES-1:0]      reg_write;
  wire [NODES-1:0]      reg_read;
  wire [NODES-1:0][5:0] reg_addr;
  wire [NODES-1:0][7:0] reg_wdata;
  wire [NODES-1:0][7:0] reg_rdata;

  logic       host_valid = 1'b0;
  logic [7:0] host_data = 8'd0;

  assign link_valid[0] = host_valid;
  assign link_data[0] = host_data;

  // Position 0 is the top node, positions 1 to 8 are units 0 to 7.
  genvar k;

  for (k = 0; k < NODES; k++) begin : g_node
    lu_ring_node u_node (
      .clk           (clk),
      .rst_n         (rst_n),
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .node_id       (k == 0 ? 4'd8 : 4'(k - 1)),
      .ring_in_valid (link_valid[k]),
      .ring_in_data  (link_data[k]),
      .ring_out_valid(link_valid[k+1]),
      .ring_out_data (link_data[k+1]),
      .reg_write     (reg_write[k]),
      .reg_read      (reg_read[k]),
      .reg_addr      (reg_addr[k]),
      .reg_wdata     (reg_wdata[k]),
      .reg_rdata     (reg_rdata[k])
    );
  end

  // REGISTER BLOCKS

  // One RW register per node (STEP at the top, SCRATCH in a unit), constants elsewhere.
  logic [7:0] rw_register [NODES];
  int         writes [NODES];
  int         reads [NODES];
  logic [5:0] last_write_addr [NODES];
  logic [7:0] last_write_data [NODES];
  bit         last_pulse [NODES];

  function automatic logic [5:0] writable_address(int position);
    return position == 0 ? 6'h07 : 6'h03;
  endfunction

  function automatic logic [7:0] node_at(int position);
    return position == 0 ? 8'd8 : 8'(position - 1);
  endfunction

  function automatic logic [7:0] constant_value(int position, logic [5:0] address);
    if (position == 0)
      return address < 6'h07 ? 8'hC0 + 8'(address) : 8'h00;
    if (address == 6'h00)
      return 8'(position - 1);
    if (address <= 6'h02)
      return 8'h40 + 8'(16 * position) + 8'(address);
    return 8'h00;
  endfunction

  // The RW register is read outside the function, so that the assignment follows it.
  for (k = 0; k < NODES; k++) begin : g_register
    assign reg_rdata[k] = reg_addr[k] == writable_address(k) ? rw_register[k] : constant_value(k, reg_addr[k]);
  end

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Outputs count only once a reset has acted. A pulse in the first cycle of a core reset is
  // dropped by the register block, whose reset comes first.
  bit core_started = 1'b0;
  bit core_in_reset = 1'b0;

  always @(posedge clk) begin
    for (int p = 0; p < NODES; p++) begin
      if (core_started) begin
        check(^{reg_write[p], reg_read[p]} !== 1'bx, $sformatf("node position %0d: unknown access", p));
        if (reg_write[p] || reg_read[p])
          check(^{reg_addr[p], reg_wdata[p]} !== 1'bx, $sformatf("node position %0d: unknown address or data", p));
      end
      if (core_started && (reg_write[p] || reg_read[p])) begin
        check(!(core_in_reset && !rst_n), $sformatf("node position %0d: register access during core reset", p));
        check(!(reg_write[p] && reg_read[p]), $sformatf("node position %0d: write and read together", p));
        check(!last_pulse[p], $sformatf("node position %0d: access pulse longer than one cycle", p));
      end
      last_pulse[p] = core_started && (reg_write[p] || reg_read[p]);
      if (core_started && rst_n && reg_read[p])
        reads[p]++;
      if (core_started && rst_n && reg_write[p]) begin
        writes[p]++;
        last_write_addr[p] = reg_addr[p];
        last_write_data[p] = reg_wdata[p];
        check(reg_addr[p] == writable_address(p),
              $sformatf("node position %0d: write to read-only address %0h", p, reg_addr[p]));
      end
      if (!rst_n)
        rw_register[p] <= 8'h00;
      else if (reg_write[p] && reg_addr[p] == writable_address(p))
        rw_register[p] <= reg_wdata[p];
    end
    core_in_reset = !rst_n;
    if (!rst_n)
      core_started = 1'b1;
  end

  // FRAME MONITOR

  logic [31:0] sent_frame [FRAMES];
  int          sent_cycle [FRAMES];
  logic [31:0] received_frame [FRAMES];
  int          received_cycle [FRAMES];
  int          sent = 0;
  int          received = 0;
  int          received_bytes = 0;
  int          frame_start = 0;
  logic [31:0] assembly;

  bit ring_started = 1'b0;

  // A partial frame (cut by a ring reset) is discarded.
  always @(posedge ring_clk) begin
    if (ring_started)
      for (int p = 1; p <= NODES; p++) begin
        check(link_valid[p] !== 1'bx, $sformatf("node position %0d: unknown ring valid", p - 1));
        if (link_valid[p])
          check(^link_data[p] !== 1'bx, $sformatf("node position %0d: unknown ring data", p - 1));
      end
    if (!ring_rst_n)
      ring_started = 1'b1;
    if (link_valid[NODES]) begin
      if (received_bytes == 0)
        frame_start = ring_cycle;
      assembly = {assembly[23:0], link_data[NODES]};
      received_bytes++;
      if (received_bytes == 4) begin
        received_frame[received] = assembly;
        received_cycle[received] = frame_start;
        received++;
        received_bytes = 0;
      end
    end else begin
      received_bytes = 0;
    end
  end

  // HOST

  function automatic int position_of(logic [7:0] node);
    return node == 8'd8 ? 0 : int'(node) + 1;
  endfunction

  // Drives one frame from the next falling edge and leaves valid low for gap cycles after it.
  task automatic send_frame(input logic [7:0] node, input logic [1:0] operation,
                            input logic [5:0] address, input logic [7:0] data,
                            input int gap, output int index);
    logic [31:0] frame;
    frame = {node, operation, address, data, 8'h00};
    index = sent;
    sent_frame[index] = frame;
    for (int b = 3; b >= 0; b--) begin
      @(negedge ring_clk);
      if (b == 3)
        sent_cycle[index] = ring_cycle;
      host_valid = 1'b1;
      host_data = frame[8*b+:8];
    end
    sent++;
    @(negedge ring_clk);
    host_valid = 1'b0;
    host_data = 8'h00;
    repeat (gap - 1) @(negedge ring_clk);
  endtask

  task automatic wait_status(input int index, output logic [7:0] status);
    int waited;
    waited = 0;
    while (received <= index && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received <= index) begin
      check(1'b0, $sformatf("frame %0d never came back", index));
      received = index + 1;
    end
    check(received_frame[index][31:8] == sent_frame[index][31:8],
          $sformatf("frame %0d: bytes 0 to 2 changed on the ring", index));
    check(received_cycle[index] - sent_cycle[index] == NODES + 1,
          $sformatf("frame %0d: ring latency %0d cycles", index, received_cycle[index] - sent_cycle[index]));
    status = received_frame[index][7:0];
  endtask

  task automatic access(input logic [7:0] node, input logic [1:0] operation,
                        input logic [5:0] address, input logic [7:0] data,
                        output logic [7:0] status);
    int index;
    send_frame(node, operation, address, data, 1, index);
    wait_status(index, status);
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic expect_status(input logic [7:0] node, input logic [1:0] operation,
                               input logic [5:0] address, input logic [7:0] data,
                               input logic [7:0] expected, input string what);
    logic [7:0] status;
    access(node, operation, address, data, status);
    check(status == expected, $sformatf("%s: node %0d operation %0d address %0h gave %0h, expected %0h",
                                        what, node, operation, address, status, expected));
  endtask

  // Read request, then the read result once the read has had 16 ring cycles to complete.
  task automatic read_register(input logic [7:0] node, input logic [5:0] address,
                               output logic [7:0] value);
    int request;
    int result;
    logic [7:0] status;
    send_frame(node, READ, address, 8'h00, 12, request);
    send_frame(node, RESULT, 6'h00, 8'h00, 1, result);
    wait_status(request, status);
    check(status == ACCEPTED, $sformatf("read request to node %0d address %0h gave %0h", node, address, status));
    wait_status(result, value);
  endtask

  task automatic write_register(input logic [7:0] node, input logic [5:0] address,
                                input logic [7:0] data);
    expect_status(node, WRITE, address, data, ACCEPTED, "write");
    idle_ring(8);
  endtask

  // Retries an access until it is accepted and gives the number of rejected tries.
  task automatic access_until_accepted(input logic [7:0] node, input logic [1:0] operation,
                                       input logic [5:0] address, input logic [7:0] data,
                                       output int rejected);
    logic [7:0] status;
    rejected = 0;
    forever begin
      access(node, operation, address, data, status);
      if (status == ACCEPTED)
        break;
      check(status == REJECTED, $sformatf("retry to node %0d gave %0h", node, status));
      rejected++;
      if (rejected > 20)
        break;
    end
    check(rejected <= 20, $sformatf("node %0d never accepted an access", node));
  endtask

  task automatic wait_link_up();
    int rejected;
    for (int n = 0; n < NODES; n++)
      access_until_accepted(node_at(n), READ, 6'h00, 8'h00, rejected);
    idle_ring(8);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // The monitor drops frames cut by a ring reset, so restart its count from the host's.
  task automatic resync_monitor();
    idle_ring(NODES + 6);
    received = sent;
    received_bytes = 0;
  endtask

  int total_writes;
  int total_reads;

  task automatic count_accesses();
    total_writes = 0;
    total_reads = 0;
    for (int p = 0; p < NODES; p++) begin
      total_writes += writes[p];
      total_reads += reads[p];
    end
  endtask

  // TESTS

  // Power-up with the ring clock stopped: the core half must not act on the ring half.
  task automatic test_late_ring_clock();
    logic [7:0] value;
    int rejected;
    $display("test late_ring_clock at %0t ns", $time / 1000);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    #3_000_000;
    count_accesses();
    check(total_writes == 0 && total_reads == 0, "register access before the ring clock started");
    ring_running = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    count_accesses();
    check(total_writes == 0 && total_reads == 0, "register access during the ring reset");

    // First access in the first cycle after ring_rst_n rises, to the last node
    access_until_accepted(8'd7, WRITE, 6'h03, 8'h3C, rejected);
    $display("  last node accepted after %0d rejected frames", rejected);
    idle_ring(8);
    check(writes[8] == 1 && rw_register[8] == 8'h3C, "first write after the late ring clock");
    read_register(8'd7, 6'h03, value);
    check(value == 8'h3C, $sformatf("read back after the late ring clock gave %0h", value));
    count_accesses();
    check(total_writes == 1 && total_reads == 1, "accesses other than the two requested");
  endtask

  task automatic test_frames();
    logic [7:0] status;
    logic [7:0] value;
    int index;
    int previous_writes;
    $display("test frames at %0t ns", $time / 1000);
    wait_link_up();

    // Frames for no node pass unchanged, byte 3 included
    send_frame(8'd9, WRITE, 6'h03, 8'h11, 1, index);
    wait_status(index, status);
    check(status == 8'h00, "byte 3 of a frame for node 9 changed");
    send_frame(8'hFF, READ, 6'h00, 8'h00, 1, index);
    wait_status(index, status);
    check(status == 8'h00, "byte 3 of a frame for node 255 changed");

    // Writes and reads on every node
    for (int n = 0; n < NODES; n++) begin
      previous_writes = writes[n];
      write_register(node_at(n), writable_address(n), 8'h90 + 8'(n));
      check(writes[n] == previous_writes + 1, $sformatf("node %0d: write count", node_at(n)));
      check(last_write_addr[n] == writable_address(n) && last_write_data[n] == 8'h90 + 8'(n),
            $sformatf("node %0d: write address or data", node_at(n)));
    end
    for (int n = 0; n < NODES; n++) begin
      read_register(node_at(n), writable_address(n), value);
      check(value == 8'h90 + 8'(n), $sformatf("node %0d: read back %0h", node_at(n), value));
      read_register(node_at(n), 6'h00, value);
      check(value == constant_value(n, 6'h00), $sformatf("node %0d: address 0 read %0h", node_at(n), value));
      read_register(node_at(n), 6'h02, value);
      check(value == constant_value(n, 6'h02), $sformatf("node %0d: address 2 read %0h", node_at(n), value));
      read_register(node_at(n), 6'h2A, value);
      check(value == 8'h00, $sformatf("node %0d: unlisted address read %0h", node_at(n), value));
    end

    // Read result reports the last completed read
    read_register(8'd4, 6'h01, value);
    expect_status(8'd4, RESULT, 6'h00, 8'h00, constant_value(5, 6'h01), "second read result");
  endtask

  // Writes to read-only or unlisted registers and the reserved operation
  task automatic test_rejected();
    int before_writes;
    int before_reads;
    $display("test rejected accesses at %0t ns", $time / 1000);
    count_accesses();
    before_writes = total_writes;
    before_reads = total_reads;
    expect_status(8'd8, WRITE, 6'h00, 8'h55, REJECTED, "write to top STATUS");
    expect_status(8'd8, WRITE, 6'h03, 8'h55, REJECTED, "write to top SOLVE_LO");
    expect_status(8'd2, WRITE, 6'h00, 8'h55, REJECTED, "write to UNIT_ID");
    expect_status(8'd2, WRITE, 6'h07, 8'h55, REJECTED, "write to an unlisted unit register");
    expect_status(8'd5, RESERVED, 6'h03, 8'h55, REJECTED, "reserved operation");
    idle_ring(10);
    count_accesses();
    check(total_writes == before_writes && total_reads == before_reads, "a rejected access had an effect");
  endtask

  task automatic test_back_to_back();
    logic [7:0] status;
    int previous_writes;
    int first;
    int second;
    int frame_index [NODES];
    $display("test back-to-back frames at %0t ns", $time / 1000);

    // Two accesses to one node: the second is rejected and has no effect
    previous_writes = writes[3];
    send_frame(8'd2, WRITE, 6'h03, 8'h61, 1, first);
    send_frame(8'd2, WRITE, 6'h03, 8'h62, 1, second);
    wait_status(first, status);
    check(status == ACCEPTED, "first of two back-to-back writes");
    wait_status(second, status);
    check(status == REJECTED, "second of two back-to-back writes");
    idle_ring(10);
    check(writes[3] == previous_writes + 1 && rw_register[3] == 8'h61, "back-to-back writes to one node");

    // Accesses to different nodes are all accepted
    for (int n = 0; n < NODES; n++)
      send_frame(node_at(n), WRITE, writable_address(n), 8'hA0 + 8'(n), 1, frame_index[n]);
    for (int n = 0; n < NODES; n++) begin
      wait_status(frame_index[n], status);
      check(status == ACCEPTED, $sformatf("back-to-back write to position %0d", n));
    end
    idle_ring(10);
    for (int n = 0; n < NODES; n++)
      check(rw_register[n] == 8'hA0 + 8'(n), $sformatf("back-to-back write to position %0d", n));
  endtask

  task automatic test_spacing();
    logic [7:0] status;
    logic [7:0] value;
    int first;
    int second;
    int spacing;
    $display("test access spacing at %0t ns", $time / 1000);

    // Smallest byte 3 spacing at which a second access to one node is accepted
    spacing = 0;
    for (int gap = 1; gap <= 12 && spacing == 0; gap++) begin
      send_frame(8'd6, READ, 6'h00, 8'h00, gap, first);
      send_frame(8'd6, READ, 6'h00, 8'h00, 1, second);
      wait_status(first, status);
      check(status == ACCEPTED, "spacing test, first read");
      wait_status(second, status);
      if (status == ACCEPTED)
        spacing = gap + 4;
      idle_ring(10);
    end
    check(spacing != 0 && spacing <= 16, "a second access to one node was not accepted within 16 cycles");
    $display("  second access to one node accepted from a byte 3 spacing of %0d ring cycles", spacing);

    // Smallest spacing from read request to read result that returns the data
    spacing = 0;
    for (int gap = 1; gap <= 12 && spacing == 0; gap++) begin
      write_register(8'd1, 6'h03, 8'h70 + 8'(gap));
      send_frame(8'd1, READ, 6'h03, 8'h00, gap, first);
      send_frame(8'd1, RESULT, 6'h00, 8'h00, 1, second);
      wait_status(first, status);
      wait_status(second, value);
      if (value == 8'h70 + 8'(gap))
        spacing = gap + 4;
      idle_ring(10);
    end
    check(spacing != 0 && spacing <= 16, "a read did not complete within 16 ring cycles");
    $display("  read result valid from a byte 3 spacing of %0d ring cycles", spacing);
  endtask

  // Core reset at an offset after an access is launched at the last node. The access is
  // performed at most once and never after the reset has ended.
  task automatic test_core_reset(input int cycles, input int offset_ps, input bit is_write);
    logic [7:0] status;
    logic [7:0] status_after;
    logic [7:0] value;
    int index;
    int before_writes;
    int before_reads;
    int end_writes;
    int end_reads;
    int top_writes;
    int rejected;
    idle_ring(8);
    before_writes = writes[8];
    before_reads = reads[8];
    fork
      send_frame(8'd7, is_write ? WRITE : READ, 6'h03, 8'hC3, 1, index);
      begin
        // byte 3 reaches the last node NODES cycles after the host drives it
        @(negedge ring_clk);
        repeat (3 + NODES) @(posedge ring_clk);
        #(offset_ps);
        core_reset(cycles);
      end
    join
    end_writes = writes[8];
    end_reads = reads[8];
    top_writes = writes[0];

    // Access in the first frame after the reset
    access(8'd8, WRITE, 6'h07, 8'h5C, status_after);
    check(status_after == ACCEPTED || status_after == REJECTED, "status after a core reset");
    wait_status(index, status);
    check(status == ACCEPTED, "access before the core reset");
    idle_ring(16);
    check(writes[8] == end_writes && reads[8] == end_reads,
          $sformatf("access performed after a %0d-cycle core reset at %0d ps", cycles, offset_ps));
    check(writes[8] - before_writes <= (is_write ? 1 : 0) && reads[8] - before_reads <= (is_write ? 0 : 1),
          $sformatf("access performed twice around a %0d-cycle core reset at %0d ps", cycles, offset_ps));
    check(writes[0] - top_writes <= (status_after == ACCEPTED ? 1 : 0), "rejected access performed");
    check(rw_register[8] == 8'h00, $sformatf("write repeated after a core reset: %0h", rw_register[8]));

    access_until_accepted(8'd7, WRITE, 6'h03, 8'h77, rejected);
    idle_ring(8);
    check(writes[8] == end_writes + 1 && rw_register[8] == 8'h77, "write after a core reset");
    read_register(8'd7, 6'h03, value);
    check(value == 8'h77, "read after a core reset");
    write_register(8'd7, 6'h03, 8'h00);
  endtask

  // Long core reset in mid-traffic: accesses are rejected, frames still pass.
  task automatic test_long_core_reset();
    logic [7:0] status;
    logic [7:0] value;
    int before_writes;
    int before_reads;
    int rejected;
    $display("test long core reset at %0t ns", $time / 1000);
    read_register(8'd0, 6'h03, value);
    @(negedge clk);
    rst_n = 1'b0;
    idle_ring(4);
    count_accesses();
    before_writes = total_writes;
    before_reads = total_reads;
    for (int n = 0; n < NODES; n++) begin
      expect_status(node_at(n), WRITE, writable_address(n), 8'h12, REJECTED, "write in core reset");
      expect_status(node_at(n), READ, 6'h00, 8'h00, REJECTED, "read in core reset");
    end
    // The read result keeps the last completed read through a core reset
    expect_status(8'd0, RESULT, 6'h00, 8'h00, value, "read result in core reset");
    // The reset ends just before byte 3 of a write reaches the top node
    fork
      expect_status(8'd8, WRITE, 6'h07, 8'h12, REJECTED, "write in the first cycle after the core reset");
      begin
        repeat (4) @(negedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    count_accesses();
    check(total_writes == before_writes && total_reads == before_reads, "access performed in core reset");
    access_until_accepted(8'd8, WRITE, 6'h07, 8'h34, rejected);
    $display("  top node accepted %0d frames after the core reset ended", rejected);
    idle_ring(8);
    check(rw_register[0] == 8'h34, "write after a long core reset");
  endtask

  // Ring reset at an offset after an access is launched at the last node.
  task automatic test_ring_reset(input int cycles, input int offset_ps, input bit is_write);
    logic [7:0] value;
    logic [7:0] status;
    int index;
    int before_writes;
    int before_reads;
    int rejected;
    write_register(8'd7, 6'h03, 8'hE1);
    before_writes = writes[8];
    before_reads = reads[8];
    fork
      send_frame(8'd7, is_write ? WRITE : READ, is_write ? 6'h03 : 6'h01, 8'hE2, 1, index);
      begin
        @(negedge ring_clk);
        repeat (3 + NODES) @(posedge ring_clk);
        #(offset_ps);
        fork
          ring_reset(cycles);
          // Nothing is forwarded while the ring is in reset
          begin
            @(negedge ring_rst_n);
            @(posedge ring_clk);
            #1;
            while (!ring_rst_n) begin
              for (int p = 1; p <= NODES; p++)
                check(!link_valid[p], "ring forwards a byte in ring reset");
              @(posedge ring_clk);
              #1;
            end
          end
        join
      end
    join
    wait_status(index, status);
    check(status == ACCEPTED, "access before the ring reset");
    // An access in the first ring cycle after the reset is rejected
    expect_status(8'd8, WRITE, 6'h07, 8'h66, REJECTED, "write in the first cycle after the ring reset");
    resync_monitor();
    expect_status(8'd7, RESULT, 6'h00, 8'h00, 8'h00, "read result after the ring reset");
    check(writes[8] - before_writes <= (is_write ? 1 : 0), "write performed twice around a ring reset");
    check(reads[8] - before_reads <= (is_write ? 0 : 1), "read performed twice around a ring reset");
    // A new read returns its own data and never the data of the lost one
    access_until_accepted(8'd7, READ, 6'h03, 8'h00, rejected);
    idle_ring(16);
    expect_status(8'd7, RESULT, 6'h00, 8'h00, rw_register[8], "read result after a ring reset");
    read_register(8'd7, 6'h02, value);
    check(value == constant_value(8, 6'h02), "second read after a ring reset");
  endtask

  task automatic test_both_resets();
    int rejected;
    logic [7:0] value;
    $display("test both resets at %0t ns", $time / 1000);
    fork
      core_reset(6);
      ring_reset(2);
    join
    resync_monitor();
    access_until_accepted(8'd3, WRITE, 6'h03, 8'h4D, rejected);
    idle_ring(8);
    read_register(8'd3, 6'h03, value);
    check(value == 8'h4D, "access after both resets");
  endtask

  // MAIN

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int p = 0; p < NODES; p++) begin
      writes[p] = 0;
      reads[p] = 0;
      last_pulse[p] = 1'b0;
    end

    test_late_ring_clock();
    test_frames();
    test_rejected();
    test_back_to_back();
    test_spacing();

    $display("test short core resets during a write at %0t ns", $time / 1000);
    for (int offset = 0; offset < 80_000; offset += 1_700)
      test_core_reset(4, offset, 1'b1);
    $display("test core resets during a read at %0t ns", $time / 1000);
    for (int offset = 0; offset < 80_000; offset += 3_100)
      test_core_reset(offset % 2 == 0 ? 1 : 30, offset, 1'b0);
    $display("test one-cycle core resets during a write at %0t ns", $time / 1000);
    for (int offset = 0; offset < 80_000; offset += 2_300)
      test_core_reset(1, offset, 1'b1);
    test_long_core_reset();

    $display("test ring resets during a read at %0t ns", $time / 1000);
    for (int offset = 0; offset < 80_000; offset += 2_900)
      test_ring_reset(1 + offset % 3, offset, 1'b0);
    $display("test ring resets during a write at %0t ns", $time / 1000);
    for (int offset = 0; offset < 80_000; offset += 3_700)
      test_ring_reset(1, offset, 1'b1);
    test_both_resets();

    check(sent <= FRAMES, "frame log overflow");
    $display("  %0d frames sent", sent);
    $display("ring_node_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "ring_node_tb FAIL");
    $display("ring_node_tb PASS");
    $finish;
  end

  initial begin
    #1_000_000_000;
    $fatal(1, "ring_node_tb FAIL: watchdog");
  end

endmodule
