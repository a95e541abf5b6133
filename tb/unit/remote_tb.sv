// Unit testbench of the remote-read queues and servers of eight units joined by a crossbar model.
`timescale 1ns / 1ps

module remote_tb;

  parameter int READS = 16;

  localparam int UNITS = 8;
  localparam int REQUEST_STATION = 2;
  localparam int SERVER_FIFO = 4;
  localparam int RESPONSE_FIFO = 16;
  localparam int WATCHDOG = 20000;

  typedef struct {
    int server;
    int column;
    int section;
    int group;
    int kind;
  } read_t;

  typedef struct {
    logic [31:0] value;
    logic [9:0] row;
    logic last;
    logic void_value;
    logic full;
  } answer_t;

  typedef struct {
    int unit;
    int tag;
  } owner_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // UNIT PORTS
  logic req_valid [UNITS];
  logic req_ready [UNITS];
  logic [2:0] req_server [UNITS];
  logic [6:0] req_column [UNITS];
  logic [1:0] req_section [UNITS];
  logic [4:0] req_group [UNITS];
  logic [1:0] req_kind [UNITS];
  logic q_valid [UNITS];
  logic q_ready [UNITS];
  logic [31:0] q_value [UNITS];
  logic [9:0] q_row [UNITS];
  logic q_last [UNITS];
  logic q_void [UNITS];
  logic q_full [UNITS];
  logic sweep_start;
  logic [7:0] request_count [UNITS];

  logic xbar_req_out_valid [UNITS];
  logic [23:0] xbar_req_out_data [UNITS];
  logic xbar_req_out_credit [UNITS];
  logic xbar_rsp_in_valid [UNITS];
  logic [47:0] xbar_rsp_in_data [UNITS];
  logic xbar_req_in_valid [UNITS];
  logic [23:0] xbar_req_in_data [UNITS];
  logic xbar_req_in_credit [UNITS];
  logic xbar_rsp_out_valid [UNITS];
  logic [47:0] xbar_rsp_out_data [UNITS];
  logic xbar_rsp_out_credit [UNITS];

  logic srv_col_valid [UNITS];
  logic [6:0] srv_col_addr [UNITS];
  logic [63:0] srv_col_data [UNITS];
  logic srv_fac_valid [UNITS];
  logic [9:0] srv_fac_addr [UNITS];
  logic [63:0] srv_fac_data [UNITS];
  logic srv_valid [UNITS];
  logic [7:0] srv_addr [UNITS];
  logic [31:0] srv_data [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    lu_remote_queue #(
      .REMOTE_READS(READS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(req_valid[u]),
      .req_ready(req_ready[u]),
      .req_server(req_server[u]),
      .req_column(req_column[u]),
      .req_section(req_section[u]),
      .req_group(req_group[u]),
      .req_kind(req_kind[u]),
      .q_valid(q_valid[u]),
      .q_ready(q_ready[u]),
      .q_value(q_value[u]),
      .q_row(q_row[u]),
      .q_last(q_last[u]),
      .q_void(q_void[u]),
      .q_full(q_full[u]),
      .xbar_req_out_valid(xbar_req_out_valid[u]),
      .xbar_req_out_data(xbar_req_out_data[u]),
      .xbar_req_out_credit(xbar_req_out_credit[u]),
      .xbar_rsp_in_valid(xbar_rsp_in_valid[u]),
      .xbar_rsp_in_data(xbar_rsp_in_data[u]),
      .sweep_start(sweep_start),
      .request_count(request_count[u])
    );

    lu_remote_server u_server (
      .clk(clk),
      .rst_n(rst_n),
      .xbar_req_in_valid(xbar_req_in_valid[u]),
      .xbar_req_in_data(xbar_req_in_data[u]),
      .xbar_req_in_credit(xbar_req_in_credit[u]),
      .xbar_rsp_out_valid(xbar_rsp_out_valid[u]),
      .xbar_rsp_out_data(xbar_rsp_out_data[u]),
      .xbar_rsp_out_credit(xbar_rsp_out_credit[u]),
      .srv_col_valid(srv_col_valid[u]),
      .srv_col_addr(srv_col_addr[u]),
      .srv_col_data(srv_col_data[u]),
      .srv_fac_valid(srv_fac_valid[u]),
      .srv_fac_addr(srv_fac_addr[u]),
      .srv_fac_data(srv_fac_data[u]),
      .srv_valid(srv_valid[u]),
      .srv_addr(srv_addr[u]),
      .srv_data(srv_data[u])
    );
  end

  // CHECKING
  int errors = 0;
  longint last_progress = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // RANDOM NUMBERS
  int unsigned seed_state = 32'h1234_5678;

  function automatic int unsigned random32();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // STORE CONTENTS
  logic [63:0] column_words [UNITS][128];
  logic [63:0] factor_entries [UNITS][1024];
  logic [31:0] buffer_rows [UNITS][256];

  function automatic logic [31:0] random_value();
    if (chance(8)) begin
      return 32'h0000_0000;
    end
    if (chance(8)) begin
      return 32'h8000_0000;
    end
    return random32();
  endfunction

  function automatic logic [63:0] column_word(input int start, input int sec1, input int sec2,
                                              input int sec3, input int fend, input int diag);
    logic [63:0] word;
    word = {random32(), random32()};
    word[9:0] = 10'(start);
    word[17:10] = 8'(sec1);
    word[25:18] = 8'(sec2);
    word[33:26] = 8'(sec3);
    word[41:34] = 8'(fend);
    word[49:42] = 8'(diag);
    return word;
  endfunction

  task automatic build_stores();
    int start;
    int size;
    int bounds [3];
    int swap;
    int diag;
    for (int s = 0; s < UNITS; s++) begin
      for (int a = 0; a < 1024; a++) begin
        factor_entries[s][a] = {random32(), random32()};
        factor_entries[s][a][31:0] = random_value();
      end
      for (int r = 0; r < 256; r++) begin
        buffer_rows[s][r] = random_value();
      end
      // Columns 0 to 7 hold the corner cases, the others are random.
      start = 0;
      for (int c = 0; c < 128; c++) begin
        case (c)
          0: begin
            size = 0;
            column_words[s][c] = column_word(start, 0, 0, 0, 0, 0);
          end
          1: begin
            size = 9;
            column_words[s][c] = column_word(start, 9, 9, 9, 9, 0);
          end
          2: begin
            size = 17;
            column_words[s][c] = column_word(start, 17, 17, 17, 17, 0);
          end
          3: begin
            size = 12;
            column_words[s][c] = column_word(start, 3, 6, 9, 12, 11);
          end
          4: begin
            size = 255;
            column_words[s][c] = column_word(start, 60, 120, 200, 255, 3);
          end
          5: begin
            size = 40;
            column_words[s][c] = column_word(start, 10, 20, 30, 40, 24);
          end
          6: begin
            size = 20;
            column_words[s][c] = column_word(start, 4, 12, 20, 20, 3);
            for (int o = 0; o < size; o++) begin
              factor_entries[s][start + o][31:0] = chance(50) ? 32'h8000_0000 : 32'h0000_0000;
            end
          end
          7: begin
            size = 24;
            column_words[s][c] = column_word(start, 2, 4, 16, 24, 1);
          end
          default: begin
            if (chance(10)) begin
              size = 0;
            end else if (chance(60)) begin
              size = 1 + random_below(24);
            end else begin
              size = 1 + random_below(80);
            end
            if (start + size > 1024) begin
              size = 1024 - start;
            end
            for (int b = 0; b < 3; b++) begin
              bounds[b] = random_below(size + 1);
            end
            for (int i = 0; i < 3; i++) begin
              for (int j = 0; j < 2 - i; j++) begin
                if (bounds[j] > bounds[j + 1]) begin
                  swap = bounds[j];
                  bounds[j] = bounds[j + 1];
                  bounds[j + 1] = swap;
                end
              end
            end
            diag = size == 0 ? 0 : random_below(size);
            if (chance(20)) begin
              diag = 0;
            end
            column_words[s][c] = column_word(start, bounds[0], bounds[1], bounds[2], size, diag);
          end
        endcase
        start += size;
      end
    end
  endtask

  // REFERENCE ANSWERS
  function automatic int field(input logic [63:0] word, input int low, input int width);
    return int'((word >> low) & ((64'd1 << width) - 64'd1));
  endfunction

  task automatic reference(input read_t read, ref answer_t answers [$]);
    logic [63:0] word;
    int bounds [5];
    int diag;
    int start;
    int offsets [$];
    int first;
    int count;
    answer_t answer;
    answers.delete();
    if (read.kind == 1) begin
      answer.value = buffer_rows[read.server][128 + read.column];
      answer.row = 10'd0;
      answer.last = 1'b1;
      answer.void_value = answer.value[30:0] == 31'd0;
      answer.full = 1'b0;
      answers.push_back(answer);
      return;
    end
    if (read.kind == 0) begin
      word = column_words[read.server][read.column];
      start = field(word, 0, 10);
      bounds[0] = 0;
      bounds[1] = field(word, 10, 8);
      bounds[2] = field(word, 18, 8);
      bounds[3] = field(word, 26, 8);
      bounds[4] = field(word, 34, 8);
      diag = field(word, 42, 8);
      for (int o = bounds[read.section]; o < bounds[read.section + 1]; o++) begin
        if (o > diag) begin
          offsets.push_back(o);
        end
      end
      first = 8 * read.group;
      count = offsets.size() - first;
      if (count > 8) begin
        count = 8;
      end
      for (int n = 0; n < count; n++) begin
        answer.value = factor_entries[read.server][(start + offsets[first + n]) % 1024][31:0];
        answer.row = factor_entries[read.server][(start + offsets[first + n]) % 1024][41:32];
        answer.last = n == count - 1;
        answer.void_value = answer.value[30:0] == 31'd0;
        answer.full = answer.last && count == 8;
        answers.push_back(answer);
      end
    end
    if (answers.size() == 0) begin
      answer.value = 32'd0;
      answer.row = 10'(256 * read.section);
      answer.last = 1'b1;
      answer.void_value = 1'b1;
      answer.full = 1'b0;
      answers.push_back(answer);
    end
  endtask

  // STORE MODELS
  // Read data is valid only in the cycle after a read; other cycles show noise.
  always @(posedge clk) begin
    for (int s = 0; s < UNITS; s++) begin
      srv_col_data[s] <= srv_col_valid[s] ? column_words[s][srv_col_addr[s]] : {random32(), random32()};
      srv_fac_data[s] <= srv_fac_valid[s] ? factor_entries[s][srv_fac_addr[s]] : {random32(), random32()};
      srv_data[s] <= srv_valid[s] ? buffer_rows[s][srv_addr[s]] : random32();
      if (srv_valid[s] && !srv_addr[s][7]) begin
        fail($sformatf("server %0d reads buffer row %0d", s, srv_addr[s]));
      end
      if (srv_fac_valid[s] && srv_valid[s]) begin
        fail($sformatf("server %0d reads two stores in one cycle", s));
      end
    end
  end

  // CROSSBAR MODEL
  // Request ingress station of two entries beside each requester, request egress register
  // beside each server with four credits and round-robin grants, requester FIFO beside each
  // server, response FIFO of sixteen entries beside each server, response egress register
  // beside each requester with round-robin grants. Every station is one register stage.
  logic [23:0] ingress [UNITS][$];
  int server_credits [UNITS];
  int request_pointer [UNITS];
  owner_t owners [UNITS][$];
  logic [47:0] response_fifo [UNITS][$];
  int response_pointer [UNITS];
  bit request_stall [UNITS];
  bit response_stall [UNITS];
  answer_t server_expected [UNITS][$];
  int server_tags [UNITS][$];
  int ingress_peak = 0;
  int response_peak = 0;
  int owner_peak = 0;

  function automatic read_t decode(input logic [23:0] word);
    read_t read;
    read.server = int'(word[23:21]);
    read.column = int'(word[20:14]);
    read.section = int'(word[13:12]);
    read.group = int'(word[11:7]);
    read.kind = int'(word[1:0]);
    return read;
  endfunction

  always @(posedge clk) begin
    int granted;
    int candidate;
    logic [47:0] word;
    answer_t answers [$];
    answer_t want;
    bit served [UNITS];
    if (!rst_n) begin
      for (int u = 0; u < UNITS; u++) begin
        ingress[u].delete();
        owners[u].delete();
        server_expected[u].delete();
        server_tags[u].delete();
        response_fifo[u].delete();
        server_credits[u] = SERVER_FIFO;
        request_pointer[u] = 0;
        response_pointer[u] = 0;
        xbar_req_in_valid[u] <= 1'b0;
        xbar_req_out_credit[u] <= 1'b0;
        xbar_rsp_in_valid[u] <= 1'b0;
        xbar_rsp_out_credit[u] <= 1'b0;
      end
    end else begin
      // request egress beside each server
      for (int u = 0; u < UNITS; u++) begin
        xbar_req_out_credit[u] <= 1'b0;
      end
      for (int s = 0; s < UNITS; s++) begin
        granted = -1;
        if (server_credits[s] > 0 && !request_stall[s]) begin
          for (int k = 1; k <= UNITS; k++) begin
            candidate = (request_pointer[s] + k) % UNITS;
            if (granted < 0 && ingress[candidate].size() > 0 && int'(ingress[candidate][0][23:21]) == s) begin
              granted = candidate;
            end
          end
        end
        if (granted >= 0) begin
          xbar_req_in_valid[s] <= 1'b1;
          xbar_req_in_data[s] <= ingress[granted][0];
          owners[s].push_back('{unit: granted, tag: int'(ingress[granted][0][6:2])});
          reference(decode(ingress[granted][0]), answers);
          foreach (answers[i]) begin
            server_expected[s].push_back(answers[i]);
            server_tags[s].push_back(int'(ingress[granted][0][6:2]));
          end
          if (owners[s].size() > owner_peak) begin
            owner_peak = owners[s].size();
          end
          void'(ingress[granted].pop_front());
          xbar_req_out_credit[granted] <= 1'b1;
          server_credits[s]--;
          request_pointer[s] = granted;
        end else begin
          xbar_req_in_valid[s] <= 1'b0;
        end
        if (xbar_req_in_credit[s]) begin
          server_credits[s]++;
          if (server_credits[s] > SERVER_FIFO) begin
            fail($sformatf("server %0d returned more request credits than it holds", s));
          end
        end
      end

      // request ingress beside each requester
      for (int u = 0; u < UNITS; u++) begin
        if (xbar_req_out_valid[u]) begin
          if (ingress[u].size() >= REQUEST_STATION) begin
            fail($sformatf("unit %0d overran its request ingress station", u));
          end
          ingress[u].push_back(xbar_req_out_data[u]);
          if (ingress[u].size() > ingress_peak) begin
            ingress_peak = ingress[u].size();
          end
        end
      end

      // response egress beside each requester
      for (int s = 0; s < UNITS; s++) begin
        xbar_rsp_out_credit[s] <= 1'b0;
        served[s] = 1'b0;
      end
      for (int r = 0; r < UNITS; r++) begin
        granted = -1;
        if (!response_stall[r]) begin
          for (int k = 1; k <= UNITS; k++) begin
            candidate = (response_pointer[r] + k) % UNITS;
            if (granted < 0 && !served[candidate] && response_fifo[candidate].size() > 0 && owners[candidate].size() > 0 && owners[candidate][0].unit == r) begin
              granted = candidate;
            end
          end
        end
        if (granted >= 0) begin
          word = response_fifo[granted].pop_front();
          served[granted] = 1'b1;
          if (int'(word[47:43]) != owners[granted][0].tag) begin
            fail($sformatf("server %0d answered tag %0d out of order, expected tag %0d", granted, word[47:43], owners[granted][0].tag));
          end
          if (word[0]) begin
            void'(owners[granted].pop_front());
          end
          xbar_rsp_in_valid[r] <= 1'b1;
          xbar_rsp_in_data[r] <= word;
          xbar_rsp_out_credit[granted] <= 1'b1;
          response_pointer[r] = granted;
        end else begin
          xbar_rsp_in_valid[r] <= 1'b0;
        end
      end

      // response FIFO beside each server
      for (int s = 0; s < UNITS; s++) begin
        if (xbar_rsp_out_valid[s]) begin
          if (owners[s].size() == 0) begin
            fail($sformatf("server %0d answered with no request outstanding", s));
          end
          if (response_fifo[s].size() >= RESPONSE_FIFO) begin
            fail($sformatf("server %0d overran its response FIFO", s));
          end
          if (server_expected[s].size() == 0) begin
            fail($sformatf("server %0d sent a response beyond its answers", s));
          end else begin
            want = server_expected[s].pop_front();
            candidate = server_tags[s].pop_front();
            if (xbar_rsp_out_data[s] !== {5'(candidate), want.value, want.row, want.last}) begin
              fail($sformatf("server %0d sent tag %0d value %h row %0d last %b, expected %0d %h %0d %b", s, xbar_rsp_out_data[s][47:43],
                             xbar_rsp_out_data[s][42:11], xbar_rsp_out_data[s][10:1], xbar_rsp_out_data[s][0], candidate, want.value, want.row, want.last));
            end
          end
          response_fifo[s].push_back(xbar_rsp_out_data[s]);
          if (response_fifo[s].size() > response_peak) begin
            response_peak = response_fifo[s].size();
          end
        end
      end
    end
  end

  // WALKER MODEL
  read_t pending [UNITS][$];
  read_t presented [UNITS];
  bit presenting [UNITS];
  read_t issued [UNITS][$];
  answer_t expected [UNITS][$];
  int issued_count [UNITS];
  int sweep_count [UNITS];
  int delivered_count [UNITS];
  int issue_percent = 100;
  int ready_percent = 100;
  bit chase = 1'b0;
  bit hold_ready [UNITS];

  always @(posedge clk) begin
    answer_t answers [$];
    read_t read;
    answer_t want;
    if (!rst_n) begin
      for (int u = 0; u < UNITS; u++) begin
        presenting[u] = 1'b0;
        req_valid[u] <= 1'b0;
        q_ready[u] <= 1'b0;
      end
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        if (int'(request_count[u]) != (sweep_count[u] > 255 ? 255 : sweep_count[u])) begin
          fail($sformatf("unit %0d counts %0d requests, expected %0d", u, request_count[u], sweep_count[u]));
        end

        // issue
        if (req_valid[u] && req_ready[u]) begin
          reference(presented[u], answers);
          foreach (answers[i]) begin
            expected[u].push_back(answers[i]);
          end
          issued[u].push_back(presented[u]);
          presenting[u] = 1'b0;
          issued_count[u]++;
          sweep_count[u]++;
          last_progress = cycle;
        end
        if (sweep_start) begin
          sweep_count[u] = 0;
        end

        // delivery
        if (q_valid[u] && q_ready[u]) begin
          last_progress = cycle;
          delivered_count[u]++;
          if (expected[u].size() == 0) begin
            fail($sformatf("unit %0d delivered an entry that was never asked for", u));
          end else begin
            want = expected[u].pop_front();
            if (q_value[u] !== want.value || q_row[u] !== want.row || q_last[u] !== want.last || q_void[u] !== want.void_value || q_full[u] !== want.full) begin
              fail($sformatf("unit %0d delivered value %h row %0d last %b void %b full %b, expected %h %0d %b %b %b (server %0d column %0d section %0d group %0d kind %0d)",
                             u, q_value[u], q_row[u], q_last[u], q_void[u], q_full[u], want.value, want.row, want.last, want.void_value, want.full,
                             issued[u][0].server, issued[u][0].column, issued[u][0].section, issued[u][0].group, issued[u][0].kind));
            end
          end
          if (q_last[u]) begin
            read = issued[u].pop_front();
            if (chase && read.kind == 0 && q_full[u]) begin
              read.group++;
              pending[u].push_front(read);
            end
          end
        end
        q_ready[u] <= !hold_ready[u] && chance(ready_percent);

        // A presented request stays until it is taken.
        if (!presenting[u] && pending[u].size() > 0 && chance(issue_percent)) begin
          presented[u] = pending[u].pop_front();
          presenting[u] = 1'b1;
        end
        req_valid[u] <= presenting[u];
        if (presenting[u]) begin
          req_server[u] <= 3'(presented[u].server);
          req_column[u] <= 7'(presented[u].column);
          req_section[u] <= 2'(presented[u].section);
          req_group[u] <= 5'(presented[u].group);
          req_kind[u] <= 2'(presented[u].kind);
        end else begin
          req_server[u] <= 3'(random32());
          req_column[u] <= 7'(random32());
          req_section[u] <= 2'(random32());
          req_group[u] <= 5'(random32());
          req_kind[u] <= 2'(random32());
        end
      end
    end
  end

  // TIMING MEASUREMENT
  // With one request in flight these give the latency from the request register to the
  // response register, the server's own latency and the walker's latency.
  longint request_cycle [UNITS];
  longint handshake_cycle [UNITS];
  longint server_cycle [UNITS];
  longint answer_cycle [UNITS];
  bit awaiting_response [UNITS];
  bit awaiting_server [UNITS];
  bit awaiting_entry [UNITS];
  bit measure = 1'b0;
  int measured = 0;
  int serving_cycles [UNITS];
  int busy_cycles [UNITS];
  int answered_requests [UNITS];
  int received_requests [UNITS];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int u = 0; u < UNITS; u++) begin
        if (xbar_req_in_valid[u]) begin
          received_requests[u]++;
        end
        if (received_requests[u] != answered_requests[u]) begin
          busy_cycles[u]++;
          if (xbar_rsp_out_valid[u]) begin
            serving_cycles[u]++;
          end
        end
        if (xbar_rsp_out_valid[u] && xbar_rsp_out_data[u][0]) begin
          answered_requests[u]++;
        end
      end
    end
    if (rst_n && measure) begin
      for (int u = 0; u < UNITS; u++) begin
        if (req_valid[u] && req_ready[u]) begin
          handshake_cycle[u] = cycle;
          awaiting_entry[u] = 1'b1;
        end
        if (xbar_req_out_valid[u]) begin
          request_cycle[u] = cycle;
          awaiting_response[u] = 1'b1;
        end
        if (xbar_rsp_in_valid[u]) begin
          if (awaiting_response[u]) begin
            measured++;
            if (cycle + 1 - request_cycle[u] != 8) begin
              fail($sformatf("unit %0d: %0d cycles from request register to response register", u, cycle + 1 - request_cycle[u]));
            end
            answer_cycle[u] = cycle;
          end else if (cycle != answer_cycle[u] + 1) begin
            fail($sformatf("unit %0d: responses of one request are not back to back", u));
          end else begin
            answer_cycle[u] = cycle;
          end
          awaiting_response[u] = 1'b0;
        end
        if (q_valid[u] && awaiting_entry[u]) begin
          if (cycle - handshake_cycle[u] != 10) begin
            fail($sformatf("unit %0d: %0d cycles from request handshake until the first entry can be taken", u, cycle - handshake_cycle[u]));
          end
          awaiting_entry[u] = 1'b0;
        end
        if (xbar_req_in_valid[u]) begin
          server_cycle[u] = cycle;
          awaiting_server[u] = 1'b1;
        end
        if (xbar_rsp_out_valid[u] && awaiting_server[u]) begin
          if (cycle - server_cycle[u] != 3) begin
            fail($sformatf("server %0d: %0d cycles from request port to response port", u, cycle - server_cycle[u]));
          end
          awaiting_server[u] = 1'b0;
        end
      end
    end
  end

  // TEST SEQUENCES
  function automatic read_t random_read(input int unit, input int server);
    read_t read;
    read.server = server;
    if (read.server < 0) begin
      read.server = (unit + 1 + random_below(UNITS - 1)) % UNITS;
    end
    read.column = chance(25) ? random_below(8) : random_below(128);
    read.section = random_below(4);
    read.group = chance(60) ? 0 : (chance(60) ? 1 : random_below(6));
    read.kind = chance(80) ? 0 : (chance(90) ? 1 : 2 + random_below(2));
    return read;
  endfunction

  task automatic wait_idle();
    bit busy;
    busy = 1'b1;
    last_progress = cycle;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        if (pending[u].size() > 0 || presenting[u] || expected[u].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail("watchdog: no progress");
        busy = 1'b0;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic pulse_sweep_start();
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
  endtask

  task automatic check_counts();
    int want;
    for (int u = 0; u < UNITS; u++) begin
      want = sweep_count[u] > 255 ? 255 : sweep_count[u];
      if (int'(request_count[u]) != want) begin
        fail($sformatf("unit %0d counts %0d requests, expected %0d", u, request_count[u], want));
      end
      if (q_valid[u] || xbar_req_out_valid[u] || xbar_rsp_out_valid[u] || ingress[u].size() != 0 || owners[u].size() != 0 || response_fifo[u].size() != 0) begin
        fail($sformatf("unit %0d is not idle at the end", u));
      end
    end
  endtask

  task automatic run_latency();
    read_t read;
    int unit;
    measure = 1'b1;
    for (int n = 0; n < 200; n++) begin
      unit = random_below(UNITS);
      read = random_read(unit, -1);
      if (n < 16) begin
        read.column = n % 8;
        read.kind = n < 8 ? 0 : 1;
      end
      pending[unit].push_back(read);
      wait_idle();
    end
    measure = 1'b0;
    if (measured != 200) begin
      fail($sformatf("measured %0d of 200 reads", measured));
    end
  endtask

  task automatic run_random(input int count, input int server);
    for (int u = 0; u < UNITS; u++) begin
      for (int n = 0; n < count; n++) begin
        pending[u].push_back(random_read(u, server));
      end
    end
  endtask

  task automatic run_stream();
    read_t read;
    // Large groups from every unit to server 3, then single partial sums.
    for (int u = 0; u < UNITS; u++) begin
      for (int n = 0; n < 40; n++) begin
        read.server = 3;
        read.column = chance(50) ? 2 : 4;
        read.section = read.column == 2 ? 0 : random_below(4);
        read.group = read.column == 2 ? random_below(2) : random_below(3);
        read.kind = 0;
        pending[u].push_back(read);
      end
    end
    wait_idle();
    $display("groups: server 3 answered in %0d of %0d busy cycles", serving_cycles[3], busy_cycles[3]);
    if (serving_cycles[3] * 100 < busy_cycles[3] * 95) begin
      fail("server 3 does not stream groups back to back");
    end
    serving_cycles[3] = 0;
    busy_cycles[3] = 0;
    for (int u = 0; u < UNITS; u++) begin
      for (int n = 0; n < 40; n++) begin
        read.server = 3;
        read.column = random_below(128);
        read.section = 0;
        read.group = 0;
        read.kind = 1;
        pending[u].push_back(read);
      end
    end
    wait_idle();
    $display("sums: server 3 answered in %0d of %0d busy cycles", serving_cycles[3], busy_cycles[3]);
    if (serving_cycles[3] * 100 < busy_cycles[3] * 90) begin
      fail("server 3 does not answer partial sums at one a cycle");
    end
  endtask

  task automatic run_fill();
    read_t read;
    int issued_before;
    // With the walker stalled, unit 0 must issue exactly one single read per queue entry,
    // plus one for the entry that waits in the output register.
    hold_ready[0] = 1'b1;
    for (int n = 0; n < READS + 4; n++) begin
      read.server = 1 + n % 7;
      read.column = random_below(128);
      read.section = 0;
      read.group = 0;
      read.kind = 1;
      pending[0].push_back(read);
    end
    repeat (200) @(posedge clk);
    if (issued_count[0] != READS + 1) begin
      fail($sformatf("unit 0 issued %0d single reads into %0d entries", issued_count[0], READS));
    end
    hold_ready[0] = 1'b0;
    wait_idle();
    hold_ready[0] = 1'b1;
    issued_before = issued_count[0];
    for (int n = 0; n < 4; n++) begin
      read.server = 2;
      read.column = 2;
      read.section = 0;
      read.group = 0;
      read.kind = 0;
      pending[0].push_back(read);
    end
    repeat (200) @(posedge clk);
    if (issued_count[0] - issued_before != READS / 8) begin
      fail($sformatf("unit 0 issued %0d full groups into %0d entries", issued_count[0] - issued_before, READS));
    end
    hold_ready[0] = 1'b0;
    wait_idle();
  endtask

  task automatic stall_windows(input int cycles);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        if (chance(3)) begin
          response_stall[u] = !response_stall[u];
        end
        if (chance(3)) begin
          request_stall[u] = !request_stall[u];
        end
        if (chance(2)) begin
          hold_ready[u] = !hold_ready[u];
        end
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      response_stall[u] = 1'b0;
      request_stall[u] = 1'b0;
      hold_ready[u] = 1'b0;
    end
  endtask

  task automatic run_throughput();
    read_t read;
    longint first_cycle;
    int entries;
    int period;
    // One walker alone, full groups from one server and then single partial sums, taken at
    // once. A group holds its eight entries from issue until its last entry is taken, which
    // takes 18 cycles, and a request credit returns 4 cycles after its request.
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < 100; n++) begin
        read.server = 1;
        read.column = phase == 0 ? 2 : random_below(128);
        read.section = 0;
        read.group = phase == 0 ? n % 2 : 0;
        read.kind = phase;
        pending[0].push_back(read);
      end
      first_cycle = cycle;
      entries = delivered_count[0];
      wait_idle();
      entries = delivered_count[0] - entries;
      $display("throughput %s: %0d entries in %0d cycles", phase == 0 ? "groups" : "sums", entries, cycle - first_cycle - 20);
      period = phase == 0 ? (18 + READS / 8 - 1) / (READS / 8) : 2;
      if (period < 8 && phase == 0) begin
        period = 8;
      end
      if (cycle - first_cycle - 20 > (phase == 0 ? entries / 8 : entries) * period + 40) begin
        fail($sformatf("one walker gets %0d entries in %0d cycles, expected one request each %0d cycles", entries, cycle - first_cycle - 20, period));
      end
    end
  endtask

  // MAIN
  string test;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      seed_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    end
    sweep_start = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      request_stall[u] = 1'b0;
      response_stall[u] = 1'b0;
      hold_ready[u] = 1'b0;
      issued_count[u] = 0;
      sweep_count[u] = 0;
    end
    build_stores();
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    pulse_sweep_start();

    case (test)
      "latency": begin
        run_latency();
      end
      "random": begin
        issue_percent = 70;
        ready_percent = 80;
        run_random(150, -1);
        repeat (300) @(posedge clk);
        pulse_sweep_start();
        wait_idle();
        pulse_sweep_start();
        run_random(100, -1);
        wait_idle();
      end
      "one_server": begin
        issue_percent = 90;
        ready_percent = 90;
        run_random(120, 5);
        wait_idle();
        run_stream();
      end
      "chase": begin
        chase = 1'b1;
        ready_percent = 70;
        for (int u = 0; u < UNITS; u++) begin
          for (int n = 0; n < 60; n++) begin
            pending[u].push_back('{server: (u + 1 + random_below(UNITS - 1)) % UNITS, column: random_below(24), section: random_below(4), group: 0, kind: 0});
          end
        end
        wait_idle();
      end
      "throughput": begin
        run_throughput();
      end
      "credits": begin
        run_fill();
        issue_percent = 100;
        ready_percent = 95;
        run_random(200, -1);
        stall_windows(3000);
        run_random(100, 1);
        stall_windows(2000);
        wait_idle();
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    check_counts();
    $display("READS %0d test %s: %0d requests, %0d entries, peaks: ingress %0d, response FIFO %0d, requester FIFO %0d",
             READS, test, issued_count.sum(), delivered_count.sum(), ingress_peak, response_peak, owner_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
