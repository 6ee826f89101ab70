{
  "top": "decap_slice",
  "files": [
    "build/readies/src/rtl/decap_pkg.sv",
    "build/readies/src/rtl/clock_gate.sv",
    "build/readies/src/rtl/reset_sync.sv",
    "build/readies/src/rtl/sram_window.sv",
    "build/readies/src/rtl/sram_descriptor.sv",
    "build/readies/src/rtl/ingress_fifo.sv",
    "build/readies/src/rtl/entry_stage.sv",
    "build/readies/src/rtl/parse_stage.sv",
    "build/readies/src/rtl/inner_extractor.sv",
    "build/readies/src/rtl/flow_hash.sv",
    "build/readies/src/rtl/record_output.sv",
    "build/readies/src/rtl/class_table.sv",
    "build/readies/src/rtl/control_regs.sv",
    "build/readies/src/rtl/decap_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "s_axil_aclk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "decap_slice_tb",
    "files": ["build/readies/src/models/fakeram7_64x256.sv", "build/readies/src/models/fakeram7_128x64.sv", "build/readies/src/tb/decap_slice_tb.sv"],
    "inc": [],
    "data": ["build/readies/src/tests/cases"],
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
      "+test=reset_core +sweep",
      "+test=reset_axil",
      "+test=registers",
      "+test=classes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decap_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
