Release 1.0 (demod-s2 and top-s1)
=================================

The release run took a clean checkout of commit 779058a into a folder of its own, with ``build/`` linked to an empty folder, and ran::

    make -k signoff
    make views

``make -k signoff`` built the partition from its RTL to GDS, its post-route ECO and its views (run demod-s2), then the top on them (run top-s1), ran ``signoff`` at both levels, the project's own checks, the top's floorplan check and the hand-off views. It started at 23:14 and ended at 01:15 (2 hours 1 minute, exit 0), on 8 threads beside another flow of 4 threads. ``make views`` ran again after it and ended with exit 0 in 25 seconds, every view of both levels in ``build/views``. The commits after 779058a change documents and run records only.

Sign-off
--------

::

    SIGNOFF PASS cdm_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_bist_cycles=2575 synth_cells=32669 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.9271e+05 wire_length_um=1.1785e+06 power_mw=35.287 period_ns=7.3 setup_slack_ns=0.18675 hold_slack_ns=0.016526 timed_endpoints=28330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15927 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=5.2231e+05 wire_length_um=2.0473e+06 power_mw=228.31 period_ns=7.3 setup_slack_ns=0.11355 hold_slack_ns=0.004559 timed_endpoints=29185 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3

The release folder had no copy of the locked limits beside it, so sign-off found the lock check not applicable there. ``signoff run signoff/LEVEL.toml --only lock`` in the same checkout, with the lock beside it, then passed at both levels. The partition's figures equal demod-s1's, and the top's equal those of a run of the same commit in the working build, whose databases have the same SHA-256.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdm_demod`` (demod-s2)
     - ``cdm_top`` (top-s1)
   * - Setup WNS, every mode
     - +0.187 ns at slow
     - +0.114 ns at slow (``u_cfg_parser.head[0]`` to ``frame_write[3]``)
   * - Hold WNS, every mode
     - +0.017 ns at fast, +0.069 ns at typical, +0.122 ns at slow
     - +0.005 ns at fast, +0.026 ns at typical, +0.033 ns at slow
   * - Clock slew at typical
     - 112.9 ps
     - 120.6 ps
   * - Port registers' clock against the mean, slow
     - 0.177 ns at most
     - 0.092 ns at most
   * - Static IR drop, VDD / VSS
     - 0.069% / 0.068%
     - 0.235% / 0.177%
   * - Power on the workload, typical
     - 35.29 mW
     - 228.3 mW, each copy at its own 35.29 mW
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The top's post-route ECO added 18 hold cells, resized 24 cells for setup at a margin of 0.1 ns, moved 5 clock buffers and took 2 gated clock feeds from ahead of delay buffers. The path of top-r8's worst setup now reads +0.540 ns (``_13663_`` drives 143 fF, against 264 fF in top-r8). Another bit of the same adders, ``u_channelizer.product_i[4]`` to ``branch_i[18]``, is the fourth worst at +0.154 ns, after ``u_cfg_parser.head[0]`` (+0.114 ns) and two of the packetizer's state paths (+0.129 and +0.132 ns). The deskew reader's stop term is not among the five worst.

Sample link
-----------

Each of the 26 inputs carries eight ``sg13g2_dlygate4sd3_1`` and four ``sg13g2_dlygate4sd1_1``::

    Sample delay: no chain, setup 6.766 ns at slow, hold -1.736 ns at fast
    Sample delay: 6 long cells, setup 2.900 ns at slow, hold -0.338 ns at fast, 0.644 and 0.233 ns a cell
    Sample delay: 8 long and 4 trim cells on each of 26 inputs, setup 0.767 ns at slow, hold 0.427 ns at fast (expected 0.510)

On sign-off's parasitics the worst input keeps +0.679 ns of setup and +1.570 ns of hold at slow, +2.109 ns and +0.871 ns at typical, and +2.893 ns and +0.527 ns at fast (flat check, and ``make budgets`` on sign-off's sessions at slow and fast). The chain alone takes 6.05 to 6.10 ns late and 5.14 to 5.19 ns early at slow, and 2.51 to 2.52 ns late and 2.19 to 2.20 ns early at fast, on ``smp_q[2]`` and ``smp_i[11]``.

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
     - FLOORPLAN CHECK PASSED (the clock channel rows are not checked, since the stock tree has no east branch)
   * - ``make antenna LEVEL=cdm_top`` (stricter deck, merged GDS)
     - PASS: 2 antennas between 200 and 220, none over 220; worst 214.6 on ``cfg_addr[5]`` into ``u_band2`` (853 s)

Flat timing
-----------

The flat check (``scripts/flat_timing.py``, called by ``make signoff``) timed both levels with their own netlists and parasitics in every mode. Its note is ``doc/flat_timing.rst``, made by ``make flat-note RUN=top-s1`` in the release checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Setup WNS, every mode
     - +0.114 ns
     - +1.484 ns
     - +2.215 ns
   * - Hold WNS, every mode
     - +0.033 ns
     - +0.026 ns
     - +0.005 ns
   * - Insertion delay over both levels
     - 4.033 ns
     - 2.663 ns
     - 1.886 ns
   * - Skew over both levels' flops
     - 0.625 ns
     - 0.455 ns
     - 0.377 ns

TNS is 0 everywhere. The worst register path from the top into a partition keeps +0.046 ns of hold at fast (+0.024 ns without the common-path credit), from ``u_deskew_reader.rd_addr[1]`` to ``u_band0/rd_addr_q[1]``, and the worst from a partition to the top +0.166 ns (+0.143 ns), from ``u_band1/rd_data[23]`` to ``u_deskew_reader.merge_data[55]``. At slow the worst setup across the boundary is +2.141 ns into a partition and +3.822 ns out of one.

The layout pictures ``cdm_top_placed.png`` and ``cdm_top_routed.png`` are of this run, drawn by ``make -f flow/flow.mk picture LEVEL=cdm_top`` in the release checkout.

Not run in the release: CI (``.ci/run``), which was run on a fresh clone of the final commit instead (``.ci/run`` with an empty HOME on a fresh clone of commit 28587e1: 13 passed, 0 failed, in 326 s, with the top's function checks, 321 s, as the longest step).
