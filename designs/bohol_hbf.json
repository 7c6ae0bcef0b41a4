{
  "top": "bohol_hbf",
  "files": [
    "rtl/hbf_tables_pkg.sv",
    "rtl/bohol_hbf.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_sram.sv",
    "rtl/hbf_csr_port.sv",
    "rtl/hbf_farrow.sv",
    "rtl/hbf_horner_stage.sv",
    "rtl/hbf_ingress.sv",
    "rtl/hbf_lane_fifo.sv",
    "rtl/hbf_output_queue.sv",
    "rtl/hbf_re_buffer.sv",
    "rtl/hbf_register_bus.sv",
    "rtl/hbf_registers.sv",
    "rtl/hbf_rotator.sv",
    "rtl/hbf_sample_path.sv",
    "rtl/hbf_sample_read.sv",
    "rtl/hbf_sample_write.sv",
    "rtl/hbf_sine_table.sv",
    "rtl/hbf_subarray.sv",
    "rtl/hbf_symbol_timing.sv",
    "rtl/hbf_tap_window.sv",
    "rtl/hbf_top_registers.sv",
    "rtl/hbf_weight_store.sv",
    "rtl/hbf_weighting.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/weight_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dfe_clk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "dfe_clk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "dfe_clk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "dfe_clk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "dfe_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "dfe_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "dfe_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bohol_hbf_tb",
    "files": [
      "tb/bohol_hbf_ref_pkg.sv",
      "tb/bohol_hbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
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
    "fakeram_256x64",
    "fakeregfile_128x64",
    "hbf_subarray"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bohol_hbf/config.mk",
    "sdc": [
      "constraints/bohol_hbf.sdc"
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
