Partition clock tree (demod-c1)
===============================

The clock tree was built on demod-p4 with clusters of 8 sinks and buffers every 100 um, as the kit's fanout limit of 8 asks. Timing repair then ran in the flow's post-tree hook, after the constraints were read again with the tree built, so that the port budgets count from the registers' mean clock arrival. The tree step's own report shows the slack from before that hook.

The hook repaired setup first and then hold::

    [INFO RSZ-0094] Found 160 endpoints with setup violations.
           0* | ... |   -0.350 |       -5.4 |      -26.5 |    160 | u_sync.window\[30\]$_DFF_PN0_/RESET_B
        final |       0 |     238 |            0 |    +0.6% |   0.031 |   0.000 | sb_q_q[8]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 238 hold buffers.

Hold repair started at -0.507 ns on ``A_DIN[3]`` of SRAM 1. Most of the hold buffers went onto the SRAMs' data, address and BIST pins, whose Liberty asks for 0.9 to 1.0 ns of hold at the slow corner and 0.3 to 0.4 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure, functional mode, both corners, placement parasitics
     - demod-p4 (ideal clock)
     - demod-c1
   * - Setup WNS
     - -0.08 ns
     - +0.088 ns
   * - Setup TNS
     - -2.01 ns
     - 0.00 ns
   * - Hold WNS
     - -0.66 ns
     - +0.026 ns
   * - Cell area
     - 638,462 um2 (59%)
     - 683,466 um2 (63%)

The registers' clock arrivals (``make -f flow/flow.mk latency``, SRAMs and clock gates aside):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Mean latency
     - Latest
     - Spread
   * - slow
     - 3,014
     - 1.974 ns
     - 2.102 ns
     - 0.324 ns
   * - fast
     - 3,014
     - 0.966 ns
     - 1.017 ns
     - 0.177 ns

The latency lies within the partition's 2.4 ns budget, but the slow corner's spread of 0.324 ns is over the 0.3 ns allowed inside a partition. The stock tree balances gated and free branches coarsely, so the next step is a tree of the project's own. Not run: global and detailed routing, extraction, and the SRAM clock pins' arrival against their capture flops.
