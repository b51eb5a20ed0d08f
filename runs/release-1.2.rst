Release 1.2 (demod-s5 and top-s4)
=================================

Release 1.2 is the deskew ECO on release 1.1's layouts: the usable skew goes from 507 words (473 us) to the plan's 510 words (476.5 us). The RTL and bench changes are the patches in ``eco/``, applied to a copy under ``build/eco/src``; release 1.1's RTL, benches, limits and scripts are unchanged, and ``make signoff`` rebuilds release 1.1 first. The change, its review and the attempts at the top are recorded in ``runs/deskew-eco.rst``.

The release run took a clean checkout of commit be78a73 into a folder of its own, with ``build/`` linked to an empty folder and a copy of the locked limits beside the checkout, and ran ``make -k signoff`` on 8 threads. It started at 15:46 and ended at 18:31 (2 hours 45 minutes) with no make error and no target left unmade (the shell's exit code was not kept, since the run was started in the background without it). It built release 1.1 from its RTL at both levels (the partition to GDS, its post-route ECO and views, then the top) and signed it off, ran release 1.1's project checks, then checked that both final databases have release 1.1's SHA-256 (``runs/release-1.1.sha256``), built the patched copy, ran the deskew ECO on the partition, wrote the partition's ECO views, ran the ECO on the top with them, signed off both ECO configurations, and ran the project's checks and the hand-off views on the ECO layouts.

Sign-off
--------

::

    SIGNOFF PASS cdm_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults        (release 1.1)
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults                  (release 1.1)
    SIGNOFF PASS cdm_demod-deskew: 31 passed; not applicable: rebuilt, levels, faults         (release 1.2)
    figures: bench_bist_cycles=2575 synth_cells=32305 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.928e+05 wire_length_um=1.1809e+06 power_mw=35.336 period_ns=7.3 setup_slack_ns=0.18602 hold_slack_ns=0.016536 timed_endpoints=28330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_top-deskew: 32 passed; not applicable: rebuilt, faults                   (release 1.2)
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15819 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.4428e+05 wire_length_um=1.9993e+06 power_mw=196.94 period_ns=7.3 setup_slack_ns=0.054568 hold_slack_ns=0.002956 timed_endpoints=29183 exceptions=10 excepted_endpoints=12 max_delays_ns=7.3

Release 1.1's sign-off gave its recorded figures (setup +0.187 and +0.042 ns, hold +0.017 and +0.003 ns), and both of its final databases have the SHA-256 in ``runs/release-1.1.sha256``, so the ECO started from release 1.1's layouts. Both ECO configurations passed ``lock``, ``equiv`` against the patched RTL's synthesis, ``rtl`` against the patched RTL, ``frozen`` against release 1.1's databases (ports, pins and their order, outline, clock tree, and placement with only the removals that ``eco/LEVEL.frozen.toml`` lists), and ``record`` against the rows that ``--record`` wrote from the development build (runs demod-d1 and top-d2). The ECO's final databases have the SHA-256 in ``runs/release-1.2.sha256``, the same as the development build's.

Release 1.1 against 1.2
-----------------------

Release 1.1's figures are those of its release run (``runs/release-1.1.rst``), which the same run rebuilt with equal databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (demod-s3, top-s2)
     - Release 1.2 (demod-s5, top-s4)
   * - Usable skew
     - 507 words, 473.7 us
     - 510 words, 476.5 us
   * - Read condition, overflow rule, ``mark_seen`` (specification, Deskew FIFO)
     - ``>= 3`` words; overflow at 510 unread; cleared 2 words before ``mark_addr``
     - ``>= 1`` word, and none for the first read after alignment; overflow at 511; cleared at ``mark_addr``
   * - Partition: cells added, removed, resized, moved; nets rerouted (sign-off's ``frozen`` count)
     - \-
     - 79, 71, 0, 0; 325
   * - Top: cells added, removed, resized, moved; nets rerouted (sign-off's ``frozen`` count)
     - \-
     - 94, 162, 0, 0; 460
   * - Partition: worst setup / hold, every mode
     - +0.187 ns at slow / +0.017 ns at fast
     - +0.186 ns at slow / +0.017 ns at fast
   * - Top: worst setup / hold, every mode
     - +0.042 ns at slow / +0.003 ns at fast
     - +0.055 ns at slow / +0.003 ns at fast
   * - Flat insertion delay, slow / typical / fast
     - 4.176 / 2.665 / 1.839 ns
     - 4.176 / 2.665 / 1.841 ns
   * - Flat skew over both levels' flops, slow / typical / fast
     - 0.464 / 0.330 / 0.282 ns
     - 0.467 / 0.330 / 0.282 ns
   * - Sample link, setup at slow / hold at fast
     - +0.809 / +0.508 ns
     - +0.809 / +0.508 ns
   * - Power, partition / block (each partition at its own figure)
     - 35.29 / 196.74 mW
     - 35.34 / 196.94 mW
   * - Standard cell area, partition / top
     - 492,709 / 444,956 um2
     - 492,798 / 444,283 um2
   * - Static IR drop, top, VDD
     - 0.125%
     - 0.125%
   * - Sign-off
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels, on both configurations of each

The cells that the ECO adds, removes and reroutes are sign-off's count against release 1.1's database. The ECO script counts the nets whose wires it destroyed (150 in the partition, 215 at the top); sign-off also counts the nets whose routing the router changed around them. Every start cell that the ECO removes is listed in ``eco/LEVEL.frozen.toml``, and no start cell moved. The power figures are sign-off's, on the same workloads as release 1.1's.

Project's checks
----------------

On the ECO layouts (``NETLIST_VARIANT=deskew``) and the patched copy, in the release run:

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
   * - ``tests/reset_x/run.py`` of the patched copy
     - 1 passed, 0 failed
   * - ``tests/long/run_long.py`` of the patched copy
     - 10 passed, 0 failed, 0 listed misses: ``skew_476us``, ``skew_473us``, ``reach_476p544us`` (510 words, exact data), ``realign_470us``, ``stall_476p544us`` (overflow event and realignment), ``edge_477p45us`` to ``edge_477p47us`` (overflow event once per frame, never unequal markers), ``past_477p5us`` (no alignment), ``past_480us``
   * - ``scripts/flat_timing.py --config signoff/cdm_top_deskew.toml``
     - PASS (``flat_timing`` and ``flat_clock_tree``)
   * - ``scripts/check_floorplan.py`` on the top's ECO layout
     - FLOORPLAN CHECK PASSED
   * - ``make antenna LEVEL=cdm_top ANTENNA_VARIANT=deskew`` (stricter deck, merged GDS)
     - PASS: 3 antennas between 200 and 220 (204.9, 203.6, 202.9, on SRAM pin nets of the output buffer, as in release 1.1), none over 220
   * - ``make views`` on the ECO configurations
     - every view of both levels in ``build/views``
   * - ``scripts/port_registers.py`` (a report, on the development build's sign-off output of the same databases)
     - port registers within 0.117 ns of the mean at slow, partitions' pins at 2.363 to 2.423 ns
   * - ``scripts/clock_census.py`` (a report, as above)
     - clock network 20.832 mW of the top's 55.593 mW

Release 1.1's own checks ran first in the same run with release 1.1's results: scan shift 9 and 25 passed, BIST 4 and 4 passed, reset check 1 passed, long runs 3 passed and 1 listed miss (``skew_476us``, the miss that release 1.2 removes), flat timing PASS, floorplan check passed, views written. The pending row ``deskew_skew`` and with it ``signoff/pending`` are removed, since the patched long runs pass and both ECO configurations signed off.

Flat timing
-----------

The flat check timed both levels of the ECO layouts with their own netlists and parasitics in every mode. Its note is ``doc/flat_timing.rst``, made in the release checkout with ``scripts/flat_timing.py --config signoff/cdm_top_deskew.toml --top-out build/signoff/cdm_top-deskew --part-out build/signoff/cdm_demod-deskew --out build/flat --judge-only --note doc/flat_timing.rst --run top-s4``; ``NETLIST_VARIANT=deskew make maps`` and ``make budgets PART_OUT=build/signoff/cdm_demod-deskew TOP_OUT=build/signoff/cdm_top-deskew RUNS="cdm_demod=demod-s5 cdm_top=top-s4"`` there regenerated the scan-chain and BIST maps and the hand-off page's budget tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Setup WNS, every mode
     - +0.055 ns
     - +1.404 ns
     - +2.190 ns
   * - Hold WNS, every mode
     - +0.153 ns
     - +0.075 ns
     - +0.003 ns
   * - Insertion delay over both levels
     - 4.176 ns
     - 2.665 ns
     - 1.841 ns
   * - Skew over both levels' flops
     - 0.467 ns
     - 0.330 ns
     - 0.282 ns
   * - Sample link, worst of 26 inputs, setup / hold
     - +0.809 / +1.399 ns
     - +2.176 / +0.813 ns
     - +2.937 / +0.508 ns

TNS is 0 everywhere. The worst paths are release 1.1's: setup ``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]`` at slow, hold ``u_channelizer.history_q[186]`` to the scan input of ``u_channelizer.picked_q[277]`` at fast. The ECO's rerouting moved the clock nets' neighbours a little, which gives the 2 ps and 3 ps changes of insertion at fast and skew at slow; ``frozen`` finds no change to the clock tree's cells. The touched logic's own slack is the flow's extraction in ``runs/deskew-eco.rst`` (top: 0.497 ns of setup on the new first-read path); sign-off reports only each mode and corner's worst path, which lies elsewhere.

The pictures ``cdm_demod_deskew.png`` and ``cdm_top_deskew.png`` show the ECO's final layouts (``runs/README.rst``).

Not run in the release: CI (``.ci/run``), which was run on a fresh clone instead (``.ci/run`` with an empty HOME on a fresh clone of commit 666bd03, the release record and documents included: 17 passed, 0 failed, in 10 min 7 s).
