Aalborg-CDM specification
=========================

Aalborg-CDM is the four-band channelizer and demodulator of the split-band ground receiver. The payload splits its downlink across four adjacent QPSK subbands. The design takes the converter's complex 12-bit samples at one per clock, splits them into the four subbands, demodulates each band, removes the differential delay between the bands and sends the rejoined bytes to the decoder on an 8-bit AXI4-Stream port. It is built on IHP SG13G2 with OpenROAD-flow-scripts, and closes at 137 MHz.

The design has two levels. The top, ``cdm_top``, holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, the output buffer, the packetizer and the BIST controller. The partition, ``cdm_demod``, is hardened once and placed four times (``u_band0`` to ``u_band3``). It demodulates one subband and holds that band's deskew FIFO. What you see at the ports and registers of both levels is given in the interface description (Interface of Aalborg-CDM). The numerics of the demodulator, the partition's control units and the top's units are given in Demodulator numerics, Partition units and Top units.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Clock ``clk``
     - 137 MHz, 7.30 ns
     - required
   * - Input
     - one complex 12-bit sample per clock
     - required
   * - Subband sample rate
     - one sample per 4 clocks, 34.25 Msps
     - four-path critically sampled channelizer
   * - Symbol rate per band
     - one symbol per 8 clocks, 17.125 Mbaud
     - matched filter at 2 samples per symbol
   * - Bytes per band
     - one byte per 32 clocks
     - QPSK, 2 bits per symbol
   * - FIFO words per band
     - one 32-bit word per 128 clocks
     - 4 bytes per word
   * - Merged output
     - one byte per 8 clocks, 17.125 MB/s
     - four bands
   * - Deskew FIFO
     - 512 words, 478 us of one band, 476.5 us (510 words) usable (473 us and 507 words in release 1.1)
     - The top keeps the latest band's marker word and one word between writer and reader. The first lockstep read takes the marker words as soon as the top has seen them written, and the overflow rule allows 511 unread words, so 510 x 128 x 7.30 ns = 476.5 us. Release 1.1 kept 2 words between writer and reader and waited for 2 more words at alignment, so 507 x 128 x 7.30 ns = 473.7 us. Release 1.2 brought the change into release 1.1's layouts as a functional ECO.
   * - Output buffer
     - 512 words, 2,048 bytes, 120 us at the output rate
     - 2,048 x 8 x 7.30 ns = 119.6 us
   * - Band frame
     - 8,192 bytes by default, 1.91 ms
     - pairing on markers holds while the skew is under half a frame, 956 us
   * - SRAM
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um, 96,267 um\ :sup:`2`
     - IHP SG13G2 SRAM library, ten in all
   * - Cells
     - about 32,700 per partition and 15,900 at the top, as synthesized
     - synthesis at ``MF_TAPS`` 13 with its buffers, SRAMs and partitions counted as one cell each (32,669 in demod-s1 and 15,927 in top-r8)

The matched filter length ``MF_TAPS`` (odd, 13 to 21) is the sizing parameter. It was set once, after the first synthesis, to bring the partition nearest the first estimate of 17,000 cells. The demodulator chain alone synthesised to 22,256 cells at 13 taps, 22,448 at 15, 23,707 at 17, 24,010 at 19 and 25,262 at 21, so ``MF_TAPS`` is 13, the smallest count allowed. Throughput does not depend on ``MF_TAPS``.

The planned sizes were corrected from the first estimates of 17,000 and 15,000 cells to what the design measured at 13 taps. The chain has 16 multipliers and about 2,400 flops, and with the FIFO control, frame sync, band registers, BIST engines and the two SRAMs the partition holds 25,719 logic cells. Synthesis adds about 6,950 buffers to repair fanout and load, which brings the count to 32,669 cells in demod-s1. The top synthesized to 14,962 logic cells, 963 buffers, 2 tie cells and its four partitions and two SRAMs in top-t3, and to 15,927 cells in top-r8. Each flop is replaced by its scan flop after synthesis, one for one, so scan adds area but no cells to these counts. The plan is therefore about 32,700 synthesized cells per partition and 15,900 at the top. No logic was added or removed to reach these figures.

Clocks, modes and resets
------------------------

There is one clock, ``clk``, and no asynchronous domain. The only asynchronous input is ``rst_n``. The SDC clock is ``clk`` at both levels.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 7.30 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``scan_shift``
     - 40.0 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - 7.30 ns
     - ``test_mode`` 0, ``scan_en`` 0, the SRAMs' BIST select 1

Setup is met at the slow corner (1.08 V, 125 C) and hold at both the slow and the fast corner, with 5% on-chip variation, 0.22 ns setup uncertainty and 50 ps hold uncertainty.

The top synchronises ``rst_n`` in ``rst_sync``, which is placed at mid height in the west column (see Floorplan). The released reset drives the top's registers and every partition's ``rst_n`` port, so a partition sees a reset that is synchronous to ``clk`` and is timed as a recovery and removal path from the top's reset register. The partition's ``rst_n``, ``test_mode`` and ``scan_en`` ports are not registered, because a scan flop there would reset the band during shift. While ``test_mode`` is 1 the reset bypasses the synchroniser, so that scan controls it at both levels.

Pipelines and latencies
-----------------------

The carrier loop closes within 8 cycles, from a sample entering the derotator to the phase that derotates the next symbol: derotator input register, two multiplier stages, decision and phase error, loop filter, phase accumulator and table lookup, with one cycle spare. Symbols can arrive 4 clocks apart when the timing loop gives two in one sample slot. The second of them is then derotated with a phase that does not yet include the first one's update.

A deskew read counts from the edge that launches ``rd_en`` and ``rd_addr`` at the top to the edge that loads the merged word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - partition input register
   * - 2
     - SRAM address capture
   * - 3
     - ``DOUT`` capture flop
   * - 4
     - partition output register, after the SRAM select
   * - 5
     - top receive register
   * - 6
     - merger register

The seventh cycle of the limit is spare, for a repeater flop if the farthest band needs one. All four bands keep the same latency.

At the slow corner the SRAM's read data appear 5.2 to 5.5 ns after its clock. With 5% derate and 0.22 ns of uncertainty this leaves 7.30 - 0.22 - 1.05 x 5.5 = 1.3 ns for the wire and the capture flop's setup, so every ``DOUT`` bit goes straight to a flop within about 50 um of its pin. The SRAM's clock pin must not arrive later than those flops' clock.

Port budgets
------------

At the top, the limits give the sample link an input delay of 2.9 ns and the AXI4-Stream port 3.6 ns in both directions, with a ``sg13g2_buf_2`` driver and 20 fF of load. The AXI4-Stream port counts from the mean clock arrival at the top's registers, which is how the sign-off command takes port budgets, and each port register's clock lies within 300 ps of that mean. The decoder is taken to be clocked at that mean arrival.

Sample link capture
~~~~~~~~~~~~~~~~~~~

The converter launches ``smp_*`` on its own edge of ``clk``, which is the edge at the ``clk`` pin, so the sample link counts from the pin. In ``func`` and ``bist`` its input delay is ``-clock clk`` with no reference, 2.9 ns late and 0 early. In ``scan_shift`` the capture registers take their neighbours' bits and the pins are not timed, so that mode keeps the mean-based count of the other ports.

The ``link_rx`` capture registers stay on the balanced tree beside the SW pins, so they see the edge a whole tree after the pin, a latency L of about 3.5 ns at slow and 1.7 ns at fast. The converter's data change between 0 and 2.9 ns after each pin edge, which leaves an eye of 4.4 ns. Each of the 26 inputs therefore passes the same delay line d between its port buffer and its register, which takes the word launched one edge earlier. Hold needs d, derated early, to exceed L, derated late, plus the 50 ps hold uncertainty. Setup needs 2.9 ns plus d, derated late, within the 7.30 ns period plus L, less the 0.22 ns uncertainty and the register's setup time. The path from the pin to the register already holds about 0.9 ns at slow, so the chain is sized from the inputs' own slacks and not from L alone.

The flow sizes the chain after the clock tree is built. It measures the worst setup slack at slow and hold slack at fast over the 26 inputs with no chain and again with six long cells, and from these takes the delay of one cell at each corner. It then chooses the number of long cells (``sg13g2_dlygate4sd3_1``) and of short trim cells (``sg13g2_dlygate4sd1_1``, up to four) that leaves the larger of the two smaller margins. Every input gets the same chain, so that one word is captured together, and the cells are placed on a line from the port buffer to the register and kept from later sizing. The chain's slow-to-fast delay ratio (about 2.5 with wire) is higher than the tree's (about 2.2), which limits the margin that can be had on both sides to about 0.5 ns at the flow's estimate.

In release 1.1 (run top-s2, on the placed trunk) each input carries nine ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1``; release 1.0 (run top-s1, on the stock tree) had eight and four. The delays below are those of the chain alone on sign-off's extraction, late for setup and early for hold, read on ``smp_q[2]`` and ``smp_i[11]``. The slacks are the worst over the 26 inputs in the project's flat check, on the same parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Chain delay, late / early
     - Setup slack
     - Hold slack
   * - slow
     - 6.20 to 6.21 / 5.29 to 5.30 ns
     - +0.809 ns
     - +1.399 ns
   * - typical
     - 3.86 / 3.32 to 3.33 ns
     - +2.175 ns
     - +0.814 ns
   * - fast
     - 2.58 / 2.27 ns
     - +2.937 ns
     - +0.508 ns

At the tree stage the flow's estimate gave 0.739 ns of setup at slow and 0.550 ns of hold at fast. The aim was 0.6 to 0.8 ns on both sides, so fast hold falls 0.09 ns short of it (release 1.0: +0.679 ns and +0.527 ns), and the typical corner keeps over 0.8 ns on both sides.

In releases 2.0 and 2.1 each input carries nine ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``, and in release 2.2 eight and three. Routed, the long cells of release 2.0's first candidate (run top-s5, nine long and two trim cells) took 0.65 to 0.74 ns each at slow against the 0.631 ns that the trial measured on placement parasitics, and setup fell to +0.424 ns. The chain is therefore chosen with 0.39 ns more setup than hold (``SAMPLE_SETUP_ALLOWANCE`` in the top's clock settings), which drops one trim cell. In release 2.3 (run top-s10), with the same chain, the project's flat check gives the worst of the 26 inputs +0.923 ns of setup at slow and +0.511 ns of hold at fast (flat timing note).

The stock hold repair is kept off the sample link in the flow's own constraints, since the chain sets its hold and the repair would add a cell to single inputs. Sign-off times the link's hold in full.

Every partition port except ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` is registered on the partition side within about 50 um of its pin, and the top registers the other end. Each such path runs from a register in one level to a register in the other. Each level counts its budgets from the mean clock arrival at its own registers, and the two means may differ by the 0.3 ns skew budget between the levels. Of the 7.30 ns cycle, 0.22 ns is setup uncertainty and 0.3 ns that skew, which leaves 6.78 ns for the two halves.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - Contents
   * - Partition side
     - 2.2 ns
     - port register next to the pin and the pin buffer (about 0.9 ns at the slow corner with derate), plus up to 0.3 ns of the register's offset from the mean
   * - Top side
     - 4.58 ns
     - register, up to about 1.5 mm of repeated wire from a column to the farthest band, and setup
   * - Partition SDC
     - 4.88 ns
     - input and output delay, 7.30 - 0.22 - 2.2, from the mean arrival; the 0.3 ns skew is the difference to the top's 4.58 ns
   * - ``rst_n``
     - 3.0 ns outside
     - the top's reset register at mid height and up to 1.57 mm (x plus y) to the farthest band's pin, ``u_band3``'s in release 2.1 (not measured again in releases 2.2 and 2.3), leaving 4.08 ns for the partition's reset tree as a recovery path

Minimum delays are 0 on both sides, so the top's registers and wires must give at least the skew plus a port register's hold at the fast corner. The flat timing check shows this. ``test_mode`` and ``scan_en`` take the same 3.0 ns as ``rst_n``, but every sign-off mode holds them by case analysis. At the top, the test pins on the south edge keep 1.5 ns outside.

Floorplan
---------

The partition is a rectangle with a core of 1,490.4 x 725.76 um (192 rows) inside a die of 1,530.72 x 756.0 um. Its height follows from trial synthesis at 52% starting utilization, counted as standard cells and SRAMs over core area without the synthesis buffers: 25,719 logic cells and the two SRAMs give 51.3%. The first plan's 650 um of core height assumed the first estimate of 17,000 cells. The two SRAMs sit side by side along the north edge, unrotated, with their pins facing south into the logic. They stand 22 um from the west and east core edges and 40 um apart (22 + 702.83 + 40 + 702.83 + 22 = 1,490 um). A halo of 10 um on the pin edge lets the capture flops sit next to the pins. Below them, 725.76 - 136.97 - 10 = 579 um of height is left for logic. The datapath runs west to east in that band: matched filter and interpolator in the west third, loops and frame sync in the middle, packer and FIFO control under the SRAMs' address pins, and the ``DOUT`` capture rows along both pin edges. Read data are collected east to the output registers. The BIST engines sit at the middle of each pin edge, and the scan and BIST pins at the west end of the south edge.

The top is a rectangle of 2,130.24 x 3,280 um, taller than the plan's 2,870 um because each partition is 756 um high (4 x 756 + 3 x 49.14 channels + the south and north margins). The four partitions are stacked north to south with channels of 49.14 um (13 rows), ``u_band0`` at the south. A west column 250 um wide holds ``link_rx`` at the SW corner, the channelizer at mid height, the configuration parser and the BIST controller. Its width leaves the column's units at about 30% of its area, because at 160 um global routing overflowed beside the channelizer. The flops of ``rst_sync`` are fixed in that column level with the channel between ``u_band1`` and ``u_band2``, 1.32 mm north of the ``rst_n`` pin in release 2.1, so that the released reset reaches every band's ``rst_n`` within its 3.0 ns budget. An east column 330 um wide holds the deskew reader, the merger, the output buffer's logic, the packetizer and the AXI stage. The two output-buffer SRAMs stand along the east edge, turned so that their pins face west, with the AXI pins in the gap between them. Every band's samples enter its west edge from the west column, and its read port faces the east column, so the channels carry only test and BIST wires, and the channel between ``u_band0`` and ``u_band1`` also the east clock branch on three rows kept for it. During global placement the west column's units are held in that column's region, since the placer's straight-line wire model does not see the detour round a partition, and the east column's units are held in lanes of their own (see East column below). A register outside the east column's lanes whose input gate lies more than 300 um away, with less than 1 ns of input slack on that placement and at least 2 ns more (and at least 1 ns) at its output, then moves with that gate to the gate's own drivers, so that the long net is its output: placed by wire length alone, ``u_cfg_parser.frame_write[3]`` had sat by ``u_band3``'s pins, 1.7 mm from its logic, and was release 1.0's worst setup path (top-s1, top-r12). Test pins lie along the south edge.

Signals use Metal1 to Metal5 at both levels. The partition's grid has Metal5 stripes over the SRAMs, where they cross the SRAMs' Metal4 supply pins, and TopMetal1 stripes that carry its supply pins. Over the rows the cell rails join TopMetal1 directly, because Metal5 stripes across the rows blocked the rails' via stacks. At the top, TopMetal1 straps cross the turned SRAMs' Metal4 pins, since Metal5 would run parallel to them. The top's grid is Metal5, TopMetal1 and TopMetal2, with TopMetal2 joining each partition's TopMetal1 pins. The static IR drop limit of 3% per rail is shared out as 1.5% in each partition and 1.5% at the top, because the drops of the two levels add.

East column
~~~~~~~~~~~

The east column runs from the partitions' east edge at x = 1,790.88 um to the core's east edge at 2,120.64 um. Its units take the four bands' read words, align and merge them, keep them in the two output-buffer SRAMs and send them as packets on the AXI4-Stream port. They are placed across the column in that order, from the partitions' read pins on its west side to the SRAMs' pins on its east side, and along it toward the pins that each unit talks to. During global placement every unit is held in a lane of its own, a placement region sized from the unit's cell area, so that the column holds its units where the data flows and no part of it packs tightly enough to overflow global routing.

.. list-table:: Units in the east column
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Cell area after synthesis
     - Placed in
   * - ``u_deskew_reader``
     - 357
     - 1,258
     - 25,481 um\ :sup:`2`
     - port lane
   * - ``u_merger``
     - 132
     - 152
     - 6,603 um\ :sup:`2`
     - port lane
   * - ``u_out_buffer``
     - 455
     - 1,921
     - 35,620 um\ :sup:`2`, without its SRAMs
     - out buffer lane
   * - ``u_packetizer``
     - 241
     - 1,111
     - 19,472 um\ :sup:`2`
     - packetizer lane, and its 76 port registers in the port lane
   * - ``u_axis_out``
     - 20
     - 122
     - 1,958 um\ :sup:`2`
     - AXI box in the gap between the SRAMs
   * - ``u_cfg_parser``
     - 355
     - 1,465
     - 27,245 um\ :sup:`2`
     - west column
   * - ``u_bist_ctrl``
     - 48
     - 199
     - 3,643 um\ :sup:`2`
     - west column

The figures are from the top's synthesis in run top-p1, with the partition as a black box, and they include the synthesis buffers. Synthesis flattens the top, so only registers, clock gates and SRAMs keep their unit's name (``u_merger.merged[...]``). Every other cell is counted with the unit whose registers its output cone ends on alone, or, where it drives only ports and partitions, with the unit whose registers feed it. Only 27 cells (210 um\ :sup:`2`) join units and are counted with none. Scan flops replace the flops at the floorplan, which brings the five east units to 113,100 um\ :sup:`2` at global placement in top-p1. The configuration parser and the BIST controller stay in the west column, but each has loads in the east column, listed below.

.. list-table:: Buses of the east column
   :header-rows: 1

   * - From
     - To
     - Signals
     - Width
   * - each ``u_band``\ *k*
     - ``u_deskew_reader``
     - ``rd_data``, ``rd_mark``, ``wr_addr``, ``mark_addr``, ``mark_seen``, ``frm_lock``, ``fifo_ovf``
     - 32, 1, 9, 9, 1, 1, 1 per band
   * - ``u_deskew_reader``
     - each ``u_band``\ *k*
     - ``rd_addr``, and ``rd_en`` from one register to all four
     - 9 per band, 1
   * - each ``u_band``\ *k*
     - ``u_packetizer``
     - ``st_data``, ``tim_lock``, ``car_lock``
     - 16, 1, 1 per band
   * - ``u_packetizer``
     - each ``u_band``\ *k*
     - ``st_addr``
     - 4 per band
   * - ``u_deskew_reader``
     - ``u_merger``
     - ``merge_data`` (the four bands' receive registers), ``merge_load``, ``discard``
     - 128, 1, 1
   * - ``u_merger``
     - ``u_out_buffer``
     - ``wr_valid``, ``wr_data``
     - 1, 32
   * - ``u_deskew_reader``, ``u_out_buffer``
     - each other
     - ``issue``, ``discard``, ``flush``; ``room_ok``
     - 1 each
   * - ``u_out_buffer``
     - each SRAM
     - ``A_ADDR``, ``A_DIN``, ``B_ADDR``, controls, and the BIST ports
     - 8, 32, 8
   * - each SRAM
     - ``u_out_buffer``
     - ``B_DOUT``, and ``A_DOUT`` for BIST reads
     - 32, 32
   * - ``u_out_buffer``
     - ``u_packetizer``
     - ``held``, ``head_valid``, ``head_data``; ``take`` back
     - 10, 1, 32; 1
   * - ``u_deskew_reader``
     - ``u_packetizer``
     - ``event_request``, ``align_request``, ``status_causes``, ``status_bands``, ``aligned``, ``frame_lock``; ``boundary_pending`` back
     - 1, 1, 6, 4, 1, 4; 1
   * - ``u_packetizer``
     - ``u_axis_out``
     - ``out_valid``, ``out_data``, ``out_last``; ``out_ready`` back
     - 1, 8, 1; 1
   * - ``u_axis_out``
     - pins
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``; ``m_axis_tready`` in
     - 8, 1, 1; 1
   * - ``u_cfg_parser``
     - ``u_deskew_reader``
     - ``frame_write``, ``restart``, ``cfg_wdata`` (as ``frame_bytes``)
     - 4, 4, 16
   * - ``u_cfg_parser``
     - ``u_packetizer``
     - ``data_words``, ``drop_count``, ``status_command``, ``telemetry_command``, ``telemetry_address``
     - 8, 8, 1, 1, 4
   * - ``u_bist_ctrl``
     - east units
     - ``stop``, ``hold`` to the reader; ``top_start`` to the out buffer; ``result_fail``, ``result_request``, ``bist_done`` to the packetizer
     - 1, 1; 1; 10, 1, 1
   * - east units
     - ``u_bist_ctrl``
     - ``top_done``, ``top_fail`` from the out buffer; ``result_sent`` from the packetizer
     - 2, 2; 1

The pins that the east column serves are fixed by the floorplan. A partition's east-edge pins lie between 338.9 and 573.3 um above its south edge (the partition's pin placement and its LEF), which puts them at y = 391.9 to 626.2 um for ``u_band0`` and 805.14 um higher for each band above it, with ``rd_data`` in the top 36 um of that span. The SRAMs are turned R270, so the pin edge of each faces west at x = 1,978.8 um. Their data pins of both ports are interleaved along the whole 702.83 um of the macro, and their addresses and controls lie near its middle.

.. list-table:: Pins on the east column's edges, in top coordinates
   :header-rows: 1

   * - Pins
     - x
     - y
   * - East-edge pins of ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3``
     - 1,790.5 um
     - 391.9 to 626.2, 1,197.0 to 1,431.4, 2,002.1 to 2,236.5, 2,807.3 to 3,041.6 um
   * - Lower SRAM (``g_sram[0]``): ``A_DIN``, ``B_DOUT`` and the other data pins
     - 1,978.8 um
     - 898.1 to 1,596.3 um
   * - Lower SRAM: addresses, clocks and controls
     - 1,978.8 um
     - 1,211.6 to 1,282.8 um
   * - Upper SRAM (``g_sram[1]``): data pins
     - 1,978.8 um
     - 1,681.0 to 2,379.1 um
   * - Upper SRAM: addresses, clocks and controls
     - 1,978.8 um
     - 1,994.4 to 2,065.6 um
   * - ``m_axis_*``
     - 2,129.5 um (die edge)
     - 1,605.6 to 1,614.0 um, in the 80 um gap between the SRAMs

Each lane follows the data. The deskew reader's receive and address registers connect straight to a partition's pins, so the port lane runs along the partitions' east edge over the span of all four bands' pins, and each band's port registers settle by its own pins. The packetizer's port registers (``st_data``, ``st_addr`` and the two lock bits of every band) join that lane for the same reason. The out buffer's lane stands against the SRAMs' pin faces over both SRAMs, since its ``DOUT`` capture flops must sit within about 50 um of their pins and its write data reach both macros. The merger joins the port lane too. Each of its 128 data registers loads straight from one band's receive register (merged word j takes byte j of every band), so each band's share settles by that band, and only its byte of ``wr_data`` goes on to the out buffer. Held in a lane of its own north of the packetizer, the merger drew 64 bits of the two southern bands' words past the north half of the lower SRAM, where global routing overflowed (top-p1). The packetizer's lane lies between the port lane and the out buffer's, centred on the gap, because it reads the out buffer's head word from both SRAMs and feeds the AXI stage at the pins. The AXI stage has the gap east of the SRAMs' halos to itself.

.. list-table:: Lanes in global placement (run top-p2)
   :header-rows: 1

   * - Lane
     - Cells
     - x
     - y
     - Cell area
     - Fill
   * - Port lane
     - deskew reader, merger, packetizer's port registers
     - 1,800.9 to 1,844.0 um
     - 371.8 to 3,061.7 um
     - 46,441 um\ :sup:`2`
     - 40%
   * - Packetizer lane
     - packetizer, less its port registers
     - 1,844.0 to 1,892.4 um
     - 1,164.1 to 2,113.2 um
     - 18,358 um\ :sup:`2`
     - 40%
   * - Out buffer lane
     - out buffer
     - 1,892.4 to 1,968.7 um
     - 885.8 to 2,391.5 um
     - 45,935 um\ :sup:`2`
     - 40%
   * - AXI box
     - AXI stage
     - 1,968.7 to 2,120.6 um
     - 1,608.6 to 1,668.6 um
     - 2,306 um\ :sup:`2`
     - 25%

The flow finds the partitions, the SRAMs, the read pins and the AXI pins by query and sizes each lane from its cells' area. The column's west edge is the partitions' east edge plus the 10 um halo, the out buffer's lane ends at the SRAMs' pin-edge halo, and the port lane reaches 20 um past the outermost read pins. Every lane but the AXI box is made just wide or tall enough to hold its cells at 40% of its area (``EAST_DENSITY``). The density follows from the routing of earlier runs. Held in one region of the whole column at 11% fill, the five units packed beside the lower SRAM at 83% to 105% of the area of 50 x 200 um bins, and global routing overflowed (top-r5). Left free, as in top-r2 and its successors, they settled at most at 49% of a bin (the same map of the free column on this floorplan, run top-p1), and global routing had no overflow. The placer's target density is 0.50, so a lane filled to 40% must spread its cells over at least 80% of its area, and no bin of the column can be packed much past the 50% that routed. The 10 points below the target are left for the buffers that repair adds at placement and for the east clock branch, which comes through the channel between ``u_band0`` and ``u_band1`` on its kept rows and climbs the column to the east tap with the local tree below it (see Clock structure). Outside the lanes the column stays empty, which leaves about 0.5 mm\ :sup:`2` south and north of the SRAMs for them too.

With these lanes (run top-p2) global routing had no overflow, against 595 overflowed resources with the merger in a lane of its own (top-p1), and after global placement the east column's 50 x 200 um bins held at most 49% of their free area, as the free column did, except two: 58% at the south end of the out buffer's lane by the lower SRAM's corner, and 76% in the AXI box's bin by the pins, which has about 1,800 um\ :sup:`2` of free area. The worst setup path between two east units at the tree stage (placement parasitics) has +0.089 ns, against -0.580 ns with the units free. The out buffer to packetizer path (``held`` to ``words_left``), which spent about 3 ns in wire buffers with the units free, now spends at most 1.83 ns. Control nets that fan out over a whole lane (``flush``, ``discard``, ``out_ready``) still spend up to 3.4 ns in their buffer trees, so 680 paths between east units have more than 0.5 ns of buffer delay.

The placer counts every blockage against each region's area, so the channels' blockages, the kept clock rows among them, are lifted while the regions stand. The lanes, like the west column's region, are removed after global placement, so that repair, the clock tree and legalization can use the whole column. The deskew reader needs no move into the east column after global placement, since its lane holds every one of its cells there, and the rule that moves a register back to its input gate leaves the east lanes' cells where they are.

Clock structure
---------------

The clock enters at the SW corner. A placed trunk runs north in the west column to mid height. From there a balanced tree of equal arms feeds the four partition ``clk`` pins at the middle of their west edges, a branch runs east through a channel between two partitions to the east column, and a branch serves the west column. Each partition builds its own tree from its west pin.

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner
     - Value
   * - Top pin to partition pin
     - 2.2 ns at most
   * - Inside a partition
     - 2.4 ns at most
   * - Margin below the insertion limit of 5.1 ns
     - 0.5 ns
   * - Skew inside a partition
     - 0.3 ns
   * - Skew between levels
     - 0.3 ns, within the 0.7 ns limit

The top's tree balances its own registers and SRAMs to the partition pin latency plus the partition's internal latency, taken from the partition's timing views.

The tree as built (release 1.1, run top-s2) follows this plan with three changes: the SW corner shares the west column's tap, the east branch leaves the trunk before the split through the channel between ``u_band0`` and ``u_band1``, and delay stages on the arms, not a shared segment, make up the difference between the partitions and the taps. The project's script places the trunk of ``sg13g2_buf_16``, 300 um apart, from the SW pin north in the west column to the split at the partitions' mean pin height, and equal arms through a sub-split between each pair to the four ``clk`` pins, with the same buffer and spacing on every arm. The top's registers hang on two taps, one for each column, and the stock tree builder, with its buffers 300 um apart and the clock's wires taken at Metal4's resistance and capacitance, makes only the local trees below them. The SW corner's registers join the west column's tap, since behind a tap of their own they needed 23 trim stages. The west tap is fed from the split. The east tap is fed from the trunk where it passes the channel between ``u_band0`` and ``u_band1``, about 0.5 ns from the pin at slow, along three rows at the middle of that channel that are kept for its buffers, and then north in the east column; from the split it was 1.7 mm away and came out last. No shared segment is built, since the two taps have no common path after the trunk.

The local trees below the two taps are long, as the columns are 2.4 mm tall and hold large gated branches. The script delays all four arms alike until the later tap group meets the partitions' registers, and trims the earlier tap. Each count is the mean of the slow and the fast shortfall, each in stages of that corner's delay (0.096 and 0.043 ns), so that a group balanced at slow is not left off at fast. In releases 1.1 and 1.2 the east column's units were spread along the column, its group came last, and five ``sg13g2_buf_8`` stages went on each arm. With the east column's units in their lanes (release 2.0, run top-r14), the east group arrives at 2.947 ns at slow before trimming, 0.41 ns ahead of the partitions' registers, and the west column's group, at 3.643 ns, sets the arm delay: two stages on each arm and seven trim stages on the east tap. At the tree stage the top's registers then lie 3.484 to 3.701 ns after the pin at slow and 1.531 to 1.647 ns at fast, against 3.568 and 1.620 ns for the partitions' registers, and 111 padding buffers bring the earliest to within 0.15 ns of the latest. The SRAMs hang on taps about 0.8 ns before the registers' mean, so the skew over every clock pin exceeds the skew between registers by about that much. The post-route ECO's clock steps, which move a padding buffer that gives a clock pin too much slew and take a late clock gate's feed from ahead of delay buffers, found nothing to do on this tree.

The tree stage sizes its stages on the placement estimate, which takes every clock net along its shortest route. The trunk and the arms share the west column with the partitions' port nets and are routed round them, while the taps' own trees are short, so on the routed layout the partitions' registers come later against the top's than that estimate puts them. In release 2.2 (run top-s9) the partitions' pins came 0.14 to 0.22 ns later on sign-off's extraction than the estimate, and the top's registers 0.05 ns. The top's post-route ECO therefore sets the balance again on sign-off's extraction of the routed layout, at the start of each of its two rounds (``flow/scripts/eco_clock.tcl``):

1. Each tap's trims, by whole stages, to the mean of the top's registers, with the count chosen at both corners as at the tree stage. A stage is added or taken out next to the tap.
2. Each pair of arms' delay stages, so that its later partition comes no later than the top's new mean at slow. A stage is added or taken out after the pair's first stage, which stands at the split, so that only short nets there change while the pair keeps two stages.
3. On each arm, an end stage between the last buffer and the partition's pin: none, ``sg13g2_buf_16`` or ``sg13g2_buf_8``, whichever comes latest while the partition stays no later than the mean at slow.
4. On the net to each partition's pin, up to 10 extra loads beside its driver, each the input of a ``sg13g2_buf_16`` whose output stays open. One load adds a few picoseconds at slow, and the arm takes as many as its remaining shortfall needs.
5. Stages behind each top SRAM's own clock buffer, and that buffer's size (``sg13g2_buf_16`` or ``sg13g2_buf_8``), to bring its clock pins to the partitions' earliest SRAMs, which each partition clocks about ``SRAM_CLOCK_ADVANCE`` before its own registers' mean. The top's SRAMs are then no earlier clock pins than the partitions' own.

The arms and SRAMs are set at slow, where the skew over every clock pin misses its limit, and the fast corner follows. A partition's registers are taken at the pin's arrival plus their mean latency behind the pin at the pin's transition. The partition's abstract step measures that latency, the latest register's and the earliest SRAM's at transitions of 0 and 0.1 ns and writes them beside the timing views (``cdm_demod_CORNER_clock.tcl``). The views' own arcs hold the latency at no transition, which at the arm's 70 ps puts the registers about 0.04 ns early at slow. The new cells stand beside the split, the tap, the arm's last buffer or the SRAM's buffer, so the long nets keep their routes, and each choice is timed on the routed parasitics before the ECO routes it. A pair that must lose its last stages changes the split's net or its long arm net, which the first round can need and the second round then measures again.

In release 2.3 (run top-s10) the ECO's first round took all three delay stages off the pair of arms to ``u_band0`` and ``u_band1``, two off the other pair and one trim stage off the east tap, and put a stage behind ``u_out_buffer.g_sram[1]``'s buffer. Its second round took the last stage off the second pair, found none left on the first pair for the one more that it asked, put a stage back on the east tap and took the SRAM's stage out again, and left an end stage of ``sg13g2_buf_8`` and 3, 1, 7 and 7 extra loads on the four arms. ``g_sram[0]`` stays 0.106 ns after its aim, since it has no stage of the balance's own to take out. The partitions' pins then arrive at 2.044 to 2.091 ns at slow on sign-off's extraction, within the plan's 2.2 ns, and 0.880 to 0.917 ns at fast. The project's flat check measures the clock over every flop and SRAM clock pin of both levels: 3.790 ns of insertion delay at slow, within the 5.1 ns limit, and 1.033 ns of skew at slow (0.664 ns at typical, 0.457 ns at fast), which misses the 0.7 ns limit at slow. One partition's own clock pins span 0.959 ns of that, from its earliest SRAM to its latest register. The copies' registers have their means 0.014 to 0.071 ns after the top's at slow, the flops alone span 0.448 ns, and the SRAM clock pins lie -0.828 to -0.657 ns from the flops' mean. Every port register's clock lies within 0.079 ns of the top's mean. The top's clock network draws 20.3 mW of the top's own 55.1 mW, and the whole block 192.0 mW. In release 2.2 (run top-s9), before the ECO set the balance again, the pins arrived at 2.191 to 2.272 ns with 3.900 ns of insertion and 1.144 ns of skew over every clock pin (0.589 ns over the flops), in release 2.1 (run top-s7) at 2.277 to 2.329 ns with 3.953 ns and 1.008 ns (0.471 ns), in release 2.0 (run top-s6) at 2.088 to 2.149 ns with 3.959 ns of insertion and 0.598 ns of skew over the flops, and in release 1.2, with five arm stages, at 2.363 to 2.423 ns with 4.176 ns and 0.467 ns.

Release 1.0 (run top-s1) used the stock tree builder from the ``clk`` pin instead, with the early registers delayed by 2,232 padding buffers and each partition pin behind a chain of ``sg13g2_buf_16``: 4.033 ns of insertion, 0.625 ns of skew, and 50.1 mW in the top's clock network of 228.3 mW in all. ``CLOCK_TRUNK=0`` still builds that tree. Two earlier trunk attempts (top-r10 and top-r11) fed the east column from the split and the SW corner from a tap of its own; the east column came out 0.9 ns late, eight stages went on each arm, and they missed hold at fast, then sign-off setup by 0.001 ns and the flat check by 0.013 ns. The third attempt is recorded in top-r12 and was rebuilt unchanged as release 1.1.

Memory BIST and scan
--------------------

Each of the ten SRAMs has its own March C- engine at the middle of its pin edge, so only a start, a done and a fail bit per SRAM cross between the levels. All ten start in the same cycle. One pass takes 256 + 4 x 512 + 256 = 2,560 cycles plus the idle cycles between elements and around the ``BIST_EN`` changes, well under the 4,000 required. The sequence is given in the interface description.

Every flop except the synchroniser's first stage is a scan flop (``sg13g2_sdfrbp_1``), and clock gates are ``sg13g2_slgcp_1`` with the test enable from ``scan_en``. Each partition has four chains and the top has four, each within 10% of its level's mean length. The top brings every chain to its own pins: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's chains and bits 4k+4 to 4k+7 are band k's. No chain crosses between the levels, and chains are stitched by placement.
