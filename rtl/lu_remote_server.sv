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

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_FACTOR = 2'd1;
  localparam logic [1:0] SOURCE_SUM = 2'd2;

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
  logic [1:0] lookup_kind;
  logic [6:0] lookup_column;  // column table address, or the partial-sum slot
  logic [1:0] lookup_section;
  logic [4:0] lookup_group;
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
      lookup_kind <= candidate.kind;
      lookup_column <= candidate.column;
      lookup_section <= candidate.section;
      lookup_group <= candidate.group;
      lookup_tag <= candidate.tag;
    end
  end

  // GROUP BOUNDS
  // Both candidate entry addresses are summed at once and the diagonal comparison picks one,
  // because this path runs from the column table output to the factor SRAM address in one cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  column_t column;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] section_begin;
  logic [7:0] section_end;
  logic [9:0] group_offset;
  logic begin_after_diag;
  logic [9:0] begin_addr;
  logic [9:0] diag_addr;
  logic [8:0] section_first;
  logic [8:0] group_first;
  logic [8:0] group_span;
  logic group_empty;
  logic [2:0] group_more;
  logic [9:0] group_addr;

  assign column = srv_col_data;

  assign section_begin = lookup_section == 2'd0 ? 8'd0 : (lookup_section == 2'd1 ? column.sec1 : (lookup_section == 2'd2 ? column.sec2 : column.sec3));
  assign section_end = lookup_section == 2'd0 ? column.sec1 : (lookup_section == 2'd1 ? column.sec2 : (lookup_section == 2'd2 ? column.sec3 : column.fend));

  assign group_offset = {2'd0, lookup_group, 3'd0};
  assign begin_after_diag = section_begin > column.diag;
  assign begin_addr = column.start + {2'd0, section_begin} + group_offset;
  assign diag_addr = column.start + {2'd0, column.diag} + group_offset + 10'd1;
  assign group_addr = begin_after_diag ? begin_addr : diag_addr;

  assign section_first = begin_after_diag ? {1'b0, section_begin} : {1'b0, column.diag} + 9'd1;
  assign group_first = section_first + group_offset[8:0];
  assign group_span = {1'b0, section_end} - group_first;
  assign group_empty = group_first >= {1'b0, section_end};
  assign group_more = group_span >= 9'd8 ? 3'd7 : group_span[2:0] - 3'd1;

  // LOOKUP RESULT
  logic [1:0] lookup_source;
  logic [2:0] lookup_more;
  logic [9:0] lookup_addr;
  logic [2:0] refund;

  always_comb begin
    if (lookup_kind == REQUEST_FACTOR) begin
      lookup_source = group_empty ? SOURCE_ZERO : SOURCE_FACTOR;
      lookup_more = group_empty ? 3'd0 : group_more;
      lookup_addr = group_addr;
    end else if (lookup_kind == REQUEST_PARTIAL) begin
      lookup_source = SOURCE_SUM;
      lookup_more = 3'd0;
      lookup_addr = {3'b001, lookup_column};
    end else begin
      lookup_source = SOURCE_ZERO;
      lookup_more = 3'd0;
      lookup_addr = {3'b001, lookup_column};
    end
  end

  // RESPONSE CREDITS
  // A group request reserves eight credits at its start and gives back those it does not use
  // one cycle after its lookup.
  logic [3:0] reserve;

  assign reserve = !start ? 4'd0 : (candidate_group ? 4'(GROUP) : 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(RESPONSE_STATION_CREDITS);
      refund <= 3'd0;
    end else begin
      credits <= credits_available - 5'(reserve) + 5'(refund);
      refund <= lookup_valid && lookup_kind == REQUEST_FACTOR ? 3'd7 - lookup_more : 3'd0;
    end
  end

  // HOLD
  // A lookup whose answer cannot go out at once waits here while the earlier stream ends.
  logic [1:0] hold_source;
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
      hold_source <= lookup_source;
      hold_more <= lookup_more;
      hold_addr <= lookup_addr;
      hold_section <= lookup_section;
      hold_tag <= lookup_tag;
    end
  end

  // RESPONSE ISSUE
  logic [9:0] stream_addr;  // last address read
  logic [TAG_WIDTH-1:0] stream_tag;
  logic element_valid;
  logic [1:0] element_source;
  logic [2:0] element_more;
  logic [9:0] element_addr;
  logic [1:0] element_section;
  logic [TAG_WIDTH-1:0] element_tag;

  always_comb begin
    if (stream_active) begin
      element_valid = 1'b1;
      element_source = SOURCE_FACTOR;
      element_more = stream_remaining - 3'd1;
      element_addr = stream_addr + 10'd1;
      element_section = 2'd0;
      element_tag = stream_tag;
    end else if (hold_valid) begin
      element_valid = 1'b1;
      element_source = hold_source;
      element_more = hold_more;
      element_addr = hold_addr;
      element_section = hold_section;
      element_tag = hold_tag;
    end else if (lookup_valid) begin
      element_valid = 1'b1;
      element_source = lookup_source;
      element_more = lookup_more;
      element_addr = lookup_addr;
      element_section = lookup_section;
      element_tag = lookup_tag;
    end else begin
      element_valid = 1'b0;
      element_source = SOURCE_ZERO;
      element_more = 3'd0;
      element_addr = 10'd0;
      element_section = 2'd0;
      element_tag = '0;
    end
  end

  // The store enables come from registers alone. A group that turns out empty on a direct
  // lookup still reads one factor entry, which its zero answer ignores.
  assign srv_fac_valid = stream_active || (hold_valid ? hold_source == SOURCE_FACTOR : lookup_valid && lookup_kind == REQUEST_FACTOR);
  assign srv_fac_addr = element_addr;
  assign srv_valid = !stream_active && (hold_valid ? hold_source == SOURCE_SUM : lookup_valid && lookup_kind == REQUEST_PARTIAL);
  assign srv_addr = element_addr[7:0];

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
      response_factor <= element_source == SOURCE_FACTOR;
      response_sum <= element_source == SOURCE_SUM;
      response_row <= element_valid && element_source == SOURCE_ZERO ? {element_section, 8'd0} : 10'd0;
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
