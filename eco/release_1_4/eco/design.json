{
  "top": "hrc_top",
  "files": [
    "build/hrc_top_eco/src/rtl/hrc_pkg.sv",
    "build/hrc_top_eco/src/rtl/hrc_accumulator.sv",
    "build/hrc_top_eco/src/rtl/hrc_band.sv",
    "build/hrc_top_eco/src/rtl/hrc_bank_arbiter.sv",
    "build/hrc_top_eco/src/rtl/hrc_cdc_fifo.sv",
    "build/hrc_top_eco/src/rtl/hrc_cdc_reset.sv",
    "build/hrc_top_eco/src/rtl/hrc_class_queue.sv",
    "build/hrc_top_eco/src/rtl/hrc_clip_port.sv",
    "build/hrc_top_eco/src/rtl/hrc_clock_gate.sv",
    "build/hrc_top_eco/src/rtl/hrc_csa_tree.sv",
    "build/hrc_top_eco/src/rtl/hrc_decoder.sv",
    "build/hrc_top_eco/src/rtl/hrc_flush_sync.sv",
    "build/hrc_top_eco/src/rtl/hrc_frame_bank.sv",
    "build/hrc_top_eco/src/rtl/hrc_frame_writer.sv",
    "build/hrc_top_eco/src/rtl/hrc_gather.sv",
    "build/hrc_top_eco/src/rtl/hrc_issue.sv",
    "build/hrc_top_eco/src/rtl/hrc_mapper.sv",
    "build/hrc_top_eco/src/rtl/hrc_match.sv",
    "build/hrc_top_eco/src/rtl/hrc_match_control.sv",
    "build/hrc_top_eco/src/rtl/hrc_merge.sv",
    "build/hrc_top_eco/src/rtl/hrc_moments.sv",
    "build/hrc_top_eco/src/rtl/hrc_normalizer.sv",
    "build/hrc_top_eco/src/rtl/hrc_product_array.sv",
    "build/hrc_top_eco/src/rtl/hrc_reset_sync.sv",
    "build/hrc_top_eco/src/rtl/hrc_result_port.sv",
    "build/hrc_top_eco/src/rtl/hrc_round_robin.sv",
    "build/hrc_top_eco/src/rtl/hrc_row_aligner.sv",
    "build/hrc_top_eco/src/rtl/hrc_score_queue.sv",
    "build/hrc_top_eco/src/rtl/hrc_sync.sv",
    "build/hrc_top_eco/src/rtl/hrc_template_ram.sv",
    "build/hrc_top_eco/src/rtl/hrc_top.sv",
    "build/hrc_top_eco/src/rtl/hrc_window_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrc_tb",
    "files": [
      "model/hrc_model_pkg.sv",
      "build/hrc_top_eco/src/tb/hrc_tb_if.sv",
      "build/hrc_top_eco/src/tb/hrc_tb_probe.sv",
      "build/hrc_top_eco/src/tb/hrc_tb_pkg.sv",
      "build/hrc_top_eco/src/tb/hrc_tb.sv"
    ],
    "inc": [
      "build/hrc_top_eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=limits",
      "+test=swath",
      "+test=flush",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=short_reset",
      "+test=mixed +seed=1",
      "+test=template_error +stored_bit_error=2,0,53,78",
      "+test=partition_disable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hrc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "hrc_match"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco.mk",
    "sdc": [
      "constraints/hrc_top.sdc"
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
