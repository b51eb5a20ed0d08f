Top on the wider die (top-r5)
=============================

The die was widened to 2,130.24 um, for a west column of 250 um and an east column of 330 um. With both column regions held at a target density of 0.50, the routability mode of global placement inflated the cells by 240% and the placer diverged in the east column's region::

    [INFO GPL-1014] Final placement area: 1207533.17 (+240.48%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Placed again without the routability mode, the run went through the tree. The padding chains brought the top's registers from 3.44 to 4.90 ns at slow down to a spread of 0.25 ns (4.65 to 4.90 ns, mean 4.70 ns, 1,945 padding buffers), and the partitions' registers to 4.65 to 4.71 ns behind eight to eleven buffers in front of each pin.

Global routing overflowed again in the east::

    congestion-10.rpt: 13,178 overflowed gcells, 10,000 of them vertical, between y = 800 and 1,600 um

A map of cell area in 50 x 200 um bins of the east column showed the cause. Without the routability mode, the east column's units had packed beside the lower SRAM (x = 1,790 to 1,940 um, y = 1,000 to 1,600 um) at 83% to 105% of the bins' area, and the vertical wires from there spilled over the partitions, where the top has no tracks. The run was stopped in global routing.

For top-r6, only the west column's units keep a region, and the routability mode is back. The east column's units stay free, as in top-r2, whose east column routed without overflow.
