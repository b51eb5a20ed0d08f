Partition clock tree with early SRAM clocks (demod-c2)
======================================================

The partition was placed again at 13 taps (the same placement as demod-p4, 638,462 um2 of cells) and the tree rebuilt with two changes in the flow's tree hooks.

The SRAMs' clock pins are taken off the clock net before the tree is built, so the tree builder balances the registers and clock gates alone. After the tree, each SRAM is clocked through its own ``sg13g2_buf_8`` from the tree net whose arrival lies nearest 0.8 ns before the registers' mean (``SRAM_CLOCK_ADVANCE``). In demod-c1 the SRAMs sat at the end of the tree with the registers, and SRAM 1's read clock (2.09 ns) came later than its ``DOUT`` capture flops (2.03 ns), which the specification forbids. The early clock also gives the SRAMs' input hold of 0.9 to 1.0 ns at the slow corner::

    Clock: 3014 registers, mean 1.924, earliest 1.695, latest 2.102 ns at slow
    SRAM clock: u_fifo.u_bank0.u_sram.u_macro from clknet_leaf_12_clk (arrival 1.038 ns, 326 um away) through sram_clkbuf_0
    SRAM clock: u_fifo.u_bank1.u_sram.u_macro from clknet_1_1_1_clk (arrival 1.080 ns, 142 um away) through sram_clkbuf_1

The tree builder left a spread of 0.41 ns at the slow corner. It balances gated branches against free ones coarsely and hangs some registers directly on upper tree nets beside the leaf buffers. The hook now puts a buffer ahead of every group of registers on one net that lies more than 0.25 ns (``CLOCK_SPREAD``) before the latest register, sized from ``sg13g2_buf_2`` up, and takes it out again where even ``sg13g2_buf_16`` would make those registers later than the latest. A first version that buffered whole leaf nets with ``sg13g2_buf_4`` pushed the latest register from 2.10 to 2.39 ns, so each buffer is now checked against the latest. The final version placed 70 buffers::

    Clock: mean 1.946, earliest 1.833, latest 2.102 ns at slow

Registers' clock arrivals on the repaired tree stage (placement parasitics, SRAMs and clock gates aside):

.. list-table::
   :header-rows: 1

   * - Figure
     - demod-c1
     - demod-c2
   * - Mean latency, slow
     - 1.974 ns
     - 1.946 ns
   * - Latest register, slow
     - 2.102 ns
     - 2.102 ns
   * - Spread, slow
     - 0.324 ns
     - 0.269 ns
   * - Spread, fast
     - 0.177 ns
     - 0.201 ns
   * - SRAM clock pins, slow
     - 2.00 to 2.09 ns
     - 1.20 to 1.26 ns
   * - SRAM clock pins, fast
     - 0.97 to 1.02 ns
     - 0.64 to 0.66 ns
   * - Hold repair, worst before repair
     - -0.507 ns (``A_DIN[3]``)
     - -0.071 ns (a scan input)
   * - Hold buffers
     - 238
     - 120
   * - Setup WNS after repair
     - +0.088 ns
     - +0.130 ns
   * - Hold WNS after repair (margin 0.06 ns)
     - +0.026 ns
     - +0.060 ns
   * - Cell area
     - 683,466 um2
     - 681,995 um2 (63%)

The hold margin was raised from 0.03 to 0.06 ns, since 0.03 ns has been seen to leave nothing after extraction. The latency stays within the partition's 2.4 ns, and the spread within its 0.3 ns. Figures are from placement parasitics; the routed figures are in demod-r1.
