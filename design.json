{
  "top": "hre",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/hre.sv",
    "rtl/hre_buffer_bank.sv",
    "rtl/hre_clock_gate.sv",
    "rtl/hre_counters.sv",
    "rtl/hre_csr.sv",
    "rtl/hre_header.sv",
    "rtl/hre_payload_delay.sv",
    "rtl/hre_range_merge.sv",
    "rtl/hre_reset_sync.sv",
    "rtl/hre_sni_queue.sv",
    "rtl/hre_sram_256x256.sv",
    "rtl/hre_sram_256x64.sv",
    "rtl/hre_sram_64x256.sv",
    "rtl/hre_sram_64x28.sv",
    "rtl/hre_verdict.sv",
    "rtl/hre_walker.sv",
    "rtl/hre_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.000,
      "target_ns": 2.000
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hre_tb",
    "files": [
      "tb/hre_ref_model.sv",
      "tb/hre_traffic.sv",
      "tb/hre_bench.sv",
      "tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=short +period_ns=1.000",
      "+test=cut +period_ns=1.000",
      "+test=busy +period_ns=1.000",
      "+test=resets +period_ns=1.000",
      "+test=limits +period_ns=1.000",
      "+test=walker +period_ns=1.000",
      "+test=registers +period_ns=1.000",
      "+test=random +seed=1 +period_ns=1.000",
      "+test=random +seed=2 +period_ns=1.000",
      "+test=workload +seed=2 +period_ns=1.000",
      "+test=resets +seed=3 +period_ns=1.000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hre_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
