{
  "top": "rcc",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/rcc.sv",
    "rtl/rcc_adder.sv",
    "rtl/rcc_accumulate.sv",
    "rtl/rcc_clock_gate.sv",
    "rtl/rcc_egress.sv",
    "rtl/rcc_find_first.sv",
    "rtl/rcc_free_pool.sv",
    "rtl/rcc_ingress.sv",
    "rtl/rcc_keep_buffer.sv",
    "rtl/rcc_lookup.sv",
    "rtl/rcc_queue.sv",
    "rtl/rcc_reset_sync.sv",
    "rtl/rcc_response.sv",
    "rtl/rcc_return.sv",
    "rtl/rcc_round_robin.sv",
    "rtl/rcc_scanner.sv",
    "rtl/rcc_split.sv",
    "rtl/rcc_sram_128x64.sv",
    "rtl/rcc_tie_low.sv",
    "rtl/rcc_wait_list.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcc_tb",
    "files": [
      "model/rcc_model.sv",
      "tb/rcc_bench_pkg.sv",
      "tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=throughput",
      "+test=config",
      "+test=resources",
      "+test=results",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rcc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The NYU Ultracomputer: Designing a MIMD Shared-Memory Parallel Machine, section 3.1.3"
    ]
  }
}
