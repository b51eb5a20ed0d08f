Top placement with the pipelined channelizer (top-t3)
=====================================================

The top was synthesized again after the channelizer's selected digits were registered before their sum, and placed with the partition's abstract written from the 13-tap partition's detailed placement (demod-p4's placement, rebuilt for demod-c2). Synthesis gave 15,933 cells: 4 partitions, 2 SRAMs, 963 buffers, 2 tie cells and 14,962 other logic cells, with 3,417 flops. Figures rest on the partition's placed abstract and an ideal clock, so they are estimates.

Several placements were needed before the placed slack came within the target. Each was read from the worst paths (``make -f flow/flow.mk paths``), the cell positions per module and the placed picture.

#. The new RTL alone gave -1.07 ns in ``u_channelizer`` (``product_q`` to ``branch_q``). About 800 of the channelizer's registers sat in the east column. The chains were stitched on the placement that runs before the pins are placed, where the top's logic lands anywhere, and the final placement kept the stitched neighbours together. The top now stitches its chains on the final global placement (``flow/cdm_top/global_place.tcl``). Timing-driven placement had also upsized 38 scan flops, which the stitch skipped, so they are returned to ``sg13g2_sdfrbp_1`` first.
#. The channelizer then stayed in the west column and its paths passed, but the released reset missed its recovery check by 1.77 ns. The placement's fanout repair had built the reset tree from chains of ``sg13g2_buf_1``. A setup repair in a scratch session left -0.51 ns on ``u_band3/rst_n``, whose budget is 3.0 ns, with the synchroniser placed at (211, 824) um. The synchroniser's two flops are now fixed in the west column in the channel between ``u_band1`` and ``u_band2`` (``flow/cdm_top/reset_sync.tcl``), and the top repairs setup once after detailed placement (``flow/cdm_top/detail_place.tcl``).
#. That left one path at -0.62 ns::

       _14428_/Y (sg13g2_xnor2_1)   cap 0.100 pF   slew 1.296   delay 1.048
       place5738/X (sg13g2_buf_8)                                delay 0.404
       u_channelizer.product_q[17]$_DFF_PN0_/D                  slack -0.623

   The adder behind it stood at x = 430 to 640 um in the channel between ``u_band2`` and ``u_band3``, while its register stood in the west column. The channels between, above and below the partitions now carry soft placement blockages (``flow/cdm_top/macros.tcl``), since the plan keeps them for test and BIST wires.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clock)
     - top-t2
     - top-t3
   * - Setup WNS after detailed placement
     - -2.32 ns
     - -0.046 ns
   * - Setup TNS
     - -71.20 ns
     - -0.080 ns
   * - Failing endpoints, functional mode
     - 21
     - 2 (``u_channelizer``, ``picked_q`` to ``product_q``)
   * - Hold WNS (ideal clock, before repair)
     - -1.66 ns
     - -1.62 ns
   * - Scan chains
     - 4 x 713 or 714
     - 4 x 854
   * - Design area, partitions and SRAMs included
     - 5,152,619 um2
     - 5,189,629 um2

The floorplan check passed on the placed top (channels 49.14 um, no row under a macro halo, four chains of 854 flops, every scan flop on a chain). The picture ``cdm_top_placed.png`` is this run's placement. Not run here: clock tree, routing, and timing with the routed partition's views.
