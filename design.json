{
  "top": "housefly_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_revision.sv",
    "rtl/lpm_epoch.sv",
    "rtl/lpm_sram_2048x39.sv",
    "rtl/lpm_sram_128x64_1r1w.sv",
    "rtl/lpm_root_table.sv",
    "rtl/lpm_intake.sv",
    "rtl/lpm_node_step.sv",
    "rtl/lpm_engine.sv",
    "rtl/lpm_rsp_xbar.sv",
    "rtl/lpm_req_arb.sv",
    "rtl/lpm_result_merge.sv",
    "rtl/lpm_passthru.sv",
    "rtl/lpm_cfg_port.sv",
    "rtl/lpm_cfg_regs.sv",
    "rtl/housefly_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tb_housefly_lpm",
    "files": [
      "build/bench/tb_housefly_lpm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/nodes.hex",
      "tests/cases/roots.hex",
      "tests/cases/lookups.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=smoke,stall_rate_v4,drop_pair",
      "+test=lookups,ipv4_latency",
      "+test=control,ipv4_phase",
      "+test=reset_core,epoch_resets",
      "+test=reset_cfg,stall_latency_v4",
      "+test=reset_read,stall_latency_v6",
      "+test=stale,reset_drain,epoch_late,epoch_twice,ready_skid",
      "+test=backpressure,stall_rate_v6",
      "+test=finite_buffer,parked_load",
      "+test=mixed,subtree_rate",
      "+test=workload",
      "+test=mixed,fine_rate +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/housefly_lpm/setup.tcl",
    "sdc": [
      "constraints/housefly_lpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A configurable Classification Engine for Polymorphous Chip Architecture"
    ]
  }
}
