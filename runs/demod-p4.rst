Partition at 13 matched-filter taps (demod-p4)
==============================================

The RTL moved to 13 matched-filter taps, the count that brings the partition nearest its planned size, and the flow rebuilt from synthesis on the 192-row core of demod-p3.

Synthesis gave 32,671 cells: 6,947 buffers, 3 delay cells, 2 tie cells and 25,719 logic cells (the two SRAMs included), with 3,014 flops and 51 clock gates. The floorplan step reported::

    Design area 557014 um^2 51% utilization.
    Scan: 3014 flops replaced by sg13g2_sdfrbp_1

The floorplan check counts the synthesized cells and SRAMs without any buffer, 554,590 um2 over 1,081,673 um2 of core, 51.3%, which is within 1.5 points of the planned 52%. The outline therefore stays at 1,490.4 x 725.76 um of core.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clock)
     - demod-p3 (17 taps)
     - demod-p4 (13 taps)
   * - Cells after synthesis
     - 34,302
     - 32,671
   * - Setup WNS at global placement
     - +0.43 ns
     - +0.32 ns
   * - Setup WNS after detailed placement
     - +0.41 ns
     - -0.08 ns
   * - Setup TNS after detailed placement
     - 0.00 ns
     - -2.01 ns
   * - Hold WNS (SRAM data pin)
     - -0.63 ns
     - -0.66 ns
   * - Cell area after detailed placement
     - 667,373 um2 (62%)
     - 638,462 um2 (59%)

The worst setup path after detailed placement is the reset: ``rst_n``, 3.0 ns after the mean clock arrival, through the reset buffers to the recovery check of ``u_sync.turns[1]``, 0.08 ns short with an ideal clock. The clock tree run (demod-c1) closes it.

On this database the CI checks passed in all three modes, and the floorplan check passed: SRAM gaps 21.60, 39.73 and 23.41 um, no row in a keep-out, every pin on its planned edge, and four chains of 753 or 754 flops. ``signoff run --early`` on the placed database gave PARTIAL with lock, sdc, constrained and exceptions passing. From a clean build directory, ``make -f flow/flow.mk ci-place`` took 6 minutes 23 seconds on 8 threads, synthesis included. The picture ``cdm_demod_placed.png`` is this run's placement.
