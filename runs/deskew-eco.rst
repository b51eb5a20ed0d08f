Deskew ECO, runs demod-d1 and top-d1
=====================================

The deskew ECO takes the usable skew from release 1.1's 507 words (473 us) to the plan's 510 words (476.5 us) by a functional ECO on release 1.1's final layouts. Its RTL and bench changes are patches in ``eco/``, which ``make eco-src`` applies to a copy under ``build/eco/src``. The flow variant ``deskew`` (``flow/deskew.mk``) synthesises the patched copy, carries the changed logic into the released database, removes the gates that no longer drive anything, places the new cells with every other cell held, routes incrementally, repairs antennas and fills. Both levels closed on a development build (runs demod-d1 and top-d2, the latter at the fifth attempt), and a clean checkout then made release 1.2 (runs demod-s5 and top-s4, record ``runs/release-1.2.rst``).

Change
------

Of the 5 words that release 1.1 keeps, 3 are not needed: the read condition's 2 extra words of the latest band (``(wr_addr - rd_ptr) >= 3`` becomes ``>= 1`` in ``deskew_reader``), and one of the 2 words that the partition's overflow rule and ``mark_seen`` keep (overflow at 511 past the address after the last read instead of 510, ``mark_seen`` falling when ``wr_addr`` reaches ``mark_addr`` instead of 2 words earlier). The specification's deskew sections give the reasons for the words that stay. A review of the change (design review rows D1 to D3) found that between 510.97 and 510.99 words of skew the top aligned in the cycle in which the earliest band's marker distance wrapped to 0, and then reported unequal marker flags once per frame. The first read after alignment therefore skips the read condition, which makes the ``issue`` term of the reader a patched net as well.

Function checks on the patched copy (development build, commit of this record):

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``signoff run`` ``--only lock,design,bench,coverage,mutants`` of the deskew configuration
     - PASS, 5 checks
     - PASS, 5 checks
   * - ``tests/long`` of the patched copy
     - \-
     - 10 passed, 0 failed: 476 us, 476.5 us (510 words), 476.5 us with a decoder stall (overflow event and realignment), 477.45 to 477.47 us (overflow event once per frame), 477.5 us (no alignment), and release 1.1's runs
   * - unit tests of the patched copy (run by the bench author)
     - 51 passed
     - 3 passed

Partition, run demod-d1
-----------------------

The patched cones of ``u_fifo.armed``, ``u_fifo.mark_seen`` and ``u_fifo.overflow`` hold 145 cells after synthesis buffers are taken out, of which 67 match cells that the layout still has. The ECO ran twice with the same result, the second time with the committed scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 79 (78 from the cones, 1 buffer for ``wr_addr[0]``, which drove 10 pins against the limit of 8 in the first layout)
   * - Start cells removed, resized, moved
     - 71, 0, 0 (``eco/cdm_demod.frozen.toml`` lists the 71)
   * - Nets rerouted, fill cells cleared
     - 150, 361
   * - Touched logic, flow extraction
     - setup 2.862 ns before and 2.288 ns after at slow; hold 0.246 ns before and 0.286 ns after at fast
   * - Sign-off on ``signoff/cdm_demod_deskew.toml``, development build, with ``--record``
     - SIGNOFF PASS, 30 checks (a first full run failed only ``record``, for want of a row); setup +0.186 ns, hold +0.017 ns (release 1.1: +0.187 ns, +0.017 ns); ``equiv`` against the patched synthesis and ``frozen`` against release 1.1's database passed

Top, runs top-d1 and top-d2
---------------------------

Each attempt started from release 1.1's final top database with the partition's ECO views.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Result
   * - 1
     - Cones copied whole, no repair
     - ``words_ok`` 0.29 ns short of setup: a ``sg13g2_nor3_1`` drove the 1.1 mm from band 3's writer copies to the register (2.8 ns)
   * - 2
     - Synthesis buffers taken out of both cones before matching, new logic repaired with every start cell held, wires over 300 um buffered
     - ``words_ok`` +2.048 ns setup; 100 cells added, 164 removed, 211 nets rerouted
   * - 3
     - First-read fix: the net ``issue`` driven by its patched cone
     - 108 cells added, 163 removed, 245 nets rerouted. Sign-off: setup -0.190 ns (``u_deskew_reader.restart_q[2]`` to ``rd_ptr[4]``, 3 endpoints), where the flow's extraction gave +0.223 ns against +0.727 ns before; ``equiv`` failed on 66 registers (all of ``rd_addr``, 27 bits of ``rd_ptr``, ``u_out_buffer.reserved[2:4]``), because synthesis and the flow's repair had given those registers copies of the old issue term of their own
   * - 4
     - The registers of the failed ``equiv`` items patched as well, new cells sized up on short paths
     - 421 cells from the cones and about 300 repair buffers, 504 start cells removed; detailed placement failed (DPL-0036): the east column has no room for 723 new cells around the reader with every start cell held
   * - 5 (run top-d2)
     - The read-issue change as three hand-written gates in front of the one load of ``words_ok``, in place of any cone of ``issue`` or of the read registers
     - 94 cells added, 162 removed; SIGNOFF PASS on ``signoff/cdm_top_deskew.toml`` (below)

In release 1.1's layout ``words_ok`` has one load, the ``sg13g2_nand4_1`` ``_14949_`` that combines it with ``spacing`` and ``room_ok``, and every copy of the issue term that synthesis and the flow's repair made (``issue`` itself, the read addresses, the read pointers and the output buffer's reservations) is fed from that gate. In the patched RTL ``words_ok`` enters the logic only as ``words_ok || first_read``, with ``first_read = !ovf_armed && (returning == 0)``. Attempt 5 therefore moves that one load to ``words_ok || first_read``, built from two ``sg13g2_nor3_1`` over ``ovf_armed`` and ``returning[1:5]`` and one ``sg13g2_a21o_1``, and patches the cone of ``words_ok`` itself for the new read condition (``>= 1``). The gates and the load move are written in ``eco/cdm_top.targets`` (``gate`` and ``loads`` lines), which ``flow/scripts/eco_deskew.tcl`` reads; the scan path keeps the register's own output. Sign-off's ``equiv`` and ``rtl`` checks prove the result against the patched synthesis and RTL.

.. list-table::
   :header-rows: 1

   * - Figure (run top-d2, development build; commit d00e46b adds to its scripts only a guard against a loads line that moves nothing)
     - Value
   * - Cells added
     - 94: 84 from the cone of ``words_ok`` (39 of its 123 cells are in the layout already), the 3 gates, 7 from the repair of the new logic
   * - Start cells removed, resized, moved
     - 162, 0, 0 (``eco/cdm_top.frozen.toml`` lists the 162)
   * - Nets rerouted, fill cells cleared
     - 215, 801
   * - Touched logic, flow extraction
     - setup 1.337 ns before and 0.497 ns after at slow (``returning[5]`` through the new gates to ``rd_ptr[31]``); hold 0.240 ns before and 0.217 ns after at fast
   * - Sign-off on ``signoff/cdm_top_deskew.toml``, with ``--record``
     - SIGNOFF PASS, 31 checks; setup +0.055 ns (``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]``, the path of release 1.1's +0.042 ns), hold +0.003 ns; ``equiv``, ``rtl`` and ``frozen`` passed

What stays open
---------------

Release 1.2's run is recorded in ``runs/release-1.2.rst``. D2 of the design review (a restart notice in the alignment cycle reported as a frame lock loss) is not fixed, and is present in release 1.1 too. ``duplicates`` lists the ECO's route-and-antenna tail in ``flow/scripts/eco_deskew.tcl``, which repeats the timing ECO's in ``flow/scripts/eco.tcl``; the latter is not changed, so that release 1.1 rebuilds with its SHA-256. Attempts 1 to 4 at the top are kept above with their causes; their databases were not kept.
