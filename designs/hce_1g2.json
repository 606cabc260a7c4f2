{
  "top": "hce_1g2",
  "files": [
    "rtl/hce_pkg.sv",
    "rtl/hce.sv",
    "rtl/hce_1g2.sv",
    "rtl/hce_aggregate.sv",
    "rtl/hce_bank.sv",
    "rtl/hce_buffer.sv",
    "rtl/hce_clock_gate.sv",
    "rtl/hce_config.sv",
    "rtl/hce_contexts.sv",
    "rtl/hce_contexts_entry.sv",
    "rtl/hce_converter.sv",
    "rtl/hce_converter_fifo.sv",
    "rtl/hce_descriptor.sv",
    "rtl/hce_drain.sv",
    "rtl/hce_egress.sv",
    "rtl/hce_flush.sv",
    "rtl/hce_front.sv",
    "rtl/hce_lookup.sv",
    "rtl/hce_lookup_hash.sv",
    "rtl/hce_parser.sv",
    "rtl/hce_read_chain.sv",
    "rtl/hce_reset_sync.sv",
    "rtl/hce_sram_256x128.sv",
    "rtl/hce_sram_256x64.sv",
    "rtl/hce_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hce_tb",
    "files": [
      "tb/hce_model_pkg.sv",
      "tb/hce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lookup +seed=2",
      "+test=vlan +seed=3",
      "+test=dscp +seed=4",
      "+test=limits +seed=5",
      "+test=contention +seed=6",
      "+test=backpressure +seed=7",
      "+test=config +seed=8",
      "+test=reset +seed=9",
      "+test=review +seed=10",
      "+test=order +seed=11",
      "+test=mixed +seed=12"
    ],
    "defines": [
      "HCE_1G2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hce_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hce_1g2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
