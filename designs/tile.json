{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/pe_adder.sv",
    "rtl/pe_alu.sv",
    "rtl/pe_context_store.sv",
    "rtl/pe_multiplier.sv",
    "rtl/pe_register_file.sv",
    "rtl/cgra_pe.sv",
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/sync_fifo.sv",
      "rtl/entry_delay_line.sv",
      "rtl/reset_pipeline.sv",
      "rtl/clock_mux.sv",
      "rtl/stream_input.sv",
      "rtl/stream_output.sv",
      "rtl/config_decoder.sv",
      "rtl/loop_controller.sv",
      "rtl/control_distribution.sv",
      "rtl/cgra_array.sv",
      "tb/cgra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r1c1",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}