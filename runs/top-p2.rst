Top with the merger in the port lane (top-p2)
=============================================

The flow of top-p1 with one change: the merger joins the port lane. Each of its 128 data registers loads straight from one band's receive register, so each band's part settles by that band's read pins and only its byte of ``wr_data`` goes on to the out buffer. The run used the same commands and early abstract as top-p1, so its timing figures are estimates too::

    East column: east_ports       1402 cells,  46441 um2 in (1800.9, 371.8) to (1844.0, 3061.7) um, 40.0% full
    East column: east_packetizer   942 cells,  18358 um2 in (1844.0, 1164.1) to (1892.4, 2113.2) um, 40.0% full
    East column: east_out_buffer  2096 cells,  45935 um2 in (1892.4, 885.8) to (1968.7, 2391.5) um, 40.0% full
    East column: east_axis         115 cells,   2306 um2 in (1968.7, 1608.6) to (2120.6, 1668.6) um, 25.3% full

Cell area in 50 x 200 um bins after global placement, as in top-p1::

          y     1791   1841   1891   1941   1991   2041   2091
       3208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       3008      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       2808     14.5    0.0    0.0    0.0    0.0    0.0    0.0
       2608     33.9    2.1    0.0    0.0    0.0    0.0    0.0
       2408     34.6    3.9    0.0    0.0    0.0    0.0    0.0
       2208     39.9    4.0   25.3   16.2    0.0    0.0      -
       2008     42.1   21.8   48.1   45.0      -      -      -
       1808     28.9   25.0   46.7   44.7      -      -      -
       1608     34.9   47.1   43.1   21.0    9.4   22.4   76.1
       1408     38.6   44.6   41.5   36.3      -      -      -
       1208     48.7   42.4   39.2   36.1      -      -      -
       1008     34.4   12.3   35.0   57.7      -      -      -
        808     31.2    2.4   19.8   25.3    0.0    0.0    0.0
        608     48.6    3.7    0.0    0.0    0.0    0.0    0.0
        408      6.2    0.0    0.0    0.0    0.0    0.0    0.0
        208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
          8      0.0    0.0    0.0    0.0    0.0    0.0    0.0

The bin at (1,941, 1,008) um holds the south end of the out buffer's lane with the SRAM's tie cells, and the 76% bin is the AXI box's corner by the pins. After detailed placement and repair the column's bins hold at most 53.4% except these two (67.6% and 69.1%).

Global routing converged after 10 extra iterations with no overflow::

    Metal2          190996         63274           33.13%             0 /  0 /  0
    Metal3          347344         65949           18.99%             0 /  0 /  0
    Metal4          582645        132021           22.66%             0 /  0 /  0
    Metal5          720184          8830            1.23%             0 /  0 /  0
    Total          1841169        270074           14.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2412928 um

The nets with pins in the column that cross y = 1,500 um fell from 480 to 440 (free trial 330), and those across 1,800 um from 428 to 343 (296). The packetizer's lane is still tall (949 um), and its own nets make up 94 of the 440.

.. list-table:: Setup between east units, placement parasitics at slow
   :header-rows: 1

   * - Figure
     - Free trial, tree stage
     - top-p2, tree stage
     - top-p2, after global routing
   * - Worst slack between east units
     - -0.580 ns
     - +0.089 ns, ``rd_mark_q[0]`` to ``u_out_buffer.a_din[14]``, 1.67 ns in 4 buffers
     - +0.375 ns
   * - Out buffer to packetizer: worst slack, most buffer delay
     - -0.388 ns, 3.36 ns
     - +1.373 ns, 1.83 ns
     - +1.593 ns, 1.83 ns
   * - Most wire-buffer delay
     - 4.63 ns
     - 3.41 ns, ``flush`` to ``u_out_buffer.queue[35]``, 7 buffers
     - 3.23 ns
   * - Paths with more than 0.5 ns in buffers
     - 729
     - 680
     - 687
   * - Worst setup and hold of the top (``make paths``)
     - -0.580 and -0.107 ns
     - -0.040 and -0.043 ns, three channelizer endpoints
     - +0.228 and -0.041 ns, no failing endpoint

By unit pair at the tree stage, with paths counted by endpoint:

.. list-table::
   :header-rows: 1

   * - From, to
     - Paths
     - Worst slack
     - Most buffer delay
     - Over 0.5 ns
   * - deskew reader, out buffer
     - 237
     - +0.089 ns
     - 3.41 ns
     - 237
   * - deskew reader, packetizer
     - 100
     - +1.251 ns
     - 2.36 ns
     - 67
   * - merger, out buffer
     - 76
     - +1.364 ns
     - 3.16 ns
     - 72
   * - out buffer, deskew reader
     - 75
     - +2.387 ns
     - 1.53 ns
     - 75
   * - out buffer, packetizer
     - 63
     - +1.373 ns
     - 1.83 ns
     - 32
   * - packetizer, deskew reader
     - 67
     - +1.270 ns
     - 2.40 ns
     - 38
   * - AXI stage, packetizer
     - 132
     - +2.535 ns
     - 2.25 ns
     - 124

The plan is kept: global routing has no overflow, every east path has positive slack at the tree stage and after global routing, and the out buffer to packetizer path has lost half its buffer delay. The target of at most 0.5 ns of wire buffers on every path between two east units is not met. Most of the buffer delay is in the trees of control nets that reach every register of a unit spread over a lane 1 to 2.7 mm long: ``flush`` and ``discard`` from the reader to the out buffer's queue and pointers and to the packetizer, ``out_ready`` from the AXI stage to the packetizer, and the status bits of ``u_band0`` and ``u_band3`` (``fifo_ovf_q``, ``rd_mark_q``, ``frame_lock``), whose receive registers stand 1.0 to 1.4 mm from the out buffer's control. A shorter lane for the packetizer and the out buffer's queue, or a register stage on these control nets, would be the next step; neither was tried.

Not run: detailed routing, extraction and sign-off. The partition's abstract is the early one, so the paths at the partitions' pins are not judged here. This run's detailed placement was drawn by ``scripts/unit_picture.py`` into ``cdm_top_units_placed.png``, which now shows top-r13's placement on the final partition abstract.
