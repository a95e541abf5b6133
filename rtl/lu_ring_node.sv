// Register ring node with a synchronized register access into the core domain.
module lu_ring_node
  import lu_pkg::RING_ACCEPTED, lu_pkg::RING_REJECTED, lu_pkg::RING_TOP_NODE;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] node_id,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       reg_write,
  output logic       reg_read,
  output logic [5:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] OPERATION_RESULT = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [5:0] TOP_WRITABLE = 6'h07;    // STEP
  localparam logic [5:0] UNIT_WRITABLE = 6'h03;   // SCRATCH

  // Ring domain
  logic [1:0] byte_count;
  logic       frame_hit;
  logic [1:0] frame_operation;
  logic [5:0] frame_register;
  logic [7:0] frame_data;
  logic       ring_req;             // access request, four-phase with core_ack
  logic       held_write;           // access held stable for the core domain
  logic [5:0] held_address;
  logic [7:0] held_data;
  logic [7:0] read_result;
  logic       ring_reset_req;       // own reset announced to the core domain
  logic       ring_reset_release;   // waiting for the core domain to drop its ack
  logic       ring_reset_ack;       // core reset seen
  logic       core_ack_synced;
  logic       core_reset_req_synced;
  logic       core_reset_ack_synced;
  logic       ring_clear;
  logic       last_byte;
  logic       writable;
  logic       accept;
  logic       launch;
  logic [7:0] status;

  // Core domain
  logic       core_access;          // register access in this cycle
  logic       access_write;
  logic       core_ack;
  logic [7:0] core_read_data;
  logic       core_reset_req;       // own reset announced to the ring domain
  logic       core_reset_release;   // waiting for the ring domain to drop its ack
  logic       core_reset_ack;       // ring reset seen
  logic       ring_req_synced;
  logic       ring_reset_req_synced;
  logic       ring_reset_ack_synced;
  logic       core_clear;
  logic       start;

  // RING DOMAIN

  // The ring half stays cleared from its own reset until the core domain has acknowledged it,
  // and for as long as it sees the core domain's reset announcement.
  assign ring_clear = !ring_rst_n
                      || ring_reset_req
                      || ring_reset_release
                      || core_reset_req_synced
                      || ring_reset_ack;

  // Byte 3 decision
  assign last_byte = ring_in_valid && byte_count == 2'd3 && frame_hit;
  assign writable = frame_register == (node_id == RING_TOP_NODE ? TOP_WRITABLE : UNIT_WRITABLE);
  assign accept = !ring_clear
                  && !ring_req
                  && !core_ack_synced
                  && (frame_operation == OPERATION_READ
                      || (frame_operation == OPERATION_WRITE && writable));
  assign launch = last_byte && accept;

  always_comb begin
    if (frame_operation == OPERATION_RESULT)
      status = read_result;
    else if (accept)
      status = RING_ACCEPTED;
    else
      status = RING_REJECTED;
  end

  // Frame fields
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
      frame_hit <= 1'b0;
      frame_operation <= 2'd0;
      frame_register <= 6'd0;
      frame_data <= 8'd0;
    end else if (ring_in_valid) begin
      byte_count <= byte_count + 2'd1;
      if (byte_count == 2'd0)
        frame_hit <= ring_in_data == {4'd0, node_id};
      if (byte_count == 2'd1)
        {frame_operation, frame_register} <= ring_in_data;
      if (byte_count == 2'd2)
        frame_data <= ring_in_data;
    end else begin
      byte_count <= 2'd0;
    end
  end

  // Forwarding, one cycle a node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= last_byte ? status : ring_in_data;
    end
  end

  // Access request
  always_ff @(posedge ring_clk) begin
    if (ring_clear)
      ring_req <= 1'b0;
    else if (launch)
      ring_req <= 1'b1;
    else if (core_ack_synced)
      ring_req <= 1'b0;
  end

  // Held access fields have no reset, because the core domain may be sampling them when a ring
  // reset arrives. They change only when an access is launched.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      held_write <= frame_operation == OPERATION_WRITE;
      held_address <= frame_register;
      held_data <= frame_data;
    end
  end

  // Read result
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      read_result <= 8'd0;
    else if (!ring_clear && ring_req && core_ack_synced && !held_write)
      read_result <= core_read_data;
  end

  // Ring reset announcement
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_req <= 1'b1;
      ring_reset_release <= 1'b0;
    end else if (ring_reset_req) begin
      if (core_reset_ack_synced) begin
        ring_reset_req <= 1'b0;
        ring_reset_release <= 1'b1;
      end
    end else if (ring_reset_release && !core_reset_ack_synced) begin
      ring_reset_release <= 1'b0;
    end
  end

  // Forced high in the own reset, so that the ack falls at least one ring cycle after ring_req
  // was cleared. A core half that took a stale ack from a ring domain with no clock then cannot
  // finish its handshake while ring_req_synced still shows a value from before the reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_ack <= 1'b1;
    else
      ring_reset_ack <= core_reset_req_synced;
  end

  // Core to ring synchronizers
  lu_sync #(.RESET_VALUE(1'b0)) u_sync_core_ack (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_ack),
    .q    (core_ack_synced)
  );

  // Reset to 1, so that the ring half stays cleared until the core state has passed the chain.
  lu_sync #(.RESET_VALUE(1'b1)) u_sync_core_reset_req (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_reset_req),
    .q    (core_reset_req_synced)
  );

  lu_sync #(.RESET_VALUE(1'b0)) u_sync_core_reset_ack (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_reset_ack),
    .q    (core_reset_ack_synced)
  );

  // CORE DOMAIN

  // A ring reset needs no term here, because it drops ring_req and the handshake returns to
  // idle by itself.
  assign core_clear = !rst_n || core_reset_req || core_reset_release;

  assign start = !core_clear && ring_req_synced && !core_ack && !core_access;

  // Held ring fields are sampled only in the cycle that start qualifies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_access <= 1'b0;
      access_write <= 1'b0;
      reg_addr <= 6'd0;
      reg_wdata <= 8'd0;
    end else begin
      core_access <= start;
      if (start) begin
        access_write <= held_write;
        reg_addr <= held_address;
        reg_wdata <= held_data;
      end
    end
  end

  assign reg_write = core_access && access_write;
  assign reg_read = core_access && !access_write;

  // Access ack
  always_ff @(posedge clk) begin
    if (core_clear)
      core_ack <= 1'b0;
    else if (core_access)
      core_ack <= 1'b1;
    else if (!ring_req_synced)
      core_ack <= 1'b0;
  end

  // Read data has no reset, because the ring domain may be sampling it when a core reset
  // arrives. It changes only in the cycle of a read.
  always_ff @(posedge clk) begin
    if (reg_read)
      core_read_data <= reg_rdata;
  end

  // Core reset announcement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_req <= 1'b1;
      core_reset_release <= 1'b0;
    end else if (core_reset_req) begin
      if (ring_reset_ack_synced) begin
        core_reset_req <= 1'b0;
        core_reset_release <= 1'b1;
      end
    end else if (core_reset_release && !ring_reset_ack_synced) begin
      core_reset_release <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_reset_ack <= 1'b1;
    else
      core_reset_ack <= ring_reset_req_synced;
  end

  // Ring to core synchronizers
  lu_sync #(.RESET_VALUE(1'b0)) u_sync_ring_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_req),
    .q    (ring_req_synced)
  );

  lu_sync #(.RESET_VALUE(1'b1)) u_sync_ring_reset_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_reset_req),
    .q    (ring_reset_req_synced)
  );

  lu_sync #(.RESET_VALUE(1'b0)) u_sync_ring_reset_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_reset_ack),
    .q    (ring_reset_ack_synced)
  );

endmodule
