{
  "top": "junco_drw",
  "files": [
    "rtl/junco_sync.sv",
    "rtl/junco_reset_sync.sv",
    "rtl/junco_clock_gate.sv",
    "rtl/junco_clock_mux.sv",
    "rtl/junco_sram_256x128.sv",
    "rtl/junco_sram_256x64.sv",
    "rtl/junco_sram_256x32.sv",
    "rtl/slice_delta.sv",
    "rtl/slice_input.sv",
    "rtl/slice_stage.sv",
    "rtl/slice_pack.sv",
    "rtl/slice_meta.sv",
    "rtl/slice_egress.sv",
    "rtl/slice_bist.sv",
    "rtl/junco_slice.sv",
    "rtl/drw_lz_port.sv",
    "rtl/drw_tile_mapper.sv",
    "rtl/drw_lane_stage.sv",
    "rtl/drw_distributor.sv",
    "rtl/drw_job_control.sv",
    "rtl/drw_chain_head.sv",
    "rtl/drw_stall_tree.sv",
    "rtl/drw_write_port.sv",
    "rtl/drw_md_port.sv",
    "rtl/drw_apb_regs.sv",
    "rtl/drw_cdc.sv",
    "rtl/drw_bist_ctrl.sv",
    "rtl/drw_reset.sv",
    "rtl/junco_drw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "junco_drw_tb",
    "files": [
      "tb/junco_tb_pkg.sv",
      "tb/junco_tb_tile.sv",
      "tb/junco_tb_store.sv",
      "tb/junco_tb_job.sv",
      "tb/junco_tb_lz_source.sv",
      "tb/junco_tb_memory.sv",
      "tb/junco_drw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packing",
      "+test=eviction",
      "+test=backtoback",
      "+test=wrport",
      "+test=mdport",
      "+test=apb",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeram_256x64 +sram_fault_writes=10",
      "+test=backlog",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/junco_model.py",
  "macros": [
    "junco_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/junco_drw.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
