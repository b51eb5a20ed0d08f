Partition ECO for hold and read-pin load (demod-e1)
===================================================

The full sign-off run on demod-r1 left two misses: hold at the fast corner on three west-edge input registers (-0.014 ns on ``cfg_wdata_q[0]``), and three SRAM read-data pins loaded near or over their 64 fF limit at the slow corner, because placement had put their capture flops about 300 um away. The ECO stage (``make -f flow/flow.mk eco LEVEL=cdm_demod``, script ``flow/scripts/eco_cdm_demod.tcl``, since made common to both levels as ``flow/scripts/eco.tcl``) works on the routed database with sign-off's own parasitics. It puts a ``sg13g2_dlygate4sd1_1`` in front of every endpoint within 0.01 ns of hold at fast, and a ``sg13g2_buf_4`` just below the pin halo on every SRAM read pin loaded over 60 fF at slow. Only the new cells are legalised, and only the touched nets are rerouted. The result is written into the ``eco`` variant beside the routed one.

The tool's own lines::

    ECO: 6 hold endpoints: {cfg_wdata_q[0]$_DFF_PN0_/D} {sb_q_q[4]$_DFF_PN0_/D} {sb_i_q[4]$_DFF_PN0_/D} {cfg_wdata_q[9]$_DFF_PN0_/D} {u_cfg.dsp_config[34]$_DFFE_PN0P_/SCD} {sb_q_q[9]$_DFF_PN0_/D}
    ECO: 3 SRAM read pins: {u_fifo.u_bank0.u_sram.u_macro/B_DOUT[11]} {u_fifo.u_bank0.u_sram.u_macro/B_DOUT[6]} {u_fifo.u_bank1.u_sram.u_macro/B_DOUT[26]}
    [INFO DRT-0199]   Number of violations = 237.
    [INFO DRT-0199]   Number of violations = 211.
    [INFO DRT-0199]   Number of violations = 211.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Nine cells were added and 18 nets rerouted. Sign-off was then run on the ``eco`` variant for the checks that the ECO can change (``-D variant=eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - demod-r1 (sign-off)
     - demod-e1 (sign-off)
   * - Setup WNS at slow
     - +0.185 ns
     - +0.187 ns
   * - Hold WNS, every mode and corner
     - -0.014 ns (fast)
     - +0.017 ns
   * - Worst SRAM read-pin load at slow
     - 69.38 fF
     - 7.5 fF (flow extraction)
   * - Placement, routing, antenna
     - pass
     - pass

In that run, slack and electrical failed only on the two pending rows that no longer cover a miss. DRC (3 of 3 items, 1,487 s) and LVS (10 of 10 items) of the ECO's GDS then passed on the same variant. The SRAMs are the kit's black boxes there, and density was not checked. At the time, the sign-off configuration still pointed at the routed layout of demod-r1. The ECO layout was adopted in demod-s1.
