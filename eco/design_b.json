{
  "top": "rcc",
  "files": [
    "build/b/rtl/rcc_pkg.sv",
    "build/b/rtl/rcc.sv",
    "build/b/rtl/rcc_adder.sv",
    "build/b/rtl/rcc_accumulate.sv",
    "build/b/rtl/rcc_clock_gate.sv",
    "build/b/rtl/rcc_egress.sv",
    "build/b/rtl/rcc_find_first.sv",
    "build/b/rtl/rcc_free_pool.sv",
    "build/b/rtl/rcc_ingress.sv",
    "build/b/rtl/rcc_keep_buffer.sv",
    "build/b/rtl/rcc_lookup.sv",
    "build/b/rtl/rcc_queue.sv",
    "build/b/rtl/rcc_reset_sync.sv",
    "build/b/rtl/rcc_response.sv",
    "build/b/rtl/rcc_return.sv",
    "build/b/rtl/rcc_round_robin.sv",
    "build/b/rtl/rcc_scanner.sv",
    "build/b/rtl/rcc_split.sv",
    "build/b/rtl/rcc_sram_128x64.sv",
    "build/b/rtl/rcc_tie_low.sv",
    "build/b/rtl/rcc_wait_list.sv"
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
      "build/b/tb/model/rcc_model.sv",
      "build/b/tb/tb/rcc_bench_pkg.sv",
      "build/b/tb/tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +stepping=B",
      "+test=windows +stepping=B",
      "+test=throughput +stepping=B",
      "+test=config +stepping=B",
      "+test=resources +stepping=B",
      "+test=results +stepping=B",
      "+test=reset +stepping=B",
      "+test=random +seed=1 +stepping=B",
      "+test=random +seed=2 +stepping=B",
      "+test=sweep +stepping=B",
      "+test=saturate +stepping=B",
      "+test=status +stepping=B"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b/tb/model/rcc_model.sv",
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
