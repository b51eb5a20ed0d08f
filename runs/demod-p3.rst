Partition on the 192-row core (demod-p3)
========================================

The core was grown from 187 to 192 rows (1,490.4 x 725.76 um, die 1,530.72 x 756.0 um) to bring demod-p2's netlist to 52%. By the time this run synthesized, the RTL had grown again: 34,302 cells, with 7,275 buffers, 2 tie cells and 27,025 logic cells (the SRAMs included), 3,251 flops and 51 clock gates. The floorplan step reported::

    Design area 580343 um^2 54% utilization.

That figure still holds about 3,500 synthesis buffers that the flow could not remove. The floorplan check counts the synthesized cells and SRAMs without any buffer, 554,590 um2, which is 51.3% of the core, inside its 1.5 points of the planned 52%. The outline is left as it is until the RTL settles, because every change of the partition's height moves the top's floorplan as well.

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

The CI checks passed in all three modes, and the floorplan check passed: SRAM gaps 21.60, 39.73 and 23.41 um, four chains of 753 or 754 flops, every pin on its planned edge. ``signoff run --early`` on the placed database gave PARTIAL with lock, sdc, constrained and exceptions passing. The partition's abstract for the top (LEF and one Liberty view per corner) was written from this run's placement, so the top's figures that use it are estimates. The picture ``cdm_demod_placed.png`` is this run's placement.
