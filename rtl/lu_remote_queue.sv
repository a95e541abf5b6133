// Remote-read queue that issues the walker's reads and returns their entries in order.
module lu_remote_queue #(
  parameter int REMOTE_READS = lu_pkg::REMOTE_READS  // 8 to 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // WALKER REQUESTS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_server,
  input  logic [6:0]  req_column,
  input  logic [1:0]  req_section,
  input  logic [4:0]  req_group,
  input  logic [1:0]  req_kind,

  // ENTRIES TO THE WALKER
  output logic        q_valid,
  input  logic        q_ready,
  output logic [31:0] q_value,
  output logic [9:0]  q_row,
  output logic        q_last,
  output logic        q_void,
  output logic        q_full,

  // CROSSBAR PORTS
  output logic        xbar_req_out_valid,
  output logic [23:0] xbar_req_out_data,
  input  logic        xbar_req_out_credit,
  input  logic        xbar_rsp_in_valid,
  input  logic [47:0] xbar_rsp_in_data,

  // REQUESTS REGISTER
  input  logic        sweep_start,
  output logic [7:0]  request_count
);

  localparam int INDEX_WIDTH = REMOTE_READS > 16 ? 5 : (REMOTE_READS > 8 ? 4 : 3);

  typedef logic [INDEX_WIDTH-1:0] index_t;
  typedef logic [INDEX_WIDTH:0] count_t;
  typedef logic [REMOTE_READS-1:0] mask_t;
  typedef logic [lu_pkg::TAG_WIDTH-1:0] tag_t;

  // Queue indices wrap at REMOTE_READS, which need not be a power of two. A step is at most
  // eight and REMOTE_READS at least eight, so one subtraction is enough.
  function automatic index_t advance(input index_t index, input logic [3:0] step);
    count_t sum;
    sum = count_t'(index) + count_t'(step);
    if (sum >= count_t'(REMOTE_READS)) begin
      sum = sum - count_t'(REMOTE_READS);
    end
    return index_t'(sum);
  endfunction

  function automatic mask_t rotate(input mask_t value, input int distance);
    return (value << distance) | (value >> (REMOTE_READS - distance));
  endfunction

  // PORT REGISTERS
  logic credit_returned;
  logic response_valid;
  lu_pkg::response_t response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit_returned <= xbar_req_out_credit;
      response_valid <= xbar_rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    response <= xbar_rsp_in_data;
  end

  // ISSUE
  logic [1:0] credits;
  index_t tail;
  count_t used;
  mask_t wide;  // the request starting at this entry reserved a group
  logic credit_available;
  logic room_group;
  logic room_single;
  logic issue;
  logic [3:0] issue_size;
  logic [3:0] allocated;
  lu_pkg::request_t request;

  assign credit_available = credits != 2'd0 || credit_returned;
  assign room_group = used <= count_t'(REMOTE_READS - lu_pkg::GROUP);
  assign room_single = used != count_t'(REMOTE_READS);
  assign req_ready = credit_available && (req_kind == lu_pkg::REQUEST_FACTOR ? room_group : room_single);
  assign issue = req_valid && req_ready;
  assign issue_size = req_kind == lu_pkg::REQUEST_FACTOR ? 4'd8 : 4'd1;
  assign allocated = issue ? issue_size : 4'd0;

  assign request.server = req_server;
  assign request.column = req_column;
  assign request.section = req_section;
  assign request.group = req_group;
  assign request.tag = tag_t'(tail);
  assign request.kind = req_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(lu_pkg::REQUEST_STATION_CREDITS);
      tail <= '0;
      xbar_req_out_valid <= 1'b0;
    end else begin
      credits <= credits + 2'(credit_returned) - 2'(issue);
      if (issue) begin
        tail <= advance(tail, issue_size);
      end
      xbar_req_out_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      xbar_req_out_data <= request;
      wide[tail] <= req_kind == lu_pkg::REQUEST_FACTOR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      request_count <= 8'd0;
    end else if (issue && request_count != 8'hFF) begin
      request_count <= request_count + 8'd1;
    end
  end

  // RESPONSE PLACEMENT
  logic [REMOTE_READS-1:0][2:0] received;  // responses so far, kept at the request's tag
  logic [REMOTE_READS-1:0][31:0] entry_value;
  logic [REMOTE_READS-1:0][9:0] entry_row;
  logic [REMOTE_READS-1:0] entry_last;
  logic [REMOTE_READS-1:0] entry_void;
  logic [REMOTE_READS-1:0] entry_filled;
  index_t response_tag;
  logic [2:0] response_offset;
  mask_t tag_select;
  mask_t step_one;
  mask_t step_two;
  mask_t entry_select;  // entry tag + offset, one-hot
  logic response_void;
  logic store_response;

  // The entry is selected by rotating the decoded tag, which is shorter than decoding a sum.
  assign response_tag = index_t'(response.tag);
  assign response_offset = received[response_tag];
  assign tag_select = mask_t'(1) << response_tag;
  assign step_one = response_offset[0] ? rotate(tag_select, 1) : tag_select;
  assign step_two = response_offset[1] ? rotate(step_one, 2) : step_one;
  assign entry_select = response_offset[2] ? rotate(step_two, 4) : step_two;
  assign response_void = response.value[30:0] == 31'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
    end else if (response_valid) begin
      received[response_tag] <= response.last ? 3'd0 : response_offset + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REMOTE_READS; i++) begin
      if (response_valid && entry_select[i]) begin
        entry_value[i] <= response.value;
        entry_row[i] <= response.row;
        entry_last[i] <= response.last;
        entry_void[i] <= response_void;
      end
    end
  end

  // DELIVERY
  index_t head;
  index_t head_base;
  logic [2:0] head_offset;
  logic head_filled;
  logic load_ready;
  logic load_entry;
  logic load_response;
  logic load;
  logic loaded_last;
  logic [3:0] head_size;

  assign head_filled = entry_filled[head];
  assign load_ready = !q_valid || q_ready;
  assign load_entry = load_ready && head_filled;

  // A response for the head entry goes straight to the output register, saving a cycle.
  assign load_response = load_ready && !head_filled && response_valid && response_tag == head_base && response_offset == head_offset;
  assign load = load_entry || load_response;
  assign store_response = response_valid && !load_response;
  assign loaded_last = head_filled ? entry_last[head] : response.last;
  assign head_size = wide[head_base] ? 4'd8 : 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_filled <= '0;
    end else begin
      for (int i = 0; i < REMOTE_READS; i++) begin
        if (store_response && entry_select[i]) begin
          entry_filled[i] <= 1'b1;
        end
      end
      if (load_entry) begin
        entry_filled[head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_base <= '0;
      head_offset <= 3'd0;
    end else if (load && loaded_last) begin
      head <= advance(head_base, head_size);
      head_base <= advance(head_base, head_size);
      head_offset <= 3'd0;
    end else if (load) begin
      head <= advance(head, 4'd1);
      head_offset <= head_offset + 3'd1;
    end
  end

  // ENTRIES IN USE
  // Entries are freed only with the last entry of their request, because a tag that came free
  // earlier could be given to a new request while responses of the old one are still due. The
  // count drops one cycle later to keep the head lookup out of the count adder.
  logic [3:0] freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 4'd0;
      used <= '0;
    end else begin
      freed <= load && loaded_last ? head_size : 4'd0;
      used <= used + count_t'(allocated) - count_t'(freed);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else if (load) begin
      q_valid <= 1'b1;
    end else if (q_ready) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry) begin
      q_value <= entry_value[head];
      q_row <= entry_row[head];
      q_void <= entry_void[head];
    end else if (load_response) begin
      q_value <= response.value;
      q_row <= response.row;
      q_void <= response_void;
    end
    if (load) begin
      q_last <= loaded_last;
      q_full <= loaded_last && head_offset == 3'd7;
    end
  end

endmodule
