Top on a clean build, clock wires on Metal4, the deskew reader's registers moved east (top-r7)
==============================================================================================

On a new machine with ``build/`` empty, the partition was rebuilt first (record demod-s1, same sign-off figures), then the top from synthesis with three changes to the flow of top-r6: repair of slew and load to half their limits (``CAP_MARGIN`` and ``SLEW_MARGIN`` of 50), the clock's wires estimated with Metal4's resistance and capacitance in the tree stage (``CLOCK_WIRE_LAYER``), and a step after global placement that moves the deskew reader into the east column. The whole top flow took 23 minutes on 8 threads.

Clock wire estimate
-------------------

The post-tree hook pads the registers on estimated parasitics. In top-r6 its estimate put the top's registers at 4.215 to 4.492 ns at slow, and the flat check on the extracted layout found 3.333 to 4.103 ns, a skew of 0.770 ns. On the partition's routed layout, a comparison of each register's clock latency at slow against sign-off's own extraction gave (``set_wire_rc -clock`` in a scratch session, not committed)::

    SPEF:     n 3014 mean 1.817 min 1.706 max 1.995
    platform  est mean 1.946 min 1.832 max 2.102 | diff mean +0.130 sd 0.036 min +0.028 max +0.186
    metal3    est mean 1.978 min 1.867 max 2.127 | diff mean +0.161 sd 0.026 min +0.081 max +0.204
    metal4    est mean 1.868 min 1.749 max 2.009 | diff mean +0.051 sd 0.013 min +0.005 max +0.077
    metal5    est mean 1.659 min 1.556 max 1.803 | diff mean -0.157 sd 0.014 min -0.193 max -0.126

The platform's clock wire (2.49 ohm and 0.145 fF a micron) over-estimates long clock nets, and more so at the top, whose nets are longer. With Metal4 the hook now reads, at the top::

    Clock: 3417 registers, mean 3.406, earliest 2.921, latest 3.923 ns at slow
    Clock: 1520 buffers ahead of early registers
    Clock: mean 3.719, earliest 3.673, latest 3.792 ns at slow
    Block clock: u_band0 padded by 5 buffers, pin at 1.984 ns, its registers at 3.678 ns

The partitions' ``clk`` pins now lie at 1.95 to 2.04 ns, within the plan's 2.2 ns budget.

Deskew reader
-------------

At placement the freshness path missed by 1.335 ns. Its path ran from ``u_deskew_reader.mark_addr_q[10]`` at x = 1,813 um to the frame length compare at x = 246 um in the west column and back to ``fresh[1]`` at x = 1,801 um: the frame length registers ``half_frame``, free in global placement, had followed the parser's 16-bit bus into the west column, and their compare with them. The regions' vote had given all of these cells to the east column. Four ways of moving them after global placement were tried at placement (ideal clock, worst setup slack over the func mode):

.. list-table::
   :header-rows: 1

   * - Cells moved to the east column's edge
     - Cells
     - Worst setup at placement
   * - none (as top-r6)
     - 0
     - -1.335 ns, deskew reader
   * - every cell that the vote gave to the east column
     - 624
     - -10.832 ns, the parser's word count into ``u_packetizer.words_left``, whose chain of logic the vote splits between the columns
   * - all unnamed east cells that the deskew reader's registers reach
     - 546
     - -6.754 ns, the same chain
   * - as above, less cells beside another unit's register
     - 444
     - -5.687 ns, ``u_packetizer.words_left`` to ``u_out_buffer.held``
   * - the deskew reader's registers, and unnamed cells beside them with most neighbours in the east
     - 187
     - -0.256 ns, deskew reader

The last was routed (this run). Its routing had no overflow (15.7% of the resources used) and no router or antenna violation.

ECO and sign-off
----------------

The top's ECO (``make -f flow/flow.mk eco LEVEL=cdm_top``) now runs: it had stopped in OpenROAD on paths that a later search had freed. On sign-off's parasitics it put one ``sg13g2_dlygate4sd1_1`` in front of each of five hold endpoints and rerouted them with no violation. ``signoff run signoff/cdm_top.toml -D variant=eco -j 6`` on the ECO layout, against top-r6:

.. list-table::
   :header-rows: 1

   * - Check
     - top-r6
     - top-r7 (ECO)
   * - Setup at slow
     - -1.429 ns, 34 endpoints
     - -1.181 ns, 23 endpoints (``wr_addr_q[10]`` to ``fresh[1]``)
   * - Hold
     - -0.177 ns at slow, -0.103 ns at fast, 72 to 78 endpoints
     - -0.185 ns at fast, -0.036 ns at typical, 1 endpoint (``half_frame[23]`` to the scan input of ``u_merger.merged[45]``)
   * - Clock slew at typical
     - 462.4 ps on 7 pins
     - 426.6 ps on 4 pins (``u_packetizer.result_sent``)
   * - Load and slew
     - 101 pins over load, 77 over slew
     - 3 pins over load (``half_frame[16]`` 638.5 fF, ``u_bist_ctrl.result_fail[7]`` 624.9 fF, against 600 fF), none over slew

The setup miss remains on the deskew reader: with its registers moved, the compare stayed in the west column, 0.66 pF of wire from ``fresh[1]``. ``u_packetizer.result_sent`` sits in the channel between ``u_band0`` and ``u_band1`` at (1,492, 839) um, and its padding buffer ``clkpad_1519`` stands by the tree buffer that fed it, at (1,167, 1,629) um, across a partition. One short delay cell was not enough for the scan input of ``merged[45]``.

These call for top-r8: the deskew reader's registers move with the logic whose cones end on them alone, the ECO puts a chain of long delay cells on a deep hold miss, and a strong buffer beside any output over its load limit.
