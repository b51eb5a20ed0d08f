Top with a wider west column (top-r4)
=====================================

The partitions were moved east by 89.76 um (x = 260.16 um) on the same 2,040 um die, which gave a west column of 250 um and an east column of about 240 um. The regions then held the west column's units at 29.3% and the east column's at 15.1%, and the placement target density went back to 0.50.

The tree came out with the top's registers at 3.28 to 4.73 ns before padding. Five rounds of one padding buffer each left them at 3.78 to 4.76 ns (mean 4.32 ns) with 2,656 buffers, the registers by the clock pin (``u_link_rx``, ``u_cfg_parser``, part of ``u_channelizer``) still about 0.9 ns early. The partitions were delayed by four to seven ``sg13g2_buf_16`` in front of their pins, to 4.28 to 4.33 ns at their registers.

Global routing overflowed in the east half::

    congestion-15.rpt: 13,982 overflowed gcells, 4,645 in the east column and 9,337 over the partitions east of x = 1,000 um

Beside the two SRAMs, which stand along the east edge with 15 um of gap and halo, only about 90 um of the narrowed column was left for the deskew reader, the merger and the packetizer and their wiring to the four partitions' read ports. The run was stopped in global routing.

Fixes carried into top-r5:

- The die is 90.24 um wider (2,130.24 um), which restores the east column to 330 um and keeps the 250 um west column.
- A padding buffer now gets a chain of ``sg13g2_buf_8`` ahead of it, one stage for each 0.12 ns that its registers lie below the window, so that a group reaches the window in one round. In a trial of the tree on top-r4's placement (flow variant ``clk``), the registers then spread from 4.48 to 4.76 ns at slow with 1,760 padding buffers, against 3.78 to 4.76 ns.
