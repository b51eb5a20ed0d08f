Top with the west column's regions only, routed and signed off (top-r6)
=======================================================================

The flow of commit fc65936: only the west column's units keep a region through global placement, the east column's units are free, the routability mode is on, the target density is 0.50, and the die is 2,130.24 x 3,280 um (core 10.08, 7.56 to 2,120.64, 3,269.7 um). The partitions are the ECO layout of demod-s1, read as its abstract. The run went through the tree, global and detailed routing, antenna repair, fill and the GDS, with no router or antenna violation left.

Clock tree
----------

The post-tree hook padded the top's early registers in five rounds with chains of ``sg13g2_buf_8`` and stronger, and put four to five ``sg13g2_buf_16`` in front of each partition's ``clk`` pin. By the hook's own estimate at slow, the top's registers lie between 4.215 and 4.492 ns and the partitions' pins between 4.20 and 4.28 ns (the partitions' registers follow 1.82 ns of internal latency from the views). The flow's final report read a setup WNS of -0.89 ns and 77 hold misses, on its nominal extraction.

Sign-off
--------

``signoff run signoff/cdm_top.toml -j 12 --record`` ran on this layout. Its verdict line and its DRC result were not read before the machine that held the run's output was replaced; the figures below were read from its report while it ran, and the record rows in ``signoff.csv`` were written by it. These checks passed: lock, design, size, structure, antenna, placement, crossings, bench, parasitics, grid, corners, macros, coverage, constrained, exceptions, sdc, routing and mutants; equiv, rtl, gatesim, power, ir and lvs passed but for pending rows that no longer applied, which are now removed. These were open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - Setup
     - -1.429 ns at slow, 34 endpoints, func and bist
     - ``u_deskew_reader.mark_addr_q[10]`` to ``u_deskew_reader.fresh[1]``
   * - Hold
     - -0.177 ns at slow, -0.129 ns at typical, -0.103 ns at fast, 72 to 78 endpoints
     - ``u_channelizer.picked_q[44]`` to the scan input of ``history_q[25]``
   * - Clock slew
     - 462.4 ps at typical on 7 of 3,417 clock pins, against 150 ps
     - leaf net of ``u_deskew_reader.restart_q[2]``
   * - Electrical
     - slew over on 77 pins (4.03 ns at slow), load over on 101 (620.7 fF against 300 fF)
     - ``u_bist_ctrl.result_request`` and the other BIST result nets from the west column to the east column

The deskew reader's registers spread over the east column's height, beside the four partitions whose deskew buffers they read, and its freshness compare crosses two long wires. The BIST result nets run from the west column round the partitions to the packetizer in the east column, and their routed load is over twice what the placement estimate gave. Hold was repaired on the flow's estimated parasitics only: the ECO stage (``make -f flow/flow.mk eco LEVEL=cdm_top``) stopped with a segmentation fault (Signal 11) in OpenROAD right after reading the Liberty views, before any edit.

Project checks on this layout
-----------------------------

- Scan shift on the routed netlist with the partition's: 25 passed, 0 failed.
- BIST on the routed netlist: 4 passed, 0 failed, ``bist_done`` at edge P+2584.
- Flat timing (``make flat``, with demod-s1): setup -1.429 ns at slow (33 endpoints, -9.40 ns in all), hold -0.177 ns at slow, -0.129 ns at typical, -0.103 ns at fast, all on the top's own paths. Inside the copies and across the boundary every mode and corner passes (worst setup +0.187 ns, worst hold +0.034 ns at fast, reset recovery +1.67 ns). ``scan_shift`` setup +31.27 ns (slow) and +34.80 ns (fast).
- Insertion delay 4.103 ns at slow (limit 5.1), 2.610 ns at typical, 1.807 ns at fast. Skew 0.770 ns at slow, against 0.7 (``u_out_buffer.g_sram[0].u_bist.cursor[4]`` at 3.333 ns to ``u_cfg_parser.entry_data[39]`` at 4.103 ns), 0.456 ns at typical, 0.303 ns at fast.
- Sample inputs launched from the ``clk`` pin without tree latency: hold -2.650 ns at slow and -1.276 ns at fast on all 26, setup +5.361 ns.

The figures of the flat run were read from ``build/flat/summary.txt`` of that run; the run's output, like the sign-off run's, is not kept.

The layout pictures in this folder are now those of top-r8.
