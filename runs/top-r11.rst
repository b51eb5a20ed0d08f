Placed clock trunk, second attempt (top-r11)
============================================

The trunk of top-r10 with three changes, run from the floorplan in a work folder of its own with ``CLOCK_TRUNK=1``:

- The three rows at the middle of the channel between ``u_band1`` and ``u_band2`` carry a hard blockage from the floorplan on. The trunk script fixes the east route's five buffers on those rows and opens the blockage under each of them alone. Closing the whole channel instead failed legalization of six repair buffers from the west-to-east nets that cross it, and fixed cells inside an unbroken blockage failed the placement check.
- The registers are padded to within 0.15 ns of the latest, against 0.25 ns in top-r10.
- The post-route ECO gives one short hold cell to an endpoint with at least 0.35 ns of setup slack.

The tree stage read::

    Clock trunk: 5 east route buffers fixed on the rows kept for them
    Clock trunk: 8 stages on each arm, partitions' registers at 4.059 ns
    Clock trunk: east group at 4.184 ns after 0 trim stages, partitions' registers at 4.059 ns
    Clock trunk: sw group at 4.060 ns after 23 trim stages, partitions' registers at 4.059 ns
    Clock trunk: west group at 4.081 ns after 7 trim stages, partitions' registers at 4.059 ns
    Clock: 212 buffers ahead of early registers
    Clock: mean 4.154, earliest 4.102, latest 4.257 ns at slow

The floorplan check on the routed layout finds the kept rows (1,632.96 to 1,644.30 um high) with the five east branch buffers and no other cell. On top-r10's tree database, whose channel had only its soft blockage, the same check failed on 131 other cells there.

After global routing the hold repair added 318 cells, against one on top-r9, and the flow's extraction read -0.13 ns of setup slack. On sign-off's parasitics the ECO found 128 endpoints short of hold and fixed them all, resized 18 cells for setup, and again needed neither the gate feed nor the clock buffer moves. ``signoff run signoff/cdm_top.toml -j 8`` then failed on one setup endpoint alone::

    fail setup/func/slow_1p08V_125C: -0.000858 ns (at least 0), u_bist_ctrl.state[0]$_DFFE_PN0P_/Q to u_deskew_reader.rd_ptr[32]$_DFFE_PN0P_/D; 1 of 7421 endpoints miss

Its ``record`` check failed too, as expected for another tree (cell area 449,490 um2 and wire 1.957 m against top-r9's). Hold, clocks, electrical, routing, antennas, IR, DRC, LVS, gate simulation and mutants passed, and the whole level drew 197.87 mW against top-r9's 228.34 mW. ``make flat`` with the partition's sign-off output failed as well:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r9 (stock tree)
     - top-r11 (trunk)
   * - Padding buffers
     - 2,232
     - 212
   * - Tree builder's buffers
     - 1,128
     - 813
   * - Trunk, arms, routes, taps and trims
     - none
     - 88
   * - Clock network power, top's own cells
     - 50.1 mW of 87.2 mW
     - 22.0 mW of 56.7 mW
   * - Flat insertion delay, slow / typical / fast
     - 4.035 / 2.664 / 1.886 ns
     - 4.510 / 2.877 / 1.988 ns
   * - Flat skew, slow / typical / fast
     - 0.632 / 0.460 / 0.369 ns
     - 0.635 / 0.434 / 0.346 ns
   * - Worst top-to-partition hold at fast, with / without common-path credit
     - +0.035 / +0.012 ns
     - +0.034 / -0.008 ns
   * - Flat setup and hold, worst
     - +0.013 ns slow, +0.001 ns fast
     - -0.013 ns slow (``m_axis_tready``), -0.010 ns fast (``scan_in[4]`` to ``u_band0``)
   * - Gate feed and clock buffer moves in the ECO
     - 2 feeds, 5 moves
     - none

The clock power is taken from the cells that the census counts in sign-off's power table (tree, padding, taps, trunk and clock gates). The registers' own clock pin power is in their internal power and not counted.

The trunk halves the top's clock power and balances the partitions to within 8 ps of each other, but it does not lower the skew over both levels. The skew is set by the partitions' own spread and the offset between the levels, and the eight arm stages that carry the east column's extra latency raise the insertion delay by 0.48 ns. The cells of the trims and arm stages lose more delay from slow to fast than the long routes' wire, so the tree balanced at slow is off at fast. This shows as the hold repair's 318 cells and as the flat check's misses on the boundary and port paths. Balancing at both corners, for example with routes of matched wire on every branch, was not tried.

Two attempts missed, so the release keeps top-r9's stock tree and the trunk stays open. The trunk script, the kept rows and their check stay in the flow behind ``CLOCK_TRUNK``, which is 0.
