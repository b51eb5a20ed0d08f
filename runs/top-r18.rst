Top with the four RTL mends (top-r18)
=====================================

The top was rebuilt from synthesis with the mended packetizer, configuration parser, deskew reader and BIST engine, on the partition views of demod-s11: ``make -f flow/flow.mk finish LEVEL=cdm_top``, then the two ECO rounds of the ``signoff`` target and ``signoff run signoff/cdm_top.toml -j 4``. Development build. Synthesis gave 15,809 cells (release 2.0: 15,819), the four scan chains 856 flops each (854), and the flow up to the second ECO round took 37 minutes on 8 threads. Global routing had no overflow.

Global routing's setup repair ended at -1.513 ns on ``u_band2/rst_n``. That bound is the flow's own, 2.8 ns from the synchroniser to the partitions' ``rst_n`` pins, to which the partition's timing view now adds 1.58 ns of setup at slow, set by recovery inside the partition (run record demod-s11). Sign-off times the path from the synchroniser's clock to the partition's and passed it.

First sign-off
--------------

With release 2.0's ECO, sign-off failed two checks::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 7 pins over; worst _21157_/B 3.446 ns (at most 2.507), _21156_/B 3.446 ns (at most 2.507)
    FAIL  slack        54 of 57 items passed
            fail hold/func/fast_1p32V_m40C: -0.014306 ns (at least 0), u_channelizer.history_q[59]$_DFF_PN0_/Q to u_channelizer.picked_q[130]$_DFF_PN0_/D; 1 of 7435 endpoints miss

The seven pins are the ``test_mode`` net: the port itself (2.749 ns with the ``sg13g2_buf_2`` driver that the constraints give it), the reset bypass gates ``_21156_`` and ``_21157_`` in the west column and the four partitions' pin diodes, over 3 mm of wire from the south edge. Case analysis holds ``test_mode`` while placing, and the flow's repair left the net unbuffered. The ECO now buffers every input port whose net is over the slew limit at slow with a ``sg13g2_buf_8`` 20 um inside the die edge.

``picked_q[130]`` kept 0.276 ns of setup at slow, and the ECO gives a delay cell only to an endpoint with at least 0.35 ns, so it left the miss. The short path is one ``sg13g2_o21ai_1`` from ``history_q[59]``, and the gate's input on it (``A1``) has 6.0 ns of setup. The ECO now puts the cell on the last gate input of such an endpoint's shortest path whose worst setup through it has room.

Second build
------------

Both ECO rounds were run again on the same routed database (``make -f flow/flow.mk eco`` as in the ``signoff`` target)::

    ECO: u_channelizer.picked_q[130]$_DFF_PN0_/D short of hold at fast with setup slack 0.274 ns at slow: delay cell at _19918_/A1, setup slack 5.999 ns through it
    ECO: 1 input ports over the slew limit: test_mode
    ECO: eco_port4060 sg13g2_buf_8 at 293.28 18.9

The second round found the other input of the same gate short (``_19918_/B1``, 4.38 ns of setup through it) and delayed it too. Sign-off then passed every check but ``levels`` and ``record``, the first because demod-s11's own sign-off failed, the second only on the wire length (1.890 m against release 2.0's 1.970 m)::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    figures: ... cell_area_um2=4.3628e+05 wire_length_um=1.8898e+06 power_mw=191.97 period_ns=7.3 setup_slack_ns=0.18837 hold_slack_ns=0.038298

The flat check (``scripts/flat_timing.py`` on this output and demod-s11's) passed setup and hold in every mode at three corners, with +0.188 ns of setup at slow and +0.021 ns of hold at fast. The sample link keeps +0.997 ns of setup at slow and +0.559 ns of hold at fast. It now measures the clock over every flop and SRAM clock pin of both levels, and the skew limit failed at slow::

    flat_clock_tree: FAIL
      skew over every flop and SRAM clock pin is 1.004 ns at slow_1p08V_125C, over the 0.7 ns limit (u_band3/u_fifo.u_bank1.u_sram.u_macro/A_CLK 2.929 ns to u_band1/u_chain.u_farrow_interp.out_on$_DFF_PN0_/CLK 3.933 ns at slow_1p08V_125C)

.. list-table::
   :header-rows: 1

   * - Clock, both levels
     - Slow
     - Typical
     - Fast
   * - Insertion delay, every clock pin
     - 3.933 ns
     - 2.495 ns
     - 1.703 ns
   * - Skew, every flop and SRAM clock pin
     - 1.004 ns
     - 0.630 ns
     - 0.424 ns
   * - Skew, flops alone
     - 0.461 ns
     - 0.311 ns
     - 0.243 ns
   * - SRAM clock pins from the flops' mean
     - -0.812 to -0.663 ns
     - -0.516 to -0.424 ns
     - -0.351 to -0.290 ns

The SRAMs are clocked ``SRAM_CLOCK_ADVANCE`` (0.8 ns at slow) before the registers' mean at both levels, so the skew over every clock pin misses the limit at slow by design. An advance of about 0.4 ns would place them within it on these figures, but was not tried, since it moves the SRAMs' input hold and read-data setup at both levels.
