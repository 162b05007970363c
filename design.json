{
  "top": "cgra_array",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/pe_alu.sv",
    "rtl/pe_adder.sv",
    "rtl/pe_multiplier.sv",
    "rtl/pe_register_file.sv",
    "rtl/pe_context_store.sv",
    "rtl/cgra_pe.sv",
    "rtl/cgra_tile.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_pipeline.sv",
    "rtl/sync_fifo.sv",
    "rtl/entry_delay_line.sv",
    "rtl/stream_input.sv",
    "rtl/config_decoder.sv",
    "rtl/loop_controller.sv",
    "rtl/control_distribution.sv",
    "rtl/stream_output.sv",
    "rtl/cgra_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_tb",
    "files": [
      "tb/cgra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=intervals",
      "+test=partial_and_empty",
      "+test=frames",
      "+test=malformed",
      "+test=back_to_back",
      "+test=longest",
      "+test=backpressure",
      "+test=reset",
      "+test=shift",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "cgra_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/array/config.mk",
    "sdc": [
      "constraints/array_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}