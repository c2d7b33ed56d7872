{
  "top": "rxcfg",
  "files": [
    "build/grade/src/rtl/rxcfg_pkg.sv",
    "build/grade/src/rtl/rxcfg_divider.sv",
    "build/grade/src/rtl/rxcfg_mcs_table.sv",
    "build/grade/src/rtl/rxcfg_tbs_table.sv",
    "build/grade/src/rtl/rxcfg_lifting_size.sv",
    "build/grade/src/rtl/rxcfg_symbol_plan.sv",
    "build/grade/src/rtl/rxcfg_tb_pipe.sv",
    "build/grade/src/rtl/rxcfg_ratematch.sv",
    "build/grade/src/rtl/rxcfg_remap_count.sv",
    "build/grade/src/rtl/rxcfg_remap_pack.sv",
    "build/grade/src/rtl/rxcfg_remap.sv",
    "build/grade/src/rtl/rxcfg_sram_256x64.sv",
    "build/grade/src/rtl/rxcfg_sram_32x46.sv",
    "build/grade/src/rtl/rxcfg_bank.sv",
    "build/grade/src/rtl/rxcfg_streamer.sv",
    "build/grade/src/rtl/rxcfg_mbist.sv",
    "build/grade/src/rtl/rxcfg_lane_regs.sv",
    "build/grade/src/rtl/rxcfg_lane.sv",
    "build/grade/src/rtl/rxcfg_sc.sv",
    "build/grade/src/rtl/rxcfg_sync.sv",
    "build/grade/src/rtl/rxcfg_reset_sync.sv",
    "build/grade/src/rtl/rxcfg_ingress.sv",
    "build/grade/src/rtl/rxcfg_strobe_in.sv",
    "build/grade/src/rtl/rxcfg_bridge_cfg.sv",
    "build/grade/src/rtl/rxcfg_bridge_core.sv",
    "build/grade/src/rtl/rxcfg_bridge.sv",
    "build/grade/src/rtl/rxcfg_regs.sv",
    "build/grade/src/rtl/rxcfg_domain_ctrl.sv",
    "build/grade/src/rtl/rxcfg_clock_gate.sv",
    "build/grade/src/rtl/rxcfg_clamp.sv",
    "build/grade/src/rtl/rxcfg_east.sv",
    "build/grade/src/rtl/rxcfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxcfg_tb",
    "files": [
      "build/grade/src/rtl/rxcfg_pkg.sv",
      "build/grade/src/rtl/rxcfg_divider.sv",
      "build/grade/src/rtl/rxcfg_mcs_table.sv",
      "build/grade/src/rtl/rxcfg_tbs_table.sv",
      "build/grade/src/rtl/rxcfg_lifting_size.sv",
      "build/grade/src/rtl/rxcfg_symbol_plan.sv",
      "build/grade/src/rtl/rxcfg_tb_pipe.sv",
      "build/grade/src/rtl/rxcfg_ratematch.sv",
      "build/grade/src/rtl/rxcfg_remap_count.sv",
      "build/grade/src/rtl/rxcfg_remap_pack.sv",
      "build/grade/src/rtl/rxcfg_remap.sv",
      "build/grade/src/rtl/rxcfg_sram_256x64.sv",
      "build/grade/src/rtl/rxcfg_sram_32x46.sv",
      "build/grade/src/rtl/rxcfg_bank.sv",
      "build/grade/src/rtl/rxcfg_streamer.sv",
      "build/grade/src/rtl/rxcfg_mbist.sv",
      "build/grade/src/rtl/rxcfg_lane_regs.sv",
      "build/grade/src/rtl/rxcfg_lane.sv",
      "build/grade/src/rtl/rxcfg_sc.sv",
      "build/grade/src/rtl/rxcfg_sync.sv",
      "build/grade/src/rtl/rxcfg_reset_sync.sv",
      "build/grade/src/rtl/rxcfg_ingress.sv",
      "build/grade/src/rtl/rxcfg_strobe_in.sv",
      "build/grade/src/rtl/rxcfg_bridge_cfg.sv",
      "build/grade/src/rtl/rxcfg_bridge_core.sv",
      "build/grade/src/rtl/rxcfg_bridge.sv",
      "build/grade/src/rtl/rxcfg_regs.sv",
      "build/grade/src/rtl/rxcfg_domain_ctrl.sv",
      "build/grade/src/rtl/rxcfg_clock_gate.sv",
      "build/grade/src/rtl/rxcfg_clamp.sv",
      "build/grade/src/rtl/rxcfg_east.sv",
      "build/grade/src/rtl/rxcfg.sv",
      "build/grade/src/tb/models/fakeram_256x64.v",
      "build/grade/src/tb/models/fakeram_32x46.v",
      "build/grade/src/tb/rxcfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/vectors"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +vector_root=build/eco2/vectors",
      "+test=basic +vector_root=build/eco2/vectors +next=first_cb",
      "+test=basic +vector_root=build/eco2/vectors +vectors=r1 +next=crs_alt +next_root=build/eco2/vectors",
      "+test=reset_core +vector_root=build/eco2/vectors +next=reset_burst",
      "+test=reset_cfg +vector_root=build/eco2/vectors",
      "+test=port_reset +vector_root=build/eco2/vectors +next=reset_write",
      "+test=power +vector_root=build/eco2/vectors",
      "+test=bist +vector_root=build/eco2/vectors",
      "+test=bist +vector_root=build/eco2/vectors +sram_fault=g_lane[0].u_lane.u_bank.g_macros[0].u_remap +fault_lane=1 +fault_macro=0",
      "+test=slots +vector_root=build/eco2/vectors +next=bank_order",
      "+test=settings +vector_root=build/eco2/vectors",
      "+test=tables +vector_root=build/eco2/vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/model/rxcfg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "rxcfg_sc"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/grade/rxcfg_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst",
      "doc/microarchitecture.rst"
    ]
  }
}
