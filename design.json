{
  "top": "davao_scu",
  "files": [
    "rtl/davao_scu_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/axi_manager.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/core_port.sv",
    "rtl/davao_scu.sv",
    "rtl/dtag_ram.sv",
    "rtl/lbuf_ram.sv",
    "rtl/line_buffer.sv",
    "rtl/perf_counters.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_arbiter.sv",
    "rtl/snoop_collect.sv",
    "rtl/snoop_slice.sv",
    "rtl/sync_cell.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "bresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "davao_scu_tb",
    "files": [
      "tb/scu_tb_pkg.sv",
      "tb/scu_reference_pkg.sv",
      "tb/scu_memory_pkg.sv",
      "tb/scu_core_pkg.sv",
      "tb/scu_ahb_manager.sv",
      "tb/davao_scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=share",
      "+test=axi_order",
      "+test=axi_error",
      "+test=cleanup_cores",
      "+test=backpressure",
      "+test=regs",
      "+test=reset_b",
      "+test=reset_h",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/davao_scu_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/davao_scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Projeto e implementação de multiprocessador embarcado em dispositivos lógicos programáveis, sections 2.3 and 4.2"
    ]
  }
}
