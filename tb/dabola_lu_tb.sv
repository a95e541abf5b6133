`timescale 1ns/1ps

module dabola_lu_tb;

  // RING FRAME CODES
  localparam int OP_READ_RESULT = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ_REQUEST = 2;
  localparam int OP_RESERVED = 3;
  localparam int ACCEPTED = 8'hA5;
  localparam int REJECTED = 8'h5A;
  localparam int LOST = -1;
  localparam int TOP_NODE = 8;
  localparam int RING_NODES = 9;
  localparam int RING_LATENCY = 9;          // one ring cycle per node
  localparam int READ_COMPLETION = 16;      // ring cycles from request to completed read

  // TOP REGISTERS
  localparam int REG_STATUS = 0;
  localparam int REG_REFACTOR_LO = 1;
  localparam int REG_REFACTOR_HI = 2;
  localparam int REG_SOLVE_LO = 3;
  localparam int REG_SOLVE_HI = 4;
  localparam int REG_DROPPED_WORDS = 5;
  localparam int REG_SKIPPED_STEPS = 6;
  localparam int REG_STEP = 7;

  // UNIT REGISTERS
  localparam int REG_UNIT_ID = 0;
  localparam int REG_UNIT_STATUS = 1;
  localparam int REG_REQUESTS = 2;
  localparam int REG_SCRATCH = 3;

  // STREAM FRAMES
  localparam logic [15:0] HEADER_MARK = 16'hFFA5;
  localparam int KIND_LOAD_FACTOR = 1;
  localparam int KIND_LOAD_COLUMN = 2;
  localparam int KIND_CONDUCTANCE = 3;
  localparam int KIND_REFACTOR = 4;
  localparam int KIND_INJECTION = 5;
  localparam int KIND_VOLTAGE = 6;
  localparam int KIND_SKIPPED = 7;
  localparam int FRAME_WORDS = 512;

  // MARK CODES
  localparam int MARK_LOAD = 1;
  localparam int MARK_CONDUCTANCE = 2;
  localparam int MARK_REFACTOR = 3;
  localparam int MARK_INJECTION = 4;

  // CHECK WINDOWS
  localparam int RESET_SETTLE = 4;          // edges before a reset must have acted
  localparam int RING_SETTLE = 20;          // ring cycles after a reset before accesses must be accepted

  // PORTS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic ring_scan_in;
  logic [15:0] scan_out;
  logic ring_scan_out;

  dabola_lu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .ring_scan_in(ring_scan_in),
    .scan_out(scan_out),
    .ring_scan_out(ring_scan_out)
  );

  // SETTINGS
  string test_name;
  string vector_dir;
  string case_name;
  int seed;
  realtime clk_period_ns;
  realtime ring_period_ns;
  realtime ring_phase_ns;
  int in_gap_percent;
  int out_stall_percent;
  int out_long_permille;                  // chance of a stall of 50 to 399 cycles
  bit out_first_low;                      // out_ready low in the first cycle of every offer
  bit out_refuse_once;                    // every word refused once, then taken
  bit out_low_in_reset;                   // out_ready low until the egress has left a reset
  string out_pattern;                     // out_ready per cycle, repeated ("0011")
  int out_pattern_phase;
  bit out_hold;
  longint cycle_budget;
  bit failed;

  // RANDOM STREAMS
  int unsigned in_random;
  int unsigned out_random;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // FAILURE AND PASS
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] cycle %0d ring cycle %0d: %s", $realtime, cycle, ring_cycle, message);
      $display("BENCH FAIL %s", test_name);
    end
    $finish(0);
    // $finish takes effect at the end of the time step, so the caller must not run on.
    wait (!failed);
  endtask

  task automatic note(string message);
    $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
  endtask

  // CLOCKS
  bit clk_enable;
  bit ring_enable;
  longint cycle;
  longint ring_cycle;

  task automatic run_clock();
    realtime high;
    realtime low;
    high = $floor(clk_period_ns * 500.0) / 1000.0;
    low = clk_period_ns - high;
    forever begin
      #(low);
      if (clk_enable) clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      if (ring_enable) ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // VECTORS
  logic [63:0] file_words[$];
  logic [63:0] case_in[$];
  logic [63:0] case_out[$];
  logic [63:0] case_marks[$];
  int frame_start[$];
  int frame_length[$];
  int frame_kind[$];
  int frame_injection[$];                 // ordinal of an injection frame, else -1
  int injection_frame[$];                 // frame of each injection ordinal
  int out_frame_start[$];
  int out_frame_length[$];
  int out_frame_kind[$];
  int first_step;

  // Lines starting with // (the generator's title line) are skipped.
  task automatic read_hex(string path);
    int handle;
    string line;
    logic [63:0] word;
    file_words.delete();
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) == 1) file_words.push_back(word);
    end
    $fclose(handle);
  endtask

  function automatic bit is_header(logic [63:0] word);
    return word[63:48] == HEADER_MARK;
  endfunction

  function automatic int input_data_words(logic [63:0] header);
    int count;
    count = int'(header[15:0]);
    case (int'(header[47:44]))
      KIND_LOAD_FACTOR, KIND_LOAD_COLUMN: return count;
      KIND_CONDUCTANCE: return (count + 1) / 2;
      KIND_REFACTOR: return 0;
      KIND_INJECTION: return count;
      default: return -1;
    endcase
  endfunction

  task automatic load_case(string name);
    int position;
    int words;
    int injections;
    int mark_input;
    int mark_output;
    case_name = name;
    read_hex({vector_dir, "/", name, "_in.hex"});
    case_in = file_words;
    read_hex({vector_dir, "/", name, "_out.hex"});
    case_out = file_words;
    read_hex({vector_dir, "/", name, "_marks.hex"});
    case_marks = file_words;
    read_hex({vector_dir, "/", name, "_count.hex"});
    if (file_words.size() != 2) fail($sformatf("%s_count.hex has %0d lines", name, file_words.size()));
    if (file_words[0] != 64'(case_in.size()) || file_words[1] != 64'(case_out.size()))
      fail($sformatf("%s: count file gives %0d and %0d words, files hold %0d and %0d", name,
                     file_words[0], file_words[1], case_in.size(), case_out.size()));

    // input frames
    position = 0;
    injections = 0;
    while (position < case_in.size()) begin
      if (!is_header(case_in[position])) fail($sformatf("%s_in.hex word %0d is not a header", name, position));
      words = input_data_words(case_in[position]);
      if (words < 0 || position + 1 + words > case_in.size())
        fail($sformatf("%s_in.hex frame at word %0d is malformed", name, position));
      if (int'(case_in[position][47:44]) == KIND_INJECTION && words != FRAME_WORDS)
        fail($sformatf("%s_in.hex injection frame at word %0d has %0d words", name, position, words));
      frame_start.push_back(position);
      frame_length.push_back(1 + words);
      frame_kind.push_back(int'(case_in[position][47:44]));
      if (int'(case_in[position][47:44]) == KIND_INJECTION) begin
        frame_injection.push_back(injections);
        injection_frame.push_back(frame_start.size() - 1);
        injections++;
      end else begin
        frame_injection.push_back(-1);
      end
      position += 1 + words;
    end

    // output frames, one for each injection frame
    position = 0;
    while (position < case_out.size()) begin
      if (!is_header(case_out[position])) fail($sformatf("%s_out.hex word %0d is not a header", name, position));
      words = int'(case_out[position][15:0]);
      if (int'(case_out[position][47:44]) != KIND_VOLTAGE || words != FRAME_WORDS)
        fail($sformatf("%s_out.hex word %0d is not a voltage header", name, position));
      out_frame_start.push_back(position);
      out_frame_length.push_back(1 + words);
      out_frame_kind.push_back(int'(case_out[position][47:44]));
      position += 1 + words;
    end
    if (out_frame_start.size() != injections)
      fail($sformatf("%s: %0d injection frames but %0d output frames", name, injections, out_frame_start.size()));
    if (injections == 0) fail($sformatf("%s: no injection frame", name));
    first_step = int'(case_out[0][31:16]);
    for (int k = 0; k < injections; k++)
      if (int'(case_out[out_frame_start[k]][31:16]) != ((first_step + k) & 16'hFFFF))
        fail($sformatf("%s: output frame %0d has step %0d, expected %0d", name, k,
                       case_out[out_frame_start[k]][31:16], first_step + k));

    // marks agree with the frames
    if (case_marks.size() == 0) fail($sformatf("%s_marks.hex is empty", name));
    check_marks();
    note($sformatf("case %s: %0d input words in %0d frames, %0d output words in %0d frames, first step %0d",
                   name, case_in.size(), frame_start.size(), case_out.size(), out_frame_start.size(), first_step));
  endtask

  // Each mark must name the phase that starts there, and an injection mark its output frame.
  task automatic check_marks();
    int previous;
    int code;
    int expected;
    int frame;
    int output_index;
    previous = 0;
    for (int m = 0; m < case_marks.size(); m++) begin
      code = int'(case_marks[m][63:56]);
      output_index = int'(case_marks[m][31:0]);
      frame = -1;
      for (int f = 0; f < frame_start.size(); f++) begin
        expected = 0;
        if (frame_kind[f] == KIND_LOAD_FACTOR || frame_kind[f] == KIND_LOAD_COLUMN) expected = MARK_LOAD;
        if (frame_kind[f] == KIND_CONDUCTANCE) expected = MARK_CONDUCTANCE;
        if (frame_kind[f] == KIND_REFACTOR) expected = MARK_REFACTOR;
        if (frame_kind[f] == KIND_INJECTION) expected = MARK_INJECTION;
        if (f >= previous && expected == code) begin
          frame = f;
          break;
        end
      end
      if (frame < 0) fail($sformatf("%s mark %0d (code %0d) matches no frame", case_name, m, code));
      if (code == MARK_INJECTION) begin
        if (int'(case_marks[m][47:32]) != frame_injection[frame])
          fail($sformatf("%s mark %0d numbers injection %0d, frame %0d is injection %0d", case_name, m,
                         case_marks[m][47:32], frame, frame_injection[frame]));
        if (output_index != out_frame_start[frame_injection[frame]])
          fail($sformatf("%s mark %0d gives output word %0d, frame starts at %0d", case_name, m,
                         output_index, out_frame_start[frame_injection[frame]]));
      end else if (case_marks[m][31:0] != 32'hFFFF_FFFF) begin
        fail($sformatf("%s mark %0d has an output index without an injection", case_name, m));
      end
      if (frame != previous) fail($sformatf("%s mark %0d skips frames %0d to %0d", case_name, m, previous, frame - 1));
      previous = frame + 1;
      while (previous < frame_start.size() && code != MARK_INJECTION && code != MARK_REFACTOR &&
             (frame_kind[previous] == frame_kind[frame] ||
              (code == MARK_LOAD && frame_kind[previous] <= KIND_LOAD_COLUMN)))
        previous++;
    end
    if (previous != frame_start.size()) fail($sformatf("%s marks end before frame %0d", case_name, previous));
  endtask

  function automatic int find_frame(int kind, int from);
    for (int f = from; f < frame_start.size(); f++)
      if (frame_kind[f] == kind) return f;
    return -1;
  endfunction

  // INPUT STREAM DRIVER
  typedef struct {
    logic [63:0] word;
    int index;                            // word of the case, or -1
    bit no_gap;
  } input_item_t;

  input_item_t in_queue[$];
  longint in_accept_cycle[int];           // last acceptance of each case word
  int in_log_index[$];
  longint in_log_cycle[$];
  int in_accepted;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      if (in_queue.size() == 0) fail("input transfer with no word offered");
      in_accept_cycle[in_queue[0].index] = cycle;
      in_log_index.push_back(in_queue[0].index);
      in_log_cycle.push_back(cycle);
      in_accepted++;
      void'(in_queue.pop_front());
    end
    if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (in_queue.size() > 0 && (in_queue[0].no_gap || xorshift(in_random) % 100 >= in_gap_percent)) begin
      in_valid <= 1'b1;
      in_data <= in_queue[0].word;
    end else begin
      in_valid <= 1'b0;
      in_data <= {$urandom(), $urandom()};
    end
  end

  task automatic push_word(logic [63:0] word, int index, bit no_gap);
    input_item_t item;
    item.word = word;
    item.index = index;
    item.no_gap = no_gap;
    in_queue.push_back(item);
  endtask

  task automatic push_frame(int frame);
    for (int w = 0; w < frame_length[frame]; w++)
      push_word(case_in[frame_start[frame] + w], frame_start[frame] + w, 1'b0);
  endtask

  task automatic wait_input_drained();
    while (in_queue.size() != 0) @(posedge clk);
  endtask

  function automatic longint accepted_at(int index);
    if (!in_accept_cycle.exists(index)) return -1;
    return in_accept_cycle[index];
  endfunction

  // OUTPUT STREAM CHECKER
  typedef struct {
    logic [63:0] word;
    int index;                            // word of the expected case stream
  } output_item_t;

  output_item_t out_expect[$];
  longint out_accept_cycle[int];
  int out_received;
  int out_mismatches;
  int out_mismatch_first;
  bit out_checking;
  int out_stall_left;

  always @(posedge clk) begin
    if (out_checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_expect.size() == 0) begin
        fail($sformatf("output word %0d (%h) with no word expected", out_received, out_data));
      end else begin
        if (out_data !== out_expect[0].word) begin
          $display("[%0t] cycle %0d: output word %0d (expected word %0d): got %h, expected %h",
                   $realtime, cycle, out_received, out_expect[0].index, out_data, out_expect[0].word);
          if (out_mismatches == 0) out_mismatch_first = out_received;
          out_mismatches++;
        end
        out_accept_cycle[out_expect[0].index] = cycle;
        void'(out_expect.pop_front());
      end
      out_received++;
      if (out_mismatches >= 8 || (out_mismatches > 0 && out_received - out_mismatch_first >= 32))
        fail($sformatf("%0d output mismatches from output word %0d", out_mismatches, out_mismatch_first));
    end
    if (out_hold) begin
      out_ready <= 1'b0;
    end else if (out_low_in_reset && (rst_n !== 1'b1 || rst_history[0] !== 1'b1)) begin
      out_ready <= 1'b0;
    end else if (out_refuse_once) begin
      out_ready <= out_valid === 1'b1 && out_ready !== 1'b1;
    end else if (out_pattern.len() > 0) begin
      out_ready <= out_pattern[out_pattern_phase] == "1";
      out_pattern_phase = (out_pattern_phase + 1) % out_pattern.len();
    end else if (out_first_low && out_valid !== 1'b1) begin
      out_ready <= 1'b0;
    end else if (out_stall_left > 0) begin
      out_stall_left--;
      out_ready <= 1'b0;
    end else if (out_long_permille > 0 && xorshift(out_random) % 1000 < out_long_permille) begin
      out_stall_left = 50 + int'(xorshift(out_random) % 350);
      out_ready <= 1'b0;
    end else if (xorshift(out_random) % 100 < out_stall_percent) begin
      out_stall_left = int'(xorshift(out_random) % 6);
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  task automatic expect_word(logic [63:0] word, int index);
    output_item_t item;
    item.word = word;
    item.index = index;
    out_expect.push_back(item);
  endtask

  // Header steps are replaced when resets have restarted the step counter.
  task automatic expect_frame(int ordinal, int step);
    logic [63:0] word;
    for (int w = 0; w < out_frame_length[ordinal]; w++) begin
      word = case_out[out_frame_start[ordinal] + w];
      if (w == 0 && step >= 0) word[31:16] = 16'(step);
      expect_word(word, out_frame_start[ordinal] + w);
    end
  endtask

  task automatic expect_skipped(int step);
    expect_word({HEADER_MARK, 4'(KIND_SKIPPED), 12'h000, 16'(step), 16'h0000}, -1);
  endtask

  task automatic wait_output_drained();
    while (out_expect.size() != 0) @(posedge clk);
  endtask

  function automatic longint output_at(int index);
    if (!out_accept_cycle.exists(index)) return -1;
    return out_accept_cycle[index];
  endfunction

  // OUTPUT PROTOCOL
  // A word offered and not taken must stay offered, with the same data, until it is taken. The
  // egress acts on rst_n after the pin register and its own register, as the units do, so it may
  // drop a word only from the cycle that follows the second edge at which rst_n was low, and
  // out_valid must be low from then on until the reset has passed both registers.
  logic [2:0] rst_history;                // rst_n at the last three edges, latest in bit 0
  bit out_reset_with_skid;                // a refused word waited when the egress entered reset
  bit out_offer_waiting;
  logic [63:0] out_offer_data;
  bit out_drained;                        // a refused word was taken at the last edge
  int out_refusals;
  int out_skid_drains;                    // refused words taken in their next cycle
  int out_drains_backed;                  // such a word with the next word offered behind it
  int out_alternation;
  int out_alternation_longest;            // cycles of refusal and drain in strict turn

  always @(posedge clk) begin
    bit egress_reset;
    bit refused;
    bit drained;
    egress_reset = rst_history[1] !== 1'b1;
    refused = 1'b0;
    drained = 1'b0;
    if (out_checking) begin
      if (egress_reset && out_valid !== 1'b0)
        fail($sformatf("out_valid is %b while the egress is in reset", out_valid));
      if (out_offer_waiting && !egress_reset) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell to %b before the offered word %h was taken", out_valid, out_offer_data));
        if (out_data !== out_offer_data)
          fail($sformatf("out_data changed from %h to %h before the word was taken", out_offer_data, out_data));
      end
      if (egress_reset && rst_history[2] === 1'b1) out_reset_with_skid = out_offer_waiting;
      if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("unknown bits in offered word %h", out_data));
      refused = out_valid === 1'b1 && out_ready !== 1'b1;
      drained = out_valid === 1'b1 && out_ready === 1'b1 && out_offer_waiting;
      if (refused) out_refusals++;
      if (drained) out_skid_drains++;
      if (out_drained && out_valid === 1'b1) out_drains_backed++;
      if (((refused && out_drained) || drained) && out_alternation > 0) begin
        out_alternation++;
      end else begin
        out_alternation = refused ? 1 : 0;
      end
      if (out_alternation > out_alternation_longest) out_alternation_longest = out_alternation;
    end
    out_offer_waiting = refused;
    out_offer_data = out_data;
    out_drained = drained;
    rst_history <= {rst_history[1:0], rst_n};
  end

  task automatic clear_skid_counts();
    out_refusals = 0;
    out_skid_drains = 0;
    out_drains_backed = 0;
    out_alternation_longest = 0;
  endtask

  // PORT TRACE
  longint trace_from;
  longint trace_to;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %b in %b/%b %h out %b/%b %h", cycle, rst_n, in_valid, in_ready, in_data,
               out_valid, out_ready, out_data);
  end

  always @(posedge ring_clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace ring %0d: ring_rst_n %b in %b %h out %b %h", ring_cycle, ring_rst_n, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data);
  end

  // CORE RESET CHECKS
  int core_reset_edges;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges >= RESET_SETTLE) begin
        if (in_ready !== 1'b0) fail($sformatf("in_ready is %b in cycle %0d of a core reset", in_ready, core_reset_edges));
        if (out_valid !== 1'b0) fail($sformatf("out_valid is %b in cycle %0d of a core reset", out_valid, core_reset_edges));
      end
    end else begin
      core_reset_edges = 0;
      if (out_checking && (out_valid === 1'bx || in_ready === 1'bx)) fail("unknown stream control output");
    end
  end

  // RESET DRIVER
  // The tasks set rst_request, and rst_n follows it at the falling edge, so the block and the
  // bench's own checks see it change at the same rising edge.
  logic rst_request;

  always @(negedge clk) rst_n <= rst_request;

  // Drive rst_n low for count edges starting with the next one.
  task automatic core_reset(int count);
    @(posedge clk);
    rst_request = 1'b0;
    repeat (count) @(posedge clk);
    rst_request = 1'b1;
    @(posedge clk);
  endtask

  // RING DRIVER
  typedef struct {
    int id;
    int node;
    int op;
    int register;
    int data;
    bit no_wait;                          // send even if the node may be busy
    longint start_edge;                   // earliest edge that drives byte 0
    longint sent_edge;                    // edge at which the ring samples byte 0
  } ring_frame_t;

  ring_frame_t ring_queue[$];
  ring_frame_t ring_current;
  ring_frame_t ring_flight[$];
  int ring_byte;
  int ring_next_id;
  longint ring_sent[int];
  int ring_result[int];
  longint node_free[RING_NODES];
  longint ring_assert_edge;
  longint ring_release_edge;
  int ring_frames_sent;
  int ring_frames_checked;

  function automatic int node_position(int node);
    return node == TOP_NODE ? 0 : node + 1;
  endfunction

  function automatic bit ring_ready_to_start(ring_frame_t frame, longint edge_now);
    longint status_edge;
    if (edge_now < frame.start_edge) return 1'b0;
    if (frame.no_wait || frame.node >= RING_NODES || frame.op == OP_RESERVED) return 1'b1;
    status_edge = edge_now + 1 + 3 + node_position(frame.node);
    return status_edge >= node_free[frame.node];
  endfunction

  function automatic logic [7:0] frame_byte(ring_frame_t frame, int position);
    case (position)
      0: return 8'(frame.node);
      1: return {2'(frame.op), 6'(frame.register)};
      2: return 8'(frame.data);
      default: return 8'h00;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    longint edge_now;
    edge_now = ring_cycle;
    if (edge_now == ring_assert_edge) ring_rst_n <= 1'b0;
    if (edge_now == ring_release_edge) ring_rst_n <= 1'b1;
    if (ring_byte >= 1 && ring_byte <= 3) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame_byte(ring_current, ring_byte);
      ring_byte++;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      if (ring_byte == 4) begin
        ring_byte = 0;
      end else if (ring_queue.size() > 0 && ring_ready_to_start(ring_queue[0], edge_now)) begin
        ring_current = ring_queue.pop_front();
        ring_current.sent_edge = edge_now + 1;
        ring_sent[ring_current.id] = ring_current.sent_edge;
        if (ring_current.node < RING_NODES && (ring_current.op == OP_WRITE || ring_current.op == OP_READ_REQUEST))
          node_free[ring_current.node] = ring_current.sent_edge + 3 + node_position(ring_current.node) + READ_COMPLETION + 2;
        ring_flight.push_back(ring_current);
        ring_in_valid <= 1'b1;
        ring_in_data <= frame_byte(ring_current, 0);
        ring_byte = 1;
        ring_frames_sent++;
      end
    end
  end

  function automatic int ring_send(int node, int op, int register, int data, bit no_wait = 1'b0,
                                   longint start_edge = 0);
    ring_frame_t frame;
    frame.id = ring_next_id;
    frame.node = node;
    frame.op = op;
    frame.register = register;
    frame.data = data;
    frame.no_wait = no_wait;
    frame.start_edge = start_edge;
    frame.sent_edge = -1;
    ring_next_id++;
    ring_queue.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(int id, output int result);
    while (!ring_result.exists(id)) @(posedge ring_clk);
    result = ring_result[id];
  endtask

  task automatic ring_wait_sent(int id);
    while (!ring_sent.exists(id)) @(posedge ring_clk);
  endtask

  // Edge at which the addressed node sees byte 3 of a sent frame.
  function automatic longint status_edge(int id, int node);
    return ring_sent[id] + 3 + node_position(node);
  endfunction

  function automatic string ring_text(int node, int register);
    return $sformatf("node %0d register %0d", node, register);
  endfunction

  task automatic ring_write(int node, int register, int data, bit must_accept = 1'b1, output int status);
    int id;
    id = ring_send(node, OP_WRITE, register, data);
    ring_wait(id, status);
    if (must_accept && status != ACCEPTED)
      fail($sformatf("write of %h to %s answered %0h, expected a5", data[7:0], ring_text(node, register), status));
  endtask

  task automatic ring_read(int node, int register, output int value);
    int request;
    int result;
    int status;
    request = ring_send(node, OP_READ_REQUEST, register, 0);
    result = ring_send(node, OP_READ_RESULT, register, 0);
    ring_wait(request, status);
    if (status != ACCEPTED)
      fail($sformatf("read request of %s answered %0h, expected a5", ring_text(node, register), status));
    ring_wait(result, value);
    if (value == LOST) fail($sformatf("read result frame of %s was lost", ring_text(node, register)));
  endtask

  task automatic ring_expect(int node, int register, int expected, string what);
    int value;
    ring_read(node, register, value);
    if (value != expected)
      fail($sformatf("%s: %s reads %h, expected %h", what, ring_text(node, register), value[7:0], expected[7:0]));
  endtask

  task automatic ring_drain();
    while (ring_queue.size() != 0 || ring_flight.size() != 0 || ring_byte != 0) @(posedge ring_clk);
  endtask

  // RING MONITOR
  int ring_burst_length;
  longint ring_burst_edge;
  logic [7:0] ring_burst[4];
  bit ring_checking;
  int ring_reset_edges;
  longint ring_episode_first[$];
  longint ring_episode_last[$];

  // A frame may vanish, or come out cut, only where its time in the ring meets a ring reset.
  function automatic bit ring_reset_near(longint first, longint last);
    for (int e = 0; e < ring_episode_first.size(); e++)
      if (ring_episode_first[e] <= last && first <= ring_episode_last[e] + RESET_SETTLE) return 1'b1;
    return 1'b0;
  endfunction

  task automatic ring_lose(ring_frame_t frame, longint edge_now);
    if (!ring_reset_near(frame.sent_edge, frame.sent_edge + RING_LATENCY + 4))
      fail($sformatf("ring frame %0d to node %0d (sent at ring edge %0d) did not come out after %0d cycles",
                     frame.id, frame.node, frame.sent_edge, RING_LATENCY));
    ring_result[frame.id] = LOST;
    ring_frames_checked++;
  endtask

  task automatic ring_take_burst(longint edge_now);
    ring_frame_t frame;
    bit matched;
    bit tolerated;
    tolerated = ring_reset_near(ring_burst_edge, edge_now);
    matched = 1'b0;
    if (ring_flight.size() > 0 && ring_flight[0].sent_edge + RING_LATENCY == ring_burst_edge) begin
      frame = ring_flight[0];
      matched = ring_burst_length == 4 && ring_burst[0] == frame_byte(frame, 0) &&
                ring_burst[1] == frame_byte(frame, 1) && ring_burst[2] == frame_byte(frame, 2);
      void'(ring_flight.pop_front());
      if (matched) begin
        ring_result[frame.id] = int'(ring_burst[3]);
        ring_frames_checked++;
      end else if (tolerated) begin
        ring_lose(frame, edge_now);
      end else begin
        fail($sformatf("ring frame %0d came out as %0d bytes %h %h %h %h, sent %h %h %h 00", frame.id,
                       ring_burst_length, ring_burst[0], ring_burst[1], ring_burst[2], ring_burst[3],
                       frame_byte(frame, 0), frame_byte(frame, 1), frame_byte(frame, 2)));
      end
    end else if (!tolerated) begin
      fail($sformatf("ring output of %0d bytes (%h %h ...) at ring edge %0d matches no frame sent %0d cycles before",
                     ring_burst_length, ring_burst[0], ring_burst[1], ring_burst_edge, RING_LATENCY));
    end
  endtask

  always @(posedge ring_clk) begin
    longint edge_now;
    edge_now = ring_cycle;
    if (ring_rst_n === 1'b0) begin
      if (ring_reset_edges == 0) begin
        ring_episode_first.push_back(edge_now);
        ring_episode_last.push_back(edge_now);
      end
      ring_episode_last[ring_episode_last.size() - 1] = edge_now;
      ring_reset_edges++;
      if (ring_checking && ring_reset_edges >= RESET_SETTLE && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b in cycle %0d of a ring reset", ring_out_valid, ring_reset_edges));
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_checking) begin
      if (ring_out_valid === 1'bx) fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1) begin
        if (ring_burst_length == 0) ring_burst_edge = edge_now;
        if (ring_burst_length < 4) ring_burst[ring_burst_length] = ring_out_data;
        ring_burst_length++;
      end else if (ring_burst_length > 0) begin
        ring_take_burst(edge_now);
        ring_burst_length = 0;
      end
      while (ring_flight.size() > 0 && ring_flight[0].sent_edge + RING_LATENCY < edge_now &&
             !(ring_burst_length > 0 && ring_burst_edge == ring_flight[0].sent_edge + RING_LATENCY)) begin
        ring_lose(ring_flight[0], edge_now);
        void'(ring_flight.pop_front());
      end
    end
  end

  // WATCHDOG
  string phase;

  always @(posedge clk) begin
    if (cycle_budget > 0 && cycle > cycle_budget)
      fail($sformatf("watchdog: %s did not finish in %0d cycles (%s; %0d input words accepted, %0d waiting; %0d output words received, %0d expected; %0d ring frames in flight)",
                     test_name, cycle_budget, phase, in_accepted, in_queue.size(), out_received, out_expect.size(),
                     ring_queue.size() + ring_flight.size()));
  end

  initial begin
    #(5ms);
    fail("watchdog: simulation time limit");
  end

  // STARTUP
  task automatic initial_reset(bit ring_running);
    rst_request = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_enable = 1'b1;
    ring_enable = ring_running;
    wait_clk(64);
    out_checking = 1'b1;
    rst_request = 1'b1;
    if (ring_running) begin
      ring_release_edge = 8;
      while (ring_cycle < RESET_SETTLE) @(posedge ring_clk);
      ring_checking = 1'b1;
      while (ring_cycle < ring_release_edge + RING_SETTLE) @(posedge ring_clk);
    end
    wait_clk(4);
  endtask

  // STATUS POLL
  // The host learns the end of a refactorization from STATUS, because an injection frame sent
  // during it is dropped. Requests and results are sent back to back, so a request can meet the
  // previous one still in the core and be refused. A result counts only when it was sent after an
  // accepted request had time to complete.
  int poll_frames;
  bit poll_saw_running;
  int polls_without_running;
  bit refactor_polling;                   // the STATUS watch keeps off the ring meanwhile
  bit watch_busy;

  task automatic wait_refactor_done();
    int ids[$];
    bit requests[$];
    int status;
    longint trusted;
    bit done;
    bit request_next;
    int last_status;
    last_status = -1;
    phase = "polling STATUS for the end of a refactorization";
    refactor_polling = 1'b1;
    while (watch_busy) @(posedge ring_clk);
    wait_ring(10);
    trusted = -1;
    done = 1'b0;
    request_next = 1'b1;
    poll_saw_running = 1'b0;
    while (!done) begin
      while (ids.size() < 4) begin
        ids.push_back(ring_send(TOP_NODE, request_next ? OP_READ_REQUEST : OP_READ_RESULT, REG_STATUS, 0, 1'b1));
        requests.push_back(request_next);
        request_next = !request_next;
      end
      ring_wait(ids[0], status);
      poll_frames++;
      if (requests[0]) begin
        if (status != ACCEPTED && status != REJECTED) fail($sformatf("STATUS read request answered %0h", status));
        if (status == ACCEPTED && trusted < 0) trusted = status_edge(ids[0], TOP_NODE) + READ_COMPLETION + 1;
      end else begin
        if (status == LOST) fail("STATUS read result frame lost");
        if (status != last_status) note($sformatf("STATUS reads %h", status));
        last_status = status;
        if (trusted >= 0 && status_edge(ids[0], TOP_NODE) >= trusted) begin
          check_status_bits(status, "while polling for the end of a refactorization");
          if (status[1]) poll_saw_running = 1'b1;
          if (status[0] && !status[1]) done = 1'b1;
        end
      end
      void'(ids.pop_front());
      void'(requests.pop_front());
    end
    if (!poll_saw_running) polls_without_running++;
    phase = "stream";
    foreach (ids[i]) ring_wait(ids[i], status);
    refactor_polling = 1'b0;
  endtask

  // Rules that hold in every phase. None of the cases has a zero pivot of its own, so bit 3 may
  // be set only while the one_server run makes one.
  bit pivot_zero_allowed;

  task automatic check_status_bits(int value, string where);
    if (value[3] && !pivot_zero_allowed)
      fail($sformatf("STATUS reads %h %s: a zero pivot, and the case has none", value[7:0], where));
    if (value[1] && value[2]) fail($sformatf("STATUS reads %h %s: refactorization and solve both running", value[7:0], where));
    if (value[2] && !value[0]) fail($sformatf("STATUS reads %h %s: a solve running without valid factors", value[7:0], where));
  endtask

  // STATUS WATCH
  // STATUS is read all through a stream, each time followed by a read of an unlisted address,
  // which must give 0 whatever STATUS holds. A read samples the register at some point between
  // its request passing the node and the end of the read, so a phase is judged only when that
  // whole window lies inside it. The block counts as idle from IDLE_SETTLE cycles after the last
  // voltage word of a solve until the next refactor or injection header is accepted.
  localparam int IDLE_SETTLE = 64;
  bit status_watching;
  int watch_reads;
  int watch_before_refactor;
  int watch_in_solve;
  int watch_idle;
  int solve_seen_running[int];
  longint ring_edge_cycle[longint];

  always @(posedge ring_clk) ring_edge_cycle[ring_cycle] = cycle;

  function automatic longint next_start_header(int frame);
    for (int f = frame + 1; f < frame_start.size(); f++)
      if (frame_kind[f] == KIND_REFACTOR || frame_kind[f] == KIND_INJECTION) return accepted_at(frame_start[f]);
    return -1;
  endfunction

  task automatic check_status_phase(int value, longint first, longint last);
    int refactor;
    int frame;
    longint header_in;
    longint header_out;
    longint word_out;
    longint next_header;
    refactor = find_frame(KIND_REFACTOR, 0);
    header_in = refactor < 0 ? -1 : accepted_at(frame_start[refactor]);
    if (header_in < 0 || last < header_in) begin
      watch_before_refactor++;
      if (value[2:0] != 3'b000) fail($sformatf("STATUS reads %h before the first refactorization, expected 00", value[7:0]));
    end
    for (int k = 0; k < out_frame_start.size(); k++) begin
      frame = injection_frame[k];
      header_in = accepted_at(frame_start[frame]);
      header_out = output_at(out_frame_start[k]);
      word_out = output_at(out_frame_start[k] + out_frame_length[k] - 1);
      if (header_in >= 0 && first >= header_in && (header_out < 0 || last < header_out)) begin
        watch_in_solve++;
        if (value[2]) solve_seen_running[k]++;
      end
      next_header = next_start_header(frame);
      if (word_out >= 0 && first > word_out + IDLE_SETTLE && (next_header < 0 || last < next_header)) begin
        watch_idle++;
        if (value[2:1] != 2'b00)
          fail($sformatf("STATUS reads %h after step %0d was sent, expected the block idle", value[7:0],
                         case_out[out_frame_start[k]][31:16]));
      end
    end
  endtask

  task automatic watch_status();
    int request;
    int result;
    int status;
    int value;
    longint edge_read;
    int unlisted;
    while (status_watching) begin
      if (refactor_polling) begin
        @(posedge ring_clk);
        continue;
      end
      watch_busy = 1'b1;
      request = ring_send(TOP_NODE, OP_READ_REQUEST, REG_STATUS, 0);
      result = ring_send(TOP_NODE, OP_READ_RESULT, REG_STATUS, 0);
      ring_wait(request, status);
      if (status != ACCEPTED) fail($sformatf("STATUS read request answered %0h", status));
      ring_wait(result, value);
      if (value == LOST) fail("STATUS read result frame lost");
      edge_read = status_edge(request, TOP_NODE);
      check_status_bits(value, "in the stream");
      check_status_phase(value, ring_edge_cycle[edge_read], ring_edge_cycle[edge_read + READ_COMPLETION + 1]);
      unlisted = 8 + (watch_reads * 7) % 56;
      ring_expect(TOP_NODE, unlisted, 0, $sformatf("unlisted address with STATUS at %h", value[7:0]));
      watch_reads++;
      watch_busy = 1'b0;
    end
  endtask

  // PLAYING A CASE
  longint refactor_header_cycle[$];
  bit refactor_pending;

  task automatic play_frames(int first, int last);
    phase = "stream";
    for (int f = first; f <= last; f++) begin
      if (frame_kind[f] == KIND_INJECTION && refactor_pending) begin
        wait_input_drained();
        wait_refactor_done();
        refactor_pending = 1'b0;
      end
      if (frame_kind[f] == KIND_REFACTOR) refactor_pending = 1'b1;
      if (frame_kind[f] == KIND_INJECTION) expect_frame(frame_injection[f], -1);
      push_frame(f);
    end
  endtask

  task automatic finish_stream();
    phase = "waiting for the last words";
    wait_input_drained();
    wait_output_drained();
    wait_clk(200);
    if (out_mismatches > 0) fail($sformatf("%0d output mismatches", out_mismatches));
    if (out_expect.size() != 0) fail($sformatf("%0d output words never came", out_expect.size()));
  endtask

  function automatic longint budget_for_case();
    longint budget;
    int refactors;
    refactors = 0;
    foreach (frame_kind[f]) if (frame_kind[f] == KIND_REFACTOR) refactors++;
    budget = 4 * (case_in.size() + case_out.size()) + 30000 * refactors + 8000 * out_frame_start.size() + 20000;
    return budget;
  endfunction

  // FIGURES
  localparam longint SOLVE_TARGET = 1800;
  localparam longint REFACTOR_TARGET = 7200;

  task automatic report_figures(bit print_figures);
    longint solve_worst;
    longint refactor_worst;
    longint start;
    longint stop;
    int next;
    solve_worst = 0;
    refactor_worst = 0;
    $display("%s summary", case_name);
    for (int f = 0; f < frame_start.size(); f++) begin
      if (frame_kind[f] == KIND_CONDUCTANCE && (f == 0 || frame_kind[f - 1] != KIND_CONDUCTANCE)) begin
        next = find_frame(KIND_INJECTION, f);
        start = accepted_at(frame_start[f]);
        stop = next < 0 ? -1 : accepted_at(frame_start[next]);
        if (start < 0 || stop < 0) fail("refactorization without a measured start and end");
        $display("  refactorization from input word %0d: %0d cycles", frame_start[f], stop - start);
        if (stop - start > refactor_worst) refactor_worst = stop - start;
      end
      if (frame_kind[f] == KIND_INJECTION && out_frame_kind[frame_injection[f]] == KIND_VOLTAGE) begin
        start = accepted_at(frame_start[f]);
        stop = output_at(out_frame_start[frame_injection[f]] + out_frame_length[frame_injection[f]] - 1);
        if (start < 0 || stop < 0) fail("solve without a measured start and end");
        $display("  solve of step %0d: %0d cycles", case_out[out_frame_start[frame_injection[f]]][31:16], stop - start);
        if (stop - start > solve_worst) solve_worst = stop - start;
      end
    end
    $display("  worst solve %0d cycles (target %0d), worst refactorization %0d cycles (target %0d)",
             solve_worst, SOLVE_TARGET, refactor_worst, REFACTOR_TARGET);
    $display("  %0d input words, %0d output words, %0d ring frames (%0d status polls), %0d cycles",
             in_accepted, out_received, ring_frames_checked, poll_frames, cycle);
    if (solve_worst == 0 || refactor_worst == 0) fail("a figure was not measured");
    if (print_figures) begin
      $display("FIGURE solve_cycles %0d", solve_worst);
      $display("FIGURE refactor_cycles %0d", refactor_worst);

      // The workload run at stream rate is held to the targets, so that a change that only costs
      // cycles fails.
      if (in_gap_percent == 0 && out_stall_percent == 0) begin
        if (solve_worst > SOLVE_TARGET) fail($sformatf("worst solve %0d cycles, over its target", solve_worst));
        if (refactor_worst > REFACTOR_TARGET)
          fail($sformatf("worst refactorization %0d cycles, over its target", refactor_worst));
      end
    end
  endtask

  function automatic longint last_solve_cycles();
    int f;
    f = injection_frame[injection_frame.size() - 1];
    return output_at(out_frame_start[frame_injection[f]] + out_frame_length[frame_injection[f]] - 1) -
           accepted_at(frame_start[f]);
  endfunction

  function automatic longint last_refactor_cycles();
    int first;
    int next;
    first = -1;
    for (int f = 0; f < frame_start.size(); f++)
      if (frame_kind[f] == KIND_CONDUCTANCE && (f == 0 || frame_kind[f - 1] != KIND_CONDUCTANCE)) first = f;
    next = find_frame(KIND_INJECTION, first);
    return accepted_at(frame_start[next]) - accepted_at(frame_start[first]);
  endfunction

  // REGISTER SNAPSHOTS
  int snapshot[RING_NODES][8];

  // One round reads one register of every node that has it, requests first, then results.
  task automatic take_snapshot();
    int requests[RING_NODES];
    int results[RING_NODES];
    int status;
    for (int r = 0; r < 8; r++) begin
      for (int node = 0; node < RING_NODES; node++)
        if (node == TOP_NODE || r < 4) requests[node] = ring_send(node, OP_READ_REQUEST, r, 0);
      for (int node = 0; node < RING_NODES; node++)
        if (node == TOP_NODE || r < 4) results[node] = ring_send(node, OP_READ_RESULT, r, 0);
      for (int node = 0; node < RING_NODES; node++) begin
        if (node == TOP_NODE || r < 4) begin
          ring_wait(requests[node], status);
          if (status != ACCEPTED)
            fail($sformatf("read request of %s answered %0h, expected a5", ring_text(node, r), status));
          ring_wait(results[node], snapshot[node][r]);
          if (snapshot[node][r] == LOST) fail($sformatf("read result of %s was lost", ring_text(node, r)));
        end
      end
    end
  endtask

  // Registers of an idle block straight after a core reset.
  task automatic check_reset_values(string what);
    for (int node = 0; node < TOP_NODE; node++) begin
      if (snapshot[node][REG_UNIT_ID] != node)
        fail($sformatf("%s: UNIT_ID of node %0d reads %0d", what, node, snapshot[node][REG_UNIT_ID]));
      if (snapshot[node][REG_UNIT_STATUS] != 0)
        fail($sformatf("%s: STATUS of node %0d reads %h", what, node, snapshot[node][REG_UNIT_STATUS]));
      if (snapshot[node][REG_REQUESTS] != 0)
        fail($sformatf("%s: REQUESTS of node %0d reads %h", what, node, snapshot[node][REG_REQUESTS]));
    end
    for (int r = REG_STATUS; r <= REG_DROPPED_WORDS; r++)
      if (snapshot[TOP_NODE][r] != 0)
        fail($sformatf("%s: top register %0d reads %h", what, r, snapshot[TOP_NODE][r]));
  endtask

  // TEST: WORKLOAD, WORST_ORDER, ONE_SERVER, CROSSBAR, MIXED_FRAMES
  task automatic test_play(string name, bit figures, bit watch = 1'b0);
    int value;
    longint refactor_cycles;
    longint solve_cycles;
    load_case(name);
    cycle_budget = budget_for_case();
    if (name == "one_server") cycle_budget += 2 * 30000 + 8000 + 4 * case_in.size();
    initial_reset(1'b1);
    if (name == "worst_order") begin
      out_hold = 1'b1;
      fork
        begin
          while (in_accept_cycle.size() == 0 || accepted_at(frame_start[injection_frame[0]]) < 0) @(posedge clk);
          wait_clk(3000);
          out_hold = 1'b0;
        end
      join_none
    end
    // the read-out of the second step meets a long stall of the output stream
    if (name == "crossbar") begin
      fork
        begin
          while (output_at(out_frame_start[1] + 1) < 0) @(posedge clk);
          out_hold = 1'b1;
          wait_clk(1500);
          out_hold = 1'b0;
        end
      join_none
    end
    if (watch) begin
      status_watching = 1'b1;
      fork
        watch_status();
      join_none
    end
    play_frames(0, frame_start.size() - 1);
    finish_stream();
    status_watching = 1'b0;
    while (watch_busy) @(posedge ring_clk);
    for (int k = 0; k < out_frame_start.size(); k++)
      if (watch && !solve_seen_running.exists(k))
        fail($sformatf("no STATUS read showed the solve of step %0d running", case_out[out_frame_start[k]][31:16]));
    if (watch)
      note($sformatf("STATUS watch: %0d reads, %0d before the first refactorization, %0d in a solve, %0d idle after one",
                     watch_reads, watch_before_refactor, watch_in_solve, watch_idle));
    if (in_accepted != case_in.size() || out_received != case_out.size())
      fail($sformatf("%0d input and %0d output words passed, the case has %0d and %0d", in_accepted, out_received,
                     case_in.size(), case_out.size()));
    if (figures && polls_without_running > 0)
      fail($sformatf("STATUS did not show %0d refactorizations running", polls_without_running));

    // registers after the run
    take_snapshot();
    value = snapshot[TOP_NODE][REG_STATUS];
    if (value[2:0] != 3'b001) fail($sformatf("STATUS after the run reads %h, expected factors valid and idle", value));
    if (snapshot[TOP_NODE][REG_DROPPED_WORDS] != 0) fail("DROPPED_WORDS is not zero after the run");
    if (snapshot[TOP_NODE][REG_SKIPPED_STEPS] != 0) fail("SKIPPED_STEPS is not zero after the run");
    ring_expect(TOP_NODE, 8, 0, "unlisted address with factors valid");
    ring_expect(TOP_NODE, 6'h3F, 0, "unlisted address with factors valid");
    refactor_cycles = longint'(snapshot[TOP_NODE][REG_REFACTOR_HI]) * 256 + snapshot[TOP_NODE][REG_REFACTOR_LO];
    solve_cycles = longint'(snapshot[TOP_NODE][REG_SOLVE_HI]) * 256 + snapshot[TOP_NODE][REG_SOLVE_LO];
    note($sformatf("REFACTOR %0d and SOLVE %0d cycles by the block's own count", refactor_cycles, solve_cycles));
    if (refactor_cycles == 0 || refactor_cycles > last_refactor_cycles())
      fail($sformatf("REFACTOR reads %0d, the last refactorization took %0d cycles at the ports",
                     refactor_cycles, last_refactor_cycles()));
    if (solve_cycles == 0 || solve_cycles > last_solve_cycles() + 16)
      fail($sformatf("SOLVE reads %0d, the last solve took %0d cycles at the ports", solve_cycles, last_solve_cycles()));
    value = snapshot[TOP_NODE][REG_STEP];
    if (value != ((first_step + out_frame_start.size() - 1) & 8'hFF) && value != ((first_step + out_frame_start.size()) & 8'hFF))
      fail($sformatf("STEP reads %h after %0d steps from step %0d", value, out_frame_start.size(), first_step));
    for (int node = 0; node < TOP_NODE; node++) begin
      if (snapshot[node][REG_UNIT_ID] != node) fail($sformatf("UNIT_ID of node %0d reads %h", node, snapshot[node][REG_UNIT_ID]));
      if (snapshot[node][REG_UNIT_STATUS] & 1) fail($sformatf("unit %0d reports a sweep running after the run", node));
    end
    ring_drain();
    report_figures(figures);
    check_injection_waits();
    if (name == "one_server") zero_pivot_phase();
    if (name == "isolated") zero_pivot_pairs();
  endtask

  // ZERO PIVOT
  // The pivot of a column without U entries is its own A value, so a conductance value of 0
  // for that diagonal gives a zero pivot. The full conductances then restore the factors.

  // Entry of a load factor frame of the case, or 0 when no frame loads it.
  function automatic logic [63:0] loaded_entry(int unit, int address);
    int first;
    for (int f = 0; f < frame_start.size(); f++) begin
      if (frame_kind[f] != KIND_LOAD_FACTOR || int'(case_in[frame_start[f]][42:40]) != unit) continue;
      first = int'(case_in[frame_start[f]][39:30]);
      if (address >= first && address < first + frame_length[f] - 1) return case_in[frame_start[f] + 1 + address - first];
    end
    return 64'd0;
  endfunction

  // Column table word of a unit's local column, or 0 when no frame loads it.
  function automatic logic [63:0] loaded_column(int unit, int column);
    int first;
    for (int f = 0; f < frame_start.size(); f++) begin
      if (frame_kind[f] != KIND_LOAD_COLUMN || int'(case_in[frame_start[f]][42:40]) != unit) continue;
      first = int'(case_in[frame_start[f]][39:30]);
      if (column >= first && column < first + frame_length[f] - 1) return case_in[frame_start[f] + 1 + column - first];
    end
    return 64'd0;
  endfunction

  // Diagonal entry address of a local column with no U entries and its diagonal in A, else -1.
  function automatic int bare_pivot(int unit, int column);
    logic [63:0] word;
    logic [63:0] entry;
    word = loaded_column(unit, column);
    if (word[41:34] == 8'd0 || word[49:42] != 8'd0) return -1;
    entry = loaded_entry(unit, int'(word[9:0]));
    return entry[59] ? int'(word[9:0]) : -1;
  endfunction

  // First local column of a unit whose pivot is its A value, or -1.
  function automatic int first_bare_column(int unit);
    for (int c = 0; c < 128; c++)
      if (bare_pivot(unit, c) >= 0) return c;
    return -1;
  endfunction

  // Every conductance of the case, 0 for the pivot entry of each unit listed (-1 for none), and
  // a refactorization. STATUS must show a zero pivot, and exactly the listed units their own.
  task automatic refactor_zero_pivots(int entries[8], string what);
    int conductance;
    int refactor;
    int value;
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    if (conductance < 0 || refactor < 0) fail($sformatf("%s has no conductances and refactor header", case_name));
    for (int f = conductance; f < refactor; f++)
      if (frame_kind[f] != KIND_CONDUCTANCE) fail($sformatf("%s has frame %0d of kind %0d among its conductances", case_name, f, frame_kind[f]));
    phase = $sformatf("refactorization with %s", what);
    for (int f = conductance; f < refactor; f++) push_frame(f);
    foreach (entries[u]) begin
      if (entries[u] < 0) continue;
      push_word({HEADER_MARK, 4'(KIND_CONDUCTANCE), 1'b0, 3'(u), 10'(entries[u]), 14'd0, 16'd1}, -1, 1'b0);
      push_word({32'h3F80_0000, 32'h0000_0000}, -1, 1'b0);
    end
    push_frame(refactor);
    wait_input_drained();
    pivot_zero_allowed = 1'b1;
    wait_refactor_done();
    ring_read(TOP_NODE, REG_STATUS, value);
    if (value[3:0] != 4'b1001) fail($sformatf("STATUS reads %h after a refactorization with %s, expected 09", value[7:0], what));
    for (int node = 0; node < TOP_NODE; node++) begin
      ring_read(node, REG_UNIT_STATUS, value);
      if (value[1] != (entries[node] >= 0))
        fail($sformatf("unit %0d STATUS reads %h after a refactorization with %s", node, value[7:0], what));
    end
  endtask

  // The whole of A again clears the status.
  task automatic refactor_clean();
    int conductance;
    int refactor;
    int value;
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    phase = "refactorization after a zero pivot";
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();
    pivot_zero_allowed = 1'b0;
    ring_read(TOP_NODE, REG_STATUS, value);
    if (value[3:0] != 4'b0001) fail($sformatf("STATUS reads %h after a refactorization without a zero pivot, expected 01", value[7:0]));
  endtask

  task automatic zero_pivot_phase();
    int entries[8];
    foreach (entries[u]) entries[u] = -1;
    entries[0] = bare_pivot(0, first_bare_column(0));
    if (entries[0] < 0) fail($sformatf("%s has no unit 0 column whose pivot is its A value", case_name));
    refactor_zero_pivots(entries, "a zero pivot in unit 0");

    // a solve then matches the model
    refactor_clean();
    expect_frame(0, first_step + out_frame_start.size());
    push_frame(injection_frame[0]);
    finish_stream();
    note($sformatf("zero pivot at unit 0 entry %0d: STATUS bit 3 set, then cleared by the next refactorization", entries[0]));
  endtask

  // ZERO PIVOT PAIRS
  // The two reciprocal units of a column unit take pivots in turn, so zero pivots in two
  // neighbouring columns, each in a refactorization of its own, reach both. A core reset ahead
  // of each puts every unit in the same state for both, and every unit makes its zero pivot
  // in the same refactorization.
  task automatic zero_pivot_pairs();
    int column;
    int first[8];
    int second[8];
    for (int u = 0; u < 8; u++) begin
      column = first_bare_column(u);
      first[u] = bare_pivot(u, column);
      second[u] = column < 0 ? -1 : bare_pivot(u, column + 1);
      if (first[u] < 0 || second[u] < 0)
        fail($sformatf("%s has no two neighbouring columns in unit %0d whose pivots are their A values", case_name, u));
    end
    for (int pass = 0; pass < 2; pass++) begin
      phase = "core reset ahead of zero pivots";
      core_reset(20);
      wait_ring(RING_SETTLE);
      refactor_zero_pivots(pass == 0 ? first : second,
                           pass == 0 ? "a zero pivot in each unit's first bare column" : "a zero pivot in the column after it");
    end

    // a solve then matches the model, as the first step after the reset
    refactor_clean();
    expect_frame(0, 1);
    push_frame(injection_frame[0]);
    finish_stream();
    note("zero pivots in two neighbouring columns of every unit: STATUS bit 3 and every unit's bit 1 set both times");
  endtask

  // An injection frame that meets a running solve must wait with its header: the solve runs at
  // least until its voltage header has left the block.
  task automatic check_injection_waits();
    longint header_out;
    longint header_in;
    for (int f = 0; f + 1 < frame_start.size(); f++) begin
      if (frame_kind[f] == KIND_INJECTION && frame_kind[f + 1] == KIND_INJECTION &&
          out_frame_kind[frame_injection[f]] == KIND_VOLTAGE) begin
        header_out = output_at(out_frame_start[frame_injection[f]]);
        header_in = accepted_at(frame_start[f + 1]);
        if (header_in < header_out)
          fail($sformatf("injection header of step %0d accepted in cycle %0d, while the solve of step %0d ran (voltage header in cycle %0d)",
                         case_out[out_frame_start[frame_injection[f + 1]]][31:16], header_in,
                         case_out[out_frame_start[frame_injection[f]]][31:16], header_out));
      end
    end
  endtask

  // TEST: RING_ACCESS
  task automatic test_ring_access();
    int value;
    int status;
    int ids[$];
    int reset_value[RING_NODES];
    int patterns[4];
    int register;
    longint edge_byte3;
    cycle_budget = 200000;
    initial_reset(1'b1);

    // every register after reset, reads of unlisted addresses
    take_snapshot();
    check_reset_values("after reset");
    for (int node = 0; node < RING_NODES; node++) begin
      reset_value[node] = snapshot[node][node == TOP_NODE ? REG_STEP : REG_SCRATCH];
      ring_expect(node, node == TOP_NODE ? 8 : 4, 0, "unlisted address");
      ring_expect(node, 6'h3F, 0, "unlisted address");
    end

    // writes and reads of the RW registers, every bit both ways
    patterns[0] = 8'h55;
    patterns[1] = 8'hAA;
    patterns[2] = 8'h0F;
    patterns[3] = 8'hF0;
    for (int p = 0; p < 4; p++) begin
      for (int node = 0; node < RING_NODES; node++)
        ids.push_back(ring_send(node, OP_WRITE, node == TOP_NODE ? REG_STEP : REG_SCRATCH, patterns[p] ^ node));
      foreach (ids[i]) begin
        ring_wait(ids[i], status);
        if (status != ACCEPTED) fail($sformatf("write to node %0d answered %0h", i, status));
      end
      ids.delete();
      for (int node = 0; node < RING_NODES; node++)
        ring_expect(node, node == TOP_NODE ? REG_STEP : REG_SCRATCH, patterns[p] ^ node, "written value");
    end

    // a read result repeats the last completed read
    ring_expect(3, REG_UNIT_ID, 3, "UNIT_ID");
    ids.push_back(ring_send(3, OP_READ_RESULT, REG_SCRATCH, 0));
    ring_wait(ids[0], value);
    if (value != 3) fail($sformatf("a second read result of node 3 reads %h, expected the last read (03)", value));
    ids.delete();

    // reserved operation, and frames for no node
    for (int node = 0; node < RING_NODES; node++) begin
      register = node == TOP_NODE ? REG_STEP : REG_SCRATCH;
      ids.push_back(ring_send(node, OP_RESERVED, register, 8'h66));
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], status);
      if (status != REJECTED) fail($sformatf("reserved operation at node %0d answered %0h, expected 5a", i, status));
    end
    ids.delete();
    for (int node = 0; node < RING_NODES; node++)
      ring_expect(node, node == TOP_NODE ? REG_STEP : REG_SCRATCH, patterns[3] ^ node, "after a reserved operation");
    foreach (patterns[p]) ids.push_back(ring_send(9 + p * 60, OP_WRITE, REG_SCRATCH, 8'h77));
    foreach (ids[i]) begin
      ring_wait(ids[i], status);
      if (status != 0) fail($sformatf("frame for node %0d came out with byte 3 %h", 9 + i * 60, status));
    end
    ids.delete();

    // a second access while the first is held in the core domain
    wait_ring(4);
    clk_enable = 1'b0;
    ids.push_back(ring_send(5, OP_WRITE, REG_SCRATCH, 8'h3C, 1'b1));
    ids.push_back(ring_send(5, OP_WRITE, REG_SCRATCH, 8'hC3, 1'b1));
    ids.push_back(ring_send(5, OP_READ_REQUEST, REG_SCRATCH, 0, 1'b1));
    ids.push_back(ring_send(6, OP_WRITE, REG_SCRATCH, 8'h99, 1'b1));
    ids.push_back(ring_send(6, OP_WRITE, REG_SCRATCH, 8'h11, 1'b1));
    ids.push_back(ring_send(TOP_NODE, OP_WRITE, REG_STEP, 8'h21, 1'b1));
    ids.push_back(ring_send(TOP_NODE, OP_READ_REQUEST, REG_STEP, 0, 1'b1));
    for (int i = 0; i < ids.size(); i++) begin
      ring_wait(ids[i], status);
      if (status != ((i == 0 || i == 3 || i == 5) ? ACCEPTED : REJECTED))
        fail($sformatf("access %0d with the core clock stopped answered %0h", i, status));
    end
    ids.delete();
    wait_ring(30);
    clk_enable = 1'b1;
    wait_ring(READ_COMPLETION + 4);
    ring_expect(5, REG_SCRATCH, 8'h3C, "first of two accesses");
    ring_expect(6, REG_SCRATCH, 8'h99, "first of two accesses");
    ring_expect(TOP_NODE, REG_STEP, 8'h21, "first of two accesses");

    // short core resets against a ring write; the write must not land after the reset
    for (int node = 0; node < RING_NODES; node++) begin
      register = node == TOP_NODE ? REG_STEP : REG_SCRATCH;
      ids.push_back(ring_send(node, OP_WRITE, register, 8'hE7 ^ node));
      ring_wait_sent(ids[0]);
      edge_byte3 = status_edge(ids[0], node);
      while (ring_cycle < edge_byte3 - 1) @(posedge ring_clk);
      wait_clk(node * 3);
      core_reset(4);
      ring_wait(ids[0], status);
      if (status != ACCEPTED && status != REJECTED) fail($sformatf("write at node %0d answered %0h", node, status));
      wait_ring(RING_SETTLE);
      ring_expect(node, register, reset_value[node], $sformatf("write to node %0d against a core reset (%0h)", node, status));
      ids.delete();
    end

    // accesses while the core is held in reset are refused
    fork
      core_reset(1500);
    join_none
    wait_ring(6);
    for (int node = 0; node < RING_NODES; node++)
      ids.push_back(ring_send(node, OP_WRITE, node == TOP_NODE ? REG_STEP : REG_SCRATCH, 8'h81, 1'b1));
    for (int node = 0; node < RING_NODES; node++)
      ids.push_back(ring_send(node, OP_READ_REQUEST, REG_STATUS, 0, 1'b1));
    foreach (ids[i]) begin
      ring_wait(ids[i], status);
      if (status != REJECTED) fail($sformatf("access %0d during a core reset answered %0h, expected 5a", i, status));
    end
    ids.delete();
    while (rst_n !== 1'b1) @(posedge clk);
    wait_ring(RING_SETTLE);
    for (int node = 0; node < RING_NODES; node++)
      ring_expect(node, node == TOP_NODE ? REG_STEP : REG_SCRATCH, reset_value[node], "write during a core reset");
    ring_drain();
    $display("ring_access summary: %0d ring frames checked, %0d cycles", ring_frames_checked, cycle);
    if (ring_frames_checked < 200) fail("too few ring frames checked");
  endtask

  // TEST: LATE_RING_CLOCK
  task automatic test_late_ring_clock();
    int status;
    int first[RING_NODES][8];
    int value;
    int id;
    load_case("workload");
    cycle_budget = 60000;
    initial_reset(1'b0);

    // the core works with the ring clock stopped
    expect_skipped(first_step);
    push_frame(injection_frame[0]);
    wait_input_drained();
    wait_output_drained();
    wait_clk(2000);
    if (out_received != 1) fail("no skipped-step header with the ring clock stopped");

    // ring clock and ring reset
    ring_release_edge = 8;
    ring_enable = 1'b1;
    while (ring_cycle < RESET_SETTLE) @(posedge ring_clk);
    ring_checking = 1'b1;
    while (ring_cycle < ring_release_edge + READ_COMPLETION) @(posedge ring_clk);
    id = ring_send(TOP_NODE, OP_READ_REQUEST, REG_SKIPPED_STEPS, 0);
    ring_wait(id, status);
    if (status != ACCEPTED) fail($sformatf("first access after the ring reset answered %0h", status));
    id = ring_send(TOP_NODE, OP_READ_RESULT, REG_SKIPPED_STEPS, 0);
    ring_wait(id, value);
    if (value != 1) fail($sformatf("SKIPPED_STEPS reads %h, expected 01", value));
    take_snapshot();
    first = snapshot;

    // the registers hold what a clean core reset gives them
    core_reset(20);
    wait_ring(RING_SETTLE);
    take_snapshot();
    check_reset_values("after a core reset");
    if (first[TOP_NODE][REG_SKIPPED_STEPS] != 1) fail("SKIPPED_STEPS changed");
    if (snapshot[TOP_NODE][REG_SKIPPED_STEPS] != 0) fail("SKIPPED_STEPS not cleared by the core reset");
    if (first[TOP_NODE][REG_STEP] != ((snapshot[TOP_NODE][REG_STEP] + 1) & 8'hFF))
      fail($sformatf("STEP read %h before the core reset and %h after it, one injection frame apart",
                     first[TOP_NODE][REG_STEP], snapshot[TOP_NODE][REG_STEP]));
    for (int node = 0; node < RING_NODES; node++)
      for (int r = 0; r < 8; r++)
        if ((node == TOP_NODE || r < 4) && !(node == TOP_NODE && (r == REG_SKIPPED_STEPS || r == REG_STEP)) &&
            first[node][r] != snapshot[node][r])
          fail($sformatf("%s read %h before the ring clock had run and %h after a clean core reset",
                         ring_text(node, r), first[node][r], snapshot[node][r]));
    ring_write(2, REG_SCRATCH, 8'h6B, 1'b1, status);
    ring_expect(2, REG_SCRATCH, 8'h6B, "after the late start");
    ring_drain();
    $display("late_ring_clock summary: %0d ring frames checked, %0d cycles", ring_frames_checked, cycle);
  endtask

  // TEST: CORE_RESET

  // Words accepted after the last reset, up to the first header, are dropped.
  function automatic int dropped_after(longint released);
    int count;
    count = 0;
    for (int i = 0; i < in_log_index.size(); i++) begin
      if (in_log_cycle[i] > released) begin
        if (in_log_index[i] >= 0 && is_header(case_in[in_log_index[i]])) break;
        if (in_log_index[i] < 0 && is_header(junk_word)) break;
        count++;
      end
    end
    return count;
  endfunction

  logic [63:0] junk_word;

  task automatic reset_in_traffic(int length, bit ring_probe);
    int ids[$];
    int status;
    @(posedge clk);
    rst_request = 1'b0;
    if (ring_probe) begin
      wait_ring(6);
      for (int node = 0; node < RING_NODES; node++)
        ids.push_back(ring_send(node, OP_WRITE, node == TOP_NODE ? REG_STEP : REG_SCRATCH, 8'h42, 1'b1));
      for (int node = 0; node < RING_NODES; node++)
        ids.push_back(ring_send(node, OP_READ_REQUEST, REG_STATUS, 0, 1'b1));
      foreach (ids[i]) begin
        ring_wait(ids[i], status);
        if (status != REJECTED) fail($sformatf("ring access %0d during a core reset answered %0h, expected 5a", i, status));
      end
    end
    while (core_reset_edges < length) @(posedge clk);
  endtask

  task automatic release_reset();
    rst_request = 1'b1;
    @(posedge clk);
    while (rst_n !== 1'b1) @(posedge clk);
  endtask

  task automatic test_core_reset();
    int loads_end;
    int conductance;
    int refactor;
    int target;
    int cut;
    int value;
    int injection[$];
    int dropped;
    int step;
    longint released;
    load_case("workload");
    cycle_budget = budget_for_case() * 3;
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    loads_end = conductance - 1;
    for (int f = refactor + 1; f < frame_start.size(); f++) begin
      if (frame_kind[f] != KIND_INJECTION) break;
      injection.push_back(f);
    end
    if (loads_end < 0 || refactor < 0 || injection.size() < 4) fail("workload case lacks the phases core_reset needs");
    initial_reset(1'b1);

    // reset in the structure load, with ring accesses refused during it
    phase = "core reset in the structure load";
    cut = -1;
    for (int f = (loads_end + 1) / 3; f <= loads_end; f++)
      if (frame_length[f] >= 160) begin
        cut = f;
        break;
      end
    if (cut < 0) fail("no load frame long enough to cut");
    for (int f = 0; f <= loads_end; f++) push_frame(f);
    target = frame_start[cut] + 80;
    while (accepted_at(target) < 0) @(posedge clk);
    reset_in_traffic(64, 1'b1);
    released = cycle;
    release_reset();
    note($sformatf("core reset in load frame %0d, after word %0d", cut, in_log_index[in_log_index.size() - 1]));
    if (cut < loads_end) begin
      while (accepted_at(frame_start[cut + 1]) < 0) @(posedge clk);
    end else begin
      wait_input_drained();
    end
    wait_ring(RING_SETTLE);
    dropped = dropped_after(released);
    if (dropped == 0) fail("no word of the cut frame was offered after the reset");
    ring_expect(TOP_NODE, REG_DROPPED_WORDS, dropped > 255 ? 255 : dropped, "words of a cut load frame");
    ring_read(TOP_NODE, REG_STATUS, value);
    if (value[0]) fail("factors valid after a core reset");

    // a frame cut by the reset is sent again; the rest of the structure is kept
    push_frame(cut);
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    wait_input_drained();

    // reset in the refactorization
    phase = "core reset in a refactorization";
    wait_ring(10);
    ring_read(TOP_NODE, REG_STATUS, value);
    if (value[1] != 1'b1) fail($sformatf("STATUS reads %h, expected a refactorization running", value));
    reset_in_traffic(20, 1'b0);
    junk_word = case_in[frame_start[injection[0]] + 1];
    for (int i = 0; i < 3; i++) push_word(junk_word, -1, 1'b1);
    released = cycle;
    release_reset();
    wait_input_drained();
    wait_ring(RING_SETTLE);
    ring_expect(TOP_NODE, REG_DROPPED_WORDS, 3, "data words after a reset");
    expect_skipped(first_step);
    push_frame(injection[0]);
    wait_input_drained();
    wait_output_drained();
    ring_expect(TOP_NODE, REG_SKIPPED_STEPS, 1, "injection without factors");

    // full conductances and refactorization, then a solve
    phase = "solve after a core reset";
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();
    expect_frame(0, first_step + 1);
    push_frame(injection[0]);
    wait_output_drained();

    // reset in a solve, with the next injection frame waiting at the input
    phase = "core reset in a solve";
    step = first_step + 2;
    expect_frame(1, step);
    push_frame(injection[1]);
    while (output_at(out_frame_start[1] + 200) < 0) @(posedge clk);
    push_frame(injection[2]);
    reset_in_traffic(20, 1'b0);
    out_expect.delete();
    released = cycle;
    if (accepted_at(frame_start[injection[2]]) < 0) expect_skipped(first_step);
    release_reset();
    wait_input_drained();
    wait_output_drained();
    note($sformatf("core reset in a solve; %0d words dropped after it", dropped_after(released)));

    // again the whole of A, then a solve matches the model
    phase = "solve after the last core reset";
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();
    step = first_step + (accepted_at(frame_start[injection[2]]) > released ? 1 : 0);
    expect_frame(3, step);
    push_frame(injection[3]);
    finish_stream();
    if (out_received < 1 + 2 * (FRAME_WORDS + 1) + 200)
      fail($sformatf("only %0d output words in core_reset", out_received));
    ring_expect(TOP_NODE, REG_DROPPED_WORDS, dropped_after(released) > 255 ? 255 : dropped_after(released),
                "words after the reset in a solve");
    ring_drain();
    $display("core_reset summary: %0d input words, %0d output words, %0d ring frames, %0d cycles",
             in_accepted, out_received, ring_frames_checked, cycle);
  endtask

  // TEST: RING_RESET
  // Pulse ring_rst_n at the edge where a read request of SCRATCH reaches the node, and send an
  // access in the first ring cycle after the pulse. With the core clock stopped the read cannot
  // complete before the reset, so no later read result may show its data.
  task automatic ring_reset_pulse(int node, int stale, int first_op, int first_data, bit stop_core);
    int id;
    int probe;
    int status;
    int value;
    int answer;
    string where;
    longint release_edge;
    ring_write(node, REG_SCRATCH, stale, 1'b1, status);
    ring_expect(node, REG_UNIT_ID, node, "read before a ring reset");
    if (stop_core) begin
      wait_ring(2);
      clk_enable = 1'b0;
    end
    id = ring_send(node, OP_READ_REQUEST, REG_SCRATCH, 0);
    ring_wait_sent(id);
    ring_assert_edge = status_edge(id, node);
    release_edge = ring_assert_edge + 6;
    ring_release_edge = release_edge;
    probe = ring_send(node, first_op, REG_SCRATCH, first_data, 1'b1, release_edge);
    ring_wait(id, status);
    if (status != LOST && status != ACCEPTED) fail($sformatf("read request before a ring reset answered %0h", status));
    ring_wait(probe, answer);
    if (answer == LOST)
      fail($sformatf("frame sent in the first ring cycle after a ring reset at node %0d did not come out whole", node));
    if (first_op == OP_READ_RESULT && stop_core && answer == stale)
      fail($sformatf("read result in the first cycle after a ring reset returned the interrupted read's %h", stale));
    if (first_op != OP_READ_RESULT && answer != ACCEPTED && answer != REJECTED)
      fail($sformatf("access in the first cycle after a ring reset answered %0h", answer));
    while (ring_cycle < release_edge + 4) @(posedge ring_clk);
    if (stop_core) begin
      wait_ring(10);
      clk_enable = 1'b1;
    end
    wait_ring(RING_SETTLE);
    id = ring_send(node, OP_READ_RESULT, REG_SCRATCH, 0);
    ring_wait(id, value);
    if (value == LOST) fail("read result frame after a ring reset was lost");
    if (stop_core && value == stale)
      fail($sformatf("read result after a ring reset returned the interrupted read's %h", stale));
    ring_expect(node, REG_SCRATCH, first_op == OP_WRITE && answer == ACCEPTED ? first_data : stale,
                $sformatf("SCRATCH after a ring reset (first access answered %0h)", answer));
    ring_expect(node, REG_UNIT_ID, node, "read after a ring reset");
    where = stop_core ? " with the core clock stopped" : "";
    note($sformatf("ring reset at node %0d%s: first access answered %0h, later read result %h", node, where,
                   answer, value));
  endtask

  task automatic test_ring_reset();
    int conductance;
    int refactor;
    int injection;
    load_case("workload");
    cycle_budget = budget_for_case();
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    injection = find_frame(KIND_INJECTION, refactor);
    if (conductance < 0 || refactor < 0 || injection < 0 || injection + 1 >= frame_start.size() ||
        frame_kind[injection + 1] != KIND_INJECTION)
      fail("workload case lacks the phases ring_reset needs");
    initial_reset(1'b1);

    // in the structure load
    play_frames(0, conductance - 1);
    while (in_accepted < frame_start[conductance] / 2) @(posedge clk);
    ring_reset_pulse(3, 8'hC3, OP_READ_RESULT, 0, 1'b0);
    ring_reset_pulse(1, 8'h1E, OP_WRITE, 8'h96, 1'b0);

    // in the refactorization
    play_frames(conductance, refactor);
    wait_input_drained();
    ring_reset_pulse(7, 8'h3C, OP_WRITE, 8'h69, 1'b1);
    ring_reset_pulse(0, 8'h5B, OP_READ_REQUEST, 0, 1'b0);

    // in a solve
    play_frames(injection, injection + 1);
    while (output_at(out_frame_start[frame_injection[injection]] + 100) < 0) @(posedge clk);
    ring_reset_pulse(6, 8'hB4, OP_READ_RESULT, 0, 1'b1);
    ring_reset_pulse(5, 8'hD2, OP_WRITE, 8'h2D, 1'b0);
    finish_stream();
    if (out_received != 2 * (FRAME_WORDS + 1)) fail($sformatf("%0d output words in ring_reset", out_received));
    ring_drain();
    $display("ring_reset summary: %0d input words, %0d output words, %0d ring frames, %0d cycles",
             in_accepted, out_received, ring_frames_checked, cycle);
  endtask

  // TEST: BACK_TO_BACK, READOUT_RESET
  // The padding rows of each injection frame carry a tag of the frame, and must come back at the
  // place in the voltage frame that the interface's word order gives them. A word left over from
  // another frame then stands out, although the injections repeat.
  localparam int TAIL_WORDS = 3;            // words of a frame still owed when the output is held
  localparam int RELEASE_MID_SWEEP = 300;   // cycles into the next back sweep
  localparam int RELEASE_SWEPT = 1200;      // past the end of the next back sweep
  localparam int HOLD_LIMIT = 8000;
  localparam int STARVED_CYCLES = 30;       // longer than a credit round trip

  int unit_columns[8];
  int injection_order[8][64];             // buffer word of each unit's k-th word of an ordered frame
  int solve_header[$];                    // input index of each injection header sent
  int solve_output[$];                    // expected output index of each voltage header
  int solve_step[$];
  longint forward_cycles;                 // injection header taken to voltage header out

  // Columns of each unit, from the column table words that the case loads.
  task automatic count_unit_columns();
    int unit;
    int first;
    int padded;
    int pair;
    logic [63:0] word;
    foreach (unit_columns[u]) unit_columns[u] = 0;
    for (int f = 0; f < frame_start.size(); f++) begin
      if (frame_kind[f] != KIND_LOAD_COLUMN) continue;
      unit = int'(case_in[frame_start[f]][42:40]);
      first = int'(case_in[frame_start[f]][39:30]);
      for (int w = 1; w < frame_length[f]; w++) begin
        word = case_in[frame_start[f] + w];
        if (word[41:34] != 8'd0 && first + w > unit_columns[unit]) unit_columns[unit] = first + w;
      end
    end
    // injection order: factor entries with bit 63 set, eight pair fields each, group address mod 4
    foreach (injection_order[u, k]) injection_order[u][k] = k;
    for (int f = 0; f < frame_start.size(); f++) begin
      if (frame_kind[f] != KIND_LOAD_FACTOR) continue;
      unit = int'(case_in[frame_start[f]][42:40]);
      first = int'(case_in[frame_start[f]][39:30]);
      for (int w = 1; w < frame_length[f]; w++) begin
        word = case_in[frame_start[f] + w];
        if (!word[63]) continue;
        for (int field = 0; field < 8; field++) begin
          pair = 8 * ((first + w - 1) % 4) + field;
          injection_order[unit][2 * pair] = 2 * int'(word[5 * field +: 5]);
          injection_order[unit][2 * pair + 1] = 2 * int'(word[5 * field +: 5]) + 1;
        end
      end
    end
    padded = 0;
    foreach (unit_columns[u]) if (unit_columns[u] < 128) padded++;
    if (padded == 0) fail($sformatf("%s has no unit with padding rows", case_name));
    note($sformatf("columns of units 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", unit_columns[0], unit_columns[1],
                   unit_columns[2], unit_columns[3], unit_columns[4], unit_columns[5], unit_columns[6],
                   unit_columns[7]));
  endtask

  // Leading words of a voltage frame that hold padding alone, and so are final at once.
  function automatic int padding_words();
    int w;
    w = 0;
    while (w < FRAME_WORDS && 2 * (63 - w / 8) >= unit_columns[w % 8]) w++;
    return w;
  endfunction

  function automatic logic [31:0] padding_value(int unit, int row, int tag);
    return {8'h45, 8'(tag), 8'(unit), 8'(row)};
  endfunction

  // Word i of an ordered frame (header bit 40) holds unit i mod 8, buffer word
  // injection_order[unit][i / 8]; word i of a plain frame unit i / 64, buffer word i mod 64.
  task automatic push_tagged_injection(int frame, int tag, int header_index);
    logic [63:0] word;
    logic ordered;
    int unit;
    int pair;
    push_word(case_in[frame_start[frame]], header_index, 1'b0);
    ordered = case_in[frame_start[frame]][40];
    for (int i = 0; i < FRAME_WORDS; i++) begin
      word = case_in[frame_start[frame] + 1 + i];
      unit = ordered ? i % 8 : i / 64;
      pair = ordered ? injection_order[unit][i / 8] : i % 64;
      if (2 * pair + 1 >= unit_columns[unit]) word[63:32] = padding_value(unit, 2 * pair + 1, tag);
      if (2 * pair >= unit_columns[unit]) word[31:0] = padding_value(unit, 2 * pair, tag);
      push_word(word, -1, 1'b0);
    end
  endtask

  // Word w of a voltage frame holds unit w mod 8, buffer word 63 - w / 8. Where that puts a
  // padding row, the model's stream must hold zero, and the block must send the tagged value.
  task automatic expect_tagged_frame(int ordinal, int step, int tag, int first_index);
    logic [63:0] word;
    int unit;
    int pair;
    word = case_out[out_frame_start[ordinal]];
    word[31:16] = 16'(step);
    expect_word(word, first_index);
    for (int w = 0; w < FRAME_WORDS; w++) begin
      word = case_out[out_frame_start[ordinal] + 1 + w];
      unit = w % 8;
      pair = 63 - w / 8;
      if (2 * pair + 1 >= unit_columns[unit]) begin
        if (word[63:32] != 32'd0)
          fail($sformatf("%s_out.hex frame %0d word %0d holds %h where unit %0d row %0d is padding", case_name,
                         ordinal, w, word, unit, 2 * pair + 1));
        word[63:32] = padding_value(unit, 2 * pair + 1, tag);
      end
      if (2 * pair >= unit_columns[unit]) begin
        if (word[31:0] != 32'd0)
          fail($sformatf("%s_out.hex frame %0d word %0d holds %h where unit %0d row %0d is padding", case_name,
                         ordinal, w, word, unit, 2 * pair));
        word[31:0] = padding_value(unit, 2 * pair, tag);
      end
      expect_word(word, first_index + 1 + w);
    end
  endtask

  // Injection frame `frame` as the next step, answered with its voltages or, when the block
  // has no factors, with a skipped-step header.
  task automatic push_solve(int frame, int step, bit delivered);
    int tag;
    int header_index;
    int output_index;
    tag = solve_header.size() + 1;
    header_index = case_in.size() + solve_header.size();
    output_index = case_out.size() + solve_output.size() * (FRAME_WORDS + 1);
    solve_header.push_back(header_index);
    solve_output.push_back(output_index);
    solve_step.push_back(step);
    if (delivered) begin
      expect_tagged_frame(frame_injection[frame], step, tag, output_index);
    end else begin
      expect_skipped(step);
    end
    push_tagged_injection(frame, tag, header_index);
  endtask

  // The first solve runs with the output open, so its voltage header leaves as the back sweep
  // starts and times the forward sweep.
  task automatic time_forward_sweep();
    while (output_at(solve_output[0]) < 0) @(posedge clk);
    forward_cycles = output_at(solve_output[0]) - accepted_at(solve_header[0]);
    note($sformatf("forward sweep with its injection words: %0d cycles", forward_cycles));
  endtask

  // Hold the output once only the last TAIL_WORDS words of solve n are owed. The solve ends when
  // its words have reached the egress, so the next injection header must be taken meanwhile.
  // The hold lasts `extra` cycles from that header, and the caller ends it.
  task automatic hold_tail(int n, int extra);
    longint held;
    longint taken;
    while (output_at(solve_output[n] + FRAME_WORDS - TAIL_WORDS) < 0) @(posedge clk);
    out_hold = 1'b1;
    held = cycle;
    while (accepted_at(solve_header[n + 1]) < 0) begin
      if (cycle - held > HOLD_LIMIT)
        fail($sformatf("injection header of step %0d not taken in %0d cycles while the output held the last words of step %0d",
                       solve_step[n + 1], HOLD_LIMIT, solve_step[n]));
      @(posedge clk);
    end
    taken = accepted_at(solve_header[n + 1]);
    while (cycle < taken + extra) @(posedge clk);
    if (output_at(solve_output[n] + FRAME_WORDS) >= 0)
      fail($sformatf("the last word of step %0d left while the output was held", solve_step[n]));
    note($sformatf("output held %0d cycles at the tail of step %0d; step %0d taken in cycle %0d, %0d cycles from the hold",
                   cycle - held, solve_step[n], solve_step[n + 1], taken, taken - held));
  endtask

  // Core reset with the output held, then an injection header offered in the first cycle after
  // the reset ends. Nothing of the cut frames may leave, and the block has no factors, so the
  // first word out is a skipped-step header of step 1.
  task automatic reset_in_readout(int frame, output int received);
    reset_in_traffic(20, 1'b0);
    out_expect.delete();
    received = out_received;
    note($sformatf("core reset after %0d output words", received));
    out_hold = 1'b0;
    push_solve(frame, 1, 1'b0);
    wait_clk(2);
    release_reset();
    wait_input_drained();
    wait_output_drained();
  endtask

  task automatic test_back_to_back();
    int conductance;
    int refactor;
    int injections[$];
    int throttle;
    int received;
    load_case("one_server");
    count_unit_columns();
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    for (int f = refactor + 1; f < frame_start.size(); f++)
      if (frame_kind[f] == KIND_INJECTION) injections.push_back(f);
    if (conductance < 0 || refactor < 0 || injections.size() < 2) fail("one_server lacks the phases back_to_back needs");
    cycle_budget = budget_for_case() + 80000;
    throttle = out_stall_percent;
    out_stall_percent = 0;
    initial_reset(1'b1);

    phase = "structure load and refactorization";
    for (int f = 0; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();

    // Three solves queued at once, then the whole of A, a refactor header and an injection frame
    // that the refactorization drops. out_ready is random, with long stalls, and low in the first
    // cycle of every offer.
    phase = "solves back to back";
    for (int n = 0; n < 3; n++) push_solve(injections[n % 2], first_step + n, 1'b1);
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    push_solve(injections[1], first_step + 3, 1'b0);
    time_forward_sweep();
    out_stall_percent = throttle;
    out_long_permille = 4;
    out_first_low = 1'b1;

    // the next back sweep waits for the held tail, then also finishes behind it
    hold_tail(0, forward_cycles + RELEASE_MID_SWEEP);
    out_hold = 1'b0;
    hold_tail(1, forward_cycles + RELEASE_SWEPT);
    out_hold = 1'b0;

    // the refactorization starts behind a held tail, and its skipped step follows the tail
    phase = "refactorization behind a held tail";
    hold_tail(2, RELEASE_MID_SWEEP);
    out_hold = 1'b0;
    wait_input_drained();
    wait_refactor_done();

    // reset while the next back sweep waits behind a held tail
    phase = "core reset behind a held tail";
    push_solve(injections[0], first_step + 4, 1'b1);
    push_solve(injections[1], first_step + 5, 1'b1);
    hold_tail(4, forward_cycles + RELEASE_MID_SWEEP);
    reset_in_readout(injections[0], received);
    finish_stream();
    if (received < 4 * (FRAME_WORDS + 1) + 1 - TAIL_WORDS || received >= 4 * (FRAME_WORDS + 1) + 1 || out_received != received + 1)
      fail($sformatf("%0d output words in back_to_back, %0d before the reset", out_received, received));
    ring_drain();
    $display("back_to_back summary: %0d input words, %0d output words, %0d cycles", in_accepted, out_received, cycle);
  endtask

  task automatic test_readout_reset();
    int conductance;
    int refactor;
    int injections[$];
    int throttle;
    int starved;
    int received;
    load_case("one_server");
    count_unit_columns();
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    for (int f = refactor + 1; f < frame_start.size(); f++)
      if (frame_kind[f] == KIND_INJECTION) injections.push_back(f);
    if (conductance < 0 || refactor < 0 || injections.size() < 2) fail("one_server lacks the phases readout_reset needs");
    cycle_budget = budget_for_case() + 40000;
    initial_reset(1'b1);

    phase = "structure load and refactorization";
    for (int f = 0; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();

    // Reset in the read-out. The output is held once it has waited STARVED_CYCLES for a word that
    // follows the padding words, and the reset comes RELEASE_MID_SWEEP cycles later, when the
    // egress holds a word in its output register and later words in every slot.
    phase = "core reset in a read-out";
    throttle = out_stall_percent;
    out_stall_percent = 0;
    push_solve(injections[0], first_step, 1'b1);
    while (output_at(solve_output[0] + padding_words()) < 0) @(posedge clk);
    starved = 0;
    while (starved < STARVED_CYCLES) begin
      @(posedge clk);
      starved = out_ready === 1'b1 && out_valid === 1'b0 ? starved + 1 : 0;
      if (output_at(solve_output[0] + FRAME_WORDS) >= 0) fail("the output never waited for a word of step 1");
    end
    out_hold = 1'b1;
    wait_clk(RELEASE_MID_SWEEP);
    reset_in_readout(injections[1], received);
    out_stall_percent = throttle;
    ring_expect(TOP_NODE, REG_SKIPPED_STEPS, 1, "injection in the first cycle after a reset");

    // the whole of A again, then two solves back to back match the model
    phase = "solves after a reset in a read-out";
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();
    push_solve(injections[0], first_step + 1, 1'b1);
    push_solve(injections[1], first_step + 2, 1'b1);
    finish_stream();
    if (out_received != received + 1 + 2 * (FRAME_WORDS + 1))
      fail($sformatf("%0d output words in readout_reset", out_received));
    ring_drain();
    $display("readout_reset summary: %0d input words, %0d output words, %0d cycles", in_accepted, out_received, cycle);
  endtask

  // TEST: OUTPUT_SKID
  // Each frame starts with the output held until the egress has its word buffer and both of its
  // output registers full. In the first frame out_ready then refuses every word once and takes it
  // in its next cycle, so the skid register fills and drains in turn for the whole frame. The
  // egress has a word ready in every other cycle once its buffer is full. The second frame runs
  // through a list of out_ready patterns. The third is cut by a core reset while a refused word
  // waits in the skid register, with out_ready low until the egress has left the reset, and an
  // injection header and out_ready high in the first cycle after it.
  localparam int FILL_CYCLES = 300;
  localparam int PATTERN_WORDS = 64;

  task automatic hold_until_full();
    out_hold = 1'b1;
    while (out_valid !== 1'b1) @(posedge clk);
    wait_clk(FILL_CYCLES);
  endtask

  task automatic wait_frame_out(int n);
    while (output_at(solve_output[n] + FRAME_WORDS) < 0) @(posedge clk);
  endtask

  task automatic report_skid(string what);
    note($sformatf("%s: %0d refusals, %0d refused words taken in their next cycle, %0d of them with the next word behind, longest turn %0d cycles",
                   what, out_refusals, out_skid_drains, out_drains_backed, out_alternation_longest));
  endtask

  task automatic refuse_every_word(int n);
    hold_until_full();
    clear_skid_counts();
    out_refuse_once = 1'b1;
    out_hold = 1'b0;
    wait_frame_out(n);
    out_refuse_once = 1'b0;
    report_skid($sformatf("step %0d, every word refused once", solve_step[n]));
    if (out_skid_drains < FRAME_WORDS + 1)
      fail($sformatf("only %0d of the %0d words of step %0d were taken in the cycle after a refusal", out_skid_drains,
                     FRAME_WORDS + 1, solve_step[n]));
    if (out_alternation_longest < 2 * (FRAME_WORDS + 1))
      fail($sformatf("the skid register filled and drained in turn for only %0d cycles of step %0d",
                     out_alternation_longest, solve_step[n]));
  endtask

  task automatic test_output_skid();
    string patterns[$];
    int conductance;
    int refactor;
    int injections[$];
    int first;
    load_case("one_server");
    count_unit_columns();
    conductance = find_frame(KIND_CONDUCTANCE, 0);
    refactor = find_frame(KIND_REFACTOR, conductance);
    for (int f = refactor + 1; f < frame_start.size(); f++)
      if (frame_kind[f] == KIND_INJECTION) injections.push_back(f);
    if (conductance < 0 || refactor < 0 || injections.size() < 2) fail("one_server lacks the phases output_skid needs");
    cycle_budget = budget_for_case() + 40000;
    out_stall_percent = 0;
    initial_reset(1'b1);

    phase = "structure load and refactorization";
    for (int f = 0; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();

    phase = "every word refused once";
    push_solve(injections[0], first_step, 1'b1);
    refuse_every_word(0);

    // fill and drain, both registers full, single refusals and runs of three
    phase = "out_ready patterns";
    patterns = '{"01", "0011", "011", "001", "0111", "0001", "00101101", "1110", "01"};
    push_solve(injections[1], first_step + 1, 1'b1);
    hold_until_full();
    clear_skid_counts();
    first = out_received;
    foreach (patterns[p]) begin
      out_pattern = patterns[p];
      out_pattern_phase = 0;
      out_hold = 1'b0;
      while (out_received < first + (p + 1) * PATTERN_WORDS && output_at(solve_output[1] + FRAME_WORDS) < 0)
        @(posedge clk);
    end
    wait_frame_out(1);
    report_skid($sformatf("step %0d, out_ready patterns", first_step + 1));

    // The output is held a few cycles before the reset, so the word refused at the first edge
    // that sees rst_n low must stay offered until the egress is in reset.
    phase = "core reset with the skid register full";
    push_solve(injections[0], first_step + 2, 1'b1);
    hold_until_full();
    out_pattern = "01";
    out_pattern_phase = 0;
    out_hold = 1'b0;
    first = out_received;
    while (out_received < first + 40) @(posedge clk);
    out_hold = 1'b1;
    wait_clk(3);
    out_reset_with_skid = 1'b0;
    rst_request = 1'b0;
    out_low_in_reset = 1'b1;
    while (core_reset_edges < 20) @(posedge clk);
    if (!out_reset_with_skid) fail("no refused word waited in the skid register when the egress entered the reset");
    out_pattern = "";
    out_hold = 1'b0;
    out_expect.delete();
    first = out_received;
    note($sformatf("core reset after %0d output words", first));
    push_solve(injections[1], 1, 1'b0);
    wait_clk(2);
    release_reset();
    wait_input_drained();
    wait_output_drained();
    out_low_in_reset = 1'b0;
    ring_expect(TOP_NODE, REG_SKIPPED_STEPS, 1, "injection in the first cycle after a reset");

    phase = "every word refused once after the reset";
    for (int f = conductance; f <= refactor; f++) push_frame(f);
    wait_input_drained();
    wait_refactor_done();
    push_solve(injections[0], first_step + 1, 1'b1);
    refuse_every_word(solve_output.size() - 1);
    finish_stream();
    if (out_received != first + 1 + FRAME_WORDS + 1)
      fail($sformatf("%0d output words in output_skid, %0d before the reset", out_received, first));
    ring_drain();
    $display("output_skid summary: %0d input words, %0d output words, %0d cycles", in_accepted, out_received, cycle);
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    rst_request = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 64'h0;
    out_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_in = 16'h0000;
    ring_scan_in = 1'b0;
    failed = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    ring_byte = 0;
    ring_next_id = 0;
    ring_assert_edge = -1;
    ring_release_edge = -1;
    ring_checking = 1'b0;
    ring_burst_length = 0;
    ring_reset_edges = 0;
    ring_frames_sent = 0;
    ring_frames_checked = 0;
    foreach (node_free[n]) node_free[n] = 0;
    in_accepted = 0;
    out_received = 0;
    out_mismatches = 0;
    out_checking = 1'b0;
    out_hold = 1'b0;
    out_first_low = 1'b0;
    out_refuse_once = 1'b0;
    out_low_in_reset = 1'b0;
    out_pattern = "";
    out_pattern_phase = 0;
    out_offer_waiting = 1'b0;
    out_drained = 1'b0;
    out_alternation = 0;
    rst_history = 3'b000;
    out_reset_with_skid = 1'b0;
    clear_skid_counts();
    out_long_permille = 0;
    out_stall_left = 0;
    core_reset_edges = 0;
    refactor_pending = 1'b0;
    poll_frames = 0;
    status_watching = 1'b0;
    watch_busy = 1'b0;
    refactor_polling = 1'b0;
    pivot_zero_allowed = 1'b0;
    watch_reads = 0;
    watch_before_refactor = 0;
    watch_in_solve = 0;
    watch_idle = 0;
    polls_without_running = 0;
    cycle_budget = 0;
    phase = "start";
    clk_enable = 1'b0;
    ring_enable = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "tb/vectors";
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    ring_period_ns = 10.0;
    ring_phase_ns = 3.7;
    in_random = 32'h9E37_79B9 ^ seed;
    out_random = 32'h85EB_CA6B ^ (seed * 7 + 1);
    void'(xorshift(in_random));
    void'(xorshift(out_random));
    in_gap_percent = 12;
    out_stall_percent = 15;
    if (test_name == "workload" || test_name == "network_class") begin
      in_gap_percent = 0;
      out_stall_percent = 0;
    end
    if (test_name == "back_to_back") out_stall_percent = 40;
    void'($value$plusargs("in_gaps=%d", in_gap_percent));
    void'($value$plusargs("out_stalls=%d", out_stall_percent));
    $display("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.1f ns", test_name, seed,
             clk_period_ns, ring_period_ns);

    fork
      run_clock();
      run_ring_clock();
    join_none

    case (test_name)
      "workload": test_play("workload", 1'b1);
      "network_class": test_play("network_class", 1'b1);
      "worst_order": test_play("worst_order", 1'b0);
      "one_server": test_play("one_server", 1'b0);
      "crossbar": test_play("crossbar", 1'b0, 1'b1);
      "isolated": test_play("isolated", 1'b0);
      "two_islands": test_play("two_islands", 1'b0);
      "held_sums": test_play("held_sums", 1'b0);
      "mixed_frames": test_play("mixed_frames", 1'b0);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_access": test_ring_access();
      "late_ring_clock": test_late_ring_clock();
      "back_to_back": test_back_to_back();
      "readout_reset": test_readout_reset();
      "output_skid": test_output_skid();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ring_drain();
    if (ring_frames_checked != ring_frames_sent)
      fail($sformatf("%0d ring frames sent, %0d came back", ring_frames_sent, ring_frames_checked));
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
