// Shifts a flush pattern through every scan chain of a netlist and records what comes out.
`timescale 1ns/10ps

module scan_tb;

  `include "scan_sizes.svh"

  localparam real PERIOD = 10.0;  // shift clock of both domains, 100 MHz

  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic [CORE_CHAINS-1:0] scan_in = '0;
  logic                   ring_scan_in = 1'b0;
  wire  [CORE_CHAINS-1:0] scan_out;
  wire                    ring_scan_out;

  logic [CORE_CHAINS:0] pattern [0:CYCLES-1];
  string                pattern_file;
  string                dump_file;
  integer               dump;

  `include "design_instance.svh"

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // SHIFT
  // Inputs change a quarter period after the rising edge and outputs are sampled 1 ns later,
  // clear of both edges, so falling-edge flops in a chain would not race the stimulus either.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("ERROR: +patterns= and +dump= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $display("ERROR: cannot write %s", dump_file);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      {ring_scan_in, scan_in} = pattern[cycle];
      #(PERIOD / 10);
      $fdisplay(dump, "%b", {ring_scan_out, scan_out});
      @(posedge clk);
    end

    $fclose(dump);
    $display("scan_tb shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
