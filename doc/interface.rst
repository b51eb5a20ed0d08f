Interface of Aalborg-CDM
========================

Aalborg-CDM takes one complex 12-bit sample per clock from the converter, splits it into four subbands, demodulates each band's QPSK stream and sends the rejoined bytes out on an 8-bit AXI4-Stream port. This page gives what you see at the ports of both levels, the registers, the packets in both directions and the outcome wherever two requests meet on one resource. The top is ``cdm_top``. The partition ``cdm_demod`` is placed four times (``u_band0`` to ``u_band3``), and band k is ``u_bandk``.

Every port is synchronous to the rising edge of ``clk``. There is one clock domain.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - 137 MHz clock of the converter
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released through two synchroniser stages
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - Sample (two's complement) or configuration word
   * - ``smp_valid``
     - in
     - 1
     - The word is a sample
   * - ``smp_cfg``
     - in
     - 1
     - The word is a configuration word
   * - ``m_axis_tdata``
     - out
     - 8
     - Output byte
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1 each
     - AXI4-Stream valid, last byte of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - AXI4-Stream ready from the decoder
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test mode (reset taken from the pin), scan shift enable
   * - ``bist_start``
     - in
     - 1
     - Starts memory BIST when sampled high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - Bits 3:0 are the top's chains, bits 4k+7:4k+4 are band k's
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - BIST finished, any SRAM failed

Partition ports
---------------

Every partition port except ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` is registered inside the partition next to its pin. An input sampled at edge n acts from edge n+1. The latencies below count from the edge that samples the input at the partition's pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - West
     - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock, reset from the top's synchroniser
   * - West
     - ``sb_i``, ``sb_q``, ``sb_valid``
     - in
     - 14, 14, 1
     - Subband sample, one per 4 clocks at most
   * - West
     - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 16
     - Band register write
   * - East
     - ``rd_en``, ``rd_addr``
     - in
     - 1, 9
     - Deskew FIFO read
   * - East
     - ``rd_data``, ``rd_mark``
     - out
     - 32, 1
     - Word read and its marker flag, loaded at edge n+3 for a read sampled at edge n, held until the next read's data
   * - East
     - ``wr_addr``, ``mark_addr``, ``mark_seen``
     - out
     - 9, 9, 1
     - Writer state of the deskew FIFO, all three updated in the same cycle
   * - East
     - ``tim_lock``, ``car_lock``, ``frm_lock``
     - out
     - 1 each
     - Timing, carrier and frame lock
   * - East
     - ``fifo_ovf``
     - out
     - 1
     - One-cycle pulse on a deskew FIFO overflow
   * - East
     - ``st_addr``, ``st_data``
     - in, out
     - 4, 16
     - Status read, ``st_data`` loaded at edge n+1 with the register selected at edge n
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan
   * - South
     - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 2
     - BIST start, done, fail per SRAM (bit j is SRAM j)

Resets
------

``rst_n`` resets every register of both levels except the SRAM contents. At the top it passes two synchroniser stages. Their clock arrives a clock tree later than the edge at the ``clk`` pin, so a release that reaches the pin shortly after an edge can still be taken at that edge. A sample or configuration word is accepted from the second or the third rising edge of ``clk`` at which ``rst_n`` is high at the pin, depending on when in the cycle the release arrives. Send the first word at the third. While ``test_mode`` is 1 the reset is taken from the pin directly. At the partition, ``rst_n`` comes from the top's synchroniser, and the partition accepts a transfer from the first rising edge at which ``rst_n`` is high. During reset ``m_axis_tvalid``, ``bist_done``, ``bist_fail`` and every partition output are 0, and ``smp_valid``, ``smp_cfg``, ``rd_en``, ``cfg_we`` and ``bist_start`` are ignored.

A band restart is the second reset. It is a write of 1 to bit 0 of band register ``COMMAND``. If ``cfg_we`` carrying that write is sampled at edge n, the restart is active for exactly 16 cycles, and ``sb_valid``, ``rd_en`` and ``bist_start`` are ignored at edges n+2 to n+17. They are accepted again from edge n+18. A restart clears the band's filters and loops, its lock bits, its frame sync, its FIFO pointers (``wr_addr`` 0, ``mark_seen`` 0) and its overflow arming. It keeps every band register. ``cfg_we`` is accepted in every cycle, during a restart too, so a register write that follows the restart command at once takes effect. A sample or read sampled at edge n+1 acts while the restart is already high, so the sample is lost, and the read returns its word but leaves the FIFO disarmed.

Sample link
-----------

The top samples ``smp_i``, ``smp_q``, ``smp_valid`` and ``smp_cfg`` at every rising edge. A word with ``smp_valid`` high is a sample. A word with ``smp_cfg`` high and ``smp_valid`` low is a configuration word whose 24 bits are ``{smp_i, smp_q}``. A word with both high is taken as a sample. Samples drive the channelizer, and a gap between samples stalls it without losing its phase. Configuration words arrive only in the converter's frame gaps, but the parser counts only configuration words, so a packet may be split by samples.

Channelizer
~~~~~~~~~~~

Band k is the input shifted down in frequency by k/4 of the sample rate, filtered by the 24-tap prototype and decimated by 4. Band 0 is centred at 0, band 1 at +1/4, band 2 at 1/2 and band 3 at -1/4 of the sample rate. Counting samples from reset, output m of band k is y\ :sub:`k`\ [m] = Σ\ :sub:`n` h[n] j\ :sup:`kn` x[4m+3-n] over the 24 taps. All four bands get a new sample together, once per 4 input samples, on ``sb_valid``. The passband gain is 2, so a band whose symbols reach ``smp_*`` at 200 LSB per rail reaches ``sb_*`` at about 400 LSB.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header word, 1 to 8 data words and a check word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 23:20
     - Bits 19:16
     - Bits 15:8
     - Bits 7:0
   * - Header
     - C (hex)
     - Target
     - First register address
     - Count of data words, 1 to 8
   * - Data
     - any
     - any
     - Value, bits 15:8
     - Value, bits 7:0
   * - Check
     - Sum of header and data words, modulo 2\ :sup:`24`
     -
     -
     -

Targets are 0 to 3 for band 0 to band 3, 4 for all four bands and 8 for the top. The data words are written to consecutive addresses from the first address, in order, once the check word has matched. A packet whose check word does not match, whose count is 0 or above 8, or whose target is not listed, is dropped as a whole and counted once. Such a packet still spans its count of data words and a check word. A configuration word that arrives outside a packet and does not carry C in bits 23:20 is dropped and counted. The count of dropped packets and words saturates at 255 and is reported in every lock status packet.

Writes from one packet reach the bands before any write of a later packet. A write to a band register reaches ``cfg_we`` of the target band, or of all four bands together for target 4.

Registers
---------

Top registers (target 8) are write-only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00
     - ``COMMAND``
     - 0
     - Bit 0 starts BIST. Bit 1 requests a lock status packet. Bit 2 requests a telemetry packet of the band status register given in bits 11:8. The bits are pulses and read nothing back.
   * - 0x01
     - ``DATA_WORDS``
     - 16
     - Merged words (4 bytes each) per data packet, 1 to 255. A write outside 1 to 255 is ignored.

Band registers (targets 0 to 4) are write-only over ``cfg_we``. Their values are read back through the status port where listed there.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00 to 0x0A
     - ``MF_COEF0`` to ``MF_COEF10``
     - root-raised-cosine, rolloff 0.35
     - Matched-filter coefficients, the symmetric half. Only (``MF_TAPS`` + 1)/2 exist. The format is given in the demodulator numerics.
   * - 0x10 to 0x17
     - loop settings
     - see the demodulator numerics
     - Loop gains, initial NCO frequency and lock thresholds
   * - 0x1C
     - ``FRAME_BYTES``
     - 8192
     - Band frame length in bytes, a multiple of 4 from 256 to 65532. A write of another value is ignored. A write takes effect at the band's next expected marker position, so write it while the band is out of lock or follow it with a restart.
   * - 0x1F
     - ``COMMAND``
     - 0
     - Bit 0 restarts the band. The bit is a pulse.

A write to an address that is not listed is ignored. Register addresses do not wrap, so a write that must follow a restart command goes in the next packet. A ``DATA_WORDS`` write takes effect from the next data packet.

Status registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``st_addr``
     - Content
   * - 0
     - Bit 0 ``tim_lock``, bit 1 ``car_lock``, bit 2 ``frm_lock``
   * - 1
     - Timing loop integrator, top 16 bits
   * - 2
     - Carrier loop integrator, top 16 bits
   * - 3
     - NCO phase, top 16 bits
   * - 4
     - Marker words written since reset or restart, modulo 2\ :sup:`16`
   * - 5
     - ``wr_addr``
   * - 6
     - Overflows since reset or restart, saturating at 65535
   * - 7
     - Bit 15 ``bist_done``, bits 1:0 ``bist_fail``
   * - 8
     - ``FRAME_BYTES``
   * - 9
     - ``MF_TAPS``
   * - 10 to 15
     - 0

Band data path
--------------

The band demodulates its QPSK symbols into dibits. A dibit is ``{b_i, b_q}``, where a bit is 1 when its rail is negative, so symbol ``(1 - 2 b_i) + j (1 - 2 b_q)`` carries it. Frame sync looks for the attached sync marker 1ACFFC1D (hex) in all four rotations of the constellation. It locks after two exact markers in the same rotation exactly one band frame apart. While locked it corrects the rotation, and a marker with at most 2 wrong bits of 32 at the expected place counts as found. Two missed markers in a row drop ``frm_lock`` and start a new search. While ``frm_lock`` is 1, the word at every expected marker position is a marker word, whether the marker was found there or passed over as a first miss. The second of the two markers that give lock is the first word written. The first dibit of a byte is its bits 7:6, and the first byte of a word is its bits 31:24, so every marker fills one word as 1ACFFC1D.

Deskew FIFO
~~~~~~~~~~~

The FIFO holds 512 words in two SRAMs. ``wr_addr`` bit 8 selects the SRAM. While ``frm_lock`` is 1, every packed word is written at ``wr_addr``, and ``wr_addr`` then advances by one modulo 512. A word that starts on a marker is a marker word, and its address becomes ``mark_addr``.

``mark_seen`` is set when a marker word is written. It is cleared by the write that makes ``wr_addr`` equal to ``mark_addr`` again, because the next word would overwrite that marker word, and by a restart or a BIST start. Release 1.1 clears it two words earlier, when (``wr_addr`` - ``mark_addr``) modulo 512 reaches 510. The top can therefore tell that the latest written word is a marker when ``mark_seen`` is 1 and ``wr_addr`` equals ``mark_addr`` + 1.

A read of address a returns the word at a and ``rd_mark``, which is 1 when the word at a was written as a marker word and has not been overwritten since. The FIFO keeps this flag for up to 8 marker words, which covers 512 words at the shortest frame.

The FIFO is armed by every accepted read and remembers the address after the last read. A word written while the FIFO is armed and (``wr_addr`` - that address) modulo 512 is already 511 is still written, but raises ``fifo_ovf`` for one cycle and disarms the FIFO. That word lands on the address read last, so at most 511 words are unread and no unread word is overwritten. Release 1.1 raises ``fifo_ovf`` one word earlier, at 510. A read accepted at the same edge as an overflowing write leaves the FIFO armed, and ``fifo_ovf`` is still raised. A restart and a BIST start also disarm it, and a read sampled at the same edge as an accepted ``bist_start`` is ignored.

Deskew reader and merger
------------------------

The top holds each band's read address. It aligns the bands on their markers and then reads all four FIFOs in lockstep, each at its own address.

Alignment
~~~~~~~~~

Band k is fresh once ``mark_seen`` is 1 and ``wr_addr`` equals ``mark_addr`` + 1, so that the top has seen that marker word written. It stays fresh while ``mark_seen`` is 1 and (``wr_addr`` - ``mark_addr``) modulo 512 is at most ``FRAME_BYTES``/8 (and at most 512), until the contents are discarded, so that bands fresh on different frames are never paired. The top takes each band's ``FRAME_BYTES`` from the configuration writes that it passes on. When all four bands are fresh and in frame lock, every merged word written before the last event has been sent, and no BIST or BIST result packet is pending, each band's read address is set to its ``mark_addr``, merging starts and a lock status packet reports it. A FIFO wraps freely while the top is not aligned, and neither ``fifo_ovf`` nor a wrap counts as an event then. Pairing the bands on their markers is unambiguous while the differential delay is less than half a band frame.

This section gives the rules of the sources, which release 1.2 brought into release 1.1's layouts as a functional ECO, with release 1.1's rules where they differ. The usable skew is 510 words (510 x 128 x 7.30 ns = 476.5 us). At alignment the latest band holds its marker word, which the first lockstep read takes at once. Until each lockstep read reaches the earliest band, that band holds its skew plus the word being read, and the overflow rule allows 511 unread words. The data are exact up to 510.95 words of skew. The first lockstep read after alignment takes the four marker words without the words condition below, because every band has written its marker word. Between 510.95 and 511 words (a few clocks of skew) the top aligns, merges the four marker words and then sees the earliest band overflow, which is an event, so this repeats once per frame. From 511 words (477.5 us) on, the earliest band's ``mark_seen`` has fallen when the latest band's marker is written, so the bands are never fresh together and the top does not align. Release 1.1 reaches 507 words (473 us), because its first read waits for 2 more words of the latest band and its overflow rule and ``mark_seen`` keep 2 words in hand. No data packet and no event follow, and a lock status packet on request shows every band in frame lock with merging inactive.

Lockstep reads
~~~~~~~~~~~~~~

While aligned, a lockstep read is issued when all of these hold:

* every band has written the word at its read address, that is (``wr_addr`` - read address) modulo 512 is at least 1 (release 1.1: at least 3), except for the first read after alignment, which takes the marker words,
* the output buffer has room for 4 words after the words of every read in flight,
* the last lockstep read was issued at least 4 cycles before.

Reads follow the writers, at one word per band per 128 clocks on average, and may be as close as 4 cycles apart after a stall, so a backlog drains. Each read returns four ``rd_mark`` flags, which must be equal. The read addresses then advance by one.

The merger turns the four band words of one read into four merged words. Merged word j holds byte j of band 0, band 1, band 2 and band 3, sent in that order. The first read after alignment is of the four marker words, so a merged stream starts with the bytes 1A 1A 1A 1A CF CF CF CF FC FC FC FC 1D 1D 1D 1D (hex).

Events and realignment
~~~~~~~~~~~~~~~~~~~~~~

While aligned, each of these is an event: a band restart command, ``frm_lock`` falling in any band, ``fifo_ovf`` from any band after the first read since alignment has returned, unequal ``rd_mark`` flags, and a BIST start. On an event the top stops issuing reads at once and drops the reads in flight. It discards the contents of all four FIFOs by forgetting its read addresses and clearing every band's fresh state, and it waits for a new alignment. Merged words that reached the output buffer before the event are sent, except at a BIST start (see Memory BIST), in data packets of ``DATA_WORDS`` words while so many are left. The last of these packets ends after the last word, with the incomplete trailer unless it is full, and the lock status packet that reports the event follows before any later data.

A stall of the decoder loses nothing while it is shorter than 120 us less 32 clocks (0.23 us) for each merged word that waits for the next data packet when the stall starts (at most ``DATA_WORDS`` - 1), plus the FIFO's reach of 476.5 us (473 us in release 1.1) less the present skew. A longer stall overflows a FIFO, which is reported and realigned. After a stall the decoder must take more than one byte per 8 clocks on average to drain the buffer.

Output stream
-------------

Bytes leave on ``m_axis_tdata`` when ``m_axis_tvalid`` and ``m_axis_tready`` are both 1, by the AXI4-Stream rules. ``m_axis_tvalid`` stays 1 from the first to the last byte of a packet. ``m_axis_tlast`` marks the last byte. The first byte gives the packet type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Bytes after the type byte
   * - 0x01
     - Data
     - Payload of ``DATA_WORDS`` x 4 bytes of merged data, then a trailer byte: 0x00 when complete, 0x01 when the packet was ended early by an event or by BIST (then with fewer payload bytes, a multiple of 4)
   * - 0x02
     - Lock status
     - 5 bytes: ``frm_lock`` of bands 3..0 in bits 3:0 and merging active in bit 4; ``tim_lock`` in bits 3:0 and ``car_lock`` in bits 7:4; causes (bit 0 restart, bit 1 frame lock lost, bit 2 FIFO overflow, bit 3 marker flags unequal, bit 4 aligned, bit 5 requested); bands involved in bits 3:0; count of dropped configuration packets and words
   * - 0x03
     - BIST result
     - 2 bytes: fail of SRAMs 7..0; fail of SRAMs 9..8 in bits 1:0 and done in bit 7
   * - 0x04
     - Telemetry
     - 9 bytes: the status address, then each band's status register, band 0 first, high byte first

A data packet starts when the output buffer holds a whole packet, so its bytes follow without a gap while the decoder is ready. Other packets are placed only between data packets. At a packet boundary a pending BIST result goes first, then a lock status packet, then a telemetry packet, then data. Requests of the same type that meet before their packet is sent are merged into one packet whose cause bits are the union. Merged telemetry requests use the latest status address. A telemetry request waits behind the lock status packet of an event whose words are still being sent. In a lock status packet, the bands involved are the restarted, unlocked or overflowing bands for those causes, the bands whose ``rd_mark`` is 1 for unequal flags, all four for alignment and none for a request.

SRAM numbering
~~~~~~~~~~~~~~

SRAM 2k+j is SRAM j of band k, where SRAM 0 holds FIFO addresses 0 to 255 and SRAM 1 holds 256 to 511. SRAMs 8 and 9 are the output buffer's, lower and upper addresses.

Memory BIST
-----------

BIST starts when ``bist_start`` is sampled high or when bit 0 of the top's ``COMMAND`` is written, and no BIST is running. A BIST counts as running until its result packet starts, and a start before then is ignored. Because ``bist_start`` is sampled as a level, holding it high repeats BIST. The top stops reading at once, ends the data packet being sent after the merged word in progress with the incomplete trailer (a packet whose last word is in progress keeps its own trailer), discards the merged words not yet in a packet and sends ``bist_start`` to the four bands, which stop writing and clear their FIFO pointers. All ten SRAMs are then tested together by their own engines, through their BIST ports.

Each engine runs one March C- pass with an all-zero or all-one background and every mask bit set. Port A writes and port B reads in ⇑(r0,w1) and ⇓(r1,w0). Port B writes and port A reads in ⇑(r1,w0) and ⇓(r0,w1). The first element ⇕(w0) writes through port A, and the last ⇕(r0) reads through port A. So each port writes in both directions, and a decoder fault on either port that also selects a lower or a higher address is found. A read-write element takes 2 cycles per address, and one idle cycle separates the elements, so no address is accessed on both ports in one cycle. No access is sampled at the last edge that samples the old ``BIST_EN`` value nor at the first edge that samples the new one. From the start to ``bist_done`` takes fewer than 4,000 cycles.

``bist_done`` falls at the start and rises when all ten engines have finished. An engine that has not finished 3,990 cycles after its start is reported as failed. A BIST start is reported by the BIST result packet, not by a lock status packet. At a band, if ``bist_start`` is sampled at edge n, ``bist_done`` and ``bist_fail`` read 0 from edge n+1, and ``bist_done`` rises at edge n+2,575. ``bist_fail`` is 1 when any SRAM failed. Both hold until the next start. The BIST result packet goes out first, then the bands realign and data resume.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - FIFO write and read at one address
     - Cannot occur. A word is read only after the top has seen it written, at least 5 cycles after the SRAM wrote it (release 1.1: at least 2 words behind the writer). An overflowing write lands on the address read last, whose read has reached the SRAM, and the top stops reading on an overflow.
   * - Output buffer write and read at one address
     - Cannot occur. The buffer's full and empty counts include the reads in flight.
   * - Configuration write and band restart
     - The write takes effect, in the restart's cycles too. The restart keeps the registers.
   * - Two configuration packets
     - Their writes are made in packet order.
   * - BIST start and traffic
     - BIST wins at once as described above. No BIST background reaches the output.
   * - BIST start and band restart
     - A band ignores ``bist_start`` at edges n+2 to n+17 of its restart. The top holds a BIST start until no band restart that it commanded is in progress, so every band starts its engines.
   * - Status, BIST or telemetry packet and data
     - Placed between data packets, in the order of the output stream section.
   * - Two lock status causes
     - One packet carries both.
   * - ``rd_en`` during a band's restart or BIST
     - Ignored. The top does not read then.
