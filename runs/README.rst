Flow runs
=========

Each run of the place-and-route flow that decided something has a record here, and ``runs.csv`` gives its figures. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns of setup uncertainty, from the flow's own reports. Before the clock tree the clock is ideal, so these figures are estimates, and a top-level figure rests on the partition's abstract.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Record
   * - demod-p1
     - ``cdm_demod``
     - First synthesis and placement, outline sizing, power grid layers
   * - demod-p2
     - ``cdm_demod``
     - Pipelined loop filters, hold at the SRAM inputs
   * - demod-p3
     - ``cdm_demod``
     - Core of 192 rows, abstract for the top
   * - demod-p4
     - ``cdm_demod``
     - 13 taps, CI checks, floorplan check and early sign-off
   * - demod-c1
     - ``cdm_demod``
     - Clock tree and repair after re-reading the constraints
   * - demod-c2
     - ``cdm_demod``
     - Clock tree with early SRAM clocks and buffered early registers
   * - demod-r1
     - ``cdm_demod``
     - Global and detailed routing, fill, extraction, GDS and the abstract for the top
   * - demod-e1
     - ``cdm_demod``
     - Post-route ECO for hold at the input registers and the SRAM read-pin load
   * - top-t1, top-t2
     - ``cdm_top``
     - Top through placement with the partition's abstract
   * - top-t3
     - ``cdm_top``
     - Top placement with the pipelined channelizer, chains stitched after placement, channels blocked
   * - top-c1
     - ``cdm_top``
     - Top clock tree, partition balance and global route
   * - top-r1
     - ``cdm_top``
     - Top detailed routing, antenna repair, fill, extraction and GDS
   * - top-r2
     - ``cdm_top``
     - Top rebuilt from the tree with ungated SRAM taps and stronger padding, routed to GDS
   * - demod-s1
     - ``cdm_demod``
     - Views from the ECO layout and the partition's whole sign-off run on it (SIGNOFF PASS)
   * - top-r3
     - ``cdm_top``
     - Column regions in global placement, a trial of the tree with the macros hung last, global route overflow
   * - top-r4
     - ``cdm_top``
     - West column widened on the same die, padding chains, global route overflow beside the SRAMs
   * - top-r5
     - ``cdm_top``
     - Wider die, placement without the routability mode, global route overflow beside the lower SRAM
   * - top-r6
     - ``cdm_top``
     - West column's regions only, routed to GDS, the top's sign-off and the flat check on it
   * - top-r7
     - ``cdm_top``
     - Clean build, clock wires estimated on Metal4, the deskew reader's registers moved east, the ECO running again at the top
   * - top-r8
     - ``cdm_top``
     - The deskew reader's own logic moved east, the ECO's setup repair, clock buffer moves and gate feed, SIGNOFF PASS and the flat check's skew met

The project's own checks on netlists (scan shift through every chain, memory BIST) have a record of their own, Scan shift and BIST on the netlists.
