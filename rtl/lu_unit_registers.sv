// Ring-visible registers of one column unit.
module lu_unit_registers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] unit_id,
  input  logic       sweep_running,
  input  logic       refactor_start,
  input  logic       pivot_zero_found,
  input  logic [7:0] request_count,
  input  logic       reg_write,
  input  logic       reg_read,
  input  logic [5:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata
);

  localparam logic [5:0] ADDR_UNIT_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_REQUESTS = 6'h02;
  localparam logic [5:0] ADDR_SCRATCH = 6'h03;

  // PIVOT STATUS
  logic pivot_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || refactor_start) begin
      pivot_zero <= 1'b0;
    end else if (pivot_zero_found) begin
      pivot_zero <= 1'b1;
    end
  end

  // SCRATCH
  logic [7:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 8'd0;
    end else if (reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  // READ
  always_comb begin
    if (!reg_read) begin
      reg_rdata = 8'd0;
    end else begin
      case (reg_addr)
        ADDR_UNIT_ID: reg_rdata = {5'd0, unit_id};
        ADDR_STATUS: reg_rdata = {6'd0, pivot_zero, sweep_running};
        ADDR_REQUESTS: reg_rdata = request_count;
        ADDR_SCRATCH: reg_rdata = scratch;
        default: reg_rdata = 8'd0;
      endcase
    end
  end

endmodule
