{
  "top": "record_queue",
  "files": ["rtl/common/*.sv", "rtl/queue/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0666, "target_ns": 1.0666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "record_parser_tb",
    "files": ["rtl/lane/*.sv", "rtl/top/*.sv", "model/*.sv", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_queue",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/record_parser_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/record_queue_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
