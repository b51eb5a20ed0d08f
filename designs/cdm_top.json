{
  "top": "cdm_top",
  "files": [
    "rtl/demod/demod_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/bist_engine.sv",
    "rtl/common/rst_sync.sv",
    "rtl/demod/byte_packer.sv",
    "rtl/demod/carrier_loop.sv",
    "rtl/demod/carrier_nco.sv",
    "rtl/demod/cdm_demod.sv",
    "rtl/demod/cfg_regs.sv",
    "rtl/demod/demod_chain.sv",
    "rtl/demod/derotator.sv",
    "rtl/demod/deskew_fifo.sv",
    "rtl/demod/farrow_interp.sv",
    "rtl/demod/fifo_bank.sv",
    "rtl/demod/frame_sync.sv",
    "rtl/demod/lock_detect.sv",
    "rtl/demod/mf_rrc.sv",
    "rtl/demod/status.sv",
    "rtl/demod/timing_loop.sv",
    "rtl/top/axis_out.sv",
    "rtl/top/bist_ctrl.sv",
    "rtl/top/cdm_top.sv",
    "rtl/top/cfg_parser.sv",
    "rtl/top/channelizer.sv",
    "rtl/top/deskew_reader.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/merger.sv",
    "rtl/top/out_buffer.sv",
    "rtl/top/packetizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_cdm_top",
    "files": [
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/tb_cdm_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=restart",
      "+test=gaps_ppm",
      "+test=backpressure",
      "+test=slip",
      "+test=bist_traffic",
      "+test=bist_faults +expect_fail=006 +sram_stuck=*u_band1*u_bank0*u_sram*,200,31,0 +sram_couple=*u_band0*u_bank1*u_sram*,17,16,9",
      "+test=bist_faults +expect_fail=3FF +sram_decoder=*u_sram*,A,100,99",
      "+test=bist_faults +expect_fail=3FF +sram_decoder=*u_sram*,B,200,201",
      "+test=bist_faults +expect_fail=3FF +sram_couple=*u_sram*,150,151,30",
      "+test=numerics"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_model/level.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "cdm_demod"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdm_top/config.mk",
    "sdc": [
      "constraints/cdm_top/clock.sdc",
      "constraints/cdm_top/func.sdc",
      "constraints/cdm_top/interface.sdc"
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
