{
  "top": "monza_ddp",
  "files": [
    "rtl/ddp_sync_2ff.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_sram_1024x32.sv",
    "rtl/ddp_carry_save_tree.sv",
    "rtl/ddp_cordic_stage.sv",
    "rtl/ddp_cordic_gain.sv",
    "rtl/ddp_fft_bf2i.sv",
    "rtl/ddp_fft_bf2ii.sv",
    "rtl/ddp_fft_twiddle.sv",
    "rtl/ddp_burst_writer.sv",
    "rtl/ddp_corner_buffer.sv",
    "rtl/ddp_steer_rotator.sv",
    "rtl/ddp_azimuth_fft.sv",
    "rtl/ddp_range_corrector.sv",
    "rtl/ddp_burst_sequencer.sv",
    "rtl/ddp_ring_node.sv",
    "rtl/monza_ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monza_ddp_tb",
    "files": [
      "tb/monza_ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=core_reset_commit",
      "+test=core_reset_write",
      "+test=core_reset_read",
      "+test=ring_reset",
      "+test=status_reset",
      "+test=ring_protocol",
      "+test=framing",
      "+test=fullscale",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/monza_ddp_func.sdc"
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
