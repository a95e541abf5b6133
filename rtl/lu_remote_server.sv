// Remote-read server that answers other units' reads in request order with a fixed latency.
module lu_remote_server (
  input  logic        clk,
  input  logic        rst_n,

  // CROSSBAR PORTS
  input  logic        xbar_req_in_valid,
  input  logic [23:0] xbar_req_in_data,
  output logic        xbar_req_in_credit,
  output logic        xbar_rsp_out_valid,
  output logic [47:0] xbar_rsp_out_data,
  input  logic        xbar_rsp_out_credit,

  // COLUMN TABLE
  output logic        srv_col_valid,
  output logic [6:0]  srv_col_addr,
  input  logic [63:0] srv_col_data,

  // FACTOR STORE
  output logic        srv_fac_valid,
  output logic [9:0]  srv_fac_addr,
  input  logic [63:0] srv_fac_data,

  // SCATTER BUFFER THROUGH THE PIPELINE
  output logic        srv_valid,
  output logic [7:0]  srv_addr,
  input  logic [31:0] srv_data
);

  import lu_pkg::*;

  // Three-operand add of ten bits with two carry inputs, as a carry-save stage and a
  // parallel-prefix adder. It keeps the column table to factor SRAM path short.
  function automatic logic [9:0] sum3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                      input logic carry_low, input logic carry_in);
    logic [9:0] partial;
    logic [9:0] carries;
    logic [9:0] generate_bits;
    logic [9:0] propagate_bits;
    logic [9:0] generate_next;
    logic [9:0] propagate_next;
    logic [9:0] carry_into;
    partial = a ^ b ^ c;
    carries = {(a[8:0] & b[8:0]) | (a[8:0] & c[8:0]) | (b[8:0] & c[8:0]), carry_low};
    generate_bits = partial & carries;
    propagate_bits = partial ^ carries;
    for (int distance = 1; distance < 10; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 10; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    carry_into = {generate_bits[8:0] | (propagate_bits[8:0] & {9{carry_in}}), carry_in};
    return partial ^ carries ^ carry_into;
  endfunction

  // PORT REGISTERS
  logic request_valid;
  request_t request;
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      request_valid <= xbar_req_in_valid;
      credit_returned <= xbar_rsp_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    request <= xbar_req_in_data;
  end

  // REQUEST FIFO
  request_t [SERVER_FIFO_CREDITS-1:0] fifo;
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  logic fifo_empty;
  logic push;
  logic pop;
  logic start;

  assign fifo_empty = fifo_count == 3'd0;
  assign push = request_valid && !(start && fifo_empty);
  assign pop = start && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= request;
    end
  end

  // START
  // A request starts with its column table read, or its delay cycle for a partial sum. The
  // start waits while the hold register would still be taken one cycle later, so a lookup
  // always finds room, and it reserves response credits for the largest answer.
  /* verilator lint_off UNUSEDSIGNAL */
  request_t candidate;  // the server field is not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  logic candidate_valid;
  logic candidate_group;
  logic [4:0] credits;
  logic [4:0] credits_available;
  logic credit_ok;
  logic slot_free;
  logic lookup_valid;
  logic hold_valid;
  logic [2:0] hold_more;
  logic [2:0] stream_remaining;
  logic stream_active;

  assign candidate = fifo_empty ? request : fifo[fifo_read];
  assign candidate_valid = !fifo_empty || request_valid;
  assign candidate_group = candidate.kind == REQUEST_FACTOR;
  assign credits_available = credits + 5'(credit_returned);
  assign credit_ok = candidate_group ? credits_available >= 5'(GROUP) : credits_available != 5'd0;
  assign stream_active = stream_remaining != 3'd0;

  always_comb begin
    if (hold_valid && stream_active) begin
      slot_free = stream_remaining == 3'd1;
    end else if (hold_valid) begin
      slot_free = !lookup_valid || hold_more == 3'd0;
    end else if (stream_active) begin
      slot_free = !lookup_valid || stream_remaining == 3'd1;
    end else begin
      slot_free = 1'b1;
    end
  end

  assign start = candidate_valid && credit_ok && slot_free;
  assign srv_col_valid = start && candidate_group;
  assign srv_col_addr = candidate.column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_req_in_credit <= 1'b0;
    end else begin
      xbar_req_in_credit <= start;
    end
  end

  // LOOKUP
  logic lookup_group;
  logic lookup_sum;
  logic [6:0] lookup_column;  // column table address, or the partial-sum slot
  logic [1:0] lookup_section;
  logic [3:0] lookup_section_select;  // one-hot copy of lookup_section
  logic [4:0] lookup_offset;
  logic [TAG_WIDTH-1:0] lookup_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lookup_group <= candidate_group;
      lookup_sum <= candidate.kind == REQUEST_PARTIAL;
      lookup_column <= candidate.column;
      lookup_section <= candidate.section;
      lookup_section_select <= 4'd1 << candidate.section;
      lookup_offset <= candidate.group;
      lookup_tag <= candidate.tag;
    end
  end

  // GROUP BOUNDS
  // The first entry of the group is max(section start, diag + 1) + 8 group. Both candidates are
  // summed at once and the diagonal comparison picks one, because this path runs from the column
  // table output to the factor SRAM address in one cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  column_t column;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] section_begin;
  logic [9:0] section_end;
  logic [9:0] diag;
  logic [9:0] group_offset;
  logic begin_after_diag;
  logic [9:0] begin_addr;
  logic [9:0] diag_addr;
  logic [9:0] begin_span;
  logic [9:0] diag_span;
  logic [9:0] group_span;  // entries from the first of the group to the end of the section
  logic [9:0] group_addr;
  logic group_empty;
  logic [2:0] group_more;

  assign column = srv_col_data;
  assign section_begin = {2'd0, ({8{lookup_section_select[1]}} & column.sec1) | ({8{lookup_section_select[2]}} & column.sec2) | ({8{lookup_section_select[3]}} & column.sec3)};
  assign section_end = {2'd0, ({8{lookup_section_select[0]}} & column.sec1) | ({8{lookup_section_select[1]}} & column.sec2) | ({8{lookup_section_select[2]}} & column.sec3) | ({8{lookup_section_select[3]}} & column.fend)};
  assign diag = {2'd0, column.diag};
  assign group_offset = {2'd0, lookup_offset, 3'd0};
  assign begin_after_diag = section_begin > diag;

  assign begin_addr = sum3(column.start, section_begin, group_offset, 1'b0, 1'b0);
  assign diag_addr = sum3(column.start, diag, group_offset, 1'b0, 1'b1);
  assign group_addr = begin_after_diag ? begin_addr : diag_addr;

  assign begin_span = sum3(section_end, ~section_begin, ~group_offset, 1'b1, 1'b1);
  assign diag_span = sum3(section_end, ~diag, ~group_offset, 1'b1, 1'b0);
  assign group_span = begin_after_diag ? begin_span : diag_span;
  assign group_empty = group_span[9] || group_span == 10'd0;
  assign group_more = group_span[8:3] != 6'd0 ? 3'd7 : group_span[2:0] - 3'd1;

  // LOOKUP RESULT
  logic lookup_factor;
  logic [2:0] lookup_more;
  logic [9:0] lookup_addr;

  assign lookup_factor = lookup_group && !group_empty;
  assign lookup_more = lookup_factor ? group_more : 3'd0;
  assign lookup_addr = lookup_group ? group_addr : {3'b001, lookup_column};

  // RESPONSE CREDITS
  // A group request reserves eight credits at its start and gives back those it does not use
  // one cycle after its lookup.
  logic [3:0] reserve;
  logic [2:0] refund;

  assign reserve = !start ? 4'd0 : (candidate_group ? 4'(GROUP) : 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(RESPONSE_STATION_CREDITS);
      refund <= 3'd0;
    end else begin
      credits <= credits_available - 5'(reserve) + 5'(refund);
      refund <= lookup_valid && lookup_group ? 3'd7 - lookup_more : 3'd0;
    end
  end

  // HOLD
  // A lookup whose answer cannot go out at once waits here while the earlier stream ends.
  logic hold_factor;
  logic hold_sum;
  logic [9:0] hold_addr;
  logic [1:0] hold_section;
  logic [TAG_WIDTH-1:0] hold_tag;
  logic lookup_waits;

  assign lookup_waits = lookup_valid && (stream_active || hold_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (lookup_waits) begin
      hold_valid <= 1'b1;
    end else if (!stream_active) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_waits) begin
      hold_factor <= lookup_factor;
      hold_sum <= lookup_sum;
      hold_more <= lookup_more;
      hold_addr <= lookup_addr;
      hold_section <= lookup_section;
      hold_tag <= lookup_tag;
    end
  end

  // RESPONSE ISSUE
  // One answer goes out each cycle: the next entry of the current group, else the held lookup,
  // else the lookup of the previous cycle. An answer that is neither a factor entry nor a
  // partial sum is the zero answer.
  logic [9:0] stream_addr;  // last address read
  logic [TAG_WIDTH-1:0] stream_tag;
  logic element_valid;
  logic element_factor;
  logic element_sum;
  logic [2:0] element_more;
  logic [9:0] element_addr;
  logic [1:0] element_section;
  logic [TAG_WIDTH-1:0] element_tag;

  always_comb begin
    if (stream_active) begin
      element_valid = 1'b1;
      element_factor = 1'b1;
      element_sum = 1'b0;
      element_more = stream_remaining - 3'd1;
      element_addr = stream_addr + 10'd1;
      element_section = 2'd0;
      element_tag = stream_tag;
    end else if (hold_valid) begin
      element_valid = 1'b1;
      element_factor = hold_factor;
      element_sum = hold_sum;
      element_more = hold_more;
      element_addr = hold_addr;
      element_section = hold_section;
      element_tag = hold_tag;
    end else begin
      element_valid = lookup_valid;
      element_factor = lookup_valid && lookup_factor;
      element_sum = lookup_valid && lookup_sum;
      element_more = lookup_valid ? lookup_more : 3'd0;
      element_addr = lookup_addr;
      element_section = lookup_section;
      element_tag = lookup_tag;
    end
  end

  // The store enables and the buffer row come from registers alone, so only the factor address
  // follows the column table. A group found empty by a direct lookup still reads one factor
  // entry, which its zero answer ignores.
  assign srv_fac_valid = stream_active || (hold_valid ? hold_factor : lookup_valid && lookup_group);
  assign srv_fac_addr = element_addr;
  assign srv_valid = !stream_active && (hold_valid ? hold_sum : lookup_valid && lookup_sum);
  assign srv_addr = hold_valid ? hold_addr[7:0] : {1'b1, lookup_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_remaining <= 3'd0;
    end else begin
      stream_remaining <= element_more;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      stream_addr <= element_addr;
      stream_tag <= element_tag;
    end
  end

  // RESPONSE
  // The value and row come from the store read data without a register, so the response
  // leaves the unit in the cycle after the read. Tag, last and the source select are aligned.
  logic response_valid;
  logic response_factor;
  logic response_sum;
  logic response_last;
  logic [TAG_WIDTH-1:0] response_tag;
  logic [9:0] response_row;  // row of an empty answer
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t entry;
  /* verilator lint_on UNUSEDSIGNAL */
  response_t response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_factor <= 1'b0;
      response_sum <= 1'b0;
      response_row <= 10'd0;
    end else begin
      response_valid <= element_valid;
      response_factor <= element_factor;
      response_sum <= element_sum;
      response_row <= element_valid && !element_factor && !element_sum ? {element_section, 8'd0} : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      response_last <= element_more == 3'd0;
      response_tag <= element_tag;
    end
  end

  assign entry = srv_fac_data;
  assign response.tag = response_tag;
  assign response.value = ({32{response_factor}} & entry.value) | ({32{response_sum}} & srv_data);
  assign response.row = ({10{response_factor}} & entry.row) | response_row;
  assign response.last = response_last;
  assign xbar_rsp_out_valid = response_valid;
  assign xbar_rsp_out_data = response;

endmodule
