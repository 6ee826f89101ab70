{
  "top": "decap_slice",
  "files": [
    "rtl/decap_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_window.sv",
    "rtl/sram_descriptor.sv",
    "rtl/ingress_fifo.sv",
    "rtl/entry_stage.sv",
    "rtl/parse_stage.sv",
    "rtl/inner_extractor.sv",
    "rtl/flow_hash.sv",
    "rtl/record_output.sv",
    "rtl/class_table.sv",
    "rtl/control_regs.sv",
    "rtl/decap_slice.sv"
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
    "files": ["models/fakeram7_64x256.sv", "models/fakeram7_128x64.sv", "tb/decap_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
