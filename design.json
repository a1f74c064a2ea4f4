{
  "top": "hrc_top",
  "files": [
    "rtl/hrc_pkg.sv",
    "rtl/hrc_accumulator.sv",
    "rtl/hrc_band.sv",
    "rtl/hrc_bank_arbiter.sv",
    "rtl/hrc_cdc_fifo.sv",
    "rtl/hrc_cdc_reset.sv",
    "rtl/hrc_class_queue.sv",
    "rtl/hrc_clip_port.sv",
    "rtl/hrc_clock_gate.sv",
    "rtl/hrc_csa_tree.sv",
    "rtl/hrc_decoder.sv",
    "rtl/hrc_flush_sync.sv",
    "rtl/hrc_frame_bank.sv",
    "rtl/hrc_frame_writer.sv",
    "rtl/hrc_gather.sv",
    "rtl/hrc_issue.sv",
    "rtl/hrc_mapper.sv",
    "rtl/hrc_match.sv",
    "rtl/hrc_match_control.sv",
    "rtl/hrc_merge.sv",
    "rtl/hrc_moments.sv",
    "rtl/hrc_normalizer.sv",
    "rtl/hrc_product_array.sv",
    "rtl/hrc_reset_sync.sv",
    "rtl/hrc_result_port.sv",
    "rtl/hrc_round_robin.sv",
    "rtl/hrc_row_aligner.sv",
    "rtl/hrc_score_queue.sv",
    "rtl/hrc_sync.sv",
    "rtl/hrc_template_ram.sv",
    "rtl/hrc_top.sv",
    "rtl/hrc_window_slot.sv"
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
      "tb/hrc_tb_if.sv",
      "tb/hrc_tb_probe.sv",
      "tb/hrc_tb_pkg.sv",
      "tb/hrc_tb.sv"
    ],
    "inc": [
      "tb"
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
    "config": "flow/hrc_top.mk",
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
