{
  "top": "ivr",
  "files": [
    "rtl/ivr_pkg.sv",
    "rtl/ivr.sv",
    "rtl/ivr_cache.sv",
    "rtl/ivr_clock_gate.sv",
    "rtl/ivr_interp.sv",
    "rtl/ivr_interp_decode.sv",
    "rtl/ivr_interp_filter.sv",
    "rtl/ivr_regs.sv",
    "rtl/ivr_regs_apb.sv",
    "rtl/ivr_regs_core.sv",
    "rtl/ivr_reset_sync.sv",
    "rtl/ivr_resid.sv",
    "rtl/ivr_resid_address.sv",
    "rtl/ivr_resid_banks.sv",
    "rtl/ivr_resid_cost.sv",
    "rtl/ivr_resid_fifo.sv",
    "rtl/ivr_resid_store.sv",
    "rtl/ivr_seq.sv",
    "rtl/ivr_seq_cmd.sv",
    "rtl/ivr_seq_fetch.sv",
    "rtl/ivr_seq_job.sv",
    "rtl/ivr_seq_lines.sv",
    "rtl/ivr_seq_read.sv",
    "rtl/ivr_seq_strip.sv",
    "rtl/ivr_sram_256x128.sv",
    "rtl/ivr_sram_256x64.sv",
    "rtl/ivr_sync.sv",
    "rtl/ivr_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivr_tb",
    "files": [
      "tb/ivr_tb_pkg.sv",
      "tb/ivr_tb_axi_slave.sv",
      "tb/ivr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=progress",
      "+test=edges",
      "+test=errors",
      "+test=spread",
      "+test=commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=commit_busy",
      "+test=reset_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ivr_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/floorplan.tcl",
    "sdc": [
      "constraints/ivr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
