Top with column regions (top-r3)
================================

Sign-off's timing and electrical checks on top-r2 (``signoff run signoff/cdm_top.toml --only timing,electrical``) failed on setup by -0.563 ns, on hold at every corner (-0.073 ns at slow), on clock slew at typical (358.7 ps on 38 pins) and on 53 pins loaded over 300 fF. The overloaded nets ran from the west column to the east column::

    fail capacitance/func/slow_1p08V_125C: 53 pins over; worst place7140/X 642.6 fF (at most 300), place6853/X 630.6 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.56348 ns (at least 0), u_channelizer.s0_select[2]$_DFFE_PN0P_/Q to u_channelizer.picked_i[187]$_DFF_PN0_/D; 23 of 7422 endpoints miss

Listing the registers by position showed the cause. Global placement had put 21,524 um2 of the configuration parser's 23,632 um2 of registers, the BIST controller and 2,856 um2 of the channelizer into the east column, 1.5 mm from the rest of their units. The placer's wire model takes a straight line across a partition, where the real route detours round it. The worst setup path ran through eight ``sg13g2_buf_1`` stages and two hold delay cells that the tree's spread had called for.

Fix
---

A hook before both global placement steps (``flow/cdm_top/regions.tcl``) puts every cell into a region of its column. Registers go by unit name, and every other cell takes the side of most of its neighbours. The hook after global placement removes the regions again and closes the channels. The placer counts the channels' soft blockages against every region's area, so they are lifted while the regions stand. With the timing-driven mode, the buffers of its trial repairs belong to no region, and with 3,900 of them in the channels global placement diverged (``GPL-0305``). The top is therefore placed by wire length alone, at a target density of 0.65, because at 0.55 the west column's region could not be spread either.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r2
     - top-r3
   * - Nets spanning over 900 um across the die, partition nets aside
     - about 450
     - 105 (BIST results, configuration to the deskew reader, scan)
   * - Registers' mean clock arrival after the tree, at slow
     - 4.31 ns
     - 3.51 ns
   * - Partition clock pins
     - 2.65 to 2.74 ns
     - 1.75 to 1.87 ns
   * - Top registers after padding
     - 4.12 to 4.99 ns
     - 3.26 to 4.08 ns

Global routing then overflowed. After 25 extra iterations 1,307 gcells still overflowed, 1,255 of them between x = 100 and 500 um and y = 1,200 and 1,600 um, beside the channelizer in the 160 um west column and over the west edge of ``u_band1``, where the partition leaves no capacity. The run was stopped there.

The west column was widened to 250 um (the partitions now start at x = 260.16 um) with the die unchanged, which leaves about 240 um for the east column, where the units filled 11% of the region.

A trial of the tree on top-r3's placement (flow variant ``clk``, not routed) tested the clock changes carried into top-r4. The SRAMs and the partitions were hung on the tree after the padding, so they meet the registers' final mean. Early partitions are delayed by ``sg13g2_buf_16`` stages in front of their pins, since no tap of the right arrival lay within 400 um of their pins. With five padding rounds, the registers spread from 3.45 to 4.08 ns at slow (mean 3.85 ns) with 2,187 padding buffers, and the partitions' registers sat at 3.80 to 3.83 ns.
