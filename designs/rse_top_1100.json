{
  "top": "rse_top",
  "files": [
    "build/eco/src/rtl/common/rse_clock_gate.v",
    "build/eco/src/rtl/common/rse_reset_sync.v",
    "build/eco/src/rtl/common/rse_sync.v",
    "build/eco/src/rtl/slice/rse_allocator.v",
    "build/eco/src/rtl/slice/rse_arbiter.v",
    "build/eco/src/rtl/slice/rse_context_store.v",
    "build/eco/src/rtl/slice/rse_header_queue.v",
    "build/eco/src/rtl/slice/rse_inject.v",
    "build/eco/src/rtl/slice/rse_landing.v",
    "build/eco/src/rtl/slice/rse_profile_array.v",
    "build/eco/src/rtl/slice/rse_rejoin.v",
    "build/eco/src/rtl/slice/rse_secded_decode.v",
    "build/eco/src/rtl/slice/rse_secded_encode.v",
    "build/eco/src/rtl/slice/rse_slice.v",
    "build/eco/src/rtl/slice/rse_slice_regs.v",
    "build/eco/src/rtl/slice/rse_sram_ctx_check.v",
    "build/eco/src/rtl/slice/rse_sram_ctx_data.v",
    "build/eco/src/rtl/slice/rse_sram_header.v",
    "build/eco/src/rtl/slice/rse_write_buffer.v",
    "build/eco/src/rtl/top/rse_cfg_master.v",
    "build/eco/src/rtl/top/rse_commit.v",
    "build/eco/src/rtl/top/rse_dispatch.v",
    "build/eco/src/rtl/top/rse_gather.v",
    "build/eco/src/rtl/top/rse_intake.v",
    "build/eco/src/rtl/top/rse_regport_core.v",
    "build/eco/src/rtl/top/rse_regport_front.v",
    "build/eco/src/rtl/top/rse_spine.v",
    "build/eco/src/rtl/top/rse_top.v",
    "build/eco/src/rtl/top/rse_top_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "build/eco/src/tb/rse_model_pkg.sv",
      "build/eco/src/tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=fill",
      "+test=burst",
      "+test=errors",
      "+test=stale",
      "+test=registers",
      "+test=reserve",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/rse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "rse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1100/top.mk",
    "sdc": [
      "constraints/1100/rse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
