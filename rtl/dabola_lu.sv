// Top of the LU solver with its eight column units, crossbars, sequencer and stream ports.
module dabola_lu
  import lu_pkg::UNITS;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  input  logic        ring_scan_in,
  output logic [15:0] scan_out,
  output logic        ring_scan_out
);

  // RESETS
  // The core reset is registered at the pin, and the units register it again at their own pins.
  // The ring reset goes to the top node and the units without a register here. A node then
  // leaves reset no later than the first byte sent after the release reaches it, so a frame sent
  // in the first ring cycle after the reset passes whole instead of losing its first byte.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // UNIT PORTS
  logic [UNITS-1:0]       xbar_req_out_valid;
  logic [UNITS-1:0][23:0] xbar_req_out_data;
  logic [UNITS-1:0]       xbar_req_out_credit;
  logic [UNITS-1:0]       xbar_req_in_valid;
  logic [UNITS-1:0][23:0] xbar_req_in_data;
  logic [UNITS-1:0]       xbar_req_in_credit;
  logic [UNITS-1:0]       xbar_rsp_out_valid;
  logic [UNITS-1:0][47:0] xbar_rsp_out_data;
  logic [UNITS-1:0]       xbar_rsp_out_credit;
  logic [UNITS-1:0]       xbar_rsp_in_valid;
  logic [UNITS-1:0][47:0] xbar_rsp_in_data;
  logic [UNITS-1:0]       upd_in_valid;
  logic [UNITS-1:0][2:0]  upd_in_kind;
  logic [UNITS-1:0][9:0]  upd_in_addr;
  logic [UNITS-1:0][63:0] upd_in_data;
  logic [UNITS-1:0]       upd_in_credit;
  logic [UNITS-1:0]       volt_out_valid;
  logic [UNITS-1:0][63:0] volt_out_data;
  logic [UNITS-1:0]       volt_out_credit;
  logic                   seq_start;
  logic [1:0]             seq_mode;
  logic [5:0]             seq_open;
  logic [UNITS-1:0][5:0]  seq_reached;
  logic [UNITS-1:0]       seq_done;
  logic [UNITS-1:0]       unit_pivot_zero;

  // Ring and scan chains, element 0 at the top node and element u+1 after unit u
  logic [UNITS:0]         ring_valid;
  logic [UNITS:0][7:0]    ring_data;
  logic [UNITS:0]         ring_scan;
  logic [UNITS-1:0][3:0]  unit_scan_in;
  logic [UNITS-1:0][3:0]  unit_scan_out;

  // SCAN
  // Top chain c runs through chains 2 (c mod 2) and 2 (c mod 2) + 1 of unit c / 2. The top's
  // own flip-flops are stitched in after placement.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_scan
    assign unit_scan_in[unit] = {unit_scan_out[unit][2], scan_in[2 * unit + 1],
                                 unit_scan_out[unit][0], scan_in[2 * unit]};
    assign scan_out[2 * unit] = unit_scan_out[unit][1];
    assign scan_out[2 * unit + 1] = unit_scan_out[unit][3];
  end

  assign ring_scan[0] = ring_scan_in;
  assign ring_scan_out = ring_scan[UNITS];

  // COLUMN UNITS
  lu_column u_column0 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[0]),
    .scan_out           (unit_scan_out[0]),
    .ring_scan_in       (ring_scan[0]),
    .ring_scan_out      (ring_scan[1]),
    .unit_id            (3'd0),
    .xbar_req_out_valid (xbar_req_out_valid[0]),
    .xbar_req_out_data  (xbar_req_out_data[0]),
    .xbar_req_out_credit(xbar_req_out_credit[0]),
    .xbar_req_in_valid  (xbar_req_in_valid[0]),
    .xbar_req_in_data   (xbar_req_in_data[0]),
    .xbar_req_in_credit (xbar_req_in_credit[0]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[0]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[0]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[0]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[0]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[0]),
    .upd_in_valid       (upd_in_valid[0]),
    .upd_in_kind        (upd_in_kind[0]),
    .upd_in_addr        (upd_in_addr[0]),
    .upd_in_data        (upd_in_data[0]),
    .upd_in_credit      (upd_in_credit[0]),
    .volt_out_valid     (volt_out_valid[0]),
    .volt_out_data      (volt_out_data[0]),
    .volt_out_credit    (volt_out_credit[0]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[0]),
    .seq_done           (seq_done[0]),
    .seq_pivot_zero     (unit_pivot_zero[0]),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_data      (ring_data[1])
  );

  lu_column u_column1 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[1]),
    .scan_out           (unit_scan_out[1]),
    .ring_scan_in       (ring_scan[1]),
    .ring_scan_out      (ring_scan[2]),
    .unit_id            (3'd1),
    .xbar_req_out_valid (xbar_req_out_valid[1]),
    .xbar_req_out_data  (xbar_req_out_data[1]),
    .xbar_req_out_credit(xbar_req_out_credit[1]),
    .xbar_req_in_valid  (xbar_req_in_valid[1]),
    .xbar_req_in_data   (xbar_req_in_data[1]),
    .xbar_req_in_credit (xbar_req_in_credit[1]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[1]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[1]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[1]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[1]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[1]),
    .upd_in_valid       (upd_in_valid[1]),
    .upd_in_kind        (upd_in_kind[1]),
    .upd_in_addr        (upd_in_addr[1]),
    .upd_in_data        (upd_in_data[1]),
    .upd_in_credit      (upd_in_credit[1]),
    .volt_out_valid     (volt_out_valid[1]),
    .volt_out_data      (volt_out_data[1]),
    .volt_out_credit    (volt_out_credit[1]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[1]),
    .seq_done           (seq_done[1]),
    .seq_pivot_zero     (unit_pivot_zero[1]),
    .ring_in_valid      (ring_valid[1]),
    .ring_in_data       (ring_data[1]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_data      (ring_data[2])
  );

  lu_column u_column2 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[2]),
    .scan_out           (unit_scan_out[2]),
    .ring_scan_in       (ring_scan[2]),
    .ring_scan_out      (ring_scan[3]),
    .unit_id            (3'd2),
    .xbar_req_out_valid (xbar_req_out_valid[2]),
    .xbar_req_out_data  (xbar_req_out_data[2]),
    .xbar_req_out_credit(xbar_req_out_credit[2]),
    .xbar_req_in_valid  (xbar_req_in_valid[2]),
    .xbar_req_in_data   (xbar_req_in_data[2]),
    .xbar_req_in_credit (xbar_req_in_credit[2]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[2]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[2]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[2]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[2]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[2]),
    .upd_in_valid       (upd_in_valid[2]),
    .upd_in_kind        (upd_in_kind[2]),
    .upd_in_addr        (upd_in_addr[2]),
    .upd_in_data        (upd_in_data[2]),
    .upd_in_credit      (upd_in_credit[2]),
    .volt_out_valid     (volt_out_valid[2]),
    .volt_out_data      (volt_out_data[2]),
    .volt_out_credit    (volt_out_credit[2]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[2]),
    .seq_done           (seq_done[2]),
    .seq_pivot_zero     (unit_pivot_zero[2]),
    .ring_in_valid      (ring_valid[2]),
    .ring_in_data       (ring_data[2]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_data      (ring_data[3])
  );

  lu_column u_column3 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[3]),
    .scan_out           (unit_scan_out[3]),
    .ring_scan_in       (ring_scan[3]),
    .ring_scan_out      (ring_scan[4]),
    .unit_id            (3'd3),
    .xbar_req_out_valid (xbar_req_out_valid[3]),
    .xbar_req_out_data  (xbar_req_out_data[3]),
    .xbar_req_out_credit(xbar_req_out_credit[3]),
    .xbar_req_in_valid  (xbar_req_in_valid[3]),
    .xbar_req_in_data   (xbar_req_in_data[3]),
    .xbar_req_in_credit (xbar_req_in_credit[3]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[3]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[3]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[3]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[3]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[3]),
    .upd_in_valid       (upd_in_valid[3]),
    .upd_in_kind        (upd_in_kind[3]),
    .upd_in_addr        (upd_in_addr[3]),
    .upd_in_data        (upd_in_data[3]),
    .upd_in_credit      (upd_in_credit[3]),
    .volt_out_valid     (volt_out_valid[3]),
    .volt_out_data      (volt_out_data[3]),
    .volt_out_credit    (volt_out_credit[3]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[3]),
    .seq_done           (seq_done[3]),
    .seq_pivot_zero     (unit_pivot_zero[3]),
    .ring_in_valid      (ring_valid[3]),
    .ring_in_data       (ring_data[3]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_data      (ring_data[4])
  );

  lu_column u_column4 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[4]),
    .scan_out           (unit_scan_out[4]),
    .ring_scan_in       (ring_scan[4]),
    .ring_scan_out      (ring_scan[5]),
    .unit_id            (3'd4),
    .xbar_req_out_valid (xbar_req_out_valid[4]),
    .xbar_req_out_data  (xbar_req_out_data[4]),
    .xbar_req_out_credit(xbar_req_out_credit[4]),
    .xbar_req_in_valid  (xbar_req_in_valid[4]),
    .xbar_req_in_data   (xbar_req_in_data[4]),
    .xbar_req_in_credit (xbar_req_in_credit[4]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[4]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[4]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[4]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[4]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[4]),
    .upd_in_valid       (upd_in_valid[4]),
    .upd_in_kind        (upd_in_kind[4]),
    .upd_in_addr        (upd_in_addr[4]),
    .upd_in_data        (upd_in_data[4]),
    .upd_in_credit      (upd_in_credit[4]),
    .volt_out_valid     (volt_out_valid[4]),
    .volt_out_data      (volt_out_data[4]),
    .volt_out_credit    (volt_out_credit[4]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[4]),
    .seq_done           (seq_done[4]),
    .seq_pivot_zero     (unit_pivot_zero[4]),
    .ring_in_valid      (ring_valid[4]),
    .ring_in_data       (ring_data[4]),
    .ring_out_valid     (ring_valid[5]),
    .ring_out_data      (ring_data[5])
  );

  lu_column u_column5 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[5]),
    .scan_out           (unit_scan_out[5]),
    .ring_scan_in       (ring_scan[5]),
    .ring_scan_out      (ring_scan[6]),
    .unit_id            (3'd5),
    .xbar_req_out_valid (xbar_req_out_valid[5]),
    .xbar_req_out_data  (xbar_req_out_data[5]),
    .xbar_req_out_credit(xbar_req_out_credit[5]),
    .xbar_req_in_valid  (xbar_req_in_valid[5]),
    .xbar_req_in_data   (xbar_req_in_data[5]),
    .xbar_req_in_credit (xbar_req_in_credit[5]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[5]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[5]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[5]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[5]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[5]),
    .upd_in_valid       (upd_in_valid[5]),
    .upd_in_kind        (upd_in_kind[5]),
    .upd_in_addr        (upd_in_addr[5]),
    .upd_in_data        (upd_in_data[5]),
    .upd_in_credit      (upd_in_credit[5]),
    .volt_out_valid     (volt_out_valid[5]),
    .volt_out_data      (volt_out_data[5]),
    .volt_out_credit    (volt_out_credit[5]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[5]),
    .seq_done           (seq_done[5]),
    .seq_pivot_zero     (unit_pivot_zero[5]),
    .ring_in_valid      (ring_valid[5]),
    .ring_in_data       (ring_data[5]),
    .ring_out_valid     (ring_valid[6]),
    .ring_out_data      (ring_data[6])
  );

  lu_column u_column6 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[6]),
    .scan_out           (unit_scan_out[6]),
    .ring_scan_in       (ring_scan[6]),
    .ring_scan_out      (ring_scan[7]),
    .unit_id            (3'd6),
    .xbar_req_out_valid (xbar_req_out_valid[6]),
    .xbar_req_out_data  (xbar_req_out_data[6]),
    .xbar_req_out_credit(xbar_req_out_credit[6]),
    .xbar_req_in_valid  (xbar_req_in_valid[6]),
    .xbar_req_in_data   (xbar_req_in_data[6]),
    .xbar_req_in_credit (xbar_req_in_credit[6]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[6]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[6]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[6]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[6]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[6]),
    .upd_in_valid       (upd_in_valid[6]),
    .upd_in_kind        (upd_in_kind[6]),
    .upd_in_addr        (upd_in_addr[6]),
    .upd_in_data        (upd_in_data[6]),
    .upd_in_credit      (upd_in_credit[6]),
    .volt_out_valid     (volt_out_valid[6]),
    .volt_out_data      (volt_out_data[6]),
    .volt_out_credit    (volt_out_credit[6]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[6]),
    .seq_done           (seq_done[6]),
    .seq_pivot_zero     (unit_pivot_zero[6]),
    .ring_in_valid      (ring_valid[6]),
    .ring_in_data       (ring_data[6]),
    .ring_out_valid     (ring_valid[7]),
    .ring_out_data      (ring_data[7])
  );

  lu_column u_column7 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (unit_scan_in[7]),
    .scan_out           (unit_scan_out[7]),
    .ring_scan_in       (ring_scan[7]),
    .ring_scan_out      (ring_scan[8]),
    .unit_id            (3'd7),
    .xbar_req_out_valid (xbar_req_out_valid[7]),
    .xbar_req_out_data  (xbar_req_out_data[7]),
    .xbar_req_out_credit(xbar_req_out_credit[7]),
    .xbar_req_in_valid  (xbar_req_in_valid[7]),
    .xbar_req_in_data   (xbar_req_in_data[7]),
    .xbar_req_in_credit (xbar_req_in_credit[7]),
    .xbar_rsp_out_valid (xbar_rsp_out_valid[7]),
    .xbar_rsp_out_data  (xbar_rsp_out_data[7]),
    .xbar_rsp_out_credit(xbar_rsp_out_credit[7]),
    .xbar_rsp_in_valid  (xbar_rsp_in_valid[7]),
    .xbar_rsp_in_data   (xbar_rsp_in_data[7]),
    .upd_in_valid       (upd_in_valid[7]),
    .upd_in_kind        (upd_in_kind[7]),
    .upd_in_addr        (upd_in_addr[7]),
    .upd_in_data        (upd_in_data[7]),
    .upd_in_credit      (upd_in_credit[7]),
    .volt_out_valid     (volt_out_valid[7]),
    .volt_out_data      (volt_out_data[7]),
    .volt_out_credit    (volt_out_credit[7]),
    .seq_start          (seq_start),
    .seq_mode           (seq_mode),
    .seq_open           (seq_open),
    .seq_reached        (seq_reached[7]),
    .seq_done           (seq_done[7]),
    .seq_pivot_zero     (unit_pivot_zero[7]),
    .ring_in_valid      (ring_valid[7]),
    .ring_in_data       (ring_data[7]),
    .ring_out_valid     (ring_valid[8]),
    .ring_out_data      (ring_data[8])
  );

  // CROSSBARS
  lu_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_out_valid (xbar_req_out_valid),
    .req_out_data  (xbar_req_out_data),
    .req_out_credit(xbar_req_out_credit),
    .req_in_valid  (xbar_req_in_valid),
    .req_in_data   (xbar_req_in_data),
    .req_in_credit (xbar_req_in_credit),
    .rsp_out_valid (xbar_rsp_out_valid),
    .rsp_out_data  (xbar_rsp_out_data),
    .rsp_out_credit(xbar_rsp_out_credit),
    .rsp_in_valid  (xbar_rsp_in_valid),
    .rsp_in_data   (xbar_rsp_in_data)
  );

  // SEQUENCER
  logic        start_refactor;
  logic        start_solve;
  logic        invalidate;
  logic        readout_start;
  logic        readout_pending;
  logic        running;
  logic        factors_valid;
  logic        refactor_running;
  logic        solve_running;
  logic        pivot_zero;
  logic [15:0] refactor_cycles;
  logic [15:0] solve_cycles;

  lu_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_refactor  (start_refactor),
    .start_solve     (start_solve),
    .invalidate      (invalidate),
    .seq_start       (seq_start),
    .seq_mode        (seq_mode),
    .seq_open        (seq_open),
    .seq_reached     (seq_reached),
    .seq_done        (seq_done),
    .unit_pivot_zero (unit_pivot_zero),
    .readout_start   (readout_start),
    .readout_pending (readout_pending),
    .running         (running),
    .factors_valid   (factors_valid),
    .refactor_running(refactor_running),
    .solve_running   (solve_running),
    .pivot_zero      (pivot_zero),
    .refactor_cycles (refactor_cycles),
    .solve_cycles    (solve_cycles)
  );

  // INPUT STREAM
  logic        skip_valid;
  logic [15:0] skip_step;
  logic        skip_ready;
  logic [15:0] solve_step;
  logic        step_write;
  logic [7:0]  step_wdata;
  logic [7:0]  step_low;
  logic [7:0]  dropped_words;
  logic [7:0]  skipped_steps;

  lu_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .upd_valid       (upd_in_valid),
    .upd_kind        (upd_in_kind),
    .upd_addr        (upd_in_addr),
    .upd_data        (upd_in_data),
    .upd_credit      (upd_in_credit),
    .running         (running),
    .factors_valid   (factors_valid),
    .refactor_running(refactor_running),
    .solve_running   (solve_running),
    .start_refactor  (start_refactor),
    .start_solve     (start_solve),
    .invalidate      (invalidate),
    .skip_valid      (skip_valid),
    .skip_step       (skip_step),
    .skip_ready      (skip_ready),
    .solve_step      (solve_step),
    .step_write      (step_write),
    .step_wdata      (step_wdata),
    .step_low        (step_low),
    .dropped_words   (dropped_words),
    .skipped_steps   (skipped_steps)
  );

  // OUTPUT STREAM
  lu_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .readout_start  (readout_start),
    .readout_pending(readout_pending),
    .solve_step     (solve_step),
    .skip_valid     (skip_valid),
    .skip_step      (skip_step),
    .skip_ready     (skip_ready),
    .volt_valid     (volt_out_valid),
    .volt_data      (volt_out_data),
    .volt_credit    (volt_out_credit),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data)
  );

  // REGISTER RING
  logic       reg_write;
  logic       reg_read;
  logic [5:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  lu_ring_node u_ring_node (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .node_id       (lu_pkg::RING_TOP_NODE),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data (ring_data[0]),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  lu_top_registers u_registers (
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .factors_valid   (factors_valid),
    .refactor_running(refactor_running),
    .solve_running   (solve_running),
    .pivot_zero      (pivot_zero),
    .refactor_cycles (refactor_cycles),
    .solve_cycles    (solve_cycles),
    .dropped_words   (dropped_words),
    .skipped_steps   (skipped_steps),
    .step            (step_low),
    .step_write      (step_write),
    .step_wdata      (step_wdata)
  );

  assign ring_out_valid = ring_valid[UNITS];
  assign ring_out_data = ring_data[UNITS];

endmodule
