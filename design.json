{
  "top": "bayberry_slc",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_ram_256x32.sv",
    "rtl/slc_ram_64x28.sv",
    "rtl/slc_ram_64x256.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slice_wr_fifo.sv",
    "rtl/slice_fill_regs.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_victim.sv",
    "rtl/slice_pending.sv",
    "rtl/slice_data_banks.sv",
    "rtl/slice_return.sv",
    "rtl/slice_evict.sv",
    "rtl/slice_set_pipe.sv",
    "rtl/slc_slice.sv",
    "rtl/top_skid.sv",
    "rtl/top_reset.sv",
    "rtl/top_camera.sv",
    "rtl/top_return_fifo.sv",
    "rtl/top_isp.sv",
    "rtl/top_evict.sv",
    "rtl/top_apb.sv",
    "rtl/top_waymask.sv",
    "rtl/bayberry_slc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bayberry_slc_tb",
    "files": [
      "tb/tb_handshake_check.sv",
      "tb/tb_dram_model.sv",
      "tb/bayberry_slc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=2",
      "+test=hotspot +seed=3",
      "+test=directed +seed=4",
      "+test=errors +seed=5",
      "+test=reset_core +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_apb +seed=7",
      "+test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9",
      "+test=reset_phase +seed=12",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slc_ref.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "slc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top.mk",
    "sdc": [
      "constraints/bayberry_slc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_isp_hit_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
