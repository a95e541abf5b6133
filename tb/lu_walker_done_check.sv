`timescale 1ns/1ps

module lu_walker_done_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] unit_id,
  input logic       seq_start,
  input logic [1:0] mode,
  input logic       seq_done,
  input logic       sweep_running,
  input logic [3:0] job_count,
  input logic [3:0] stream_count,
  input logic [7:0] stream_row,
  input logic [3:0] sums_left,
  input logic       sums_take,
  input logic       q_void
);

  bit armed = 1'b0;                       // a reset has been seen
  bit done_reported = 1'b0;
  int late_sums = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) armed <= 1'b1;
  end

  // DONE WITH A JOB HELD
  // seq_done must wait until the stream reader has passed every job of the sweep.
  always @(posedge clk) begin
    if (!rst_n || seq_start) begin
      done_reported <= 1'b0;
    end else if (armed && seq_done && stream_count != 4'd0 && !done_reported) begin
      done_reported <= 1'b1;
      $error("unit %0d: seq_done of a sweep in mode %0d with %0d jobs in the stream reader (row %0d, %0d partial sums left, %0d jobs at the op issuer), cycle %0d",
             unit_id, mode, stream_count, stream_row, sums_left, job_count, cycle);
    end
  end

  // PARTIAL SUMS OUTSIDE A SWEEP
  always @(posedge clk) begin
    if (armed && rst_n && sums_take && !sweep_running) begin
      late_sums <= late_sums + 1;
      $error("unit %0d: partial sum of row %0d taken with no sweep running (%s, mode %0d, seq_done %b), cycle %0d",
             unit_id, stream_row, q_void ? "zero" : "applied", mode, seq_done, cycle);
    end
  end

endmodule

bind lu_walker lu_walker_done_check u_walker_done_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .unit_id       (unit_id),
  .seq_start     (seq_start),
  .mode          (mode),
  .seq_done      (seq_done),
  .sweep_running (sweep_running),
  .job_count     (job_count),
  .stream_count  (stream_count),
  .stream_row    (stream_job.row),
  .sums_left     (sums_left),
  .sums_take     (sums_take),
  .q_void        (q_void)
);
