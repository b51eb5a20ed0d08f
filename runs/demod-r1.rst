Partition routed to GDS (demod-r1)
==================================

The tree of demod-c2 was routed with the global-route layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, and the tracks on the cells' grid. Global routing had no overflow, and the flow's repair with global-route parasitics left setup and hold just met, so detailed routing was started on it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           81064         43403           53.54%             0 /  0 /  0
    Metal3          148982         72754           48.83%             0 /  0 /  0
    Metal4          198650         20092           10.11%             0 /  0 /  0
    Metal5          258174         25957           10.05%             0 /  0 /  0
    Total           686870        162206           23.62%             0 /  0 /  0

Detailed routing took 37 minutes on 7 threads. Its violations fell from 6,174 to 1,865, 1,552, 44 and 0 in the first five passes. Two rounds of antenna repair followed, each with a short reroute, and the last check found no antenna violation. The rows were then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only (42,085 cells), since the decap cells break M1.b. The flow extracted the layout with its nominal rules and wrote the GDS.

.. list-table::
   :header-rows: 1

   * - Figure, functional mode
     - After the tree (demod-c2)
     - Global route
     - Routed, extracted
   * - Setup WNS, both corners
     - +0.130 ns
     - +0.001 ns
     - +0.415 ns
   * - Hold WNS, both corners
     - +0.060 ns
     - +0.059 ns
     - -0.021 ns (fast)
   * - Overflow
     -
     - 0
     - 
   * - Router violations, antenna violations
     -
     -
     - 0, 0
   * - Register latency at slow, mean and latest
     - 1.946, 2.102 ns
     -
     - 1.776, 1.949 ns
   * - Register spread, slow and fast
     - 0.269, 0.201 ns
     -
     - 0.281, 0.132 ns
   * - SRAM clock pins at slow
     - 1.20 to 1.26 ns
     -
     - 1.01 to 1.07 ns
   * - Cell area (utilization over the core)
     - 681,995 um2
     - 685,079 um2
     - 685,112 um2 (63.3%)

The routed figures use the flow's one nominal extraction at both corners, so they are estimates; sign-off extracts again with its own corners. The worst paths on the routed layout::

    u_chain.u_lock_detect.metric[12]$_DFF_PN0_/D    setup, slow    +0.415 (MET)
    cfg_wdata_q[0]$_DFF_PN0_/D                       hold, fast     -0.021 (VIOLATED)
    sb_q_q[4]$_DFF_PN0_/D                            hold, fast     -0.019 (VIOLATED)
    sb_i_q[4]$_DFF_PN0_/D                            hold, fast     -0.015 (VIOLATED)
    sb_q_q[9]$_DFF_PN0_/D                            hold, fast     -0.008 (VIOLATED)

The hold misses are the west-edge input registers, whose input delay of 0 ns counts from the registers' mean clock arrival; the margin of 0.06 ns at global route was used up by extraction. The flow's own static drop analysis read 19.6 mV on VDD (1.6%) and 13.4 mV on VSS at its default activity, against the partition's share of 1.5%.

The abstract for the top was then written from this layout (``make -f flow/flow.mk abstract``), one corner per session, from the layout's constraints less the clock port's driving cell. Its clock-tree arcs are 0.762 to 1.694 ns at slow, 0.512 to 1.114 ns at typical and 0.373 to 0.799 ns at fast, so no view carries another corner's clock. The picture ``cdm_demod_routed.png`` showed this layout until the final ECO layout replaced it (Flow runs, Layout pictures).

Sign-off
--------

``signoff run signoff/cdm_demod.toml`` ran in full on this layout on 4 threads in 30 minutes. Every check except the four below passed, or failed only because its pending row, written before the layout existed, no longer covered a failure (those rows are now removed). DRC (main rules) and LVS are clean.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.185 ns at slow; hold -0.014 ns at fast (``cfg_wdata[0]`` to ``cfg_wdata_q[0]``, 3 endpoints), +0.066 ns at slow
   * - electrical
     - two SRAM ``B_DOUT`` pins over their 64 fF limit (69.38 and 65.92 fF): their capture flops stand about 300 um from the pins
   * - gatesim
     - first run: every run failed from three of the four starts on the SRAM model's check around the ``BIST_EN`` change that the reset makes; passes on the same layout once the model was armed at its first idle edge
   * - record
     - first run: no row in ``runs/signoff.csv``; a second run wrote it (``--record``)
   * - clocks, figures
     - latency 1.817 ns, skew 0.289 ns, clock-pin slew 113 ps, port skew 0.178 ns
   * - ir
     - 0.82 mV (0.07%), fed over the 20 TopMetal1 pin shapes of each rail
   * - power
     - 35.3 mW on the workload

Each miss is listed in ``signoff/pending`` with its figure and reason.

A third run on the same layout, into ``build/signoff/cdm_demod-base`` for the top's ``levels`` check, gave SIGNOFF OPEN: 27 checks passed, and slack and electrical stay open on the two rows of ``signoff/pending``.
