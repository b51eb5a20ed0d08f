Partition after the loop filters were pipelined (demod-p2)
==========================================================

The RTL revision that pipelines the loop filters, the interpolator operands and the filter accumulator was taken through detailed placement on the outline of demod-p1.

Synthesis gave 32,955 cells: 7,076 buffers, 1 delay cell, 2 tie cells and 25,876 logic cells (the two SRAMs included), with 3,132 flops and 49 clock gates. Without the synthesis buffers the cells and SRAMs took 562,586 um2, 53.4% of the 187-row core, against the 52% planned. The next run grows the core to 192 rows (725.76 um), which gives 52.0% on this netlist.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clock)
     - demod-p1
     - demod-p2
   * - Setup WNS at global placement
     - -1.13 ns
     - +0.46 ns
   * - Setup TNS at global placement
     - -28.06 ns
     - 0.00 ns
   * - Setup WNS after detailed placement
     - not run
     - +0.41 ns
   * - Hold WNS (SRAM data pin)
     - -0.66 ns
     - -0.67 ns
   * - Cell area after detailed placement
     - not run
     - 645,299 um2 (61%)

The detailed placement report had no slew, capacitance or fanout violation. The worst hold path is still a write register into ``A_DIN`` of an SRAM::

    Startpoint: u_fifo.u_bank1.write_data_q[1]$_DFF_PN0_
    Endpoint: u_fifo.u_bank1.u_sram.u_macro
    Corner: slow
                                     -0.67   slack (VIOLATED)

This is left to hold repair after the clock tree. Every SRAM input needs about 0.7 ns of delay at the slow corner, which is 2 x 110 pins of the functional and BIST ports, unless the SRAM's clock pin is clocked earlier than its write registers. Clock tree and repair were not run.
