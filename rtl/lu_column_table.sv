// Column table of the unit's 128 columns, with the remote server first.
module lu_column_table (
  input  logic        clk,
  input  logic        rst_n,

  // SERVER
  input  logic        srv_col_valid,
  input  logic [6:0]  srv_col_addr,
  output logic [63:0] srv_col_data,

  // UPDATE RECEIVER
  input  logic        upd_col_valid,
  input  logic [6:0]  upd_col_addr,
  input  logic [63:0] upd_col_data,

  // WALKER READS
  input  logic        walk_col_valid,
  output logic        walk_col_ready,
  input  logic [6:0]  walk_col_addr,
  output logic        walk_col_data_valid,
  output logic [63:0] walk_col_data
);

  // A walker read that the server or an update holds off waits in one register, so
  // walk_col_ready comes from a flop.
  logic held;
  logic [6:0] held_addr;
  logic head_valid;
  logic [6:0] head_addr;
  logic fire;

  assign walk_col_ready = !held;
  assign head_valid = held || walk_col_valid;
  assign head_addr = held ? held_addr : walk_col_addr;
  assign fire = head_valid && !srv_col_valid && !upd_col_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      walk_col_data_valid <= 1'b0;
    end else begin
      held <= head_valid && !fire;
      walk_col_data_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!held) begin
      held_addr <= walk_col_addr;
    end
  end

  // TABLE
  logic enable;
  logic [6:0] address;

  assign enable = srv_col_valid || upd_col_valid || head_valid;

  always_comb begin
    if (srv_col_valid) begin
      address = srv_col_addr;
    end else if (upd_col_valid) begin
      address = upd_col_addr;
    end else begin
      address = head_addr;
    end
  end

  lu_sram_column u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (!srv_col_valid && upd_col_valid),
    .address    (address),
    .write_data (upd_col_data),
    .read_data  (srv_col_data)
  );

  assign walk_col_data = srv_col_data;

endmodule
