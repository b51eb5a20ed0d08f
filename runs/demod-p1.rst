Partition, first placement (demod-p1)
=====================================

The partition was synthesized from its full RTL and taken through global placement at 7.30 ns with the slow and fast corners loaded. Synthesis maps against the slow Liberty with the area script of ABC, which gave the faster logic on this kit.

Synthesis gave 33,281 cells, of which 6,999 were buffers and 2 tie cells, so 26,280 logic cells (the two SRAMs included). The flow removes the synthesis buffers at the floorplan, which left 546,511 um2 of cells and SRAMs. At 52% that asks for 1,050,983 um2 of core, and with the width fixed at 1,490.4 um by the two SRAMs and their gaps (22 + 702.83 + 40 + 702.83 + 22 um) the core became 187 rows high (706.86 um). The floorplan step then reported::

    Design area 548900 um^2 52% utilization.
    Scan: 2669 flops replaced by sg13g2_sdfrbp_1

Global placement at the slow corner, with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Module
     - Worst slack (ns)
     - Failing endpoints
     - Worst path
   * - ``u_chain.u_timing_loop``
     - -1.126
     - 24
     - ``u_cfg.tim_gain[4]`` to ``ctrl[20]``
   * - ``u_chain.u_carrier_loop``
     - -0.652
     - 9
     - ``u_cfg.car_gain[4]`` to ``ctrl[23]``
   * - ``u_chain.u_lock_detect``
     - -0.075
     - 1
     - ``tim_on_sum[1]`` to ``tim_lock``
   * - ``u_chain.u_mf_rrc``
     - -0.031
     - 1
     - ``s3_low[1]`` to ``acc_i[29]``

Total negative slack was -28.06 ns. The two loop filters added, saturated and compared in one cycle through ripple adders. These paths were handed back to the RTL, whose next revision pipelines the loop filters (run demod-p2).

The worst hold path ends on an SRAM data pin. The SRAM's Liberty asks for 0.92 ns of hold at the slow corner, so a write register that sits next to the pin misses hold by 0.66 ns with ideal clocks.

A first power grid with Metal5 straps across the rows failed with PDN-0179: the via stacks from the cell rails to TopMetal1 could not pass a Metal5 strap of the other net, which left several rows on each side of every strap unconnected. The grid therefore keeps Metal5 straps over the SRAMs only, where they cross the SRAMs' Metal4 supply pins, and joins the rails to TopMetal1 directly.

CI checks (``make -f flow/flow.mk ci-checks``) passed in all three modes: every constraint matched an object, ``check_setup`` found no unconstrained endpoint or unclocked register, both SRAMs were fixed inside the core on the grid, and every supply pin was on VDD or VSS. Not checked in this run: the clock tree, routing, and hold after repair.
