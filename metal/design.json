{
  "top": "decap_slice6",
  "files": [
    "build/slice6/metal/src/rtl/decap_pkg.sv",
    "build/slice6/metal/src/rtl/clock_gate.sv",
    "build/slice6/metal/src/rtl/reset_sync.sv",
    "build/slice6/metal/src/rtl/sram_window.sv",
    "build/slice6/metal/src/rtl/sram_descriptor.sv",
    "build/slice6/metal/src/rtl/ingress_fifo.sv",
    "build/slice6/metal/src/rtl/entry_stage.sv",
    "build/slice6/metal/src/rtl/parse_stage.sv",
    "build/slice6/metal/src/rtl/inner_extractor.sv",
    "build/slice6/metal/src/rtl/flow_hash.sv",
    "build/slice6/metal/src/rtl/record_output.sv",
    "build/slice6/metal/src/rtl/class_table.sv",
    "build/slice6/metal/src/rtl/control_regs.sv",
    "build/slice6/metal/src/rtl/decap_slice6.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decap_slice_tb",
    "files": [
      "build/slice6/metal/src/models/fakeram7_64x256.sv",
      "build/slice6/metal/src/models/fakeram7_128x64.sv",
      "build/slice6/metal/src/tb/decap_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/slice6/metal/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=latency",
      "+test=bursts",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=registers,drop_registers,drop_directed,drop_meet,drop_resets,drop_first_access",
      "+test=keys",
      "+test=classes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/slice6/metal/src/model/decap_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
