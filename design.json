{
  "top": "mantis_chip",
  "files": [
    "rtl/mantis_pkg.sv",
    "rtl/mantis_clock_gate.sv",
    "rtl/mantis_clock_mux.sv",
    "rtl/mantis_sync2.sv",
    "rtl/mantis_reset_sync.sv",
    "rtl/mantis_pad_in.sv",
    "rtl/mantis_pad_out.sv",
    "rtl/mantis_pad_out_4ma.sv",
    "rtl/mantis_scan_tap.sv",
    "rtl/mantis_sram_1024x64.sv",
    "rtl/mantis_sram_2p_1024x32.sv",
    "rtl/buf_ctrl.sv",
    "rtl/conceal_channel.sv",
    "rtl/conceal_interp.sv",
    "rtl/conceal_lookahead.sv",
    "rtl/conceal_packer.sv",
    "rtl/conceal_stage.sv",
    "rtl/conceal.sv",
    "rtl/dsp_port.sv",
    "rtl/fe_capture.sv",
    "rtl/in_fifo.sv",
    "rtl/ingest.sv",
    "rtl/inner_gf_inverse.sv",
    "rtl/inner_berlekamp.sv",
    "rtl/inner_chien.sv",
    "rtl/inner_correct.sv",
    "rtl/inner_p1_syndrome.sv",
    "rtl/inner_p2_syndrome.sv",
    "rtl/inner_dec.sv",
    "rtl/mbist.sv",
    "rtl/out_fifo.sv",
    "rtl/outer_bm.sv",
    "rtl/outer_check.sv",
    "rtl/outer_gf_inverse.sv",
    "rtl/outer_chien.sv",
    "rtl/outer_erasure.sv",
    "rtl/outer_syndrome_lane.sv",
    "rtl/outer_dec.sv",
    "rtl/readout_descrambler.sv",
    "rtl/readout_edc.sv",
    "rtl/readout_phase.sv",
    "rtl/readout_queue.sv",
    "rtl/readout_writer.sv",
    "rtl/readout.sv",
    "rtl/march_check.sv",
    "rtl/mantis_core.sv",
    "rtl/mantis_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "fe_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "dsp_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dsp_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mantis_tb",
    "files": [
      "tb/mantis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 45,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_toggle",
      "+test=formats",
      "+test=edc,capacity",
      "+test=passthrough",
      "+test=config_errors",
      "+test=cut_short",
      "+test=backpressure",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=mbist",
      "+test=full_rate,config_stray,dsp_reset_waiting,dsp_reset_window,pass2_budget,conceal_rate,conceal_budget"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mantis_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
