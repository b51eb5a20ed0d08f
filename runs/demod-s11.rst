Partition with the BIST engine's reset change (demod-s11, demod-s12)
===================================================================

The partition was rebuilt from synthesis after the BIST engine's change, in which a reset clears ``BIST_EN`` at its first clock edge instead of at once: ``make -f flow/flow.mk finish``, ``eco`` (4 threads) and ``abstract`` at ``LEVEL=cdm_demod``, then ``signoff run signoff/cdm_demod.toml -j 4``. Development build of commit 3c3c69c's partition sources and scripts. Synthesis gave 32,143 cells (release 2.0: 32,305), and the flow took 30 minutes on 8 threads.

Sign-off of the first build (demod-s11) failed the capacitance limit on one SRAM read pin, at slow and typical in every mode::

    FAIL  electrical   22 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fifo.u_bank0.u_sram.u_macro/B_DOUT[6] 72.02 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_fifo.u_bank0.u_sram.u_macro/B_DOUT[6] 64.76 fF (at most 64)

The post-route ECO buffers every SRAM read pin loaded above ``ECO_DOUT_LOAD_FF`` at slow on sign-off's parasitics of the routed database, then reroutes the nets that it touched. It found eight pins above 60 fF (``u_bank0`` ``B_DOUT[0,2,3,5,12]`` and ``u_bank1`` ``B_DOUT[21,22,28]``, 60.6 to 91.4 fF) and buffered them to 5 to 7 fF. ``B_DOUT[6]`` of ``u_bank0``, between the buffered pins 5 and 2, read 50.98 fF before the ECO and 72.02 fF after it, although the ECO did not touch it: the reroute of its neighbours left 21 fF more on it. The 4 fF kept below the SRAM view's 64 fF limit covered no such step.

The partition's ECO now buffers read pins above 42 fF (``ECO_DOUT_LOAD_FF``, kept at 60 fF at the top), which is the limit less the 22 fF seen here. The second build (demod-s12) reran only the ECO, from demod-s11's routed database. It buffered 17 read pins, and sign-off passed::

    ECO: 17 SRAM read pins
    PASS  electrical   28 of 28 items passed
    SIGNOFF PASS cdm_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The highest read pin load after the ECO was 53.9 fF (``u_bank1`` ``B_DOUT[29]``) in demod-s11 and is under 10 fF on every buffered pin in demod-s12. The partition's LEF did not change. In its timing views the ECO's other steps moved some port figures, by up to 0.091 ns at slow on the clock-to-output delays of ``rd_data[29]`` and ``wr_addr[1]``, ``wr_addr[3]`` and ``wr_addr[6]``, so a top built on demod-s11's views is not the top built on demod-s12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (demod-s10)
     - demod-s11
     - demod-s12
   * - Setup at slow, every mode
     - +0.492 ns
     - +0.393 ns
     - +0.393 ns
   * - Hold at fast
     - +0.012 ns
     - +0.018 ns
     - +0.018 ns
   * - Standard cell area
     - 489,280 um\ :sup:`2`
     - 485,160 um\ :sup:`2`
     - 485,290 um\ :sup:`2`
   * - Wire length
     - 1.110 m
     - 1.105 m
     - 1.105 m
   * - Power
     - 34.36 mW
     - 34.24 mW
     - 34.24 mW
   * - Sign-off
     - PASS
     - FAIL (electrical)
     - PASS

The partition's ``rst_n`` pin now has a setup figure of 1.58 ns at slow in its timing view (rising edge), set by the recovery of ``u_chain.u_mf_rrc`` registers 0.68 ns inside the partition's 3.0 ns budget. At the top, the flow's own bound of 2.8 ns to the partitions' ``rst_n`` pins then reads -1.52 ns at global routing, which the flow's repair cannot remove. Sign-off times this path from the synchroniser's clock to the partition's, not by that bound.
