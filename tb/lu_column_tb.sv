`timescale 1ns/1ps

module lu_column_tb;

  // UPDATE BUS KINDS
  localparam int UPDATE_FACTOR = 0;
  localparam int UPDATE_COLUMN = 1;
  localparam int UPDATE_VALUE_PAIR = 2;
  localparam int UPDATE_VALUE = 3;
  localparam int UPDATE_INJECTION = 4;
  localparam int UPDATE_RESERVED = 5;
  localparam int UPDATE_ORDERED = 6;

  // CREDITS AND LATENCIES
  localparam int UPDATE_CREDITS = 8;
  localparam int SERVER_CREDITS = 4;          // server request FIFO, held by the top
  localparam int SERVER_LATENCY = 4;          // request egress station (edge 2) to response ingress station (edge 6)
  localparam int GROUP = 8;

  // SEQUENCER MODES
  localparam int MODE_REFACTOR = 0;
  localparam int BARRIER_ALL_DONE = 63;
  localparam int HOLD_CYCLES = 4;             // the sequencer's bound hold after seq_start

  // FP32 PATTERNS
  localparam logic [31:0] FP_TWO = 32'h4000_0000;
  localparam logic [31:0] FP_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] FP_EXPONENT_ONE = 32'h0080_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_HALF = 32'h3F00_0000;
  localparam logic [31:0] FP_THREE = 32'h4040_0000;
  localparam logic [31:0] FP_FIVE = 32'h40A0_0000;
  localparam logic [31:0] FP_LARGE = 32'h7F40_0000;       // 1.5 x 2^127
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_MINUS_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;

  // PORTS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic ring_scan_in;
  logic ring_scan_out;
  logic [2:0] unit_id;
  logic xbar_req_out_valid;
  logic [23:0] xbar_req_out_data;
  logic xbar_req_out_credit;
  logic xbar_req_in_valid;
  logic [23:0] xbar_req_in_data;
  logic xbar_req_in_credit;
  logic xbar_rsp_out_valid;
  logic [47:0] xbar_rsp_out_data;
  logic xbar_rsp_out_credit;
  logic xbar_rsp_in_valid;
  logic [47:0] xbar_rsp_in_data;
  logic upd_in_valid;
  logic [2:0] upd_in_kind;
  logic [9:0] upd_in_addr;
  logic [63:0] upd_in_data;
  logic upd_in_credit;
  logic volt_out_valid;
  logic [63:0] volt_out_data;
  logic volt_out_credit;
  logic seq_start;
  logic [1:0] seq_mode;
  logic [5:0] seq_open;
  logic [5:0] seq_reached;
  logic seq_done;
  logic seq_pivot_zero;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  lu_column dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .ring_scan_in        (ring_scan_in),
    .ring_scan_out       (ring_scan_out),
    .unit_id             (unit_id),
    .xbar_req_out_valid  (xbar_req_out_valid),
    .xbar_req_out_data   (xbar_req_out_data),
    .xbar_req_out_credit (xbar_req_out_credit),
    .xbar_req_in_valid   (xbar_req_in_valid),
    .xbar_req_in_data    (xbar_req_in_data),
    .xbar_req_in_credit  (xbar_req_in_credit),
    .xbar_rsp_out_valid  (xbar_rsp_out_valid),
    .xbar_rsp_out_data   (xbar_rsp_out_data),
    .xbar_rsp_out_credit (xbar_rsp_out_credit),
    .xbar_rsp_in_valid   (xbar_rsp_in_valid),
    .xbar_rsp_in_data    (xbar_rsp_in_data),
    .upd_in_valid        (upd_in_valid),
    .upd_in_kind         (upd_in_kind),
    .upd_in_addr         (upd_in_addr),
    .upd_in_data         (upd_in_data),
    .upd_in_credit       (upd_in_credit),
    .volt_out_valid      (volt_out_valid),
    .volt_out_data       (volt_out_data),
    .volt_out_credit     (volt_out_credit),
    .seq_start           (seq_start),
    .seq_mode            (seq_mode),
    .seq_open            (seq_open),
    .seq_reached         (seq_reached),
    .seq_done            (seq_done),
    .seq_pivot_zero      (seq_pivot_zero),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data)
  );

  // SETTINGS
  string test_name;
  realtime clk_period_ns;
  bit failed;
  bit checking;
  longint cycle;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL %s", test_name);
    end
    $finish(0);
    wait (!failed);
  endtask

  task automatic note(string message);
    $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period_ns - $floor(clk_period_ns * 500.0) / 1000.0);
      clk = 1'b1;
      #($floor(clk_period_ns * 500.0) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  realtime watchdog_limit;

  initial begin
    wait (watchdog_limit > 0.0);
    #(watchdog_limit);
    fail("watchdog: simulation time limit");
  end

  // FACTOR STORE MODEL
  // Entries as the updates sent so far leave them, in the order they were sent.
  logic [63:0] store[1024];
  logic [63:0] table_words[128];

  function automatic logic [63:0] make_entry(logic [31:0] value, int row);
    logic [63:0] entry;
    entry = 64'd0;
    entry[31:0] = value;
    entry[41:32] = 10'(row);
    entry[59] = 1'b1;                      // a
    return entry;
  endfunction

  function automatic logic [63:0] make_column(int start, int sec1, int sec2, int sec3, int fend, int diag);
    logic [63:0] word;
    word = 64'd0;
    word[9:0] = 10'(start);
    word[17:10] = 8'(sec1);
    word[25:18] = 8'(sec2);
    word[33:26] = 8'(sec3);
    word[41:34] = 8'(fend);
    word[49:42] = 8'(diag);
    return word;
  endfunction

  // UPDATE BUS DRIVER
  // Updates go out back to back while credits last, so a conductance value can meet the
  // write of the one before it in the same bank.
  typedef struct {
    int kind;
    int addr;
    logic [63:0] data;
  } update_t;

  update_t update_queue[$];
  int update_credits;
  int updates_sent;
  int updates_done;

  always @(posedge clk) begin
    if (upd_in_credit === 1'b1 && checking) begin
      updates_done++;
      update_credits++;
      if (update_credits > UPDATE_CREDITS) fail("update credit returned with no update outstanding");
    end
    if (update_queue.size() > 0 && update_credits > 0) begin
      upd_in_valid <= 1'b1;
      upd_in_kind <= 3'(update_queue[0].kind);
      upd_in_addr <= 10'(update_queue[0].addr);
      upd_in_data <= update_queue[0].data;
      update_credits--;
      updates_sent++;
      void'(update_queue.pop_front());
    end else begin
      upd_in_valid <= 1'b0;
      upd_in_kind <= 3'($urandom);
      upd_in_addr <= 10'($urandom);
      upd_in_data <= {$urandom, $urandom};
    end
  end

  task automatic send_update(int kind, int addr, logic [63:0] data);
    update_t update;
    update.kind = kind;
    update.addr = addr;
    update.data = data;
    update_queue.push_back(update);
    case (kind)
      UPDATE_FACTOR: store[addr] = data;
      UPDATE_COLUMN: table_words[addr % 128] = data;
      UPDATE_VALUE_PAIR: begin
        store[addr][31:0] = data[31:0];
        store[(addr + 1) % 1024][31:0] = data[63:32];
      end
      UPDATE_VALUE: store[addr][31:0] = data[31:0];
      default: ;
    endcase
  endtask

  // Every update sent must come back as exactly one credit.
  task automatic wait_updates_performed(string what);
    int waited;
    waited = 0;
    while ((update_queue.size() != 0 || update_credits != UPDATE_CREDITS) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (update_credits != UPDATE_CREDITS)
      fail($sformatf("%s: %0d of %0d updates performed, %0d credits missing", what, updates_done, updates_sent,
                     UPDATE_CREDITS - update_credits));
  endtask

  // SERVER PORT
  typedef struct {
    int column;
    int section;
    int group;
    int tag;
    int index;
    longint sent;
    bit idle;                             // sent while the server had nothing in hand
  } request_t;

  typedef struct {
    logic [31:0] value;
    int row;
    bit last;
    bit first;
    int tag;
    int request;
  } response_t;

  request_t request_queue[$];
  request_t request_flight[$];
  response_t response_expect[$];
  int server_credits;
  int responses;
  int requests_sent;
  int requests_timed;
  longint last_response_cycle;

  always @(posedge clk) begin
    if (xbar_req_in_credit === 1'b1 && checking) begin
      server_credits++;
      if (server_credits > SERVER_CREDITS) fail("server request credit returned with no request outstanding");
    end
    if (request_queue.size() > 0 && server_credits > 0) begin
      xbar_req_in_valid <= 1'b1;
      xbar_req_in_data <= {3'($urandom), 7'(request_queue[0].column), 2'(request_queue[0].section),
                           5'(request_queue[0].group), 5'(request_queue[0].tag), 2'd0};
      request_queue[0].sent = cycle;
      request_queue[0].idle = request_flight.size() == 0 && cycle > last_response_cycle + 1;
      request_flight.push_back(request_queue[0]);
      void'(request_queue.pop_front());
      server_credits--;
      requests_sent++;
    end else begin
      xbar_req_in_valid <= 1'b0;
      xbar_req_in_data <= 24'($urandom);
    end
  end

  // The top's response ingress FIFO sends each entry on at once, so every response frees its
  // station entry one cycle later. The first response of a request that found the server idle
  // must come after exactly the fixed latency.
  always @(posedge clk) begin
    xbar_rsp_out_credit <= 1'b0;
    if (checking && xbar_rsp_out_valid === 1'b1) begin
      response_t expected;
      if (response_expect.size() == 0 || request_flight.size() == 0)
        fail($sformatf("response %h with none expected", xbar_rsp_out_data));
      expected = response_expect.pop_front();
      if (request_flight[0].index != expected.request) fail("bench request records out of step");
      if (expected.first && request_flight[0].idle) begin
        requests_timed++;
        if (cycle - request_flight[0].sent != SERVER_LATENCY)
          fail($sformatf("first response of request %0d came %0d cycles after the request, expected %0d",
                         expected.request, cycle - request_flight[0].sent, SERVER_LATENCY));
      end
      last_response_cycle = cycle;
      if (xbar_rsp_out_data[42:11] !== expected.value || int'(xbar_rsp_out_data[10:1]) != expected.row ||
          xbar_rsp_out_data[0] !== expected.last || int'(xbar_rsp_out_data[47:43]) != expected.tag)
        fail($sformatf("response of request %0d: tag %0d value %h row %0d last %b, expected tag %0d value %h row %0d last %b",
                       expected.request, xbar_rsp_out_data[47:43], xbar_rsp_out_data[42:11], xbar_rsp_out_data[10:1],
                       xbar_rsp_out_data[0], expected.tag, expected.value, expected.row, expected.last));
      if (expected.last) void'(request_flight.pop_front());
      responses++;
      xbar_rsp_out_credit <= 1'b1;
    end else if (checking && xbar_rsp_out_valid !== 1'b0) begin
      fail("xbar_rsp_out_valid is unknown");
    end
  end

  // A kind 0 request answers with the L entries of its section from entry 8 group on.
  task automatic read_group(int column, int section, int group, int tag);
    request_t request;
    response_t response;
    logic [63:0] word;
    int bound[5];
    int first;
    int count;
    word = table_words[column];
    bound[0] = 0;
    bound[1] = int'(word[17:10]);
    bound[2] = int'(word[25:18]);
    bound[3] = int'(word[33:26]);
    bound[4] = int'(word[41:34]);
    first = bound[section] > int'(word[49:42]) ? bound[section] : int'(word[49:42]) + 1;
    first += GROUP * group;
    count = bound[section + 1] - first;
    if (count > GROUP) count = GROUP;
    response.tag = tag;
    response.request = requests_sent + request_queue.size();
    if (count <= 0) begin
      response.value = 32'd0;
      response.row = 256 * section;
      response.last = 1'b1;
      response.first = 1'b1;
      response_expect.push_back(response);
    end
    for (int n = 0; n < count; n++) begin
      word = store[int'(table_words[column][9:0]) + first + n];
      response.value = word[31:0];
      response.row = int'(word[41:32]);
      response.last = n == count - 1;
      response.first = n == 0;
      response_expect.push_back(response);
    end
    request.column = column;
    request.section = section;
    request.group = group;
    request.tag = tag;
    request.index = response.request;
    request.sent = -1;
    request.idle = 1'b0;
    request_queue.push_back(request);
  endtask

  task automatic wait_responses(string what);
    int waited;
    waited = 0;
    while ((response_expect.size() != 0 || request_queue.size() != 0) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (response_expect.size() != 0) fail($sformatf("%s: %0d responses never came", what, response_expect.size()));
    wait_clk(4);
    if (server_credits != SERVER_CREDITS) fail($sformatf("%s: %0d server request credits missing", what, SERVER_CREDITS - server_credits));
  endtask

  // REMOTE SERVER MODEL
  // Unit 1 answers this unit's requests from remote_rows and remote_values, in request order,
  // REMOTE_LATENCY cycles after the request and one response a cycle, as a server that is
  // never busy. The top's request station frees its entry one cycle after the request.
  localparam int REMOTE_LATENCY = 8;
  localparam int REMOTE_SERVER = 1;

  bit remote_columns;
  int remote_rows[int][$];                // by the server's column
  logic [31:0] remote_values[int][$];
  logic [47:0] remote_pending[$];
  longint remote_due[$];
  int remote_requests;
  logic [31:0] remote_sums[int];          // partial sums by 128 x server + slot

  always @(posedge clk) begin
    xbar_req_out_credit <= 1'b0;
    xbar_rsp_in_valid <= 1'b0;
    xbar_rsp_in_data <= 48'($urandom);
    if (checking && xbar_req_out_valid === 1'b1) begin
      int column;
      int section;
      int group;
      int tag;
      int found;
      int added;
      longint due;
      int sum_key;
      bit sum_asked;
      column = int'(xbar_req_out_data[20:14]);
      section = int'(xbar_req_out_data[13:12]);
      group = int'(xbar_req_out_data[11:7]);
      tag = int'(xbar_req_out_data[6:2]);
      sum_key = 128 * int'(xbar_req_out_data[23:21]) + column;
      sum_asked = xbar_req_out_data[1:0] == 2'd1 && remote_sums.exists(sum_key);
      if (!sum_asked && (!remote_columns || int'(xbar_req_out_data[23:21]) != REMOTE_SERVER
          || xbar_req_out_data[1:0] != 2'd0 || !remote_rows.exists(column)))
        fail($sformatf("unexpected remote request %h", xbar_req_out_data));
      remote_requests++;
      xbar_req_out_credit <= 1'b1;
      due = remote_due.size() == 0 ? cycle + REMOTE_LATENCY : remote_due[$] + 1;
      if (due < cycle + REMOTE_LATENCY) due = cycle + REMOTE_LATENCY;
      found = 0;
      added = 0;
      if (sum_asked) begin
        remote_pending.push_back({5'(tag), remote_sums[sum_key], 10'd0, 1'b0});
        remote_due.push_back(due);
        added++;
      end
      for (int n = 0; n < remote_rows[column].size() && !sum_asked; n++) begin
        if (remote_rows[column][n] / 256 == section) begin
          if (found >= GROUP * group && found < GROUP * (group + 1)) begin
            remote_pending.push_back({5'(tag), remote_values[column][n], 10'(remote_rows[column][n]), 1'b0});
            remote_due.push_back(due + added);
            added++;
          end
          found++;
        end
      end
      if (added == 0) begin
        remote_pending.push_back({5'(tag), 32'd0, 10'(256 * section), 1'b0});
        remote_due.push_back(due);
      end
      remote_pending[$][0] = 1'b1;
    end
    if (remote_due.size() > 0 && remote_due[0] <= cycle) begin
      xbar_rsp_in_valid <= 1'b1;
      xbar_rsp_in_data <= remote_pending.pop_front();
      void'(remote_due.pop_front());
    end
  end

  // SEQUENCER PORTS
  bit readout;                            // set from a back sweep's seq_start to its 64th word
  int pivot_zero_pulses;
  bit pivot_zero_last;

  always @(posedge clk) begin
    if (checking) begin
      if (seq_pivot_zero === 1'b1) pivot_zero_pulses++;
      if (seq_pivot_zero === 1'b1 && pivot_zero_last) fail("seq_pivot_zero high for more than one cycle");
      if (seq_pivot_zero !== 1'b0 && seq_pivot_zero !== 1'b1) fail("seq_pivot_zero is unknown");
      if (xbar_req_out_valid !== 1'b0 && !remote_columns && remote_sums.size() == 0)
        fail("remote read request from a column without U entries");
      if (volt_out_valid !== 1'b0 && !readout) fail("voltage word without a read-out");
      pivot_zero_last = seq_pivot_zero === 1'b1;
    end
  end

  // seq_done of the previous sweep must fall within the cycles that the sequencer ignores it.
  task automatic refactor(string what, int pulses);
    int waited;
    pivot_zero_pulses = 0;
    @(posedge clk);
    seq_start <= 1'b1;
    seq_mode <= 2'(MODE_REFACTOR);
    seq_open <= 6'd0;
    @(posedge clk);
    seq_start <= 1'b0;
    waited = 0;
    while (seq_done !== 1'b0 && waited < HOLD_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (seq_done !== 1'b0) fail($sformatf("%s: seq_done still %b %0d cycles after seq_start", what, seq_done, waited + 1));
    while (seq_done !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (seq_done !== 1'b1) fail($sformatf("%s: seq_done did not rise", what));
    if (seq_reached != 6'(BARRIER_ALL_DONE)) fail($sformatf("%s: seq_reached is %0d with the sweep done", what, seq_reached));
    wait_clk(8);
    if (pivot_zero_pulses != pulses)
      fail($sformatf("%s: %0d seq_pivot_zero pulses, expected %0d", what, pivot_zero_pulses, pulses));
    note($sformatf("%s: done after %0d cycles", what, waited));
  endtask

  // COLUMN UNDER TEST
  // Column 0 has its diagonal first and eleven L entries, nine in section 0 and two in
  // section 1. Column 1 ends the list.
  localparam int ENTRY_COUNT = 12;
  localparam int SECTION_ONE = 10;
  int rows[ENTRY_COUNT] = '{0, 2, 5, 9, 17, 33, 64, 100, 180, 250, 300, 400};
  logic [31:0] values[ENTRY_COUNT];

  // Values of A, sent in an order where several updates wait for the bank of the one before.
  task automatic send_conductances(logic [31:0] pivot);
    values[0] = pivot;
    for (int i = 1; i < ENTRY_COUNT; i++)
      values[i] = {i[0], 8'(120 + i), 23'($urandom)};
    send_update(UPDATE_VALUE, 1, {32'($urandom), values[1]});
    send_update(UPDATE_VALUE, 5, {32'($urandom), values[5]});
    send_update(UPDATE_VALUE_PAIR, 2, {values[3], values[2]});
    send_update(UPDATE_VALUE_PAIR, 3, {values[4], values[3]});
    send_update(UPDATE_VALUE, 9, {32'($urandom), values[9]});
    send_update(UPDATE_VALUE_PAIR, 5, {values[6], values[5]});
    send_update(UPDATE_VALUE, 0, {32'($urandom), values[0]});
    send_update(UPDATE_VALUE, 4, {32'($urandom), values[4]});
    send_update(UPDATE_RESERVED, 7, {32'($urandom), 32'($urandom)});
    send_update(UPDATE_VALUE_PAIR, 7, {values[8], values[7]});
    send_update(UPDATE_VALUE_PAIR, 10, {values[11], values[10]});
    send_update(UPDATE_VALUE, 6, {32'($urandom), values[6]});
  endtask

  task automatic read_column(string what);
    read_group(0, 0, 0, 3);
    read_group(0, 0, 1, 12);
    read_group(0, 0, 2, 7);
    read_group(0, 1, 0, 0);
    read_group(0, 2, 0, 15);
    wait_responses(what);
  endtask

  task automatic load_structure();
    for (int i = 0; i < ENTRY_COUNT; i++) send_update(UPDATE_FACTOR, i, make_entry(32'($urandom) & 32'h3FFF_FFFF, rows[i]));
    send_update(UPDATE_COLUMN, 0, make_column(0, SECTION_ONE, ENTRY_COUNT, ENTRY_COUNT, ENTRY_COUNT, 0));
    send_update(UPDATE_COLUMN, 1, 64'd0);
    wait_updates_performed("structure load");
  endtask

  // With pivot 2 the reciprocal is 0.5, so every L entry is halved exactly.
  task automatic expect_halved();
    for (int i = 1; i < ENTRY_COUNT; i++) begin
      if (store[i][31:0] != values[i]) fail("bench store model out of step");
      store[i][31:0] = values[i] - FP_EXPONENT_ONE;
    end
  endtask

  // TEST: COLUMN_PORTS
  task automatic test_column_ports();

    // structure, with every entry's value not yet A
    load_structure();

    // the server reads the store as loaded, with its fixed latency when idle
    read_group(0, 0, 0, 9);
    wait_responses("read after the structure load");
    read_column("read of the loaded column");

    // A values with bank conflicts, then a factor write behind a value write of its bank
    send_conductances(FP_TWO);
    send_update(UPDATE_VALUE, 8, {32'($urandom), values[8]});
    send_update(UPDATE_FACTOR, 4, make_entry(values[4], rows[4]));
    wait_updates_performed("conductance values");
    read_column("read of the conductance values");

    // refactorization with pivot 2
    refactor("refactorization with pivot 2", 0);
    expect_halved();
    read_column("read of the factors");

    // a zero pivot, then pivot 2 again
    send_conductances(32'd0);
    wait_updates_performed("conductance values with a zero pivot");
    refactor("refactorization with a zero pivot", 1);
    send_conductances(FP_TWO);
    wait_updates_performed("conductance values after a zero pivot");
    refactor("refactorization after a zero pivot", 0);
    expect_halved();
    read_column("read of the factors after a zero pivot");
    if (requests_timed == 0) fail("no request found the server idle");
    note($sformatf("%0d updates, %0d requests (%0d timed), %0d responses", updates_sent, requests_sent, requests_timed,
                   responses));
  endtask

  // TEST: ZERO_PIVOT_FACTORS
  // A pivot of -0 has the reciprocal -infinity, so every L entry becomes an infinity of the
  // opposite sign to its A value.
  task automatic test_zero_pivot_factors();
    load_structure();
    send_conductances(32'h8000_0000);
    wait_updates_performed("conductance values with a zero pivot");
    refactor("refactorization with a zero pivot", 1);
    for (int i = 1; i < ENTRY_COUNT; i++) store[i][31:0] = FP_INFINITY | {~values[i][31], 31'd0};
    read_column("read of the factors of a zero pivot");
  endtask

  // TEST: SPECIAL_VALUES
  // Columns 0 and 1 have zero pivots, so their L entries are infinite, and an entry outside A
  // is zero times infinity. Column 2 has finite factors. Column 3 takes updates from all three
  // and has the reciprocal 0.5, so its L entries show the updated rows as they are. Column 4
  // has an infinite pivot and column 5 a NaN pivot. Row r is local column r, and the expected
  // values of U and diagonal entries are kept although the server reads only L entries.
  logic [31:0] special_expected[$];

  // An entry outside A gets a random value, which the load must replace by +0.
  task automatic special_entry(int row, bit in_a, logic [31:0] value, logic [31:0] expected);
    logic [63:0] entry;
    entry = make_entry(in_a ? value : 32'($urandom), row);
    entry[51:45] = 7'(row);
    entry[59] = in_a;
    send_update(UPDATE_FACTOR, special_expected.size(), entry);
    special_expected.push_back(expected);
  endtask

  task automatic special_column(int column, int diag);
    int start;
    int fend;
    start = 0;
    for (int c = 0; c < column; c++) start += int'(table_words[c][41:34]);
    fend = special_expected.size() - start;
    send_update(UPDATE_COLUMN, column, make_column(start, fend, fend, fend, fend, diag));
  endtask

  task automatic test_special_values();

    // r0 = 1 / -0
    special_entry(0, 1'b1, FP_MINUS_ZERO, FP_MINUS_INFINITY);
    special_entry(4, 1'b1, FP_ONE, FP_MINUS_INFINITY);
    special_entry(5, 1'b1, FP_ONE, FP_MINUS_INFINITY);
    special_entry(6, 1'b0, 32'd0, FP_NAN);
    special_column(0, 0);

    // r1 = 1 / +0
    special_entry(1, 1'b1, 32'd0, FP_INFINITY);
    special_entry(2, 1'b1, FP_ONE, FP_INFINITY);
    special_entry(5, 1'b1, FP_ONE, FP_INFINITY);
    special_column(1, 0);

    special_entry(2, 1'b1, FP_TWO, FP_HALF);
    special_entry(6, 1'b1, FP_ONE, FP_HALF);
    special_entry(7, 1'b0, 32'd0, 32'd0);
    special_column(2, 0);

    // Row 2 becomes the multiplier -infinity. Row 4 is 1.5 x 2^127 + infinity, which the
    // finite datapath would not round to infinity. Row 5 is 1 + infinity - infinity, row 6 is
    // 1 - NaN + infinity, and row 7 keeps 1 because the L entry +0 is skipped.
    special_entry(0, 1'b1, FP_ONE, FP_ONE);
    special_entry(1, 1'b1, FP_ONE, FP_ONE);
    special_entry(2, 1'b1, FP_ONE, FP_MINUS_INFINITY);
    special_entry(3, 1'b1, FP_TWO, FP_HALF);
    special_entry(4, 1'b1, FP_LARGE, FP_INFINITY);
    special_entry(5, 1'b1, FP_ONE, FP_NAN);
    special_entry(6, 1'b1, FP_ONE, FP_NAN);
    special_entry(7, 1'b1, FP_ONE, FP_HALF);
    special_column(3, 3);

    // pivot 1 - (-1)(-infinity), so r4 = -0
    special_entry(0, 1'b1, FP_MINUS_ONE, FP_MINUS_ONE);
    special_entry(4, 1'b1, FP_ONE, FP_MINUS_ZERO);
    special_entry(5, 1'b1, FP_ONE, FP_NAN);
    special_entry(6, 1'b1, FP_ONE, FP_NAN);
    special_entry(7, 1'b1, FP_THREE, FP_MINUS_ZERO);
    special_column(4, 1);

    // pivot 1 - NaN
    special_entry(3, 1'b1, FP_ONE, FP_ONE);
    special_entry(4, 1'b0, 32'd0, FP_MINUS_INFINITY);
    special_entry(5, 1'b1, FP_ONE, FP_NAN);
    special_entry(6, 1'b0, 32'd0, FP_NAN);
    special_entry(7, 1'b0, 32'd0, FP_NAN);
    special_entry(8, 1'b1, FP_FIVE, FP_NAN);
    special_column(5, 2);

    send_update(UPDATE_COLUMN, 6, 64'd0);
    wait_updates_performed("structure with zero pivots");
    refactor("refactorization with special values", 2);
    for (int i = 0; i < special_expected.size(); i++) store[i][31:0] = special_expected[i];
    for (int c = 0; c < 6; c++) read_group(c, 0, 0, 2 * c + 1);
    wait_responses("read of the factors with special values");
    note($sformatf("%0d L entries read back", responses));
  endtask

  // TEST: REMOTE_BURST
  // FP32 bits of numerator / 2^shift, for a numerator from 1 to 2^24 - 1
  function automatic logic [31:0] exact_float(int numerator, int shift);
    int top;
    logic [31:0] bits;
    top = 0;
    for (int b = 0; b < 24; b++) if (numerator >> b != 0) top = b;
    bits[31] = 1'b0;
    bits[30:23] = 8'(127 + top - shift);
    bits[22:0] = 23'((numerator << (23 - top)) & 32'h7F_FFFF);
    return bits;
  endfunction

  task automatic remote_entry(int address, int row, int column, logic [31:0] value);
    logic [63:0] entry;
    entry = make_entry(value, row);
    entry[44:42] = 3'(REMOTE_SERVER);
    entry[51:45] = 7'(column);
    entry[61] = 1'b1;                      // single
    send_update(UPDATE_FACTOR, address, entry);
  endtask

  // Column 0 has two U entries in section 0 whose columns sit on unit 1, and its diagonal and
  // nine L entries in section 1. In section 1 both multipliers come from the staged U values,
  // so the responses of the two requests go to the pipeline back to back. The first response
  // of the second column updates the row of the last response of the first, and the pipeline
  // stalls on that hazard while four more responses wait. With pivot 2 every value is exact.
  task automatic test_remote_burst();
    logic [31:0] expected[12];
    remote_columns = 1'b1;

    // unit 1's columns: L(2), L(300..305) of column 0, and L(305..309) of column 1, all one
    remote_rows[0] = '{2, 300, 301, 302, 303, 304, 305};
    remote_rows[1] = '{305, 306, 307, 308, 309};
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < remote_rows[c].size(); n++) remote_values[c].push_back(FP_ONE);

    // U(1) = 1 and U(2) = 3 - 1 = 2 in section 0, pivot 3 - 1 = 2 in section 1
    remote_entry(0, 1, 0, FP_ONE);
    remote_entry(1, 2, 1, FP_THREE);
    send_update(UPDATE_FACTOR, 2, make_entry(FP_THREE, 300));
    expected[0] = FP_ONE;
    expected[1] = FP_TWO;
    expected[2] = FP_HALF;

    // L(r) = (A(r) - 1 from column 0 - 2 from column 1) / 2, with A(r) = 2 (r - 290)
    for (int i = 3; i < 12; i++) begin
      int row;
      int value;
      row = 298 + i;
      value = 2 * (row - 290);
      if (row <= 305) value -= 1;
      if (row >= 305) value -= 2;
      send_update(UPDATE_FACTOR, i, make_entry(exact_float(2 * (row - 290), 0), row));
      expected[i] = exact_float(value, 1);
    end
    send_update(UPDATE_COLUMN, 0, make_column(0, 2, 12, 12, 12, 2));
    send_update(UPDATE_COLUMN, 1, 64'd0);
    wait_updates_performed("structure with remote columns");

    refactor("refactorization with remote columns", 0);
    for (int i = 0; i < 12; i++) store[i][31:0] = expected[i];
    if (remote_requests != 4) fail($sformatf("%0d remote requests, expected 4", remote_requests));
    read_group(0, 1, 0, 5);
    read_group(0, 1, 1, 9);
    wait_responses("read of the factors with remote columns");
    note($sformatf("%0d remote requests, %0d L entries read back", remote_requests, responses));
  endtask

  // TEST: BACK_SWEEP
  // Forty local columns. Every value is an integer far below 2^24, so each FP32 result is exact
  // and the order of the updates to a row does not matter.
  //   39        U entries on rows 6 and 34, so the reads of rows 38 to 35 pass its updates
  //   38 to 35  no U entries, so their reads and scalings follow each other while column 39
  //             waits at the head
  //   34 to 25  a chain: each column updates the row of the next, so every x(j) reaches the op
  //             issuer in the cycle its scaling ends; every fourth one also updates a row below 8
  //   24        U entries on rows 3 and 5
  //   23 to 12  no U entries but column 22 (rows 0 to 2), and no column above writes these rows
  //   11 to 0   each column updates the row of the next, every third one also the row three down
  localparam int MODE_FORWARD = 1;
  localparam int MODE_BACK = 2;
  localparam int BARRIER_BACK_DONE = 0;
  localparam int SOLVE_COLUMNS = 40;
  localparam int READOUT_WORDS = 64;
  localparam int SWEEP_CYCLES = 3000;
  localparam int RESET_CYCLES = 4;            // the shortest core reset
  localparam int CUT_CYCLES = 124;            // from the back sweep's seq_start: a scaling of the chain in flight
  localparam real EXACT_LIMIT = 4194304.0;    // 2^22

  // Entries by column. Under Verilator 5.046 a fixed array of queues indexed by a variable
  // keeps only its last push, so the columns are keys of associative arrays.
  int upper_rows[int][$];
  real upper_values[int][$];
  int lower_rows[int][$];
  real lower_values[int][$];
  int entries_added;
  real reciprocals[SOLVE_COLUMNS];
  real injections[2 * READOUT_WORDS];
  real solution[2 * READOUT_WORDS];
  logic [63:0] readout_words[$];
  int credit_pulses;

  // The egress side: credits for the whole frame, one a cycle, and every word kept.
  always @(posedge clk) begin
    volt_out_credit <= credit_pulses > 0;
    if (credit_pulses > 0) credit_pulses--;
    if (checking && readout && volt_out_valid === 1'b1) readout_words.push_back(volt_out_data);
  end

  // FP32 bits of an integer below EXACT_LIMIT, zeros with their sign
  function automatic logic [31:0] exact_bits(real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (bits[62:0] == 63'd0) return {bits[63], 31'd0};
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  task automatic check_exact(real value);
    if (value != real'(longint'(value)) || value >= EXACT_LIMIT || value <= -EXACT_LIMIT)
      fail($sformatf("bench case leaves the exact range: %f", value));
  endtask

  task automatic clear_structure();
    for (int j = 0; j < SOLVE_COLUMNS; j++) begin
      upper_rows[j] = {};
      upper_values[j] = {};
      lower_rows[j] = {};
      lower_values[j] = {};
    end
    entries_added = 0;
  endtask

  task automatic add_upper(int column, int row, real value);
    upper_rows[column].push_back(row);
    upper_values[column].push_back(value);
    entries_added++;
  endtask

  task automatic add_lower(int column, int row, real value);
    lower_rows[column].push_back(row);
    lower_values[column].push_back(value);
    entries_added++;
  endtask

  function automatic logic [63:0] solve_entry(real value, int row);
    logic [63:0] entry;
    entry = make_entry(exact_bits(value), row);
    entry[51:45] = 7'(row);
    return entry;
  endfunction

  task automatic solve_structure();
    clear_structure();
    for (int j = 0; j < SOLVE_COLUMNS; j++) begin
      if (j % 3 == 0) reciprocals[j] = -1.0;
      else if (j % 7 == 0) reciprocals[j] = 2.0;
      else reciprocals[j] = 1.0;
    end
    for (int j = 1; j < 12; j++) begin
      if (j % 3 == 0) add_upper(j, j - 3, 1.0);
      add_upper(j, j - 1, j % 2 == 0 ? 1.0 : -1.0);
    end
    add_upper(22, 0, 1.0);
    add_upper(22, 1, -1.0);
    add_upper(22, 2, 1.0);
    add_upper(24, 3, 1.0);
    add_upper(24, 5, -1.0);
    for (int j = 25; j < 35; j++) begin
      if (j % 4 == 0) add_upper(j, j % 8, 1.0);
      add_upper(j, j - 1, j % 2 == 0 ? 1.0 : -1.0);
    end
    add_upper(39, 6, -1.0);
    add_upper(39, 34, 1.0);
    for (int j = 0; j < SOLVE_COLUMNS - 1; j++) begin
      if (j % 2 == 0) add_lower(j, j + 1, -1.0);
      if (j % 5 == 0 && j + 5 < SOLVE_COLUMNS) add_lower(j, j + 5, 1.0);
    end
    load_solve_structure();
  endtask

  // Entries by column: U rows upwards, the reciprocal, L rows downwards. Every entry added
  // must be loaded, and the structure must fit the store.
  task automatic load_solve_structure();
    int address;
    int upper_total;
    int lower_total;
    upper_total = 0;
    lower_total = 0;
    for (int j = 0; j < SOLVE_COLUMNS; j++) begin
      if (upper_rows[j].size() != upper_values[j].size() || lower_rows[j].size() != lower_values[j].size())
        fail($sformatf("solve structure: column %0d has rows and values of different counts", j));
      upper_total += upper_rows[j].size();
      lower_total += lower_rows[j].size();
    end
    if (upper_total + lower_total != entries_added)
      fail($sformatf("solve structure holds %0d of the %0d entries added", upper_total + lower_total, entries_added));
    if (upper_total + lower_total + SOLVE_COLUMNS > 1024) fail("solve structure does not fit the factor store");
    note($sformatf("solve structure: %0d U entries, %0d L entries", upper_total, lower_total));
    address = 0;
    for (int j = 0; j < SOLVE_COLUMNS; j++) begin
      int count;
      count = upper_rows[j].size() + 1 + lower_rows[j].size();
      for (int n = 0; n < upper_rows[j].size(); n++) send_update(UPDATE_FACTOR, address + n, solve_entry(upper_values[j][n], upper_rows[j][n]));
      send_update(UPDATE_FACTOR, address + upper_rows[j].size(), solve_entry(reciprocals[j], j));
      for (int n = 0; n < lower_rows[j].size(); n++)
        send_update(UPDATE_FACTOR, address + upper_rows[j].size() + 1 + n, solve_entry(lower_values[j][n], lower_rows[j][n]));
      send_update(UPDATE_COLUMN, j, make_column(address, count, count, count, count, upper_rows[j].size()));
      address += count;
    end
    send_update(UPDATE_COLUMN, SOLVE_COLUMNS, 64'd0);
    wait_updates_performed("solve structure");
  endtask

  // y = L^-1 b, then x = U^-1 y with U's diagonal given by its reciprocals; rows past the last
  // column keep their injection
  task automatic solve_expected(int seed);
    for (int i = 0; i < 2 * READOUT_WORDS; i++) begin
      injections[i] = real'((7 * i + 13 * seed) % 23 - 11);
      if (injections[i] == 0.0) injections[i] = 12.0;
      solution[i] = injections[i];
    end
    for (int j = 0; j < SOLVE_COLUMNS; j++)
      for (int n = 0; n < lower_rows[j].size(); n++) begin
        solution[lower_rows[j][n]] -= lower_values[j][n] * solution[j];
        check_exact(solution[lower_rows[j][n]]);
      end
    for (int j = SOLVE_COLUMNS - 1; j >= 0; j--) begin
      solution[j] *= reciprocals[j];
      check_exact(solution[j]);
      for (int n = 0; n < upper_rows[j].size(); n++) begin
        solution[upper_rows[j][n]] -= upper_values[j][n] * solution[j];
        check_exact(solution[upper_rows[j][n]]);
      end
    end
  endtask

  task automatic send_injections();
    for (int w = 0; w < READOUT_WORDS; w++)
      send_update(UPDATE_INJECTION, w, {exact_bits(injections[2 * w + 1]), exact_bits(injections[2 * w])});
  endtask

  task automatic start_sweep(int mode);
    @(posedge clk);
    seq_start <= 1'b1;
    seq_mode <= 2'(mode);
    seq_open <= 6'd0;
    if (mode == MODE_BACK) begin
      readout = 1'b1;
      readout_words.delete();
      credit_pulses = READOUT_WORDS;
    end
    @(posedge clk);
    seq_start <= 1'b0;
  endtask

  task automatic finish_sweep(string what, int reached, output int waited);
    waited = 0;
    while (seq_done !== 1'b0 && waited < HOLD_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (seq_done !== 1'b0) fail($sformatf("%s: seq_done still %b %0d cycles after seq_start", what, seq_done, waited + 1));
    while (seq_done !== 1'b1 && waited < SWEEP_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (seq_done !== 1'b1) fail($sformatf("%s: seq_done did not rise", what));
    if (seq_reached != 6'(reached)) fail($sformatf("%s: seq_reached is %0d with the sweep done", what, seq_reached));
  endtask

  // Word w holds rows 2w (bits 31:0) and 2w + 1, and the words come from 63 down.
  task automatic check_readout(string what);
    readout = 1'b0;
    if (readout_words.size() != READOUT_WORDS)
      fail($sformatf("%s: %0d voltage words, expected %0d", what, readout_words.size(), READOUT_WORDS));
    for (int k = 0; k < READOUT_WORDS; k++) begin
      int w;
      w = READOUT_WORDS - 1 - k;
      for (int half = 0; half < 2; half++) begin
        logic [31:0] got;
        logic [31:0] want;
        got = readout_words[k][32 * half +: 32];
        want = exact_bits(solution[2 * w + half]);
        if (got !== want && !(want[30:0] == 31'd0 && got[30:0] == 31'd0))
          fail($sformatf("%s: x(%0d) is %h, expected %h", what, 2 * w + half, got, want));
      end
    end
  endtask

  int solve_back_cycles;                  // back sweep of the last whole solve

  task automatic run_solve(string what, int seed, bit quiet = 1'b0);
    int forward_cycles;
    solve_expected(seed);
    send_injections();
    start_sweep(MODE_FORWARD);
    finish_sweep({what, ", forward sweep"}, BARRIER_ALL_DONE, forward_cycles);
    wait_updates_performed({what, ", injections"});
    start_sweep(MODE_BACK);
    finish_sweep({what, ", back sweep"}, BARRIER_BACK_DONE, solve_back_cycles);
    check_readout(what);
    if (!quiet) note($sformatf("%s: forward sweep %0d cycles, back sweep %0d cycles", what, forward_cycles, solve_back_cycles));
  endtask

  // A forward sweep, then a core reset a given number of cycles after the back sweep's
  // seq_start. The outputs must be low while the reset lasts.
  task automatic cut_back_sweep(string what, int seed, int cut, bit running);
    int waited;
    solve_expected(seed);
    send_injections();
    start_sweep(MODE_FORWARD);
    finish_sweep({what, ", forward sweep"}, BARRIER_ALL_DONE, waited);
    wait_updates_performed({what, ", injections"});
    start_sweep(MODE_BACK);
    wait_clk(cut);
    if (running) begin
      if (seq_done !== 1'b0 || readout_words.size() >= READOUT_WORDS) fail({what, ": the back sweep ended before the reset"});
      note($sformatf("%s: core reset %0d cycles into the back sweep, after %0d voltage words", what, cut,
                     readout_words.size()));
    end
    rst_n <= 1'b0;
    wait_clk(RESET_CYCLES);
    readout = 1'b0;
    credit_pulses = 0;
    wait_clk(2);
    if (volt_out_valid !== 1'b0 || seq_done !== 1'b0) fail({what, ": outputs not cleared by the core reset"});
    rst_n <= 1'b1;
    @(negedge clk);
  endtask

  task automatic test_back_sweep();
    solve_structure();
    run_solve("first solve", 1);
    run_solve("second solve, back to back", 2);

    // core reset in mid back sweep, within the chain, then injections from the first cycle
    // after the reset ends
    cut_back_sweep("cut solve", 3, CUT_CYCLES, 1'b1);
    run_solve("solve after a core reset in the back sweep", 4);
  endtask

  // TEST: PAIR_ROWS
  // Seeded patterns of forty columns in which most multipliers share their buffer word with
  // the read before, each solved twice back to back. Every L entry and U entry is +1 or -1 and
  // every reciprocal +1 or -1, so the results stay exact. In every pattern column 0 has no L
  // entries and column 1 updates row 0 in the back sweep, so the back sweep's last multiplier
  // read is of row 0 and the next forward sweep starts with column 1, the other row of that
  // word. Each sweep must also take exactly its cycle count for the pattern, because a pair
  // row taken a cycle late changes no value. The counts are those of the RTL as built,
  // measured on these patterns with every entry loaded (both solves of a pattern take the
  // same count), and come from no target. They are held exactly and not as a bound, because
  // a late pair row can also shorten a sweep, and a faster RTL would leave slack under a
  // bound. A change that moves a count sets the new one here.
  // Pattern 10 gives pair rows close enough that a multiplier compared with two bits of
  // the entry number would be taken from the wrong entry. A pair row that the pipeline
  // holds one cycle after its read reaches the read stage makes the forward sweep of
  // pattern 476 two cycles longer and that of pattern 94 three cycles shorter.
  localparam int PAIR_PATTERNS = 7;
  int pair_seeds[PAIR_PATTERNS] = '{22, 491, 1226, 1744, 10, 476, 94};
  int pair_forward_cycles[PAIR_PATTERNS] = '{217, 204, 228, 223, 183, 206, 203};
  int pair_back_cycles[PAIR_PATTERNS] = '{247, 228, 304, 247, 232, 234, 243};
  int pattern_state;

  function automatic int pattern_draw(int range);
    pattern_state = pattern_state * 1103515245 + 12345;
    return int'(32'(pattern_state) >> 16) % range;
  endfunction

  // Entries lie at most span rows from the diagonal. One in near of those one or two rows
  // away is drawn, and one in far of the others.
  task automatic pair_structure(int seed, int span = 6, int near = 3, int far = 8, int first_lower = 1);
    pattern_state = seed;
    clear_structure();
    for (int j = 0; j < SOLVE_COLUMNS; j++) begin
      reciprocals[j] = pattern_draw(2) == 0 ? 1.0 : -1.0;
    end
    for (int j = 1; j < SOLVE_COLUMNS; j++) begin
      for (int d = span; d >= 1; d--) begin
        if (j - d >= 0 && (j == 1 || pattern_draw(d == 1 || d == 2 ? near : far) == 0))
          add_upper(j, j - d, pattern_draw(2) == 0 ? 1.0 : -1.0);
      end
    end
    for (int j = first_lower; j < SOLVE_COLUMNS - 1; j++) begin
      for (int d = 1; d <= span; d++) begin
        if (j + d < SOLVE_COLUMNS && pattern_draw(d == 1 || d == 2 ? near : far) == 0)
          add_lower(j, j + d, pattern_draw(2) == 0 ? 1.0 : -1.0);
      end
      if (j == 1 && lower_rows[1].size() == 0) add_lower(1, 2, 1.0);
    end
    load_solve_structure();
  endtask

  task automatic solve_pattern(int seed, int injection_seed, int forward_count, int back_count);
    for (int n = 0; n < 2; n++) begin
      int forward_cycles;
      int back_cycles;
      string what;
      what = $sformatf("pattern %0d, solve %0d", seed, n + 1);
      solve_expected(injection_seed + n);
      send_injections();
      start_sweep(MODE_FORWARD);
      finish_sweep({what, ", forward sweep"}, BARRIER_ALL_DONE, forward_cycles);
      wait_updates_performed({what, ", injections"});
      start_sweep(MODE_BACK);
      finish_sweep({what, ", back sweep"}, BARRIER_BACK_DONE, back_cycles);
      check_readout(what);
      note($sformatf("%s: forward sweep %0d cycles, back sweep %0d cycles", what, forward_cycles, back_cycles));
      if (forward_cycles != forward_count)
        fail($sformatf("%s: forward sweep %0d cycles, %0d as built", what, forward_cycles, forward_count));
      if (back_cycles != back_count)
        fail($sformatf("%s: back sweep %0d cycles, %0d as built", what, back_cycles, back_count));
    end
  endtask

  task automatic test_pair_rows();
    for (int p = 0; p < PAIR_PATTERNS; p++) begin
      pair_structure(pair_seeds[p]);
      solve_pattern(pair_seeds[p], p, pair_forward_cycles[p], pair_back_cycles[p]);
    end
  endtask

  // TEST: LATE_PAIR
  // A denser pattern, with entries up to twelve rows from the diagonal and L entries in
  // column 0. In each forward sweep the walker takes one pair row after every read of the
  // sweep has returned, which is the only case of the second term of fill_skip. The sweeps
  // are held to their counts as built, like those of pair_rows.
  localparam int LATE_SEED = 11;
  localparam int LATE_FORWARD_CYCLES = 267;
  localparam int LATE_BACK_CYCLES = 317;

  task automatic test_late_pair();
    pair_structure(LATE_SEED, 12, 2, 4, 0);
    solve_pattern(LATE_SEED, 0, LATE_FORWARD_CYCLES, LATE_BACK_CYCLES);
  endtask

  // TESTS: TWO_ISLANDS, HELD_SUMS AND MIXED_FRAMES
  // One unit of a model case, as model/vectors.py writes it. In two_islands and held_sums the
  // unit's last columns are buses of separate networks, without L entries and with partial
  // sums from other units, and at the first step the partial sums of the first bus are zero.
  // Their injection words all go in before the forward sweep. mixed_frames is the separator
  // unit of the reference network, with its injection order loaded, and takes plain and
  // ordered injection words in turn, one every eight cycles from the forward sweep's
  // seq_start, as an ordered frame at stream rate brings them. The factors are loaded as the
  // refactorization leaves them, and the remote model answers each partial-sum request with the
  // slot value that the model's forward sweep reads. In the forward sweep the bound follows the
  // unit's own seq_reached, as the sequencer's does when every other unit is ahead.
  logic [63:0] partition_words[4096];
  string vector_dir;
  bit open_follows;
  int open_hold;

  always @(posedge clk) begin
    if (seq_start === 1'b1) begin
      open_hold <= HOLD_CYCLES;
    end else if (open_hold > 0) begin
      open_hold <= open_hold - 1;
    end else if (open_follows) begin
      seq_open <= seq_reached;
    end
  end

  task automatic load_partition(string name);
    for (int i = 0; i < 4096; i++) partition_words[i] = 'x;
    $readmemh({vector_dir, "/", name, "_partition.hex"}, partition_words);
    if ($isunknown(partition_words[0])) fail($sformatf("no partition view of case %s", name));
    unit_id = 3'(partition_words[0]);
  endtask

  task automatic test_partition_case();
    int at;
    int count;
    int steps;
    at = 1;
    count = int'(partition_words[at]);
    at++;
    for (int i = 0; i < count; i++) begin
      send_update(UPDATE_FACTOR, i, partition_words[at + i]);
      if (i % 128 == 127) wait_updates_performed({test_name, " factors"});
    end
    at += count;
    count = int'(partition_words[at]);
    at++;
    for (int c = 0; c < count; c++) send_update(UPDATE_COLUMN, c, partition_words[at + c]);
    at += count;
    for (int g = 0; g < 4; g++) send_update(UPDATE_FACTOR, int'(partition_words[at]) + g, partition_words[at + 1 + g]);
    at += 5;
    wait_updates_performed({test_name, " structure"});
    steps = int'(partition_words[at]);
    at++;
    for (int step = 0; step < steps; step++) begin
      int forward_cycles;
      int back_cycles;
      int kind;
      int gap;
      int first;
      string what;
      kind = int'(partition_words[at][2:0]);
      gap = int'(partition_words[at][15:8]);
      what = $sformatf("unit %0d, step %0d (update kind %0d)", unit_id, step, kind);
      if (kind != UPDATE_INJECTION && kind != UPDATE_ORDERED) fail($sformatf("%s: the view gives injection kind %0d", what, kind));
      first = at + 1;
      if (gap == 0)
        for (int w = 0; w < READOUT_WORDS; w++) send_update(kind, w, partition_words[first + w]);
      at = first + READOUT_WORDS;
      count = int'(partition_words[at]);
      at++;
      remote_sums.delete();
      for (int n = 0; n < count; n++) begin
        logic [63:0] word;
        word = partition_words[at + n];
        remote_sums[128 * int'(word[42:40]) + int'(word[38:32])] = word[31:0];
      end
      at += count;
      start_sweep(MODE_FORWARD);
      open_follows = 1'b1;
      if (gap > 0) begin
        fork
          for (int w = 0; w < READOUT_WORDS; w++) begin
            wait_clk(gap);
            send_update(kind, w, partition_words[first + w]);
          end
        join_none
      end
      finish_sweep({what, ", forward sweep"}, BARRIER_ALL_DONE, forward_cycles);
      open_follows = 1'b0;
      wait_updates_performed({what, ", injections"});
      start_sweep(MODE_BACK);
      finish_sweep({what, ", back sweep"}, BARRIER_BACK_DONE, back_cycles);
      readout = 1'b0;
      if (readout_words.size() != READOUT_WORDS)
        fail($sformatf("%s: %0d voltage words, expected %0d", what, readout_words.size(), READOUT_WORDS));
      for (int k = 0; k < READOUT_WORDS; k++) begin
        for (int half = 0; half < 2; half++) begin
          logic [31:0] got;
          logic [31:0] want;
          got = readout_words[k][32 * half +: 32];
          want = partition_words[at + k][32 * half +: 32];
          if (got !== want && !(want[30:0] == 31'd0 && got[30:0] == 31'd0))
            fail($sformatf("%s: x of local row %0d is %h, the model gives %h", what,
                           2 * (READOUT_WORDS - 1 - k) + half, got, want));
        end
      end
      at += READOUT_WORDS;
      note($sformatf("%s: forward sweep %0d cycles, back sweep %0d cycles, %0d partial sums asked for", what,
                     forward_cycles, back_cycles, remote_requests));
    end
  endtask

  // TEST: RESET_SWEEP
  // The structure of back_sweep, with a core reset placed in turn in every cycle of a back
  // sweep, from its seq_start to the cycle after its seq_done. Each reset is followed by a
  // whole solve with injections from the first cycle after the reset ends, which must match.
  task automatic test_reset_sweep();
    int sweep_cycles;
    solve_structure();
    run_solve("first solve", 1);
    sweep_cycles = solve_back_cycles;
    for (int cut = 0; cut <= sweep_cycles + 1; cut++) begin
      cut_back_sweep($sformatf("solve cut at cycle %0d", cut), 3 + cut % 5, cut, 1'b0);
      run_solve($sformatf("solve after the reset at cycle %0d", cut), cut % 7, 1'b1);
    end
    note($sformatf("%0d core resets over a back sweep of %0d cycles, each followed by a solve", sweep_cycles + 2,
                   sweep_cycles));
  endtask

  // MAIN
  initial begin
    failed = 1'b0;
    checking = 1'b0;
    cycle = 0;
    update_credits = UPDATE_CREDITS;
    server_credits = SERVER_CREDITS;
    updates_sent = 0;
    updates_done = 0;
    responses = 0;
    requests_sent = 0;
    requests_timed = 0;
    last_response_cycle = -8;
    pivot_zero_last = 1'b0;
    remote_columns = 1'b0;
    remote_requests = 0;
    readout = 1'b0;
    credit_pulses = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    ring_scan_in = 1'b0;
    unit_id = 3'd0;
    xbar_req_out_credit = 1'b0;
    xbar_req_in_valid = 1'b0;
    xbar_req_in_data = 24'd0;
    xbar_rsp_out_credit = 1'b0;
    xbar_rsp_in_valid = 1'b0;
    xbar_rsp_in_data = 48'd0;
    upd_in_valid = 1'b0;
    upd_in_kind = 3'd0;
    upd_in_addr = 10'd0;
    upd_in_data = 64'd0;
    volt_out_credit = 1'b0;
    seq_start = 1'b0;
    seq_mode = 2'd0;
    seq_open = 6'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "column_ports";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    watchdog_limit = test_name == "reset_sweep" ? 500us : 200us;
    open_follows = 1'b0;
    open_hold = 0;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "tb/vectors";
    if (test_name == "two_islands" || test_name == "held_sums" || test_name == "mixed_frames") load_partition(test_name);
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);

    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    case (test_name)
      "column_ports": test_column_ports();
      "zero_pivot_factors": test_zero_pivot_factors();
      "special_values": test_special_values();
      "remote_burst": test_remote_burst();
      "back_sweep": test_back_sweep();
      "pair_rows": test_pair_rows();
      "late_pair": test_late_pair();
      "reset_sweep": test_reset_sweep();
      "two_islands": test_partition_case();
      "held_sums": test_partition_case();
      "mixed_frames": test_partition_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
