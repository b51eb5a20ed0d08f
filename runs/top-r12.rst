Placed clock trunk, third attempt (top-r12)
===========================================

The trunk of top-r11, rebuilt against the two causes that its record names, from the floorplan on in a work folder of its own with ``CLOCK_TRUNK=1`` at commit dd79c81 (placement and tree on 6 threads, routing and ECO on 12). The partition is release 1.0's (demod-s2 views). This run signed off on every check but ``record`` and passed the flat check, and commit de6b5c3 made the trunk the default tree.

What changed against top-r11
----------------------------

- The east column's tap is fed from the trunk where it passes the channel between ``u_band0`` and ``u_band1``, 0.50 ns from the pin at slow, along three rows kept for it there, instead of from the split at mid height (0.94 ns), 1.7 mm from the tap. The kept rows moved with it (``CLOCK_EAST_CHANNEL_Y`` = 833.49 um), and the floorplan check now finds the kept channel between any two partitions.
- The SW corner's 49 registers join the west column's tap. Behind a tap of their own they had a local tree of about 0.2 ns against the columns' 2.1 ns and took 23 trim stages.
- The arm delays and trims are sized from the shortfall at both corners: the number of ``sg13g2_buf_8`` stages is the mean of the slow and the fast shortfall, each in stages of that corner's delay (0.096 and 0.043 ns, as top-r11's trims measured).
- The four partition arms are built by one procedure, with the same buffer and spacing on every arm.
- At global placement, a register whose input gate lies more than 300 um away, with less than 1 ns of input slack and at least 2 ns more (and at least 1 ns) at its output, moves with that gate to the gate's own drivers (section Worst setup path below). This applies with either tree.

A first trial on top-r11's placement hung the top's registers on eight taps, one for each column and partition row, the west ones on the partitions' own arms. The tree stage showed local trees from 0.6 ns below a tap with plain registers to 2.2 ns below one with a large gated branch (the configuration parser's entry gates, the merger's gate), so the latest group asked for 15 stages on every arm, and the trial was dropped before routing. A run of the chosen tree with an earlier form of the placement rule (without the 1 ns floor on the output's slack) gave the same tree-stage figures within 10 ps and was stopped in detailed routing.

Tree stage
----------

The flow's estimate at slow and fast, Metal4 clock wires::

    Clock taps: west group of 1091 sinks behind clktap_west
    Clock taps: east group of 1055 sinks behind clktap_east
    Clock trunk: split at (230.0, 1648.3) um, east route from (230.0, 833.5) um
    Clock trunk: 5 east route buffers fixed on the rows kept for them
    Clock trunk: u_band0 pin at 1.754 ns slow, 0.784 ns fast
    Clock trunk: east group at 3.831 ns slow, 1.715 ns fast before trimming, partitions' registers at 3.302 / 1.514 ns
    Clock trunk: west group at 3.576 ns slow, 1.581 ns fast before trimming, partitions' registers at 3.302 / 1.514 ns
    Clock trunk: 5 stages on each arm, partitions' registers at 3.784 / 1.722 ns
    Clock trunk: east group at 3.831 ns slow, 1.715 ns fast after 0 trim stages, partitions' registers at 3.784 / 1.722 ns
    Clock trunk: west group at 3.819 ns slow, 1.688 ns fast after 3 trim stages, partitions' registers at 3.784 / 1.722 ns
    Clock trunk: slow registers from 3.704 to 3.907 ns, mean 3.823, partitions' registers at 3.784 ns
    Clock trunk: fast registers from 1.610 to 1.788 ns, mean 1.697, partitions' registers at 1.722 ns
    Clock: 116 buffers ahead of early registers
    Sample delay: 9 long and 2 trim cells on each of 26 inputs, setup 0.739 ns at slow, hold 0.550 ns at fast (expected 0.590)

The east column still lands last, 0.047 ns after the partitions' registers at slow, so five stages went on each arm against eight in top-r11. At fast the top's groups sit 0.007 and 0.034 ns before the partitions' registers.

Global route, ECO and sign-off
------------------------------

The tree was judged before detailed routing on the tree stage's estimates at slow and fast above, and at global routing on its overflow, setup and the hold repair's cell count; the flat check's insertion delay, skew and crossing paths were measured only after routing, on sign-off's parasitics. Global routing had no overflow. Setup at its repair started at -0.272 ns (``u_band2/rst_n``) with 21 endpoints and ended at -0.042 ns, as in release 1.0 (-0.047 ns, reset to the partitions, which the tree and extraction then cover). The hold repair put 251 cells in at the tree stage and 237 at global routing, and the ECO found 77 endpoints short of hold on sign-off's parasitics (almost all the channelizer's scan inputs) and fixed them all, and resized 16 cells for setup, which stood at -0.34 ns before it. ``signoff run signoff/cdm_top.toml -j 12`` then passed every check but ``record``, whose figures move with the tree::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 4.4496e+05, recorded as 5.2237e+05 (within 1.04e+04)
            fail excepted_endpoints: 12, recorded as 16 (within 0.02)
            fail power_mw: 196.74, recorded as 228.34 (within 4.57)
            fail wire_length_um: 1.9947e+06, recorded as 2.048e+06 (within 4.1e+04)
    figures: ... setup_slack_ns=0.042006 hold_slack_ns=0.003053 timed_endpoints=29183 exceptions=10 excepted_endpoints=12 ...

The worst setup path is ``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]`` (+0.042 ns at slow) and the worst hold path ``u_channelizer.history_q[186]`` to the scan input of ``u_channelizer.picked_q[277]`` (+0.003 ns at fast). The lock check was not applicable in the work folder, which has no lock beside it.

``make flat`` with the partition's sign-off output passed in every mode at slow, typical and fast: setup +0.042 ns at slow, hold +0.003 ns at fast; across the boundary, top to partition hold +0.033 ns at fast with the common-path credit and -0.011 ns without it, partition to top hold +0.143 ns. The sample link kept +0.809 ns of setup at slow and +0.508 ns of hold at fast (+2.175 and +0.814 ns at typical). The floorplan check on the ECO layout found the rows between ``u_band0`` and ``u_band1`` with the five east route buffers and no other cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r9 (stock tree)
     - top-r11 (trunk)
     - top-r12 (trunk)
   * - Padding buffers
     - 2,232
     - 212
     - 116
   * - Tree builder's buffers
     - 1,128
     - 813
     - 827
   * - Trunk, arms, routes, taps and trims
     - none
     - 88
     - 51
   * - Clock network power, top's own cells
     - 50.1 mW of 87.2 mW
     - 22.0 mW of 56.7 mW
     - 20.8 mW of 55.6 mW
   * - Power of the block at sign-off
     - 228.34 mW
     - 197.87 mW
     - 196.74 mW
   * - Flat insertion delay, slow / typical / fast
     - 4.035 / 2.664 / 1.886 ns
     - 4.510 / 2.877 / 1.988 ns
     - 4.176 / 2.665 / 1.839 ns
   * - Flat skew, slow / typical / fast
     - 0.632 / 0.460 / 0.369 ns
     - 0.635 / 0.434 / 0.346 ns
     - 0.464 / 0.330 / 0.282 ns
   * - Flat setup and hold, worst
     - +0.013 ns slow, +0.001 ns fast
     - -0.013 ns slow, -0.010 ns fast
     - +0.042 ns slow, +0.003 ns fast

The census counts the cells of sign-off's power table (``scripts/clock_census.py``): 827 tree builder's buffers, 116 padding buffers, 2 SRAM taps, 34 trunk and arm buffers (five of them arm delays on each of the two sub-arms' feeds), 3 trims, 14 route and tap buffers and 15 clock gates, 20.833 mW in all. The registers' own clock pin power is in their internal power and not counted. The level's 196.74 mW counts each partition at the 35.29 mW of its own run.

Port registers and partition pins
---------------------------------

``scripts/port_registers.py`` on this run's sign-off output (mode ``func``) lists each port register's clock latency less the mean of the top's 3,417 registers, which the port budgets count from:

.. list-table::
   :header-rows: 1

   * - Ports
     - Offset at slow (mean 3.910 ns)
     - Offset at fast (mean 1.710 ns)
   * - ``m_axis_tdata[7:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` (output registers)
     - +0.002 to +0.086 ns
     - +0.003 to +0.054 ns
   * - ``m_axis_tready`` (20 registers)
     - +0.002 to +0.087 ns
     - +0.003 to +0.055 ns
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - +0.080 to +0.083 ns
     - +0.054 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - -0.038 to +0.115 ns
     - -0.031 to +0.063 ns
   * - ``smp_*`` (counted from the pin, for comparison)
     - +0.036 to +0.043 ns
     - +0.035 to +0.041 ns

Every port register lies within 0.115 ns of the mean, against the specification's 300 ps (release 1.0: 0.092 ns). The other scan pins reach only the partitions. The same report puts the partitions' ``clk`` pins at 2.363 to 2.423 ns at slow and 1.026 to 1.051 ns at fast, against 1.934 to 2.279 ns and 0.868 to 1.096 ns in release 1.0 on the same measure; the plan's budget is 2.2 ns at slow.

Worst setup path
----------------

Release 1.0's worst setup path ended at ``u_cfg_parser.frame_write[3]``. That register feeds the gates by ``u_band3``'s configuration pins, and placed by wire length alone it sat there, 1.7 mm north of the parser's logic: its input gate, a ``sg13g2_nor2_2`` at mid height, drove 175 fF with 1.13 ns of slew into it, while its output had 3.5 ns to spare. The placement rule above moved it and its input gate back to the gate's drivers, with 23 other registers (``cfg_we[3]``, twelve of the channelizer's ``branch_i`` registers, five ``product_q``, three ``sb_q`` and the output buffer's two mask enables); the long net is now its output. On sign-off's parasitics at slow:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.0 (top-s1)
     - top-r12
   * - ``u_cfg_parser.frame_write[3]``, input gate and load
     - ``sg13g2_nor2_2``, 175 fF, 1.13 ns slew
     - ``sg13g2_nor2_1``, 3 fF, 0.095 ns slew
   * - ``u_cfg_parser.frame_write[3]``, setup slack
     - +0.114 ns
     - +0.711 ns
   * - ``u_channelizer.branch_i[18]``, setup slack
     - +0.154 ns
     - +1.781 ns
   * - ``u_channelizer.branch_i[20]``, setup slack
     - +0.540 ns
     - +1.679 ns

The top's worst setup path is now ``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]`` in the east column, at +0.042 ns after the ECO, which aimed at 0.1 ns before its reroute.

Weaknesses
----------

- Setup keeps +0.042 ns and hold +0.003 ns at the top, against +0.114 and +0.005 ns in release 1.0.
- The sample link keeps +0.508 ns of hold at fast, against release 1.1's target of 0.5 ns and the plan's 0.6 to 0.8 ns.
- The partitions' pins arrive at up to 2.42 ns at slow, over the plan's 2.2 ns budget, since five arm stages wait for the east column; the insertion delay over both levels is 4.176 ns, within the 5.1 ns limit but above the stock tree's 4.035 ns.
- The arm delays are cells at the split, and the west tap's three trims are cells; the fast corner's balance is set by sizing them at both corners, not by matched wire.
- The top-to-partition hold at fast is -0.011 ns without the common-path credit; with the credit for the trunk that both ends share, which sign-off and the flat check take, it is +0.033 ns.
