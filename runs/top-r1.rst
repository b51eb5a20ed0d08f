Top routed to GDS (top-r1)
==========================

The global route of top-c1 was routed in detail on 8 threads in 35 minutes. The router's violations fell from 8,745 to 1,568, 1,511, 55, 10 and 0. Antenna repair then found 68 violations on the top's long nets, and two rounds of diodes and reroutes, each settling within three passes, left none. The rows were filled with plain filler cells (88,358), the flow extracted the layout with its nominal rules, and the partition's routed GDS (demod-r1) was merged into the top's. The first merge ran without it, because the partition's layout was not yet among the top's GDS inputs; the top's settings now add it.

.. list-table::
   :header-rows: 1

   * - Figure, functional mode
     - Global route (top-c1)
     - Routed, extracted
   * - Setup WNS, both corners
     - -0.004 ns
     - +0.063 ns (``u_band0/rst_n``)
   * - Hold WNS, slow
     -
     - -0.192 ns (scan input of ``u_channelizer.product_q[11]``)
   * - Hold WNS, fast
     - -0.096 ns, both corners
     - -0.011 ns (``u_channelizer.sb_valid[0]``)
   * - Overflow
     - 0
     -
   * - Router and antenna violations
     -
     - 0 and 0
   * - Wire length, vias
     - 2,511,172 um (global)
     - 2,087,384 um, 159,278
   * - Antenna diodes
     - 620 at the partitions, 223 from repair
     - 958 in all
   * - Utilization over the core (partitions and SRAMs included)
     - 80.0%
     - 80.0% (standard cells alone 25.6%)

The worst paths on the extracted layout::

    u_band0/rst_n (cdm_demod)                          setup, slow    +0.063 (MET)
    u_channelizer.branch_q[12]$_DFF_PN0_/D             setup, slow    +0.162 (MET)
    u_channelizer.product_q[11]$_DFF_PN0_/SCD          hold, slow     -0.192 (VIOLATED)
    u_channelizer.product_q[15]$_DFF_PN0_/SCD          hold, slow     -0.171 (VIOLATED)
    u_deskew_reader.wr_addr_q[11]$_DFF_PN0_/D          hold, slow     -0.149 (VIOLATED)
    u_channelizer.sb_valid[0]$_DFF_PN0_/D              hold, fast     -0.011 (VIOLATED)

The hold misses at slow follow from the tree's spread of 0.93 ns over the top's registers (top-c1): the flow repairs hold with placement and global-route parasitics, and the extracted clock moved the early and late registers further apart. The flow's own static drop analysis read 87.7 mV on VDD at its default activity, which is far over the top's share of 1.5%; sign-off measures the drop on the workload. The picture ``cdm_top_routed.png`` is this layout.

Sign-off
--------

``signoff run signoff/cdm_top.toml`` ran in full on this layout in 4 threads beside the partition's second run. Equivalence and the RTL comparison found that SRAM 1 of the output buffer (SRAM 9 of ten) takes its clock pins from a net behind the merger's clock gate: the tree hook had chosen ``clknet_0_u_merger.merge_clk`` as its early tap. Eight gate-level runs and the workload fail from it, so power and static drop have no activity. The hook now takes taps only where the path to the clock pin holds buffers alone. The partition's own taps were on ungated nets, and its equivalence and RTL comparison pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on top-r1
   * - slack
     - setup -0.154 ns at slow (``u_link_rx.sample_i[3]`` to ``u_cfg_parser.drop_count[7]``, 8 endpoints); hold -0.275 ns at slow, -0.053 ns at typical, -0.024 ns at fast
   * - clocks
     - latency 4.27 ns, skew 1.00 ns, port skew 0.288 ns; clock-pin slew 1,011 ps at typical on 1,445 pins (limit 150), from padding buffers of ``sg13g2_buf_1`` and ``_2``
   * - electrical
     - slew and load over on cross-die nets that detour around the partitions (worst 4.08 ns, 627 fF); one tree buffer with fanout 32; SRAM address slew 0.514 ns at typical
   * - equiv, rtl, gatesim, power, ir
     - SRAM 9 clocked behind a clock gate
   * - drc, lvs, levels
     - not run: the partition's report of the same GDS was still being written when the top's run read it; that partition run ended OPEN
   * - routing, placement, antenna, grid, macros, structure, crossings, corners, parasitics, sdc, constrained, exceptions, bench, coverage
     - pass

The tree hook also pads with ``sg13g2_buf_4`` and stronger at the top now (``CLOCK_PAD_WEAKEST``), against the clock-pin slew. A rebuild from the tree with both changes (top-r2) was started on this placement.
