{
  "top": "gilia_acq",
  "files": [
    "rtl/gilia_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_dp_1024x32.sv",
    "rtl/reset_stage.sv",
    "rtl/chain_stage.sv",
    "rtl/packet_decoder.sv",
    "rtl/pass_sequencer.sv",
    "rtl/snapshot_buffer.sv",
    "rtl/carrier_wipeoff.sv",
    "rtl/adder_tree.sv",
    "rtl/mf_segment.sv",
    "rtl/matched_filter.sv",
    "rtl/doppler_fft.sv",
    "rtl/noncoherent_accumulator.sv",
    "rtl/detector.sv",
    "rtl/report_queue.sv",
    "rtl/gilia_acq.sv"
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
    "top": "gilia_acq_tb",
    "files": [
      "tb/gilia_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=wipeoff",
      "+test=reset",
      "+test=packet_reset",
      "+test=config",
      "+test=queue",
      "+test=drain",
      "+test=capture_rate",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gilia_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/gilia_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_offset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Recapture and Positioning Algorithm Based on PMF-FFT Structure"
    ]
  }
}
