{
  "top": "abingdon_corr",
  "files": [
    "build/abingdon_corr_eco/src/rtl/corr_pkg.sv",
    "build/abingdon_corr_eco/src/rtl/corr_map_pkg.sv",
    "build/abingdon_corr_eco/src/rtl/top_pkg.sv",
    "build/abingdon_corr_eco/src/rtl/clock_gate.v",
    "build/abingdon_corr_eco/src/rtl/engine_delay_line.sv",
    "build/abingdon_corr_eco/src/rtl/engine_lag_product.sv",
    "build/abingdon_corr_eco/src/rtl/engine_accumulator.sv",
    "build/abingdon_corr_eco/src/rtl/engine_baseline_row.sv",
    "build/abingdon_corr_eco/src/rtl/engine_dump_selector.sv",
    "build/abingdon_corr_eco/src/rtl/corr_engine.sv",
    "build/abingdon_corr_eco/src/rtl/pipeline_register.sv",
    "build/abingdon_corr_eco/src/rtl/bank_ram.v",
    "build/abingdon_corr_eco/src/rtl/reset_pipeline.sv",
    "build/abingdon_corr_eco/src/rtl/input_stage.sv",
    "build/abingdon_corr_eco/src/rtl/forward_stage.sv",
    "build/abingdon_corr_eco/src/rtl/config_decoder.sv",
    "build/abingdon_corr_eco/src/rtl/schedule.sv",
    "build/abingdon_corr_eco/src/rtl/sample_fanout.sv",
    "build/abingdon_corr_eco/src/rtl/ixq_accumulator.sv",
    "build/abingdon_corr_eco/src/rtl/bist_controller.sv",
    "build/abingdon_corr_eco/src/rtl/port0_capture.sv",
    "build/abingdon_corr_eco/src/rtl/bank_unit.sv",
    "build/abingdon_corr_eco/src/rtl/readout_sequencer.sv",
    "build/abingdon_corr_eco/src/rtl/readout_collect.sv",
    "build/abingdon_corr_eco/src/rtl/readout_fifo.sv",
    "build/abingdon_corr_eco/src/rtl/abingdon_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "abingdon_corr_tb",
    "files": [
      "build/abingdon_corr_eco/src/model/corr_model.sv",
      "build/abingdon_corr_eco/src/tb/abingdon_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset",
      "+test=bist",
      "+test=bist_cycles",
      "+test=zero_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/abingdon_corr_eco/src/model/corr_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "corr_engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/abingdon_corr.tcl",
    "sdc": [
      "constraints/abingdon_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The PARTY Partitioning Library User Guide"
    ]
  }
}
