{
  "top": "rse_slice",
  "files": [
    "rtl/common/rse_clock_gate.v",
    "rtl/common/rse_reset_sync.v",
    "rtl/common/rse_sync.v",
    "rtl/slice/rse_allocator.v",
    "rtl/slice/rse_arbiter.v",
    "rtl/slice/rse_context_store.v",
    "rtl/slice/rse_header_queue.v",
    "rtl/slice/rse_inject.v",
    "rtl/slice/rse_landing.v",
    "rtl/slice/rse_profile_array.v",
    "rtl/slice/rse_rejoin.v",
    "rtl/slice/rse_secded_decode.v",
    "rtl/slice/rse_secded_encode.v",
    "rtl/slice/rse_slice.v",
    "rtl/slice/rse_slice_regs.v",
    "rtl/slice/rse_sram_ctx_check.v",
    "rtl/slice/rse_sram_ctx_data.v",
    "rtl/slice/rse_sram_header.v",
    "rtl/slice/rse_write_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "rtl/top/rse_cfg_master.v",
      "rtl/top/rse_commit.v",
      "rtl/top/rse_dispatch.v",
      "rtl/top/rse_gather.v",
      "rtl/top/rse_intake.v",
      "rtl/top/rse_regport_core.v",
      "rtl/top/rse_regport_front.v",
      "rtl/top/rse_spine.v",
      "rtl/top/rse_top.v",
      "rtl/top/rse_top_regs.v",
      "tb/rse_model_pkg.sv",
      "tb/rse_tb.sv"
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
  "model": "tb/rse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/rse_slice.sdc"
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
