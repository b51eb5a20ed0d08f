Placed clock trunk, first attempt (top-r10)
===========================================

This run builds the plan's clock structure at the top on top-r9's placement, with ``CLOCK_TRUNK=1`` in a work folder of its own. Before the tree, ``flow/scripts/clock_taps.tcl`` takes the partitions' ``clk`` pins off the clock net and puts the top's sinks behind three tap buffers, one for the SW corner (below y = 500 um in the west column), one for the rest of the west column and one for the east column. The stock builder then makes only the local trees below the taps. After it, ``flow/scripts/clock_trunk.tcl`` clears the builder's buffers above the taps and places a trunk of ``sg13g2_buf_16`` from the SW pin north at x = 230 um to a split at the partitions' mean pin height (1,648 um), equal arms through a sub-split between each pair to the four pins, and a route of repeaters from the split to each tap, the east one through the channel between ``u_band1`` and ``u_band2``. It sizes the shared segment and one trim chain per tap from the measured latencies::

    Clock trunk: u_band3 pin at 1.738 ns
    Clock trunk: u_band0 pin at 1.746 ns
    Clock trunk: east group at 4.203 ns before trimming, partitions' registers at 3.291 ns
    Clock trunk: sw group at 1.918 ns before trimming, partitions' registers at 3.291 ns
    Clock trunk: west group at 3.446 ns before trimming, partitions' registers at 3.291 ns
    Clock trunk: 8 stages on each arm, partitions' registers at 4.059 ns
    Clock trunk: shared segment of 0 stages
    Clock trunk: sw group at 4.046 ns after 23 trim stages, partitions' registers at 4.059 ns
    Clock trunk: west group at 4.073 ns after 7 trim stages, partitions' registers at 4.059 ns
    Clock: 9 buffers ahead of early registers
    Clock: mean 4.108, earliest 3.967, latest 4.215 ns at slow

The equal arms put the four pins within 8 ps of each other. The east group, behind about 1.7 mm of route and the column's own tree, is the latest, so the shared segment comes out empty and its delay goes into eight ``sg13g2_buf_8`` stages on each arm instead, which puts the partition pins at about 2.5 ns at slow against the plan's 2.2 ns.

Global and detailed routing ended with no overflow and no violation, and the flow's extraction read -0.03 ns of setup slack. On sign-off's parasitics the post-route ECO found 242 endpoints short of hold at fast, mostly in the channelizer and the output buffer's data inputs, and needed neither the gate feed nor the clock buffer moves. It left 17 endpoints short because their setup slack was under its 0.6 ns keep. ``signoff run --only`` on the timing, clock and power checks then read::

    fail hold/func/fast_1p32V_m40C: -0.063905 ns (at least 0), u_merger.merged[28]$_DFF_PN0_/Q to u_out_buffer.a_din[28]$_DFFE_PN0P_/D; 20 of 7419 endpoints miss
    figures: power_mw=195.55 period_ns=7.3 setup_slack_ns=0.029005 hold_slack_ns=-0.063905

The cause is the spread left inside the groups. The padding step left the registers over 0.248 ns at slow, where the stock tree's five rounds left 0.12 ns, and the trims and arm stages are cells whose delay falls more from slow to fast than the long routes' wire, so the groups' relative arrival moves at fast. The second attempt (top-r11) pads to 0.15 ns, and the ECO now gives a short hold cell to endpoints with 0.35 ns of setup slack.

Not run on this layout: DRC, LVS, the flat check and the netlist checks.
