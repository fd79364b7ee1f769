{
  "top": "lac_pipe",
  "files": [
    "rtl/lac_clock_gate.sv",
    "rtl/lac_session_ram.sv",
    "rtl/lac_delay_ram.sv",
    "rtl/lac_parser.sv",
    "rtl/lac_lookup.sv",
    "rtl/lac_delay_line.sv",
    "rtl/lac_header.sv",
    "rtl/lac_shifter.sv",
    "rtl/lac_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "orache_lac_tb",
    "files": [
      "rtl/lac_template_ram.sv",
      "rtl/lac_sequence_file.sv",
      "rtl/lac_config.sv",
      "rtl/lac_spine.sv",
      "rtl/orache_lac.sv",
      "tb/orache_lac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=long_frames",
      "+test=encapsulation",
      "+test=pass_through",
      "+test=configuration",
      "+test=same_tunnel",
      "+test=reset",
      "+test=pppoe_length",
      "+test=dropped_commands",
      "+test=way_priority",
      "+test=protocol_cases",
      "+test=config_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lac_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lac_pipe/setup.tcl",
    "sdc": [
      "constraints/lac_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
