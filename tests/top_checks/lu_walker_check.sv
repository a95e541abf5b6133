`timescale 1ns/1ps

module lu_walker_check #(
  parameter int DIAGONALS = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       seq_start,

  // DIAGONAL FIFO
  input logic       fac_valid,
  input logic       fac_ready,
  input logic [6:0] fac_tag,
  input logic       fac_data_valid,
  input logic [6:0] fac_data_tag,
  input logic       diagonal_taken,     // a scaling, or a forward multiplier read, takes the head diagonal
  input logic [3:0] diagonal_asked,
  input logic       lead_waiting,       // the prefetcher holds a diagonal read and the store port is its

  // COLUMN TABLE READ-AHEAD
  input logic       planner_working,    // from the column check of column k until the planner leaves it
  input logic       planner_col,
  input logic       next_unread,
  input logic [7:0] next_column,
  input logic       col_valid,
  input logic       col_ready,
  input logic [6:0] col_addr,
  input logic       col_data_valid
);

  localparam logic [1:0] DEST_LEAD = 2'd3;

  bit armed = 1'b0;                       // a reset has been seen

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  // DIAGONAL COUNTS
  // Counted at the walker's store and scaling ports since the sweep started.
  int asked;
  int landed;
  int taken;
  logic lead_sent;
  logic lead_landed;

  assign lead_sent = fac_valid && fac_ready && fac_tag[6:5] == DEST_LEAD;
  assign lead_landed = fac_data_valid && fac_data_tag[6:5] == DEST_LEAD;

  always @(posedge clk) begin
    if (!rst_n || seq_start) begin
      asked <= 0;
      landed <= 0;
      taken <= 0;
    end else begin
      asked <= asked + int'(lead_sent);
      landed <= landed + int'(lead_landed);
      taken <= taken + int'(diagonal_taken);
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n && !seq_start) begin
      if (diagonal_asked != 4'(asked)) begin
        $error("diagonal_asked is %0d, the walker has sent %0d diagonal reads in this sweep (%0d mod 16)",
               diagonal_asked, asked, asked % 16);
      end
      if (asked - taken > DIAGONALS) begin
        $error("%0d diagonals asked for and not taken, the FIFO holds %0d",
               asked - taken, DIAGONALS);
      end
      if (diagonal_taken && taken >= landed) begin
        $error("diagonal %0d taken before it has arrived (%0d arrived)", taken + 1, landed);
      end
      if (lead_waiting && asked - taken < DIAGONALS && !(fac_valid && fac_tag[6:5] == DEST_LEAD)) begin
        $error("diagonal read held back with %0d of %0d diagonals outstanding",
               asked - taken, DIAGONALS);
      end
    end
  end

  // READ-AHEAD
  // The column table port is busy from a read's grant until its data returns.
  bit col_busy = 1'b0;
  logic col_free;

  assign col_free = !col_busy || col_data_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      col_busy <= 1'b0;
    end else if (col_valid && col_ready) begin
      col_busy <= 1'b1;
    end else if (col_data_valid) begin
      col_busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n && planner_working && !planner_col && next_unread && !next_column[7] && col_free) begin
      if (!col_valid || col_addr != next_column[6:0]) begin
        $error("column table port free and the word of column %0d not read ahead (col_valid %b, col_addr %0d)",
               next_column, col_valid, col_addr);
      end
    end
  end

endmodule

bind lu_walker lu_walker_check u_walker_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .seq_start      (seq_start),
  .fac_valid      (fac_valid),
  .fac_ready      (fac_ready),
  .fac_tag        (fac_tag),
  .fac_data_valid (fac_data_valid),
  .fac_data_tag   (fac_data_tag),
  .diagonal_taken (scale_valid || mode == MODE_FORWARD && pre_take),
  .diagonal_asked (diagonal_asked),
  .lead_waiting   (ask == ASK_LEAD && !upper_read),
  .planner_working(planner inside {PL_COLUMN_CHECK, PL_LOAD, PL_UENTRY, PL_JCOLUMN_WAIT, PL_JCOLUMN_PUSH, PL_STAGE}),
  .planner_col    (planner_col),
  .next_unread    (next_state == NEXT_NONE),
  .next_column    (next_column),
  .col_valid      (col_valid),
  .col_ready      (col_ready),
  .col_addr       (col_addr),
  .col_data_valid (col_data_valid)
);
