Top clock tree and global route (top-c1)
========================================

The top was placed again with the abstract of the routed partition (demod-r1), which left -0.102 ns of setup on three channelizer endpoints, and its tree was built with the tree builder and the flow's two tree hooks. The output-buffer SRAMs are taken off the clock net before the tree and clocked 0.8 ns before the registers' mean afterwards, as in the partition. Each partition's clock pin stays on the tree, since the tree builder already balances it with the clock-tree arcs of the partition's view. The hook checks the balance (pin arrival plus the view's latest arc, 1.694 ns at slow, against the top registers' mean) and would clock a partition again from a tap within 400 um if it missed by more than 0.15 ns.

Three trees were built, each read from the hook's report and from the registers' arrivals by place:

.. list-table::
   :header-rows: 1

   * - Figure at slow, placement parasitics
     - Buffers every 100 um
     - Every 300 um, one padding round
     - Every 300 um, three padding rounds
   * - Partition clock pins
     - 3.16 to 3.39 ns
     - 2.65 to 2.74 ns
     - 2.65 to 2.74 ns
   * - Partition registers (pin plus view)
     - 4.86 to 5.08 ns
     - 4.35 to 4.44 ns
     - 4.35 to 4.44 ns
   * - Top registers before padding, mean and spread
     - 4.93, 1.18 ns
     - 4.31, 1.27 ns
     - 4.31, 1.27 ns
   * - Top registers after padding, mean, earliest, latest
     - not kept
     - 4.55, 3.88, 4.99 ns
     - 4.66, 4.06, 4.99 ns
   * - Padding buffers, hold buffers
     -
     - 561, 1,192
     - 1,356, 1,179
   * - AXI output registers
     -
     - 4.00 to 4.15 ns
     - 4.19 to 4.33 ns

With buffers every 100 um the partitions' pins were 3.2 ns from the clock pin, against 2.2 ns in the plan, so the top's spacing is 300 um (``flow/cdm_top/clock.mk``). A first version of the partition check clocked ``u_band0`` from a tap 1.4 mm away, which made it 0.6 ns later, so taps are now held within 400 um. The tree builder's H-tree spreads the top's own registers over 1.2 to 1.3 ns, because the four partitions fill the die's middle and every register stands in a column or a channel. The earliest registers are those of the east column at mid height, beside the AXI pins (3.9 ns against a mean of 4.3 ns). Padding them in three rounds brought the spread to 0.93 ns, not to the plan's 0.3 ns, and the AXI output registers stay 0.34 to 0.48 ns before the mean, outside the 0.3 ns that sign-off allows for port registers. The kept tree is the last one. Setup after the hook's repair was -0.005 ns on one clock gate's scan enable.

Global routing on that tree first overflowed in 8 gcells (4 on Metal4, 4 on Metal5), all in the east column beside and over the output-buffer SRAMs, where the turned SRAMs and the straps that join their supply pins leave no track on Metal4 and Metal5::

    violation type: Horizontal congestion
        srcs: net:net78
        comment: capacity:0 usage:1 overflow:1
        bbox = (1929.6000, 1317.6000) - (1936.8000, 1324.8000) on Layer -

The partitions take Metal1 to Metal5 in their whole outline, so the top routes only in its columns and channels. The top's hook ahead of global routing now gives Metal4 and Metal5 their full capacity (adjustment 0, against 0.15 at the partition), and the same tree routed with no overflow::

    Metal2          167315         56466           33.75%             0 /  0 /  0
    Metal3          299664         76811           25.63%             0 /  0 /  0
    Metal4          508915        131801           25.90%             0 /  0 /  0
    Metal5          622264         23375            3.76%             0 /  0 /  0
    Total          1598158        288453           18.05%             0 /  0 /  0

The same hook puts an ``sg13g2_antennanp`` beside each of the 620 partition inputs and gates that partition outputs drive, since the partition's abstract carries no antenna values. The flow's repair at global route then left setup at -0.004 ns and hold at -0.096 ns (TNS -0.85 ns) with 410 more hold buffers, and its antenna repair added 223 diodes and left no violation. Detailed routing was started on this result.
