Top with the east units' control in boxes at mid height (top-p3)
================================================================

The flow of top-p2 with one change to the east column's plan (``flow/cdm_top/east_column.tcl``). In top-p2 the paths between east units with more than 0.5 ns of buffers ran on control nets that reach every register of a unit spread along a lane 1 to 2.7 mm tall: ``flush`` and ``discard`` into the out buffer's queue and pointers and into the packetizer, and ``out_ready`` into the packetizer. This run held the control logic in boxes at mid height, centred on the AXI gap between the two SRAMs, whose address and control pins stand 355 to 387 um either side of it (1,212 to 1,283 um and 1,995 to 2,066 um). The RTL is unchanged. The top was built from synthesis to global routing on the final partition abstract::

    make -f flow/flow.mk grt LEVEL=cdm_top PARTITION=<final abstract> CORES=4

The baseline is top-p2's plan built on the same abstract from the main branch at 3c48a22 (called top-p2 below). Its lanes and its paths between east units at the tree stage are those of the top-p2 record (680 paths over 0.5 ns, worst +0.089 ns), and its global routing had no overflow. Its figures at the partitions' pins differ from that record, which used the early abstract.

Plan
----

Every register of an east unit was given a group, and every gate the group that its output cone ends on alone, or the one group that both feeds it and is fed by it:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Where
   * - port lane
     - every register on one partition's pins, the merger, and the reader's per-band registers (``rd_ptr``, ``rd_addr``, ``half_frame``)
     - along the partitions' edge over all read pins, as before
   * - reader control
     - ``words_ok``, ``aligned``, ``spacing``, ``returning``, ``ovf_armed``, ``block``, ``fresh``, ``flush``, ``frame_lock_last``, and the registers on all four partitions' pins (``rd_en``, ``st_addr``), with every reader gate that these registers feed (``issue``, ``align``, ``stop``, ``discard``)
     - the lane's width, centred on the gap
   * - out buffer control
     - queue, pointers, ``held``, ``stored``, ``reserved``, ``room_ok``, SRAM address and enable registers, BIST engines
     - the lane's width, south of the reader control
   * - packetizer
     - every packetizer register not on a partition pin
     - the lane's width, north of the reader control
   * - SRAM lane
     - ``a_capture``, ``b_capture`` and ``a_din``
     - along the SRAMs' pin faces

A reader gate fed only by per-band registers stays in the port lane, so that each band's compare sits by that band's registers and one bit per band reaches the box. Every box holds its cells at 40%, the fill of top-p2, which routed with no overflow. The boxes between the port lane and the SRAM lane share a lane of 109.6 um, so their heights follow from their areas: the three boxes take 1,330 um together, against the out buffer lane of 1,506 um and the packetizer lane of 949 um in top-p2::

    East column: east_ports            833 cells,  39467 um2 in (1800.9, 371.8) to (1837.6, 3061.7) um, 40.0% full
    East column: east_buffer_control  1742 cells,  32975 um2 in (1837.6, 806.9) to (1947.2, 1559.1) um, 40.0% full
    East column: east_reader_control   569 cells,   6975 um2 in (1837.6, 1559.1) to (1947.2, 1718.2) um, 40.0% full
    East column: east_packetizer       942 cells,  18358 um2 in (1837.6, 1718.2) to (1947.2, 2137.0) um, 40.0% full
    East column: east_out_buffer       354 cells,  12960 um2 in (1947.2, 885.8) to (1968.7, 2391.5) um, 40.0% full
    East column: east_axis             115 cells,   2306 um2 in (1968.7, 1608.6) to (2120.6, 1668.6) um, 25.3% full

First trial: a region of two boxes
----------------------------------

The first trial gave the out buffer's control one region of two boxes, one over and one under a band holding the reader control and the packetizer. Global placement took that region as its bounding box::

    [INFO GPL-0014] Region name: east_buffer_control.
    [INFO GPL-0015] Region area:                145768.977 um^2
    [INFO GPL-1014] Final placement area: 427255.64 (+20.70%)

The two boxes measured 82,437 um\ :sup:`2`. The out buffer's control piled into the packetizer's band, where bins reached 98.5% (bins at y = 1,408 and 1,608 um, x = 1,841 and 1,891 um), and the north box stayed empty. The trial was stopped after detailed placement. Every region is now one rectangle, and the boxes are stacked.

Placement
---------

Global placement converged (``GPL-1014 ... 370426.06 (+4.65%)``, against +11.86% for top-p2). Cell area in 50 x 200 um bins after global placement (``scripts/east_column_map.py``), north row first:

::

          y     1791   1841   1891   1941   1991   2041   2091
       3208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       3008      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       2808      5.9    0.0    0.0    0.0    0.0    0.0    0.0
       2608     33.0    0.0    0.0    0.0    0.0    0.0    0.0
       2408     26.8    0.0    0.0    0.0    0.0    0.0    0.0
       2208     38.9    0.0    0.0   12.0    0.0    0.0      -
       2008     36.9   28.8   28.0   29.5      -      -      -
       1808     37.0   35.4   46.4   41.5      -      -      -
       1608     37.5   32.3   42.9   31.7   31.7   39.3    4.6
       1408     37.4   49.2   40.1   53.7      -      -      -
       1208     43.1   43.1   40.0   57.3      -      -      -
       1008     38.6   45.1   44.8   52.7      -      -      -
        808     37.1   12.6   30.2   41.5    0.0    0.0    0.0
        608     24.3    0.0    0.0    0.0    0.0    0.0    0.0
        408      5.1    0.0    0.0    0.0    0.0    0.0    0.0
        208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
          8      0.0    0.0    0.0    0.0    0.0    0.0    0.0

The peak, 57.3% at (1,941, 1,208) um, is the bin that holds the SRAM lane beside the lower SRAM's control pins, against 57.7% in the same column for top-p2.

Global routing
--------------

Global routing did not converge. After the first 30 extra iterations the router dropped the non-default rule of one clock net after another and started again::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_merger.merge_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_merger.merge_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clktap_net_east_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clktap_net_east_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clktap_net_east

The congestion reports, written every five iterations, listed 3,570 to 10,664 overflowed gcells, with no downward trend. The last one (after the fifth rule was dropped) listed 4,019 gcells with a total overflow of 9,552. The run was stopped after 21 minutes of global routing, in its fifth pass of extra iterations, so the router wrote no final table. top-p2 on the same abstract converged after 10 extra iterations with no overflow and 2,411,085 um of wire.

The overflowed gcells lay between y = 1,300 and 2,000 um, across the column, over the north-east corners of ``u_band1`` and ``u_band2`` (x = 1,400 to 1,790 um) and over the upper SRAM. A count of the nets with a pin in the column that cross a given height, on the tree-stage databases, shows the cause:

.. list-table:: Nets with a pin in the column crossing a height
   :header-rows: 1

   * - Height
     - top-p2
     - top-p3
   * - y = 1,300 um
     - 325
     - 378
   * - y = 1,500 um
     - 402
     - 484
   * - y = 1,640 um (AXI gap)
     - 393
     - 634
   * - y = 1,800 um
     - 381
     - 654
   * - y = 2,000 um
     - 471
     - 497

With the queue and the SRAMs' address registers south of the gap, the upper SRAM's 64 capture bits, its address and enables, and the write data cross the gap. The 32 bits of the queue's head and the pointers' compares cross the reader's box into the packetizer. The nets that come from the configuration parser and the BIST controller in the west column to pins between y = 1,700 and 1,900 um rose from 11 to 38, because the packetizer's whole box stands there.

Paths between east units
------------------------

Placement parasitics at slow (``scripts/east_paths.tcl``), at the tree stage and with paths counted by endpoint:

.. list-table::
   :header-rows: 1

   * - From, to
     - top-p2 paths, over 0.5 ns
     - top-p3 paths, over 0.5 ns
     - top-p2 most buffer delay
     - top-p3 most buffer delay
     - top-p3 worst slack
   * - deskew reader, out buffer
     - 237, 237
     - 246, 238
     - 3.41 ns
     - 2.57 ns
     - +0.051 ns
   * - deskew reader, packetizer
     - 100, 67
     - 93, 64
     - 2.36 ns
     - 2.24 ns
     - +1.679 ns
   * - deskew reader, merger
     - 174, 0
     - 156, 3
     - 0.36 ns
     - 0.99 ns
     - +1.798 ns
   * - merger, out buffer
     - 76, 72
     - 76, 76
     - 3.16 ns
     - 2.88 ns
     - +0.561 ns
   * - out buffer, deskew reader
     - 75, 75
     - 82, 62
     - 1.53 ns
     - 1.64 ns
     - +2.901 ns
   * - out buffer, packetizer
     - 63, 32
     - 88, 32
     - 1.83 ns
     - 1.35 ns
     - +1.183 ns
   * - packetizer, deskew reader
     - 67, 38
     - 64, 34
     - 2.40 ns
     - 1.93 ns
     - +1.703 ns
   * - packetizer, out buffer
     - 16, 15
     - 39, 15
     - 0.76 ns
     - 0.74 ns
     - +1.154 ns
   * - packetizer, AXI stage
     - 20, 19
     - 20, 19
     - 2.02 ns
     - 1.17 ns
     - +2.677 ns
   * - AXI stage, packetizer
     - 132, 124
     - 132, 125
     - 2.25 ns
     - 2.54 ns
     - +2.639 ns
   * - all pairs
     - 680
     - 668
     - 3.41 ns
     - 2.88 ns
     - +0.051 ns

The worst path between east units fell from +0.089 to +0.051 ns (``rd_mark_q[3]`` to ``u_out_buffer.held[8]``, 1.40 ns in 5 buffers), and the count over 0.5 ns fell by 12, or 2%. The boxes did not take the buffer delay off these paths, because most of it is not in the distance. On the control nets the placement repair's fanout buffers are ``sg13g2_buf_1`` cells, each driving six or seven loads and 70 to 140 fF with up to 0.85 ns of slew, which repair_timing leaves alone while the slack is positive::

     Fanout     Cap    Slew   Delay    Time   Description
          6   0.096   0.499   0.471   0.773 v fanout1968/X (sg13g2_buf_1)
          1   0.020   0.254   0.330   1.103 ^ _11751_/Y (sg13g2_inv_1)
          7   0.136   0.854   0.789   1.892 ^ fanout1479/X (sg13g2_buf_1)

That is ``flush`` into ``u_out_buffer.queue_count[2]``, inside a box 752 um tall. ``out_ready`` from the AXI stage crosses one 419 um box and still passes three ``sg13g2_buf_1`` stages of 0.24 to 0.36 ns each.

Worst paths of the top
----------------------

No global-route database was written, so the worst five setup paths of top-p3 (``make worst-paths``) are from the tree stage on placement parasitics. Those of top-p2 are given at the same stage and after global routing, on the global route's parasitics. None of the fifteen paths runs between two east units:

.. list-table::
   :header-rows: 1

   * - Rank
     - top-p3, tree stage
     - top-p2, tree stage
     - top-p2, global route
   * - 1
     - -0.018 ns, ``u_channelizer.branch_i[2]`` to ``even_diff_i[22]``
     - -0.040 ns, ``u_channelizer.s0_select[2]`` to ``picked_q[64]``
     - -0.217 ns, ``u_channelizer.even_sum_i[1]`` to ``sb_i[34]``
   * - 2
     - -0.013 ns, ``u_cfg_parser.head[1]`` to ``telemetry_address[2]``
     - -0.024 ns, ``u_channelizer.odd_diff_i[0]`` to ``sb_q[25]``
     - -0.084 ns, ``u_channelizer.even_sum_i[1]`` to ``sb_i[12]``
   * - 3
     - +0.004 ns, ``u_cfg_parser.head[1]`` to ``telemetry_address[0]``
     - -0.003 ns, ``u_channelizer.branch_i[1]`` to ``even_diff_i[22]``
     - -0.013 ns, ``u_channelizer.even_sum_i[1]`` to ``sb_i[11]``
   * - 4
     - +0.014 ns, ``u_cfg_parser.head[1]`` to ``telemetry_address[3]``
     - +0.002 ns, ``u_channelizer.even_diff_i[0]`` to ``sb_i[12]``
     - -0.012 ns, ``u_channelizer.even_sum_q[1]`` to ``sb_q[40]``
   * - 5
     - +0.021 ns, ``u_cfg_parser.head[1]`` to ``telemetry_address[1]``
     - +0.004 ns, ``u_channelizer.even_sum_i[2]`` to ``sb_i[34]``
     - -0.005 ns, ``u_channelizer.even_sum_i[1]`` to ``sb_i[10]``

On placement parasitics (``make paths``) top-p3 has -0.018 ns of setup slack (TNS -0.031 ns) and -0.090 ns of hold at the tree stage, against -0.040 ns (TNS -0.066 ns) and -0.043 ns for top-p2, which reaches +0.122 ns and -0.021 ns after global routing.

Decision
--------

The plan is not kept, and ``east_column.tcl`` is back to top-p2's lanes. Compact boxes at mid height made global routing fail, because every bit between the out buffer's control and the upper SRAM, and between the queue and the packetizer, now crosses the gap. They also took only 12 of the 680 paths below 0.5 ns of buffers, since the column is 168 um wide and the boxes still had to be 1,330 um tall at 40%. The target of at most 0.5 ns of wire buffers on every path between two east units is not met. It is top-p2's plan that routes, and the buffer delay that remains on it is mostly the placement repair's ``sg13g2_buf_1`` fanout buffers on ``flush``, ``discard`` and ``out_ready``. Larger buffers there, or a repair that sizes on buffer delay as well as slack, would be the next step. That is a change to the repair, not to the plan, and it was not tried.

Not run: detailed routing, extraction and sign-off. The first trial stopped after detailed placement. The timing figures use placement parasitics on the final abstract, so they are estimates.
