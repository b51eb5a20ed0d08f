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
   * - top-r9
     - ``cdm_top``
     - The sample link counted from the ``clk`` pin with its delay line, long nets buffered at placement, sign-off passed but for the record
   * - top-r10
     - ``cdm_top``
     - Placed clock trunk, first attempt: hold at fast missed after the ECO
   * - top-r11
     - ``cdm_top``
     - Placed clock trunk, second attempt with kept channel rows: setup 0.001 ns short and the flat check missed, not adopted
   * - top-r12
     - ``cdm_top``
     - Placed clock trunk, third attempt: east tap fed from the trunk through the channel between ``u_band0`` and ``u_band1``, trims sized at both corners, registers back to their logic at placement; sign-off passed but for the record, the flat check passed, made the default tree
   * - top-p1
     - ``cdm_top``
     - East column units held in lanes during global placement, the merger in a lane of its own: global route overflow beside the lower SRAM
   * - top-p2
     - ``cdm_top``
     - The merger in the port lane: global route with no overflow, positive slack between the east units, the buffer-delay target missed on control nets
   * - top-p3
     - ``cdm_top``
     - The east units' control in compact boxes at mid height: global route overflow across the AXI gap, 668 east paths over 0.5 ns of buffers against 680, plan not kept
   * - demod-s6 to demod-s8
     - ``cdm_demod``
     - The partition from the folded sources: clock slew at three pads, fixed by the ECO's moving and sizing of the pad, SIGNOFF PASS
   * - top-r13
     - ``cdm_top``
     - The first top from the folded sources with the east column in lanes: two arm stages instead of five, partition pins at 2.08 to 2.12 ns, sign-off open on the reader's cross-band alignment paths (-0.378 ns)
   * - top-r14
     - ``cdm_top``
     - Setup repaired to a 0.4 ns margin and the ECO's hold to 0.04 ns: every sign-off check but the record passes; sample link setup +0.424 ns
   * - top-r15
     - ``cdm_top``
     - A setup allowance on the sample link's delay line: the link's margins recovered, but the reader's cross-band paths missed setup by 0.158 ns after the post-route ECO's rerouting
   * - top-r16
     - ``cdm_top``
     - A second post-route ECO round on sign-off's parasitics of the first: SIGNOFF PASS with +0.193 ns of setup, sample link +0.702 / +0.546 ns
   * - demod-s9, top-s5
     - both
     - Release 2.0's first candidate: ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels, not released for its sample link setup margin (record ``release-2.0.rst``, last section)
   * - top-r17
     - ``cdm_top``
     - The east clock branch's channel found from the partitions (design review row E7): the top rebuilt from release 2.0's synthesis gave its databases by SHA-256
   * - demod-s10, top-s6
     - both
     - Release 2.0: ``make signoff`` from a clean checkout of commit 1239a83, SIGNOFF PASS at both levels and every project check passed (record ``release-2.0.rst``)
   * - demod-s11, demod-s12
     - ``cdm_demod``
     - The BIST engine's reset change: an SRAM read pin next to the ECO's buffers rose from 51 to 72 fF in the ECO's reroute, and the partition's ECO now buffers read pins above 42 fF (record ``demod-s11.rst``)
   * - top-r18
     - ``cdm_top``
     - The four RTL mends: the ECO now buffers a slow input port (``test_mode``) and puts a hold cell on the short branch of an endpoint without setup room; every sign-off check of the top passes; the skew over every flop and SRAM clock pin is 1.004 ns at slow
   * - demod-s13, top-s7
     - both
     - Release 2.1: ``make signoff`` from a clean checkout of commit 742c1c9, SIGNOFF PASS at both levels; the strict antenna deck failed and the skew over every clock pin is a listed miss (record ``release-2.1.rst``)
   * - demod-s14, top-s8
     - both
     - Release 2.2's first candidate, a clean checkout of commit 2fa43aa with the antenna mends: the partition built, the top stopped at its first global route with two gcells of overflow (record ``release-2.2.rst``)
   * - top-r19
     - ``cdm_top``
     - top-s8's placed database with 0.55 of Metal2 held back at global routing: no overflow, and the strict antenna deck found no marker after both ECO rounds (record ``release-2.2.rst``)
   * - demod-s15, top-s9
     - both
     - Release 2.2: ``make signoff`` from a clean checkout of commit 09dbf5f, SIGNOFF PASS at both levels, the strict antenna deck passed with no marker, and the skew over every clock pin is a listed miss (record ``release-2.2.rst``)
   * - top-r20
     - ``cdm_top``
     - Release 2.2's base layout through both ECO rounds with a first clock balance on the routed layout (taps and pairs of arms, on the views' arcs): SIGNOFF PASS, skew over every clock pin 1.048 ns at slow (record ``release-2.3.rst``)
   * - top-r21 to top-r23
     - ``cdm_top``
     - Trials of the balance's trims on the same layout, each stopped at the second round's measure: a pin's buffer sized down, then loads on the arms' long nets, were both undone by the first round's rerouting (record ``release-2.3.rst``)
   * - top-r24, top-r25
     - ``cdm_top``
     - The balance's final form on the same layout: top-r24 failed sign-off's fanout limit at one arm with 9 loads, top-r25 with at most 7 passed, skew 1.033 ns at slow (record ``release-2.3.rst``)
   * - demod-s16, top-s10
     - both
     - Release 2.3: ``make signoff`` from a clean checkout of commit 00e2ec8, the top's clock balance set on the routed layout, SIGNOFF PASS at both levels, and the skew over every clock pin a listed miss (record ``release-2.3.rst``)
   * - demod-s2, top-s1
     - both
     - Release 1.0: ``make signoff`` and ``make views`` from a clean checkout, SIGNOFF PASS at both levels and every project check passed (record ``release-1.0.rst``)
   * - demod-s3, top-s2
     - both
     - Release 1.1: ``make signoff`` from a clean checkout with the placed clock trunk, the top's record renewed from its first pass, SIGNOFF PASS at both levels and every project check passed (record ``release-1.1.rst``)
   * - demod-s4, top-s3
     - both
     - Release 1.1 rebuilt from a clean checkout, with databases of release 1.1's SHA-256 (``runs/deskew-eco.rst``, last section)
   * - demod-d1, top-d1, top-d2
     - both
     - Deskew ECO on release 1.1's layouts on a development build: partition closed (demod-d1), top not closed in four attempts (top-d1), closed at the fifth with three hand-written gates (top-d2) (``runs/deskew-eco.rst``)
   * - demod-s5, top-s4
     - both
     - Release 1.2: ``make signoff`` from a clean checkout, release 1.1 rebuilt and signed off, then the deskew ECO at both levels, SIGNOFF PASS on both ECO configurations and every project check passed on the ECO layouts (record ``release-1.2.rst``)

The project's own checks on netlists (scan shift through every chain, memory BIST) have a record of their own, Scan shift and BIST on the netlists.

Layout pictures
---------------

The pictures are drawn by the flow's ``picture`` stage, which saves a database as the OpenROAD viewer shows it by default, at ``PICTURE_RESOLUTION`` um per pixel (2.0 unless set).

.. list-table::
   :header-rows: 1

   * - Picture
     - Layout
     - Size
   * - ``cdm_demod_placed.png``
     - The partition's placement of release 2.1 (demod-s13)
     - 802 x 407 pixels
   * - ``cdm_demod_routed.png``
     - The partition's final ECO layout (``eco`` variant) of release 2.1 (demod-s13), drawn from the release run's build
     - 1,604 x 815 pixels, at 1.0 um per pixel
   * - ``cdm_top_placed.png``, ``cdm_top_routed.png``
     - The placement and final ECO layout of release 2.1 (top-s7), drawn from the release run's build
     - 1,171 x 1,741 pixels
   * - ``cdm_top_units_placed.png``
     - The detailed placement of release 2.1 (top-s7, ``base/3_place.odb``), with each top unit's cells in its own colour, drawn by ``scripts/unit_picture.py`` (``openroad -python -exit scripts/unit_picture.py DATABASE runs/cdm_top_units_placed.png``) rather than by the ``picture`` stage. Key from the bottom up: link and reset (white), channelizer (blue), configuration parser (cyan), BIST controller (violet), deskew reader (red), merger (orange), out buffer (green), packetizer (magenta), AXI stage (yellow), cells of no unit (grey); partitions and SRAMs as white outlines
     - 1,066 x 1,641 pixels, at 2.0 um per pixel
   * - ``cdm_demod_deskew.png``, ``cdm_top_deskew.png``
     - The deskew ECO's final layouts of release 1.2 (``deskew`` variant, runs demod-s5 and top-s4), drawn from the development build's databases, which have the release run's SHA-256 (``runs/release-1.2.sha256``), with ``make -f flow/flow.mk picture LEVEL=LEVEL PICTURE_STAGE=deskew PICTURE_ODB=build/flow/LEVEL/results/ihp-sg13g2/LEVEL/deskew/6_final.odb`` (the partition's with ``PICTURE_RESOLUTION=1.0``). The ECO's 173 new cells are too few to see at this scale
     - 1,604 x 815 and 1,171 x 1,741 pixels

The routed pictures are made with ``make -f flow/flow.mk picture LEVEL=LEVEL PICTURE_STAGE=routed PICTURE_ODB=build/flow/LEVEL/results/ihp-sg13g2/LEVEL/VARIANT/6_final.odb``, the partition's with ``PICTURE_RESOLUTION=1.0``, since at the default resolution it is too small to read; the placed one with ``PICTURE_STAGE=placed``.
