{
  "top": "ipp_top",
  "files": [
    "rtl/ipp_pkg.sv",
    "rtl/ipp_admission.sv",
    "rtl/ipp_apb_slave.sv",
    "rtl/ipp_arbiter.sv",
    "rtl/ipp_bridge_domain_lookup.sv",
    "rtl/ipp_broadcaster.sv",
    "rtl/ipp_clock_gate.sv",
    "rtl/ipp_core_reset.sv",
    "rtl/ipp_counter_read.sv",
    "rtl/ipp_decision_builder.sv",
    "rtl/ipp_decision_skid.sv",
    "rtl/ipp_event_counters.sv",
    "rtl/ipp_gateway_compare.sv",
    "rtl/ipp_hash.sv",
    "rtl/ipp_mbist_collar.sv",
    "rtl/ipp_mbist_sequencer.sv",
    "rtl/ipp_output_queue.sv",
    "rtl/ipp_parity_check.sv",
    "rtl/ipp_parity_gen.sv",
    "rtl/ipp_port_vlan_lookup.sv",
    "rtl/ipp_recirculation_buffer.sv",
    "rtl/ipp_reset_stage.sv",
    "rtl/ipp_slice.sv",
    "rtl/ipp_spine.sv",
    "rtl/ipp_sram_128x64.sv",
    "rtl/ipp_sram_256x32.sv",
    "rtl/ipp_sram_256x64.sv",
    "rtl/ipp_sync.sv",
    "rtl/ipp_table_write.sv",
    "rtl/ipp_tap.sv",
    "rtl/ipp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ipp_top_tb",
    "files": [
      "tb/ipp_top_harness.sv",
      "tb/ipp_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bridged64",
      "+test=latency",
      "+test=backpressure",
      "+test=order",
      "+test=tablewrite",
      "+test=reset",
      "+test=resets",
      "+test=mbist",
      "+test=registers",
      "+test=mbist_fault +sram_fault=u_slice4,37,5,1 +fault_slice=4 +fault_macro=8 +fault_address=37",
      "+test=mbist_fault +sram_fault=u_slice6.u_gateway.u_gateway,100,40,0 +fault_slice=6 +fault_macro=7 +fault_address=100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ipp_model.py",
  "macros": [
    "ipp_slice",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipp_top/config.mk",
    "sdc": [
      "constraints/ipp_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
