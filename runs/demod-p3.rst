Partition on the 192-row core (demod-p3)
========================================

The core was grown from 187 to 192 rows (1,490.4 x 725.76 um, die 1,530.72 x 756.0 um) to bring demod-p2's netlist to 52%. By the time this run synthesized, the RTL had grown again: 34,302 cells, with 7,275 buffers, 2 tie cells and 27,025 logic cells (the SRAMs included), 3,251 flops and 51 clock gates. The floorplan step reported::

    Design area 580343 um^2 54% utilization.

By the flow's own count (the cells that remain after it removes the synthesis buffers) the start is 53.7%, above the plan. The outline is left as it is until the RTL settles, because every change of the partition's height moves the top's floorplan as well.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clock)
     - demod-p2
     - demod-p3
   * - Setup WNS at global placement
     - +0.46 ns
     - +0.43 ns
   * - Setup WNS after detailed placement
     - +0.41 ns
     - +0.41 ns
   * - Setup TNS
     - 0.00 ns
     - 0.00 ns
   * - Hold WNS (SRAM data pin)
     - -0.67 ns
     - -0.63 ns
   * - Cell area after detailed placement
     - 645,299 um2 (61%)
     - 667,373 um2 (62%)

The partition's abstract for the top (LEF and one Liberty view per corner) was written from this run's placement, so the top's figures that use it (top-t1, top-t2) are estimates. The RTL then moved to 13 matched-filter taps, and the next run (demod-p4) replaced this one's database.
