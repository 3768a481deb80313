{
  "top": "parser_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "record_parser_tb",
    "files": [
      "rtl/queue/*.sv",
      "rtl/top/*.sv",
      "model/record_parser_model.sv",
      "tb/record_parser_stimulus.sv",
      "tb/record_parser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=descriptor_rate",
      "+test=sequence +cases=tests/cases",
      "+test=split_headers",
      "+test=dense_records,long_tls,start_latency",
      "+test=short_segments",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=commands,command_order,resync_fault +seed=1",
      "+test=core_reset,result_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/record_parser_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/parser_lane_func.sdc"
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
