{
  "top": "dmu_top",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu_sync.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_reset_tree.sv",
    "rtl/dmu_sram_256x128.sv",
    "rtl/dmu_sram_256x64.sv",
    "rtl/dmu_plane_select.sv",
    "rtl/dmu_spatial_lerp.sv",
    "rtl/dmu_plane_lerp.sv",
    "rtl/dmu_dither.sv",
    "rtl/dmu_grid_schedule.sv",
    "rtl/dmu_grid_buffer.sv",
    "rtl/dmu_line_error.sv",
    "rtl/dmu_pixel_pipe.sv",
    "rtl/dmu_pixel_in.sv",
    "rtl/dmu_grid_fill.sv",
    "rtl/dmu_ring_node.sv",
    "rtl/dmu_slice_regs.sv",
    "rtl/dmu_slice.sv",
    "rtl/dmu_reset_sync.sv",
    "rtl/dmu_reg_slice.sv",
    "rtl/dmu_grid_fifo.sv",
    "rtl/dmu_axi_master.sv",
    "rtl/dmu_grid_distributor.sv",
    "rtl/dmu_timing_gen.sv",
    "rtl/dmu_ring_head.sv",
    "rtl/dmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1.1574,
      "target_ns": 1.1574
    },
    {
      "port": "clk_axi",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmu_top_tb",
    "files": [
      "tb/dmu_ref_pkg.sv",
      "tb/dmu_axi_slave.sv",
      "tb/dmu_top_source.sv",
      "tb/dmu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dmu_top_bursts.txt"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=late,late_frame,late_fetch",
      "+test=pitch",
      "+test=commit,sync_commit",
      "+test=commit_reset",
      "+test=axi_reset",
      "+test=ring_reset",
      "+test=pix_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=resets +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmu_model.py",
  "macros": [
    "dmu_slice",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
