Partition units
===============

The partition ``cdm_demod`` turns one subband into FIFO words. The demodulator chain gives one QPSK decision (a dibit) per symbol. Frame sync finds the attached sync marker, corrects the rotation of the constellation and tells the byte packer where each word starts. The packer builds 32-bit words, and the deskew FIFO stores them in two SRAMs until the top reads them back in lockstep with the other bands. A status port and a March C- engine per SRAM complete the partition. This page describes the control units cycle by cycle. The ports, registers and rules seen from outside are given in the interface description (Interface of Aalborg-CDM), and the demodulator chain in Demodulator numerics.

Edges are counted as in the interface description. An input that the partition samples at edge n is held in its port register from edge n and acts at edge n+1.

Port registers
--------------

Every port except ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` has a register next to its pin. ``rst_n`` resets every flop asynchronously. ``test_mode`` is not used inside the partition, ``scan_in`` is left open and ``scan_out`` is tied to 0, because the flow inserts and stitches the scan chains.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Loaded
   * - ``sb_i``, ``sb_q``, ``sb_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``rd_en``, ``rd_addr``, ``st_addr``, ``bist_start``
     - input register
     - every edge
   * - ``rd_data``, ``rd_mark``
     - output register behind the SRAM select
     - edge n+3 of an accepted read, held otherwise
   * - ``wr_addr``, ``mark_addr``, ``mark_seen``, ``fifo_ovf``
     - output register
     - one edge after the FIFO's own state, all in the same edge
   * - ``tim_lock``, ``car_lock``, ``frm_lock``
     - output register
     - every edge
   * - ``st_data``
     - output register behind the status select
     - every edge, with the register selected one edge earlier
   * - ``bist_done``, ``bist_fail``
     - output register
     - every edge

The band restart from ``cfg_regs`` is high at edges n+2 to n+17 when ``cfg_we`` carrying the restart command was sampled at edge n. A copy of it delayed by one edge blocks ``sb_valid``, ``rd_en`` and ``bist_start`` behind their port registers, so an input sampled at edges n+2 to n+17 is dropped and one sampled at edge n+18 is taken. ``cfg_we`` is never blocked.

Frame sync
----------

``frame_sync`` keeps the last 16 dibits in a 32-bit window, the oldest dibit in bits 31:30. A rotation of the constellation by 90 degrees turns symbol I + jQ into -Q + jI, so dibit {b_i, b_q} becomes {not b_q, b_i}. The marker 1ACFFC1D (hex) therefore arrives as one of four patterns.

.. list-table::
   :header-rows: 1

   * - Turns of 90 degrees
     - Received pattern (hex)
     - Dibit map 00, 01, 10, 11 becomes
   * - 0
     - 1ACFFC1D
     - 00, 01, 10, 11
   * - 1
     - 8F655684
     - 10, 00, 11, 01
   * - 2
     - E53003E2
     - 11, 10, 01, 00
   * - 3
     - 709AA97B
     - 01, 11, 00, 10

Frame sync judges the window once for every new dibit and is in one of three states. The count below is the number of dibits since the last marker position, and F is ``FRAME_BYTES`` x 4, the band frame in dibits. A marker position is due when the count reaches F.

.. list-table::
   :header-rows: 1

   * - State
     - Window judged
     - Outcome
   * - Search
     - any
     - An exact pattern in any rotation is taken as a candidate: its rotation is held, the count restarts and the state becomes verify.
   * - Verify
     - not due
     - Nothing changes.
   * - Verify
     - due
     - An exact pattern in the held rotation locks: ``frm_lock`` rises and this window starts the first word written. Otherwise the window is searched again as in the search state.
   * - Lock
     - not due
     - The oldest dibit goes to the packer.
   * - Lock
     - due, at most 2 wrong bits in the held rotation
     - The marker is found and the miss count clears.
   * - Lock
     - due, 3 or more wrong bits, no miss before
     - The position is taken as a marker all the same and counted as one miss.
   * - Lock
     - due, 3 or more wrong bits after a miss
     - ``frm_lock`` falls, this dibit is not passed on and the window is searched again.

Markers that appear between two due positions are ignored in the verify and lock states. While locked, every due position starts a marker word, whether the marker was found there or passed over by the flywheel. The marker flags of the four bands therefore stay equal when one band misses a marker, and the top does not realign for a single damaged marker. A ``FRAME_BYTES`` write takes effect at the next due position. Because the comparison is "count at least F", a smaller value written in mid-frame ends the frame at once.

Each dibit passes the unit in three edges. A decision sampled from ``demod_chain`` at edge s enters the window at edge s+1, the four exact comparisons and the wrong-bit count are registered at edge s+2, and the state, the count and the output to the packer are updated at edge s+3. Decisions come at least 4 clocks apart, so each window is judged before the next one arrives. The oldest dibit is sent with the rotation undone, and the marker flag goes with the first dibit of a marker word.

A restart clears every register of the unit, including the window.

Byte packer
-----------

``byte_packer`` shifts each dibit in from the right, so the first dibit of a byte ends in bits 7:6 and the first byte of a word in bits 31:24. A dibit with the marker flag starts a new word, which keeps every marker in one word as 1ACFFC1D. The sixteenth dibit of a word pulses ``word_valid`` for one cycle at the edge after the dibit, together with the word's marker flag. Frame sync passes dibits only while locked, and lock is lost only at a marker position, so a word is never split by a change of lock. A restart clears the packer.

Deskew FIFO
-----------

``deskew_fifo`` holds 512 words in two ``fifo_bank`` units, each with one SRAM, its write registers, its ``DOUT`` capture registers and its BIST engine. Bit 8 of an address selects the bank.

Writing
~~~~~~~

A word from the packer at edge p is accepted unless a restart or BIST is in progress. At edge p+1 the bank's write registers at the SRAM pins are loaded, and ``wr_addr``, ``mark_addr``, ``mark_seen`` and the marker table are updated. The SRAM writes at edge p+2, and the output registers show the new writer state at the same edge. The table below gives the writer state after the edge that accepts the word at address w.

.. list-table::
   :header-rows: 1

   * - Word
     - ``wr_addr``
     - ``mark_addr``
     - ``mark_seen``
   * - marker word
     - w+1
     - w
     - 1
   * - other word, (w+1 - ``mark_addr``) modulo 512 = 0 (release 1.1: 510)
     - w+1
     - unchanged
     - 0
   * - other word
     - w+1
     - unchanged
     - unchanged

The marker table keeps the addresses of the last 8 marker words with a valid bit each. A write at an address clears the valid bit of any entry with that address, and a marker word takes the next entry in turn. A read of address a returns ``rd_mark`` 1 when a valid entry holds a. Marker words are at least one band frame (64 words) apart, so the 8 entries cover the whole buffer.

Overflow
~~~~~~~~

Every accepted read arms the FIFO and keeps the address after the one read. A word accepted at address w while the FIFO is armed and (w - that address) modulo 512 = 511 (release 1.1: 510) is still written, but raises ``fifo_ovf`` for one cycle and disarms the FIFO. Such a word lands on the address read last. The read of that address was accepted at least one edge before the write is accepted, so the SRAM has read it at least two edges before the write reaches it. A read and such a write at the same edge leave the FIFO armed by the read, and the overflow is still reported.

Restart and BIST start
~~~~~~~~~~~~~~~~~~~~~~

A restart, in each of its 16 cycles, and an accepted BIST start clear ``wr_addr``, ``mark_addr``, ``mark_seen``, the marker table and the arming. No word is written from the BIST start until the engines release the SRAMs, and writing then resumes at address 0. Reads that were accepted before the clear still return their words.

Read pipeline
~~~~~~~~~~~~~

The read address reaches the SRAM straight from the port register, which keeps the read at three cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - n
     - ``rd_en`` and ``rd_addr`` are sampled into the port registers.
   * - n+1
     - The SRAM selected by bit 8 captures ``B_ADDR`` with ``B_MEN`` 1, the marker table result and the bank are registered, and the FIFO is armed.
   * - n+2
     - The bank's ``DOUT`` capture register loads the word. It sits at the SRAM pins with no logic before it, and its clock is gated by the read.
   * - n+3
     - The SRAM select feeds the ``rd_data`` and ``rd_mark`` output registers, which load only for an accepted read.

A read is accepted unless the restart was high at edge n or BIST holds the SRAMs. An ignored read changes neither the SRAM, nor the arming, nor ``rd_data``. The SRAM's read data arrive 5.2 to 5.5 ns after its clock at the slow corner, so the capture registers must be placed within about 50 um of the ``DOUT`` pins.

Status port
-----------

``st_data`` is loaded at edge n+1 with the register selected by ``st_addr`` sampled at edge n, and is reloaded at every edge.

.. list-table::
   :header-rows: 1

   * - ``st_addr``
     - Source
   * - 0
     - ``tim_lock``, ``car_lock`` and ``frm_lock`` in bits 0, 1 and 2
   * - 1, 2, 3
     - ``tim_freq``, ``car_freq`` and ``car_phase`` from ``demod_chain``
   * - 4
     - marker words written, counted at the edge that accepts them, modulo 65536
   * - 5
     - ``wr_addr``
   * - 6
     - ``fifo_ovf`` pulses, saturating at 65535
   * - 7
     - ``bist_done`` in bit 15 and ``bist_fail`` in bits 1:0
   * - 8
     - ``FRAME_BYTES``
   * - 9
     - ``MF_TAPS``
   * - 10 to 15
     - 0

Registers 0, 5 and 7 are taken from the same signals as the ``tim_lock``, ``car_lock``, ``frm_lock``, ``wr_addr``, ``bist_done`` and ``bist_fail`` output registers, so ``st_data`` and those ports change at the same edge. Both counters are cleared by reset and by a restart, and not by BIST.

Memory BIST
-----------

Each ``fifo_bank`` has its own ``bist_engine`` (in ``rtl/common``), which the top also uses for its two output-buffer SRAMs. The engine drives the SRAM's BIST pins from registers, and reads the SRAM through capture registers outside it, one edge after each read.

Sequence
~~~~~~~~

The engine counts edges from the edge that takes the start, edge 0. A start while the engine is busy is ignored. ``BIST_EN`` of both ports comes from one register, and no ``MEN`` or ``BIST_MEN`` is 1 at the two SRAM edges before and the two after a change of ``BIST_EN`` (the datasheet asks for one on each side).

.. list-table::
   :header-rows: 1

   * - Engine edge
     - Event
   * - 0
     - Start taken: ``active`` rises, ``done`` and ``fail`` clear. The functional ports are already held idle.
   * - 2
     - ``BIST_EN`` register rises. The SRAM sees it from edge 3.
   * - 5 to 260
     - ⇕(w0): port A writes 0 to addresses 0 to 255, one per edge.
   * - 262 to 773
     - ⇑(r0,w1): port B reads address i, then port A writes 1 to it.
   * - 775 to 1286
     - ⇑(r1,w0): port A reads, then port B writes 0.
   * - 1288 to 1799
     - ⇓(r0,w1): from address 255 down, port A reads, then port B writes 1.
   * - 1801 to 2312
     - ⇓(r1,w0): port B reads, then port A writes 0.
   * - 2314 to 2569
     - ⇕(r0): port A reads addresses 0 to 255.
   * - 2571
     - ``BIST_EN`` register falls, after the last compare. The SRAM sees it from edge 2572.
   * - 2573
     - ``active`` falls and ``done`` rises. The functional ports may access the SRAM from edge 2574.

The edges 261, 774, 1287, 1800 and 2313 are the idle edges between elements. A read-write element takes 2 edges per address, so the read of address i+1 follows the write of address i, and one edge carries only one access. The write data are all zeros or all ones, and every mask bit is 1.

A read at SRAM edge k is captured at edge k+1 and compared at edge k+2 with the expected background. Every read of every element is compared, and ``fail`` is sticky until the next start. ``done`` and ``fail`` hold until the next start.

One pass takes 2,573 cycles from the engine's start edge to ``done``. At the partition pins, ``bist_start`` sampled at edge P starts both engines at edge P+1, and ``bist_done`` is 1 from edge P+2575. ``bist_done`` and ``bist_fail`` read 0 from edge P+1, because the output registers are fed with the result cleared in the cycle that takes the start. ``bist_done`` is the AND of the two engines' ``done``, and bit j of ``bist_fail`` is SRAM j's ``fail``.

Functional hold
~~~~~~~~~~~~~~~

Each bank holds its functional ports idle while ``bist_start`` (after the restart block) is 1 or its engine's ``active`` is 1. ``A_MEN`` is registered at the SRAM pins and ``B_MEN`` is gated from the read port register, so the last functional access is at engine edge 0 and the first is at edge 2574. The FIFO writer and the arming use the same condition, so nothing is written or armed while BIST holds the SRAMs.

Engine ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``start``
     - in
     - Starts a pass when the engine is idle
   * - ``active``
     - out
     - 1 from edge 0 to edge 2572, the hold for the functional ports
   * - ``done``, ``fail``
     - out
     - Result, held until the next start
   * - ``bist_en``
     - out
     - To ``A_BIST_EN`` and ``B_BIST_EN``
   * - ``a_men``, ``a_wen``, ``a_ren``, ``b_men``, ``b_wen``, ``b_ren``
     - out
     - To the ports' ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN``
   * - ``address``, ``data``
     - out
     - To both ports' ``BIST_ADDR``, and to every bit of both ports' ``BIST_DIN``
   * - ``a_capture``, ``b_capture``
     - out
     - 1 in the cycle before the edge that must capture that port's ``DOUT``
   * - ``a_rdata``, ``b_rdata``
     - in
     - The capture registers' contents

Tie ``BIST_BM`` of both ports to all ones.

Timing modes
~~~~~~~~~~~~

In the ``bist`` mode the SDC holds the BIST select at 1. Two registers per engine select BIST, and both should be held at 1 by case analysis there: ``bist_en``, which drives ``A_BIST_EN`` and ``B_BIST_EN``, and ``active``, which gates the functional ports to 0 through ``function_idle`` in ``fifo_bank``. ``A_BIST_EN`` and ``B_BIST_EN`` have no timing arcs in the SRAM's Liberty, so a constant on them alone changes no path.

Clock gates
-----------

Register groups that share an enable are clocked through ``clk_gate`` with ``scan_en`` as the test enable: the frame sync window and dibit count, the packer word, each bank's write data and its two ``DOUT`` capture registers, the two status counters and the ``rd_data`` output register.
