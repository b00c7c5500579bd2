{
  "top": "slss",
  "files": [
    "rtl/axi_slave.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic.sv",
    "rtl/crc16_reverse.sv",
    "rtl/decoder.sv",
    "rtl/decoder_llr_store.sv",
    "rtl/demod.sv",
    "rtl/demod_coefficient.sv",
    "rtl/demod_complex_multiplier.sv",
    "rtl/demod_magnitude.sv",
    "rtl/demod_multiplier.sv",
    "rtl/demod_psbch.sv",
    "rtl/demod_psbch_cmac.sv",
    "rtl/demod_psbch_estimate.sv",
    "rtl/demod_psbch_llr_out.sv",
    "rtl/demod_psbch_reciprocal.sv",
    "rtl/demod_psbch_reference.sv",
    "rtl/demod_psbch_scrambler.sv",
    "rtl/demod_sine_octant.sv",
    "rtl/demod_timing.sv",
    "rtl/fft128.sv",
    "rtl/fft128_butterfly.sv",
    "rtl/front_end.sv",
    "rtl/front_end_mac.sv",
    "rtl/front_end_output.sv",
    "rtl/front_end_taps.sv",
    "rtl/idft72_sequencer.sv",
    "rtl/idft72_twiddle.sv",
    "rtl/metal_revision_bit.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/result_out.sv",
    "rtl/rotator.sv",
    "rtl/rx_fifo.sv",
    "rtl/search.sv",
    "rtl/search_correlator.sv",
    "rtl/search_divider.sv",
    "rtl/search_lane_pair.sv",
    "rtl/search_lane_pair_split.sv",
    "rtl/search_level.sv",
    "rtl/search_multiples.sv",
    "rtl/search_power.sv",
    "rtl/search_select.sv",
    "rtl/search_taps.sv",
    "rtl/search_window.sv",
    "rtl/sequencer.sv",
    "rtl/sequencer_command.sv",
    "rtl/sequencer_counter.sv",
    "rtl/slss.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sss_detect.sv",
    "rtl/sss_detect_lane.sv",
    "rtl/sync_cell.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_best_state.sv",
    "rtl/viterbi_branch_metric.sv",
    "rtl/viterbi_survivors.sv",
    "rtl/viterbi_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_axi",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "clk_rx",
      "period_ns": 65.104,
      "target_ns": 65.104
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slss_tb",
    "files": [
      "tb/slss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=no_signal,search_count",
      "+test=registers",
      "+test=offset_high,offset_alias,hold_pair",
      "+test=offset_low",
      "+test=crc_fail",
      "+test=payload2",
      "+test=adjacent,store_resume",
      "+test=backpressure",
      "+test=stream_break",
      "+test=mid_period,stop_merged",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slss_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}