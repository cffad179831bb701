{
  "top": "hibbing_etr",
  "files": [
    "rtl/etr_tables_pkg.sv",
    "rtl/etr_bin_pkg.sv",
    "rtl/hibbing_etr.sv",
    "rtl/etr_reset_sync.sv",
    "rtl/etr_reset_bridge.sv",
    "rtl/etr_link_rx.sv",
    "rtl/etr_sram_2p_512x32.sv",
    "rtl/etr_front_end.sv",
    "rtl/etr_sequencer.sv",
    "rtl/etr_bin_decoder.sv",
    "rtl/etr_sram_1p_256x64.sv",
    "rtl/etr_record_buffer.sv",
    "rtl/etr_cavlc_encoder.sv",
    "rtl/etr_packer.sv",
    "rtl/etr_sync2.sv",
    "rtl/etr_link_tx.sv",
    "rtl/etr_seq_exp_golomb.sv",
    "rtl/etr_seq_status.sv",
    "rtl/etr_seq_bit_packer.sv",
    "rtl/etr_seq_valid_bits.sv",
    "rtl/etr_bin_control.sv",
    "rtl/etr_bin_bits.sv",
    "rtl/etr_bin_engine.sv",
    "rtl/etr_bin_ctx_file.sv",
    "rtl/etr_bin_ctx_store.sv",
    "rtl/etr_bin_fifo.sv",
    "rtl/etr_cavlc_dispatch.sv",
    "rtl/etr_cavlc_header.sv",
    "rtl/etr_cavlc_lane.sv",
    "rtl/etr_cavlc_table_share.sv",
    "rtl/etr_cavlc_merge.sv",
    "rtl/etr_cavlc_fifo.sv",
    "rtl/etr_clock_gate.sv",
    "rtl/etr_sram_2p_256x16.sv",
    "rtl/etr_cavlc_level_store.sv",
    "rtl/etr_cavlc_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hibbing_etr_tb",
    "files": [
      "tb/hibbing_etr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/data"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fields",
      "+test=slices",
      "+test=records",
      "+test=positions",
      "+test=errors",
      "+test=foreign",
      "+test=pps",
      "+test=resets",
      "+test=config",
      "+test=short",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/transcode.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mbin_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
