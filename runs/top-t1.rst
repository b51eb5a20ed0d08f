Top through placement (top-t1, top-t2)
======================================

The top was synthesized with the partition as a black box and placed with the partition's abstract from demod-p3 (LEF and one Liberty view per corner, each written in a session of its own). Its figures are therefore estimates. The floorplan is 2,040 x 3,280 um. The four partitions stand at x = 170.4 um from ``u_band0`` at y = 52.92 um, 756 um high with 49.14 um (13 rows) between them, and the two output-buffer SRAMs stand along the east edge in R270, their pins facing west, with an 80 um gap at mid height for the AXI pins.

Synthesis gave 15,156 cells: 980 buffers, 2 tie cells, 4 partitions, 2 SRAMs and 14,168 other logic cells, with 2,854 flops. The synchroniser's first stage stayed a plain flop and the other 2,853 became scan flops in four chains of 713 or 714.

In top-t1 the flow's worst path ran from ``test_mode`` through the reset bypass into the reset tree::

                          2.90    2.90 v input external delay
                  0.46    0.24    3.50 v _21490_/S (sg13g2_mux2_1)
                                  ...
                  0.34    0.00   10.35 ^ u_out_buffer.queue[46]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbp_1)
                                 -3.60   slack (VIOLATED)

That path is timed in no mode: ``test_mode`` is held by case analysis, and in shift the reset pin is held released. The flow now holds ``test_mode`` at 0 in a flow-only constraint. In the functional mode the run also showed the bands' ``scan_in`` pins at -0.44 ns: with 2.9 ns outside the top pin, 2.4 mm of wire up to ``u_band3`` and the partition's own 2.42 ns did not fit the cycle. The top's test pins now keep 1.5 ns outside.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clock)
     - top-t1
     - top-t2
   * - Flow setup WNS after detailed placement
     - -3.60 ns
     - -2.32 ns
   * - Flow setup TNS after detailed placement
     - -6,200.81 ns
     - -71.20 ns
   * - Failing endpoints in the functional mode
     - 111
     - 21
   * - Hold WNS
     - -1.66 ns
     - -1.66 ns
   * - Slew and capacitance violations
     - 4 and 1
     - 2 and 0

The functional mode's failing endpoints in top-t2 are RTL paths:

.. list-table::
   :header-rows: 1

   * - Module
     - Worst slack (ns)
     - Endpoints
     - Worst path
   * - ``u_channelizer``
     - -2.319
     - 18
     - ``s0_select[0]`` to ``product_q[130]``, coefficient select, shifted terms and their sum in one cycle
   * - ``u_cfg_parser``
     - -0.037
     - 3
     - ``u_link_rx.sample_q[7]`` to ``drop_count[5]``

CI checks passed in all three modes at global placement, the floorplan check passed (channels 49.14 um, chains 713 to 714), and ``signoff run --early`` gave PARTIAL with lock, sdc, constrained and exceptions passing. The picture ``cdm_top_placed.png`` is top-t2's placement. Not run: clock tree, routing, flat timing with the partition's netlist.
