Integration notes
=================

Aalborg-CDM sits between the converter and the decoder of the receiver ASIC. You place ``cdm_top`` as one hardened block that holds the four demodulator partitions, with the converter on its west side near the SW corner, the decoder on its east side and the test controller on its south side. The block runs on one clock, ``clk`` at 137 MHz, from one supply.

Outline and layers
------------------

The block is a rectangle of 2,130.24 x 3,280 um, with its core from (10.08, 7.56) to (2,120.64, 3,269.7) um. Its signals use Metal1 to Metal5, and its power grid uses TopMetal1 and TopMetal2 over the whole block, so every routing layer is occupied and your wiring must go around it. The abstract (LEF) of the block is the reference for pin shapes and blockages. The views that come with the block are described in Hand-off views.

Pins
----

The pins are placed by the flow within the stretches below, counted from the block's SW corner along each edge. The exact positions are in the abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch
     - Timing at the pins
   * - West
     - ``clk``, ``rst_n``, ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_valid``, ``smp_cfg``
     - 20 to 320 um
     - samples change 0 to 2.9 ns after the edge at the ``clk`` pin
   * - East
     - ``m_axis_tdata[7:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 1,605 to 1,675 um, between the two output-buffer SRAMs
     - 3.6 ns outside in both directions, from the block's mean clock arrival
   * - South
     - ``test_mode``, ``scan_en``, ``bist_start``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``bist_done``, ``bist_fail``
     - 100 to 1,900 um
     - 1.5 ns outside in both directions, from the block's mean clock arrival

The block was closed with a ``sg13g2_buf_2`` driving every input and 20 fF on every output. The functions of the pins are given in the interface description (Interface of Aalborg-CDM, Top ports).

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast corner), and ground ``VSS``. Its supply pins are the TopMetal2 straps of its own grid. They run east to west across the core, 6 um wide, with one ``VDD`` and one ``VSS`` strap 31.8 um apart in every 75.6 um of height. Below them, TopMetal1 straps of 4 um at the same pitch run north to south and carry the cell rails. The TopMetal2 straps also join each partition's TopMetal1 supply pins, and denser TopMetal1 straps cross the output-buffer SRAMs' Metal4 supply pins. Your grid must connect every ``VDD`` and ``VSS`` strap on TopMetal2.

The static IR drop from the block's supply pins to any cell is at most 3% per rail, shared out as 1.5% in the top's grid and 1.5% in each partition's, and each level's sign-off holds its own share. The drop in your grid comes on top of it.

Clock and reset
---------------

``clk`` is the converter's 137 MHz clock and enters at the SW corner, beside the sample link. Bring it to the pin with a slew that meets the library limits. The block's own tree then reaches every register and SRAM of both levels within the specification's insertion delay of 5.1 ns. The registers of both levels lie within its skew of 0.7 ns, but the SRAMs are clocked about 0.8 ns at slow before the registers' mean, so the skew over every flop and SRAM clock pin is 1.033 ns at slow (0.664 ns at typical, 0.457 ns at fast) and misses the limit at slow (README, Closed and open). Since release 1.1 it is a placed trunk from the pin to equal arms into the four partitions and two taps for the top's own registers (specification, Clock structure). In release 2.3 (run top-s10) the registers see the edge 3.342 to 3.790 ns after the pin at slow and 1.415 to 1.654 ns at fast, and the top's own registers have their mean at 3.558 ns at slow and 1.560 ns at fast. The figures measured on the final layout are in the flat timing note.

The converter's output register must be clocked at the edge that reaches the block's ``clk`` pin, and the decoder's input register at the block's mean register arrival, which is about the insertion delay later (see Output port).

``rst_n`` is active low. You may assert it at any time, and it takes effect at once. You may release it synchronously or not, because the block synchronises the release with two flops. The edge from which the block accepts the first word after the release is given in the interface description (Interface of Aalborg-CDM, Resets). The path from the ``rst_n`` pin to the block's registers is held within one clock period. In function, hold ``test_mode``, ``scan_en`` and ``bist_start`` at 0.

Sample link
-----------

The converter launches ``smp_i``, ``smp_q``, ``smp_valid`` and ``smp_cfg`` on the edge of ``clk`` at the block's ``clk`` pin, and its data must change only between 0 and 2.9 ns after that edge, measured at the block's pins. The capture registers beside the pins see the same edge a whole clock tree later, so each of the 26 sample inputs passes a delay line at the SW corner before its register. All 26 chains are built of the same cells, so the word is captured together, and their delay places the data eye around the late capture edge. Seen from the pins, the timing is that of an ordinary single-cycle path, and the word that the converter launches at one edge is taken at the next.

In release 1.1 each chain is nine ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1``, about 6.2 ns at slow, 3.9 ns at typical and 2.6 ns at fast on sign-off's extraction. With the window above, the link keeps 0.81 ns of setup at slow and 0.51 ns of hold at fast (run top-s2). In releases 2.0 and 2.1 each chain is nine ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``, and in release 2.1 the link keeps 1.03 ns of setup at slow and 0.55 ns of hold at fast (run top-s7, the project's flat check; the chain's own delay was not read out for this release). That is the room left for skew between the converter's clock and the ``clk`` pin and for board wire.

Keep the wires from the converter's register to the pins short and the converter's clock at the edge of the ``clk`` pin. Any clock skew between the two or any extra wire delay is taken out of the 0 to 2.9 ns window.

Configuration words share the link with the samples. Send them in the converter's frame gaps, with ``smp_cfg`` high and ``smp_valid`` low, as the packets described in the interface description. A typical bring-up after reset is:

#. write the band registers that differ from their reset values to target 4 (all bands), for example ``FRAME_BYTES``,
#. write ``DATA_WORDS`` at the top if packets of other than 64 bytes are wanted,
#. start the samples, and wait for the lock status packet with the aligned cause before you take data.

Output port
-----------

The decoder takes bytes on ``m_axis_tdata`` with ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast``. The input and output budgets of 3.6 ns count from the mean clock arrival at the block's registers, so clock the decoder from your balanced tree at that arrival. The first byte of every packet is its type. Drop or log lock status (0x02), BIST result (0x03) and telemetry (0x04) packets as your system needs. A data packet (0x01) whose trailer byte is 0x01 was ended early by an event or by BIST, and the lock status packet that follows names the cause.

The block sends one payload byte every 8 clocks on average. The decoder may stall, and the longest stall that loses nothing is given in the interface description (Interface of Aalborg-CDM, Events and realignment). After a stall the decoder must take bytes faster than one per 8 clocks to drain the buffer.

Test
----

The south pins carry scan and memory BIST. The outside keeps 1.5 ns of the cycle on each of them, because the partitions' chain ends lie up to 2.4 mm from these pins.

Scan
~~~~

``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: bits 3:0 are the top's own, and bits 4k+7:4k+4 are chain 0 to 3 of band k. Each chain's length, ends and clock are given in the scan chain map. To shift:

#. hold ``rst_n`` at 1 and set ``test_mode`` to 1, so that the reset comes from the pin and not from the synchroniser,
#. set ``scan_en`` to 1 and clock ``clk`` at 25 MHz or slower for as many cycles as the longest chain, with each chain's bits on its ``scan_in`` bit,
#. read each chain on the ``scan_out`` bit of the same index, where a bit appears as many cycles after it was shifted in as the chain is long.

Capture with ``scan_en`` at 0 for one cycle, keeping ``test_mode`` at 1 and ``clk`` at the shift rate. The shift is signed off at 25 MHz (the ``scan_shift`` mode). No at-speed capture mode is signed off.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all ten SRAMs together, each from its own engine. The BIST map gives each SRAM's place, its engine, its fail bit and the cycle count measured on the netlist. To run it:

#. with ``rst_n`` at 1 and ``test_mode`` and ``scan_en`` at 0, hold ``bist_start`` high for at least one rising edge, or write 1 to bit 0 of the top's ``COMMAND`` register,
#. wait for ``bist_done`` to rise, which the specification bounds at 4,000 cycles,
#. read ``bist_fail``, which is 1 when any SRAM failed, and take the BIST result packet from the output port, whose fail bits name each failing SRAM.

``bist_done`` and ``bist_fail`` fall at the start and hold their values until the next start. Because ``bist_start`` is sampled as a level, holding it high starts BIST again once the result packet has started. BIST stops the data flow and discards the merged bytes that are not yet in a packet, so run it in a maintenance window. Afterwards the bands realign and data resume after the result packet.

Status
------

The README's table of targets and results, and its list of what is open, give the state of each figure and the run it comes from.
