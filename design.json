{
  "top": "dabola_lu",
  "files": [
    "rtl/lu_pkg.sv",
    "rtl/lu_sync.sv",
    "rtl/lu_clock_gate.sv",
    "rtl/lu_sram_factor.sv",
    "rtl/lu_sram_column.sv",
    "rtl/lu_sram_section.sv",
    "rtl/lu_fp_mul.sv",
    "rtl/lu_fp_sub.sv",
    "rtl/lu_recip.sv",
    "rtl/lu_section_buffer.sv",
    "rtl/lu_msub_pipe.sv",
    "rtl/lu_factor_store.sv",
    "rtl/lu_column_table.sv",
    "rtl/lu_update_receiver.sv",
    "rtl/lu_writeback.sv",
    "rtl/lu_walker.sv",
    "rtl/lu_remote_queue.sv",
    "rtl/lu_remote_server.sv",
    "rtl/lu_ring_node.sv",
    "rtl/lu_unit_registers.sv",
    "rtl/lu_column.sv",
    "rtl/lu_fifo.sv",
    "rtl/lu_round_robin.sv",
    "rtl/lu_xbar.sv",
    "rtl/lu_sequencer.sv",
    "rtl/lu_ingress.sv",
    "rtl/lu_egress.sv",
    "rtl/lu_top_registers.sv",
    "rtl/dabola_lu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dabola_lu_tb",
    "files": [
      "tb/dabola_lu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst_order",
      "+test=one_server",
      "+test=crossbar",
      "+test=isolated",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=late_ring_clock",
      "+test=back_to_back",
      "+test=readout_reset",
      "+test=output_skid"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lu_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "lu_column"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dabola_lu/config.mk",
    "sdc": [
      "constraints/dabola_lu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Accelerated Parallel Sparse Matrix Factorization for Circuit Simulations"
    ]
  }
}
