{
  "top": "rsse",
  "files": [
    "rtl/rsse_pkg.sv",
    "rtl/rsse_acs.sv",
    "rtl/rsse_bias_rom.sv",
    "rtl/rsse_blockbuf.sv",
    "rtl/rsse_bmu.sv",
    "rtl/rsse_cdc.sv",
    "rtl/rsse_clock_gate.sv",
    "rtl/rsse_cmul.sv",
    "rtl/rsse_ctrl.sv",
    "rtl/rsse_decision.sv",
    "rtl/rsse_delay_flops.sv",
    "rtl/rsse_delay_ram.sv",
    "rtl/rsse_dif_stage.sv",
    "rtl/rsse_dit_stage.sv",
    "rtl/rsse_egress.sv",
    "rtl/rsse_fft.sv",
    "rtl/rsse_handshake.sv",
    "rtl/rsse_ifft.sv",
    "rtl/rsse_ingress.sv",
    "rtl/rsse_isi.sv",
    "rtl/rsse_isi_init.sv",
    "rtl/rsse_isi_offset.sv",
    "rtl/rsse_isi_older.sv",
    "rtl/rsse_isi_product.sv",
    "rtl/rsse_metal_revision.sv",
    "rtl/rsse_prefilter.sv",
    "rtl/rsse_reset_sync.sv",
    "rtl/rsse_rf_128x64.sv",
    "rtl/rsse_rf_64x64.sv",
    "rtl/rsse_ring.sv",
    "rtl/rsse_sat16.sv",
    "rtl/rsse_slicer.sv",
    "rtl/rsse_sram_256x64.sv",
    "rtl/rsse_sram_64x256.sv",
    "rtl/rsse_sync.sv",
    "rtl/rsse_tap_sum.sv",
    "rtl/rsse_tb_cancel.sv",
    "rtl/rsse_tb_outq.sv",
    "rtl/rsse_tb_slot.sv",
    "rtl/rsse_traceback.sv",
    "rtl/rsse_trellis.sv",
    "rtl/rsse_twiddle_rom.sv",
    "rtl/rsse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rsse_tb",
    "files": [
      "tb/rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pauses",
      "+test=commit",
      "+test=commit_sweep",
      "+test=framing",
      "+test=overrun",
      "+test=capture",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min",
      "+test=cases",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsse_model.c",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rsse_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
