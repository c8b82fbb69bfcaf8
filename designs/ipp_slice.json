{
  "top": "ipp_slice",
  "files": [
    "rtl/ipp_pkg.sv",
    "rtl/ipp_admission.sv",
    "rtl/ipp_arbiter.sv",
    "rtl/ipp_bridge_domain_lookup.sv",
    "rtl/ipp_clock_gate.sv",
    "rtl/ipp_decision_builder.sv",
    "rtl/ipp_gateway_compare.sv",
    "rtl/ipp_hash.sv",
    "rtl/ipp_mbist_collar.sv",
    "rtl/ipp_output_queue.sv",
    "rtl/ipp_parity_check.sv",
    "rtl/ipp_parity_gen.sv",
    "rtl/ipp_port_vlan_lookup.sv",
    "rtl/ipp_recirculation_buffer.sv",
    "rtl/ipp_reset_stage.sv",
    "rtl/ipp_slice.sv",
    "rtl/ipp_sram_128x64.sv",
    "rtl/ipp_sram_256x32.sv",
    "rtl/ipp_sram_256x64.sv",
    "rtl/ipp_table_write.sv"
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
    "sync": true
  },
  "bench": {
    "top": "ipp_slice_tb",
    "files": [
      "tb/ipp_slice_harness.sv",
      "tb/ipp_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bridged64",
      "+test=latency",
      "+test=backpressure",
      "+test=order",
      "+test=tablewrite",
      "+test=reset",
      "+test=parity",
      "+test=test_mode",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ipp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipp_slice/config.mk",
    "sdc": [
      "constraints/ipp_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
