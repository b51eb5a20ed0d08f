{
  "top": "cdm_demod",
  "files": [
    "rtl/demod/demod_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/bist_engine.sv",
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
    "rtl/demod/timing_loop.sv"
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
    "top": "tb_cdm_demod",
    "files": [
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/tb_cdm_demod.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fifo",
      "+test=numerics",
      "+test=overflow",
      "+test=restart",
      "+test=reset",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=bist",
      "+test=bist_fault +expect_fail=2 +sram_stuck=*u_bank1*u_sram*,77,13,1",
      "+test=bist_fault +expect_fail=3 +sram_decoder=*u_sram*,A,100,99",
      "+test=bist_fault +expect_fail=3 +sram_decoder=*u_sram*,B,200,201",
      "+test=bist_fault +expect_fail=3 +sram_couple=*u_sram*,41,40,7"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/cdm_model/level.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdm_demod/config.mk",
    "sdc": [
      "constraints/cdm_demod/clock.sdc",
      "constraints/cdm_demod/func.sdc",
      "constraints/cdm_demod/interface.sdc"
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
