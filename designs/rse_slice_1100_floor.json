{
  "top": "rse_slice",
  "files": [
    "build/floor/src/rtl/common/rse_clock_gate.v",
    "build/floor/src/rtl/common/rse_reset_sync.v",
    "build/floor/src/rtl/common/rse_sync.v",
    "build/floor/src/rtl/slice/rse_allocator.v",
    "build/floor/src/rtl/slice/rse_arbiter.v",
    "build/floor/src/rtl/slice/rse_context_store.v",
    "build/floor/src/rtl/slice/rse_header_queue.v",
    "build/floor/src/rtl/slice/rse_inject.v",
    "build/floor/src/rtl/slice/rse_landing.v",
    "build/floor/src/rtl/slice/rse_profile_array.v",
    "build/floor/src/rtl/slice/rse_rejoin.v",
    "build/floor/src/rtl/slice/rse_secded_decode.v",
    "build/floor/src/rtl/slice/rse_secded_encode.v",
    "build/floor/src/rtl/slice/rse_slice.v",
    "build/floor/src/rtl/slice/rse_slice_regs.v",
    "build/floor/src/rtl/slice/rse_sram_ctx_check.v",
    "build/floor/src/rtl/slice/rse_sram_ctx_data.v",
    "build/floor/src/rtl/slice/rse_sram_header.v",
    "build/floor/src/rtl/slice/rse_write_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rse_tb",
    "files": [
      "build/floor/src/rtl/top/rse_cfg_master.v",
      "build/floor/src/rtl/top/rse_commit.v",
      "build/floor/src/rtl/top/rse_dispatch.v",
      "build/floor/src/rtl/top/rse_gather.v",
      "build/floor/src/rtl/top/rse_intake.v",
      "build/floor/src/rtl/top/rse_regport_core.v",
      "build/floor/src/rtl/top/rse_regport_front.v",
      "build/floor/src/rtl/top/rse_spine.v",
      "build/floor/src/rtl/top/rse_top.v",
      "build/floor/src/rtl/top/rse_top_regs.v",
      "build/floor/src/tb/rse_model_pkg.sv",
      "build/floor/src/tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "model": "build/floor/src/tb/rse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1100/slice.mk",
    "sdc": [
      "constraints/1100/rse_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
