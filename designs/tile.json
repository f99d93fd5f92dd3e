{
  "top": "sssp_tile",
  "files": [
    "rtl/sssp_bist_collar.sv",
    "rtl/sssp_bucket.sv",
    "rtl/sssp_bucket_list.sv",
    "rtl/sssp_bucket_scan.sv",
    "rtl/sssp_clock_gate.sv",
    "rtl/sssp_fetch.sv",
    "rtl/sssp_fifo.sv",
    "rtl/sssp_relax_lane.sv",
    "rtl/sssp_slice.sv",
    "rtl/sssp_slice_ring.sv",
    "rtl/sssp_sram_128x64.sv",
    "rtl/sssp_sram_256x128.sv",
    "rtl/sssp_sram_256x64.sv",
    "rtl/sssp_update.sv",
    "rtl/sssp_update_bank.sv",
    "rtl/sssp_update_queue.sv",
    "rtl/sssp_bist_seq.sv",
    "rtl/sssp_bucket_ctrl.sv",
    "rtl/sssp_mem_channel.sv",
    "rtl/sssp_mem_path.sv",
    "rtl/sssp_reset_sync.sv",
    "rtl/sssp_ring_core.sv",
    "rtl/sssp_ring_head.sv",
    "rtl/sssp_run_counters.sv",
    "rtl/sssp_sync.sv",
    "rtl/sssp_tile.sv",
    "rtl/sssp_xbar.sv",
    "rtl/sssp_xbar_input.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sssp_tile_tb",
    "files": [
      "tb/sssp_tb_hbm.sv",
      "tb/sssp_tb_ring.sv",
      "tb/sssp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=bist +sram_fault=g_slice[3].u_slice.u_bank2 +sram_fault_addr=17 +sram_fault_bit=5",
      "+test=bist_conflict",
      "+test=ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sssp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sssp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_relax_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}