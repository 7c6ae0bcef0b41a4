{
  "top": "hbf_subarray",
  "files": [
    "rtl/hbf_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_sram.sv",
    "rtl/hbf_farrow.sv",
    "rtl/hbf_horner_stage.sv",
    "rtl/hbf_lane_fifo.sv",
    "rtl/hbf_output_queue.sv",
    "rtl/hbf_re_buffer.sv",
    "rtl/hbf_registers.sv",
    "rtl/hbf_rotator.sv",
    "rtl/hbf_sample_path.sv",
    "rtl/hbf_sample_read.sv",
    "rtl/hbf_sample_write.sv",
    "rtl/hbf_sine_table.sv",
    "rtl/hbf_subarray.sv",
    "rtl/hbf_tap_window.sv",
    "rtl/hbf_weighting.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dfe_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bohol_hbf_tb",
    "files": [
      "rtl/bohol_hbf.sv",
      "rtl/hbf_csr_port.sv",
      "rtl/hbf_ingress.sv",
      "rtl/hbf_register_bus.sv",
      "rtl/hbf_symbol_timing.sv",
      "rtl/hbf_top_registers.sv",
      "rtl/hbf_weight_store.sv",
      "rtl/weight_sram.sv",
      "tb/bohol_hbf_ref_pkg.sv",
      "tb/bohol_hbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_subarray0",
    "plusargs": [
      "+test=workload",
      "+test=modulator_gaps",
      "+test=weights",
      "+test=delay_range",
      "+test=commit",
      "+test=full_scale",
      "+test=core_reset",
      "+test=dfe_reset",
      "+test=reg_reset",
      "+test=symbol_length",
      "+test=vectors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hbf_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbf_subarray/config.mk",
    "sdc": [
      "constraints/hbf_subarray.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Programmable FIR Filter Architecture",
      "Self-Timed DFIR"
    ]
  }
}
