Release 2.2 (demod-s15 and top-s9)
==================================

Release 2.2 lays both levels out again with release 2.1's RTL, so that the merged top passes the strict antenna deck. Release 2.1's top failed it on five gates. Four were delay cells that the top's global-route hold repair put on partition outputs (``hold3609/A`` on ``rd_data[17]`` at 649.8 and three more), after the diodes that the global-route hook places beside the loads of partition outputs: the cells' inputs took up to 620 um of Metal3 that the partition's abstract does not show, behind a pin whose driver inside the partition joins it only through a higher layer. The fifth, at 239.6, is an SRAM address pin inside the partition, in every copy (the deck reports a marker inside the partition cell once, at the first copy): the flow's checker read a cumulative ratio of 183 on its net, the deck 240, since OpenROAD leaves out the SRAM's own metal behind the pin, which the SRAM's LEF gives as the pin's ``ANTENNAMAXAREACAR`` (up to 82).

Changes
-------

- ``scripts/sram_antenna_lef.py`` writes a run-time copy of the SRAM's LEF under ``build/lef``, which the flow reads at both levels. Each input pin's gate area is scaled by (200 - own ratio) / 200, so that the checker's limit of 200 on the routed metal is the kit's limit on the sum. ``tests/antenna/run.py`` runs it on three hand-written LEFs in ``tests/cases/sram_lef``; the one with an own ratio at the limit and the one with a gate area but no own ratio must fail, and do.
- ``cdm_demod`` puts a ``sg13g2_antennanp`` beside each signal port but ``clk`` before global routing (``flow/cdm_demod/pre_global_route.tcl``): 155, 15 to 34 um from their pins.
- ``cdm_top`` puts a diode beside each gate on a partition output with none within 10 um (``flow/scripts/partition_diodes.tcl``) after global routing's repairs (``flow/cdm_top/post_global_route.tcl``) and in each ECO round (``flow/scripts/eco.tcl``).
- The top's global routing holds back 0.55 of Metal2 instead of 0.65 (below).

Runs
----

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 2fa43aa (21:49 to 22:27) built the partition (demod-s14, whose final database equals demod-s15's by SHA-256) and stopped at the top's first global route (top-s8): GRT-0116, two gcells of overflow on Metal5 over ``u_out_buffer``'s SRAM, where one net from the channel west of the SRAM column was pushed after 30 extra iterations (release 2.1 needed 19). The same placed database, routed by the flow's own step in a development build:

.. list-table::
   :header-rows: 1

   * - Global routing of top-s8's placed database
     - Extra iterations
     - Overflow
   * - As in the release (0.65 on Metal2)
     - 30
     - 2, GRT-0116 (the release's result repeated exactly)
   * - 0.55 on Metal2 (top-r19)
     - 12
     - 0

Top-r19 was then taken through detailed routing, both ECO rounds and the strict antenna deck in the development build on 4 threads: no marker at all (0 over 220, 0 between 200 and 220). Commit 09dbf5f made the change.

Release run
-----------

A clean checkout of commit 09dbf5f into a folder of its own, with ``build/`` linked to an empty folder and the locked limits beside the checkout, ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from 22:54 to 00:54. Every step ran. The last, flat timing, ended with exit code 1 since the row ``clock_skew_all_pins`` in ``signoff/pending`` still quoted release 2.1's figure; with the row at the measured figure, ``scripts/flat_timing.py --judge-only`` in the same checkout ended ``flat: OPEN, every miss is listed`` (exit 0). CI ran beside the first candidate on a fresh clone of commit 2fa43aa (the same flow and checks, without the Metal2 change) with an empty HOME and ``CI_CORES=4``: 15 passed, 0 failed, in 19 minutes 57 seconds.

Sign-off
--------

::

    figures: bench_bist_cycles=2575 synth_cells=32143 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.8617e+05 wire_length_um=1.1056e+06 power_mw=34.238 period_ns=7.3 setup_slack_ns=0.40133 hold_slack_ns=0.017589 timed_endpoints=28324 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15809 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.3254e+05 wire_length_um=1.8658e+06 power_mw=191.65 period_ns=7.3 setup_slack_ns=0.19976 hold_slack_ns=0.040405 timed_endpoints=29245 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote both levels' figures to ``runs/signoff.csv``. The final databases and GDS have the SHA-256 in ``runs/release-2.2.sha256``. The top's mutants: 29 of 30 and 19 of 20 in control, the same two equivalent survivors as in release 2.1.

Antenna repair in the run:

.. list-table::
   :header-rows: 1

   * - Level and step
     - Result
   * - Partition, global routing
     - 155 port diodes; the repair found 14 violations and put 15 jumpers on 13 nets and 1 diode
   * - Partition, detailed routing
     - 3 violations, 8 diodes; 0 left
   * - Top, global routing
     - 620 diodes at the partitions' pins and loads; the repair found 80 violations and put 31 jumpers and 68 diodes; then 29 diodes beside repair cells on partition outputs
   * - Top, ECO rounds 1 and 2
     - 17 and 16 diodes beside gates on partition outputs (209 and 5 hold endpoints, ``test_mode`` buffered in round 1)

The diodes that the global-route hook and the ECO place are legalised away from their gate: in a trial of the hook on top-r18's database, 98 diodes came to rest a median 10.6 um and at most 30.4 um from the nearest gate of their net. A gate that then finds no diode within 10 um gets another one in the next round.

Release 2.1 against 2.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (demod-s13, top-s7)
     - Release 2.2 (demod-s15, top-s9)
   * - Strict antenna deck on the merged top
     - FAIL, 5 over 220 (worst 649.8), 4 between 200 and 220
     - PASS, no marker (734 s)
   * - Partition: setup / hold, every mode
     - +0.393 ns at slow / +0.018 ns at fast
     - +0.401 ns at slow / +0.018 ns at fast
   * - Top: setup / hold, every mode
     - +0.215 ns at slow / +0.042 ns at fast
     - +0.200 ns at slow / +0.040 ns at fast
   * - Flat: setup / hold
     - +0.215 / +0.020 ns
     - +0.200 / +0.025 ns
   * - Sample link: setup at slow / hold at fast
     - +1.031 / +0.554 ns
     - +0.885 / +0.538 ns
   * - Insertion delay at slow, every flop and SRAM clock pin
     - 3.953 ns
     - 3.900 ns
   * - Skew at slow / typical / fast, every flop and SRAM clock pin
     - 1.008 / 0.641 / 0.431 ns
     - 1.144 / 0.733 / 0.492 ns
   * - Skew at slow / typical / fast, flops alone
     - 0.471 / 0.311 / 0.239 ns
     - 0.589 / 0.393 / 0.294 ns
   * - Mean of the top's flops / each copy's flops at slow
     - 3.703 / 3.741 to 3.794 ns
     - 3.537 / 3.657 to 3.738 ns
   * - Partitions' ``clk`` pins at slow / fast
     - 2.277 to 2.329 / 0.977 to 1.001 ns
     - 2.191 to 2.272 / 0.935 to 0.975 ns
   * - Port registers from the mean
     - 0.125 ns
     - 0.091 ns
   * - Clock network / block power
     - 20.0 / 192.0 mW
     - 20.0 / 191.7 mW
   * - Cell area, partition / top
     - 485,288 / 436,190 um\ :sup:`2`
     - 486,168 / 432,537 um\ :sup:`2`
   * - Wire length, partition / top
     - 1.105 / 1.892 m
     - 1.106 / 1.866 m
   * - Static IR drop, partition / top
     - 0.082% / 0.131%
     - 0.082% / 0.178%
   * - Clock slew at typical, partition / top
     - 102.4 / 48.8 ps
     - 102.7 / 50.8 ps

The skew rose with the top's own flops, whose mean at slow came 0.17 ns earlier against the partitions' (the earliest flop is now ``u_channelizer.history_i[137]``, 3.311 ns) and with the output buffer's SRAMs at 2.756 ns. The cause in the top's clock tree was not traced.

Worst setup paths of the top
----------------------------

``make -f flow/flow.mk worst-paths LEVEL=cdm_top FLOW_VARIANT=eco`` with ``CHECK_SPEF_DIR`` at the release run's sign-off parasitics::

    rank    slack  buffers stages  from             to               start -> end
       1    0.200    2.986      9  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.data_words[3]$_DFFE_PN0P_
       2    0.254    2.218      7  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.telemetry_address[3]$_DFFE_PN0P_
       3    0.258    2.986      9  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.data_words[7]$_DFFE_PN0P_
       4    0.282    2.986      9  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.data_words[5]$_DFFE_PN0P_
       5    0.309    2.218      7  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.telemetry_address[1]$_DFFE_PN0P_
    5 paths read, 0 between east-column units with over 0.5 ns of buffer stages

Project's checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/netlist/scan_shift.py cdm_demod`` / ``cdm_top``
     - 9 passed, 0 failed / 25 passed, 0 failed
   * - ``tests/netlist/bist_netlist.py cdm_demod`` / ``cdm_top``
     - 4 passed, 0 failed, ``bist_done`` at P+2575 / P+2584
   * - ``tests/reset_x/run.py``
     - 1 passed, 0 failed
   * - ``tests/long/run_long.py``
     - 10 passed, 0 failed, 0 listed misses
   * - ``scripts/check_floorplan.py`` on the top's final layout
     - FLOORPLAN CHECK PASSED
   * - ``make antenna LEVEL=cdm_top`` (stricter deck, merged GDS)
     - PASS: no antenna over 220, 0 between 200 and 220, 0 markers in 31 rules
   * - ``make views``
     - every view of both levels in ``build/views``
   * - ``scripts/flat_timing.py``
     - ``flat_timing`` PASS; ``flat_clock_tree`` OPEN after the pending row was set to this run's figure, the skew over every clock pin listed

The flat check's clock figures, over every flop and SRAM clock pin of both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Insertion delay
     - 3.900 ns
     - 2.474 ns
     - 1.685 ns
   * - Skew, every clock pin
     - 1.144 ns
     - 0.733 ns
     - 0.492 ns
   * - Skew, flops alone
     - 0.589 ns
     - 0.393 ns
     - 0.294 ns
   * - SRAM clock pins from the flops' mean
     - -0.905 to -0.623 ns
     - -0.587 to -0.398 ns
     - -0.400 to -0.272 ns

Pictures and hand-off
---------------------

The layout pictures in ``runs/`` were redrawn from this run's build, and the flat timing note, the scan and BIST maps and the budget tables were regenerated from it (``make flat-note RUN=top-s9``, ``make maps``, ``make budgets RUNS="cdm_demod=demod-s15 cdm_top=top-s9"``), with ``scripts/port_registers.py`` and ``scripts/clock_census.py`` run on the top's sign-off output.
