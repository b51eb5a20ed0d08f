Release 1.1 (demod-s3 and top-s2)
=================================

Release 1.1 makes the placed clock trunk of top-r12 the top's tree. The RTL, the partition's layout and every limit are as in release 1.0.

The release run took a clean checkout of commit de6b5c3 into a folder of its own, with ``build/`` linked to an empty folder and a copy of the locked limits beside the checkout, and ran ``make -k signoff``. It started at 05:16 and stopped at 06:53 (1 hour 36 minutes, on 8 threads). It built the partition from its RTL to GDS, its post-route ECO and its views (run demod-s3), then the top on them (run top-s2), and ran ``signoff`` at both levels. The partition signed off. The top failed only its ``record`` check, whose figures the new tree moves by more than 2% (cell area, wire length, power, and the endpoints under exceptions), and the recipe stopped there, before the project's own checks.

The record was then renewed from that run, on its layout::

    signoff run signoff/cdm_top.toml --record --only placement,routing,power,slack,exceptions

and committed as 208ce59 (``runs/signoff.csv``). The same checkout, updated to 208ce59, ran ``make -k signoff`` again from 07:01 to 08:12 (1 hour 10 minutes, exit 0). The partition's views, written again, changed the top's inputs, so the top was built again from synthesis; the partition's stages were up to date. Both levels then signed off, and every one of the project's checks in the recipe passed, ending with the hand-off views. The commits between de6b5c3 and 208ce59 change documents, run records and the port register report only, and so do those after 208ce59.

The partition's routed database has the same SHA-256 as release 1.0's, and the top's placement, routed and final ECO databases of both passes have the same SHA-256 as those of top-r12, so the figures below hold for both passes and for top-r12.

Sign-off
--------

::

    SIGNOFF PASS cdm_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_bist_cycles=2575 synth_cells=32669 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.9271e+05 wire_length_um=1.1785e+06 power_mw=35.287 period_ns=7.3 setup_slack_ns=0.18675 hold_slack_ns=0.016526 timed_endpoints=28330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15927 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.4496e+05 wire_length_um=1.9947e+06 power_mw=196.74 period_ns=7.3 setup_slack_ns=0.042006 hold_slack_ns=0.003053 timed_endpoints=29183 exceptions=10 excepted_endpoints=12 max_delays_ns=7.3

The lock check ran at both levels in the release folder and passed, and the top's ``record`` check passed 17 of 17 items against the renewed record. Every other check passed as in the first pass.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-s1, stock tree)
     - Release 1.1 (top-s2, placed trunk)
   * - Clock network power, top's own cells
     - 50.1 mW of 87.2 mW
     - 20.8 mW of 55.6 mW
   * - Padding buffers
     - 2,232
     - 116
   * - Tree builder's buffers
     - 1,128
     - 827
   * - Trunk, arm, route, tap and trim buffers
     - none
     - 51 (34 trunk and arm buffers, 14 route and tap buffers, 3 trims)
   * - Power of the block, each partition at its own 35.29 mW
     - 228.3 mW
     - 196.7 mW
   * - Standard cell area of the top
     - 522,310 um2
     - 444,956 um2
   * - Flat insertion delay, slow / typical / fast
     - 4.033 / 2.663 / 1.886 ns
     - 4.176 / 2.665 / 1.839 ns
   * - Flat skew, slow / typical / fast
     - 0.625 / 0.455 / 0.377 ns
     - 0.464 / 0.330 / 0.282 ns
   * - Partitions' clk pins at slow / fast
     - 1.934 to 2.279 / 0.868 to 1.096 ns
     - 2.363 to 2.423 / 1.026 to 1.051 ns
   * - Worst setup, top (sign-off and flat)
     - +0.114 ns at slow
     - +0.042 ns at slow
   * - Worst hold, top (sign-off and flat)
     - +0.005 ns at fast
     - +0.003 ns at fast
   * - Sample link, setup at slow / hold at fast
     - +0.679 / +0.527 ns
     - +0.809 / +0.508 ns
   * - Sample link chain on each input
     - 8 long and 4 short delay cells
     - 9 long and 2 short delay cells
   * - Hold repair cells: tree stage, global route, post-route ECO
     - 613, 1, 18 (632)
     - 251, 237, 77 (565)
   * - Port registers' clock against the mean, slow
     - 0.092 ns at most
     - 0.115 ns at most
   * - Static IR drop, top, VDD / VSS
     - 0.235% / 0.177%
     - 0.125% / 0.094%
   * - Clock slew at typical, top
     - 120.6 ps
     - 96.3 ps

The clock figures come from ``scripts/clock_census.py`` on sign-off's power table, the pin arrivals and port register offsets from ``scripts/port_registers.py`` on sign-off's layout and parasitics, and the flat figures from ``scripts/flat_timing.py``; release 1.0's pin arrivals were measured the same way on its sign-off output for this table. The targets of this work were a clock network of at most 25 mW, a block of at most 205 mW, and everything that release 1.0 passed, with the sample link at 0.5 ns or more on both sides: all are met.

The worst setup path of the top is ``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]`` (+0.042 ns), and the worst hold path ``u_channelizer.history_q[186]`` to the scan input of ``u_channelizer.picked_q[277]`` (+0.003 ns at fast). Release 1.0's worst setup path, into ``u_cfg_parser.frame_write[3]``, reads +0.711 ns now that the register stands by its logic (top-r12).

Sample link
-----------

Each of the 26 inputs carries nine ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1``, as the flow sized them on the new tree::

    Sample delay: no chain, setup 6.897 ns at slow, hold -1.688 ns at fast
    Sample delay: 6 long cells, setup 3.054 ns at slow, hold -0.296 ns at fast, 0.641 and 0.232 ns a cell
    Sample delay: 9 long and 2 trim cells on each of 26 inputs, setup 0.739 ns at slow, hold 0.550 ns at fast (expected 0.590)

On sign-off's parasitics the worst input keeps +0.809 ns of setup and +1.399 ns of hold at slow, +2.175 ns and +0.814 ns at typical, and +2.937 ns and +0.508 ns at fast (flat check). The chain alone takes 6.20 to 6.21 ns late and 5.29 to 5.30 ns early at slow, and 2.58 ns late and 2.27 ns early at fast, on ``smp_q[2]`` and ``smp_i[11]``.

Project's checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/netlist/scan_shift.py cdm_demod``
     - 9 passed, 0 failed (chains of 753 and 754)
   * - ``tests/netlist/scan_shift.py cdm_top``
     - 25 passed, 0 failed (four top chains of 854, sixteen band chains)
   * - ``tests/netlist/bist_netlist.py cdm_demod``
     - 4 passed, 0 failed, ``bist_done`` at P+2575
   * - ``tests/netlist/bist_netlist.py cdm_top``
     - 4 passed, 0 failed, ``bist_done`` at P+2584
   * - ``tests/reset_x/run.py``
     - 1 passed, 0 failed
   * - ``tests/long/run_long.py``
     - 3 passed, 0 failed, 1 listed miss (``skew_476us``)
   * - ``scripts/flat_timing.py``
     - PASS (``flat_timing`` and ``flat_clock_tree``)
   * - ``scripts/check_floorplan.py`` on the top's ECO layout
     - FLOORPLAN CHECK PASSED, with the rows between ``u_band0`` and ``u_band1`` holding the five east route buffers and no other cell
   * - ``make views``, the end of ``make -k signoff``
     - every view of both levels in ``build/views``
   * - ``make antenna LEVEL=cdm_top`` (stricter deck, the first pass's merged GDS, whose database the second pass rebuilt with the same SHA-256)
     - PASS: 3 antennas between 200 and 220, none over 220; worst 204.9, on an SRAM pin net of the output buffer; no net across a partition's edge reaches 200 (about 840 s)
   * - ``scripts/port_registers.py`` (a report)
     - port registers within 0.115 ns of the mean at slow, partitions' pins at 2.363 to 2.423 ns
   * - ``scripts/clock_census.py`` (a report)
     - clock network 20.833 mW of the top's 55.6 mW

Flat timing
-----------

The flat check (``scripts/flat_timing.py``, called by ``make signoff``) timed both levels with their own netlists and parasitics in every mode. Its note is ``doc/flat_timing.rst``, made by ``make flat-note RUN=top-s2`` in the release checkout, and ``make maps`` and ``make budgets RUNS="cdm_demod=demod-s3 cdm_top=top-s2"`` there regenerated the scan-chain and BIST maps and the hand-off page's budget tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Setup WNS, every mode
     - +0.042 ns
     - +1.397 ns
     - +2.184 ns
   * - Hold WNS, every mode
     - +0.153 ns
     - +0.074 ns
     - +0.003 ns
   * - Insertion delay over both levels
     - 4.176 ns
     - 2.665 ns
     - 1.839 ns
   * - Skew over both levels' flops
     - 0.464 ns
     - 0.330 ns
     - 0.282 ns

TNS is 0 everywhere. The worst register path from the top into a partition keeps +0.033 ns of hold at fast (-0.011 ns without the common-path credit), from ``u_channelizer.sb_i[35]`` to ``u_band2/sb_i_q[7]``, and the worst from a partition to the top +0.143 ns (+0.120 ns), from ``u_band0/rd_data[28]`` to ``u_deskew_reader.merge_data[28]``. At slow the worst setup across the boundary is +2.066 ns into a partition (the released reset, a recovery check) and +4.193 ns out of one.

The layout pictures ``cdm_top_placed.png`` and ``cdm_top_routed.png`` are of this run, drawn by ``make -f flow/flow.mk picture LEVEL=cdm_top`` (with ``PICTURE_STAGE=routed`` and the ECO database for the routed one) in the release checkout.

Not run in the release: CI (``.ci/run``), which was run on a fresh clone instead (``.ci/run`` with an empty HOME on a fresh clone of commit 14842fe: 13 passed, 0 failed, in 5 min 22 s beside the release run; on commit 0f81aab, the release record and documents included: 13 passed, 0 failed, in 3 min 39 s).
