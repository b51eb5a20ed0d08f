Integration notes
=================

Aalborg-CDM sits between the converter and the decoder of the receiver ASIC. You place ``cdm_top`` as one hardened block, 2,130.24 x 3,280 um, with the sample link and the clock on its west edge near the SW corner, the AXI4-Stream port on the east edge at mid height and the test pins on the south edge. Signals use Metal1 to Metal5. The supply pins are on TopMetal2, and your grid joins them from above.

Clock and reset
---------------

``clk`` is the converter's 137 MHz clock. Bring it to the ``clk`` pin at the SW corner with a slew that meets the library limits, and clock the converter's output register and the decoder's input register from the same source. The block's tree is built for an insertion delay of at most 5.1 ns at the slow corner.

``rst_n`` is active low. You may assert it at any time, and it takes effect at once. Release it synchronously or not: the block synchronises the release with two flops, and the first word after reset is accepted at the third rising edge of ``clk`` at which ``rst_n`` is high. Hold ``test_mode`` and ``scan_en`` at 0 in function.

Sample link
-----------

The converter must present ``smp_i``, ``smp_q``, ``smp_valid`` and ``smp_cfg`` no later than 2.9 ns after its clock edge, with the capture logic beside the pins. Sign-off counts this budget from the mean clock arrival at the block's registers. Because the converter launches at its own clock edge, which is the edge at the ``clk`` pin, the block's own flat timing check also launches the link from the pin. Keep the wire from the converter's register to the pins short, so that the data delay stays close to what the block was closed against.

Configuration words share the link with the samples. Send them in the converter's frame gaps, with ``smp_cfg`` high and ``smp_valid`` low, as packets of the form given in the interface description. A typical bring-up after reset is:

#. write the band registers that differ from their reset values to target 4 (all bands), for example ``FRAME_BYTES``,
#. write ``DATA_WORDS`` at the top if packets of other than 64 bytes are wanted,
#. start the samples, and wait for the lock status packet with the aligned cause before you take data.

Output port
-----------

The decoder takes bytes on ``m_axis_tdata`` with ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast``. The port's input and output budgets are 3.6 ns, against a 20 fF load. The first byte of every packet is its type. Drop or log lock status (0x02), BIST result (0x03) and telemetry (0x04) packets as your system needs. A data packet (0x01) whose trailer byte is 0x01 was ended early by an event or by BIST, and the lock status packet that follows names the cause.

The block sends one payload byte every 8 clocks on average. The decoder may stall, and a stall of up to 120 us plus the FIFOs' reach less the present skew loses nothing. After a stall the decoder must take bytes faster than one per 8 clocks to drain the buffer.

Test
----

``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: bits 3:0 are the top's own, and bits 4k+7:4k+4 are band k's. Shift at up to 25 MHz with ``test_mode`` and ``scan_en`` at 1. While ``test_mode`` is 1 the reset comes straight from the ``rst_n`` pin.

Memory BIST runs on all ten SRAMs together when ``bist_start`` is sampled high, or on a configuration command. ``bist_done`` rises within 4,000 cycles and ``bist_fail`` shows whether any SRAM failed. The BIST result packet names the failing SRAMs one by one. BIST stops the data flow, so start it in a maintenance window.

Views and status
----------------

The hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) are built by the flow once the levels are routed. At this point the block is placed but not routed, and it is not signed off. The README's table of targets and results, and its list of what is open, give the state of each figure and the run it comes from.
