Top units
=========

The top ``cdm_top`` receives the converter's words, splits the samples into four subbands for the partitions, reads the partitions' deskew FIFOs back in lockstep, and frames the merged bytes into packets on the AXI4-Stream port. Configuration packets that arrive between the samples are turned into register writes. A BIST controller runs the memory test of all ten SRAMs. This page describes each unit cycle by cycle. The ports, registers and packet formats are given in the interface description (Interface of Aalborg-CDM), and the partition's side of every transfer in Partition units.

Edges are counted as in the interface description. A top register loaded at edge n drives a partition pin that the partition samples at edge n+1. Every top register is reset by the output of the ``rst_sync`` wrapper, which also drives every partition's ``rst_n``.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Input
     - Output
   * - ``link_rx``
     - ``smp_*`` pins
     - samples to the channelizer, configuration words to the parser
   * - ``channelizer``
     - one sample per clock at most
     - ``sb_i``, ``sb_q``, ``sb_valid`` of every band, one set per 4 samples
   * - ``cfg_parser``
     - configuration words
     - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, top commands, restart and frame-length notices to the reader
   * - ``deskew_reader``
     - each band's writer state, ``rd_data`` and ``rd_mark``
     - ``rd_en``, ``rd_addr`` of every band, matched read sets to the merger, events
   * - ``merger``
     - four band words per read
     - four merged words, one per clock
   * - ``out_buffer``
     - merged words
     - words for the packetizer, room for the reader
   * - ``packetizer``
     - words, status requests, ``st_data``
     - packet bytes, ``st_addr``
   * - ``axis_out``
     - packet bytes
     - ``m_axis_*``
   * - ``bist_ctrl``
     - ``bist_start`` pin, top ``COMMAND`` bit 0, engine results
     - band ``bist_start``, ``bist_done``, ``bist_fail``, BIST result request

Every signal to or from a partition is registered at the top end: ``sb_*`` in the channelizer's output registers, ``cfg_*`` in the parser's write registers, ``rd_en``, ``rd_addr``, ``rd_data``, ``rd_mark``, ``wr_addr``, ``mark_addr``, ``mark_seen``, ``frm_lock`` and ``fifo_ovf`` in the reader, ``tim_lock``, ``car_lock``, ``st_addr`` and ``st_data`` in the packetizer, and ``bist_start``, ``bist_done`` and ``bist_fail`` in the BIST controller. Bits 3:0 of ``scan_out`` are tied to 0 in the RTL, and the flow stitches the top's own four chains to ``scan_in[3:0]`` and ``scan_out[3:0]``.

Link receiver
-------------

The four ``smp_*`` inputs are captured at every edge in flops beside the pins, without an enable. A captured word with ``smp_valid`` set is a sample, and one with only ``smp_cfg`` set is a configuration word ``{smp_i, smp_q}``. Both outputs are decoded from the capture flops with one gate.

Channelizer
-----------

The channelizer is a critically sampled four-path polyphase filter bank followed by a four-point DFT. For input samples x[n], counted from reset, output set m is

.. math::

   y_k[m] = \sum_{n=0}^{23} h[n]\, j^{kn}\, x[4m+3-n], \qquad k = 0 \ldots 3,

which is the input moved down by k/4 of the sample rate, filtered by the prototype h and decimated by 4. Band 3 is therefore centred at -1/4 of the sample rate. Samples before reset count as 0. Each band's result carries a fixed phase of j^(3k) against a mixer that starts at sample 0, which the partition's carrier loop removes.

Prototype filter
~~~~~~~~~~~~~~~~

The prototype is a 24-tap linear-phase lowpass. Its coefficients are integers with a DC sum of 2048, and the output is the sum shifted right by 10 bits, so the passband gain is 2.

.. list-table::
   :header-rows: 1

   * - n
     - h[n] = h[23-n]
     - n
     - h[n] = h[23-n]
   * - 0
     - 15
     - 6
     - -80
   * - 1
     - 23
     - 7
     - -34
   * - 2
     - 24
     - 8
     - 78
   * - 3
     - 5
     - 9
     - 232
   * - 4
     - -32
     - 10
     - 384
   * - 5
     - -70
     - 11
     - 479

The filter was designed by weighted minimax approximation (iteratively reweighted least squares on a grid of 4001 frequencies) with a passband edge of 0.084 and a stopband edge of 0.166 of the sample rate, weights 1 and 4. Each QPSK band at rolloff 0.35 occupies 0.084 of the sample rate on either side of its centre, so the neighbouring band starts 0.166 away and folds onto the wanted band after decimation. The coefficients were scaled to the DC sum of 2048 and rounded, and a local search then moved each one to the nearest value with at most three signed power-of-two digits while keeping the DC sum. The quantised filter has the figures below, as computed by the channelizer model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Passband ripple, 0 to 0.084
     - 0.34 dB
   * - Stopband, 0.166 to 0.5, relative to DC
     - -43.8 dB
   * - Largest output on a rail for 12-bit inputs
     - 5824 LSB

Because no output can exceed 5824, the 14-bit outputs are never saturated.

Commutator and pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The history holds the newest 21 samples and shifts only on an accepted sample, through a clock gate. A 2-bit phase q counts accepted samples. When sample 4m+q arrives, the newest sample and the samples 4, 8, 12, 16 and 20 places back are the six inputs of branch p = 3-q, whose coefficients are h[4l+3-q] for tap l. Every coefficient is applied as its signed digits: each tap has three digit slots, and the phase selects the shift and sign of each slot. A negative digit is applied as the inverted shifted sample, and the count of inverted digits of the phase is added back once. A gap between samples holds the history and the phase, so the channelizer never loses its place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Width
   * - n
     - ``link_rx`` capture of the sample
     - 12 + 12
   * - n+1
     - history, phase and one-hot slot selects
     - 21 x (12 + 12)
   * - n+2
     - the selected digits of every slot
     - 6 x 3 x 2 x 22
   * - n+3
     - sum of each tap's three slots (tap 0 also adds the correction)
     - 6 x 2 x 22
   * - n+4
     - branch sum v(3-q)
     - 2 x 22
   * - n+5
     - for q = 0, 1, 2 the branch is held; for q = 3 the first DFT stage
     - 8 x 24
   * - n+6
     - ``sb_i``, ``sb_q`` of every band and ``sb_valid``
     - 4 x (14 + 14), 4 x 1

The first DFT stage forms, for each rail, v0+v2, v0-v2, v1+v3 and v1-v3, and adds the rounding half (512) to the two even terms. The second stage forms the four bins

* band 0: (v0+v2) + (v1+v3)
* band 1: (v0-v2) + j(v1-v3)
* band 2: (v0+v2) - (v1+v3)
* band 3: (v0-v2) - j(v1-v3)

and bits 23:10 of each 24-bit result are loaded into the output registers. This rounds half up. The branch sums are exact in 22 bits and the DFT in 24 bits. ``sb_valid`` is a one-cycle pulse in all four bands together, 6 edges after the sample 4m+3 was captured at the pins. The selected digits are registered before their sum because, placed in the narrow west column, the select fanout and the three-digit sum missed the cycle by 2.3 ns together.

Configuration parser
--------------------

The parser waits for a header (C in bits 23:20). It then takes as many data words as the header's count field gives, adding every word to a 24-bit sum, and takes the following word as the check word. A header whose count is 0 takes the next word as its check word. Only a packet with a count of 1 to 8, a listed target and a matching check word is written. Any other packet is dropped as a whole and counted once, after its check word, and its length is still taken from the count field so that the words of a long bad packet are not taken for headers. A word outside a packet without C in bits 23:20 is dropped and counted. The count saturates at 255.

Data words of a packet with a good header are kept in an eight-entry buffer, and a matching check word commits them. Committed writes leave the buffer one per cycle in packet order. Eight entries are enough, because the buffer drains one write per cycle from the cycle after a commit, while the next packet needs its header before its first data word. If the check word is captured at the pins at edge n, the first write is loaded into ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at edge n+2 and the partition samples it at edge n+3.

The write registers are shared by the four bands, with one ``cfg_we`` per band. A write with target 4 sets all four ``cfg_we``. A write with target 8 goes to the top registers instead:

.. list-table::
   :header-rows: 1

   * - Write
     - Effect in the same edge as a band write would load
   * - ``COMMAND`` bit 0
     - BIST start request to the BIST controller
   * - ``COMMAND`` bit 1
     - lock status request to the packetizer (cause bit 5)
   * - ``COMMAND`` bit 2
     - telemetry request with the status address in bits 11:8; a later request before the packet starts replaces the address
   * - ``DATA_WORDS``
     - takes bits 7:0 when the value is 1 to 255; other values are ignored

A band write to ``COMMAND`` with bit 0 set also gives the reader a restart notice for the target bands, and a band write of a valid ``FRAME_BYTES`` value (a multiple of 4 from 256) gives the reader a frame-length notice, both in the edge that loads ``cfg_we``.

Deskew reader
-------------

The reader registers every band output that it uses at every edge: ``wr_addr``, ``mark_addr``, ``mark_seen``, ``frm_lock``, ``fifo_ovf``, ``rd_data`` and ``rd_mark``. All decisions below are taken from these registered copies.

Alignment
~~~~~~~~~

Band k becomes fresh when ``mark_seen`` is 1 and ``wr_addr`` equals ``mark_addr`` + 1. It stays fresh while ``mark_seen`` is 1 and (``wr_addr`` - ``mark_addr``) modulo 512 is at most half a band frame in words (``FRAME_BYTES``/8, limited to 512). The reader keeps that half frame per band from the frame-length notices, and its reset value is 512, so with the default frame a band stays fresh until ``mark_seen`` falls. The limit makes sure that the four markers paired at alignment are less than half a frame apart, so they belong to one frame when the skew is below half a frame. Without it, a band that was fresh on frame f could be paired with a band that has just become fresh on frame f+1 when the frame is shorter than the FIFO.

The reader aligns when it is not aligned, all four bands are fresh and in frame lock, the BIST controller is idle, the packetizer holds no event boundary, and no restart or BIST start was seen in the last 31 cycles. It then loads each band's read pointer with that band's ``mark_addr`` and asks the packetizer for a lock status packet with cause bit 4 (aligned) and all four band bits set. The 31-cycle hold covers a restart's 16 cycles plus the ports on both sides, so stale writer state of a restarted band is never used. Fresh flags are cleared during the hold and by every event.

Lockstep reads
~~~~~~~~~~~~~~

While aligned, a read is issued when

* (``wr_addr`` - read pointer) modulo 512 is at least 1 in every band (release 1.1: at least 3), evaluated one cycle ahead into a register, except for the first read after alignment, which takes the marker words that every band has written and is known as the read issued while the overflow arming is still clear and no read is in flight (release 1.1 has no exception),
* the output buffer reports room for 4 words after the reserved words of all reads in flight,
* at least 4 cycles have passed since the last read or since alignment, and
* no event is seen in this cycle.

Issuing loads ``rd_en`` and ``rd_addr`` of all four bands at one edge and advances the four read pointers. The reads are at least 4 cycles apart, which also makes the one-cycle-old conditions safe. A read of the word just written reaches the SRAM at least 5 edges after the SRAM wrote it: the partition shows the new ``wr_addr`` at the edge of the SRAM write, and the top's copy of ``wr_addr``, the condition register, ``rd_en``, the partition's port register and the SRAM's address capture take one edge each.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step of a read launched at edge L
   * - L
     - top ``rd_en``, ``rd_addr`` registers
   * - L+1
     - partition input register
   * - L+2
     - SRAM address capture
   * - L+3
     - ``DOUT`` capture flop
   * - L+4
     - partition output register
   * - L+5
     - top receive register
   * - L+6
     - merger register

A read takes 6 cycles from launch to the merged word, one less than the specification's 7, and all four bands have the same path. The assertion ``read_latency`` in ``cdm_top`` checks in simulation that every loaded merger register was launched in all four bands 6 cycles before. A 5-bit shift register follows each read from launch to the receive register, and the four ``rd_mark`` flags are compared there. Equal flags load the merger at L+6. Unequal flags are an event.

Events
~~~~~~

While aligned, the reader takes these as events:

.. list-table::
   :header-rows: 1

   * - Event
     - Cause bit
     - Band bits
   * - restart notice from the parser
     - 0
     - target bands
   * - ``frm_lock`` falling
     - 1
     - bands that lost lock
   * - ``fifo_ovf``, once the first read since alignment has returned to the receive register
     - 2
     - bands that overflowed
   * - unequal ``rd_mark`` flags
     - 3
     - bands whose flag is 1
   * - BIST start
     - none
     - none

An event stops issuing in the cycle in which it is seen, clears the return shift register so that no read in flight reaches the merger, cancels the merger's remaining words and the output buffer's reservations, forgets the read pointers and clears every fresh flag. Events that are seen in one cycle share one lock status request with the union of their causes and bands. The packetizer holds that request until the words written before the event are sent. A BIST start is reported by the BIST result packet instead of a lock status packet. Overflow pulses are ignored until the first read after alignment has returned, because a FIFO armed by reads of an earlier alignment can still raise ``fifo_ovf`` against its old read address.

Merger
------

The merger register holds the four merged words of one read. Merged word j holds byte j of band 0 in bits 31:24, of band 1 in bits 23:16, of band 2 in bits 15:8 and of band 3 in bits 7:0, where byte 0 of a band word is its bits 31:24. The words are passed to the output buffer one per clock from the cycle after the load, so the last one has left before the next read can arrive 4 cycles later. An event cancels the words that have not yet been passed.

Output buffer
-------------

The buffer is a 512-word FIFO on two ``sram_2p_256x32`` macros: SRAM 8 holds addresses 0 to 255 and SRAM 9 holds 256 to 511. Port A writes and port B reads. Every SRAM input is driven from a register, and both ``DOUT`` buses are captured at every edge in flops beside the pins with no logic in front. A merged word taken at edge w is written into the SRAM at edge w+1.

The packetizer reads from a four-word queue. The buffer issues an SRAM read whenever it holds unread words and the queue plus the reads in flight hold fewer than 4 words. A read issued at edge r is captured at r+2 and enters the queue at r+3. Because a word is read at least one edge after it is written, and the reader never lets the buffer fill, the two ports never meet on one address.

The buffer counts three quantities:

.. list-table::
   :header-rows: 1

   * - Count
     - Up
     - Down
   * - stored (words in the SRAMs not yet read out)
     - write
     - SRAM read
   * - reserved (words of reads in flight)
     - 4 per lockstep read
     - write, and cleared by an event
   * - held (words for the packetizer)
     - write
     - packetizer takes a word

The room signal for the reader is registered and is true when stored plus reserved is at most 508. A BIST start flushes the buffer: all counts, pointers, the queue and the reads in flight are cleared.

The two top BIST engines (``bist_engine``) drive the BIST pins of SRAMs 8 and 9. Their read data are the capture flops of both ports. While an engine is active, the buffer makes no functional access and reports no room.

Packetizer
----------

The packetizer starts a packet only at a packet boundary, and picks in this order:

#. a pending BIST result,
#. a pending lock status,
#. a pending telemetry request,
#. data.

A data packet starts when the buffer holds ``DATA_WORDS`` words and the first of them is in the queue, so its bytes follow without a gap while the decoder is ready. It has the type byte, ``DATA_WORDS`` words of 4 bytes each (bits 31:24 first) and the trailer 0x00. The first word is taken from the queue when the type byte is accepted, and each later one when the last byte of the word before it is accepted.

Event boundary
~~~~~~~~~~~~~~

An event's lock status request does not become pending at once. The packetizer records a boundary instead, because every word held at that moment was written before the event and no word is written after it until the next alignment. While the boundary is open, a data packet starts whenever at least one word is held, with ``DATA_WORDS`` words if so many are held and otherwise with all held words and the trailer 0x01. When no word is held at a packet boundary, the boundary closes and its request becomes pending. A telemetry request waits while a boundary is open, so the event's lock status packet still goes ahead of it. The reader does not realign while a boundary is open, so every word of the new alignment comes after the lock status packet.

BIST close
~~~~~~~~~~

A BIST start ends a data packet that is being sent after the word in progress, with the trailer 0x01, so the payload stays a whole number of merged words. A packet whose last word is in progress is completed with its own trailer, which is 0x00 for a full packet. A packet whose type byte is out and whose first word is not yet taken ends with the trailer at once. Other packets are completed. The words still held are discarded with the buffer flush, and an open event boundary closes and its request becomes pending.

Status packets
~~~~~~~~~~~~~~

Requests of one type are merged until their packet starts, and a request that arrives in the cycle that starts a packet of its type goes into the next one. The lock status packet takes ``frm_lock``, merging active, ``tim_lock`` and ``car_lock`` from the top's registered copies when it starts. The telemetry packet first drives its address on the four ``st_addr`` registers, waits 5 cycles (the partition loads ``st_data`` at edge n+1 for an address sampled at edge n, plus the registers at both ends) and then loads the four ``st_data`` values. The BIST result packet takes the held result of the BIST controller. Its start tells the BIST controller that the result has been sent.

AXI4-Stream stage
-----------------

``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` are registers. A skid register catches the byte that the packetizer offers in the cycle in which ``m_axis_tready`` falls, and the packetizer is offered no byte while the skid register is full, so ``m_axis_tready`` drives only the load enables of these two registers. The packetizer offers a byte in every cycle of a packet, so ``m_axis_tvalid`` stays 1 from the first to the last byte.

BIST controller
---------------

The controller samples ``bist_start`` in a flop at the pin and accepts a start from the pin or from the top ``COMMAND`` bit 0 only when it is idle. It stays busy until the BIST result packet has started, so a start before that is ignored.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step for a start sampled at the pin at edge n
   * - n+1
     - stop pulse, ``bist_done`` and ``bist_fail`` fall
   * - n+2
     - reader event and buffer flush, packetizer close
   * - n+6
     - band ``bist_start`` pulses
   * - n+7
     - top engines start, in the edge in which each partition samples its ``bist_start``
   * - from n+23
     - wait until all ten done bits are 1
   * - done
     - ``bist_done`` rises, ``bist_fail`` and the 10-bit result are loaded, BIST result packet requested
   * - result packet starts
     - controller idle, the reader may realign

The four cycles before the band starts let the last SRAM accesses of the reader and the buffer finish before any engine changes ``BIST_EN``. Done bits are ignored for 16 cycles after the start pulses, while the bands' old done bits fall. SRAM 2k+j reports the fail bit j of band k, and SRAMs 8 and 9 report the top engines. If an engine has not finished 3990 cycles after the start pulses, the controller finishes anyway and reports every unfinished SRAM as failed, so that ``bist_done`` always rises.

Implementation figures
----------------------

A trial synthesis with yosys (with the flow's Kogge-Stone adder map) to the slow corner library, followed by OpenROAD buffering and sizing without placement, gives the figures below. The clock was 7.30 ns with 0.40 ns of uncertainty (the specification's 0.22 ns plus about 0.18 ns for scan flops) and a 5% late derate. Wires are not included, so the slack is an upper bound.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Worst setup slack
   * - ``channelizer``
     - 7,348
     - 0.61 ns (tap sum)
   * - ``cfg_parser``
     - 1,137
     - 1.08 ns
   * - ``deskew_reader``
     - 1,135
     - 2.26 ns
   * - ``out_buffer`` with its two BIST engines
     - 2,236
     - 1.18 ns (SRAM ``DOUT`` to capture flop)
   * - ``packetizer``
     - 826
     - 2.06 ns
   * - ``cdm_top`` without the partitions
     - 13,138, of which 2,849 flops, 15 clock gates and 733 tie cells
     -
