Release 2.1 (demod-s13 and top-s7)
==================================

Release 2.1 mends four defects of release 2.0's RTL and lays both levels out again from synthesis. The packetizer starts a data packet while an event boundary is open even when a telemetry request waits, the configuration parser writes nothing for a word past address 0xFF, the BIST engine clears ``BIST_EN`` at the first clock edge of a reset instead of at once, and the deskew reader does not align in a cycle that sees a restart or BIST start notice. The flow is release 2.0's with three changes to the post-route ECO, found on the development builds demod-s11, demod-s12 and top-r18: the partition buffers SRAM read pins above 42 fF, an input port over the slew limit gets a buffer inside the die edge, and a hold endpoint without setup room takes its delay cell on the last gate input of its shortest path that has the room. The flat check now measures the clock over every flop and SRAM clock pin of both levels.

Release run
-----------

The run took a clean checkout of commit 742c1c9 into a folder of its own, with ``build/`` linked to an empty folder and the locked limits beside the checkout, and ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from 17:16 to 19:21. Both levels were built and signed off, and the scan shift, netlist BIST, four-state reset, long deskew runs and floorplan check passed. The strict antenna deck then failed, and ``make`` stopped with exit code 2 before the hand-off views and the flat check. Both were run next in the same checkout, ``make views`` (exit 0) and ``scripts/flat_timing.py`` (exit 1: the skew over every clock pin was not yet listed). With the row ``clock_skew_all_pins`` in ``signoff/pending`` at its measured figure, ``scripts/flat_timing.py --judge-only`` ended ``flat: OPEN, every miss is listed`` (exit 0). CI ran beside it on a fresh clone of commit 6d14ece (the same sources and build files, with run records) with an empty HOME and ``CI_CORES=4``: 15 passed, 0 failed, in 20 minutes 44 seconds.

Sign-off
--------

::

    figures: bench_bist_cycles=2575 synth_cells=32143 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.8529e+05 wire_length_um=1.1053e+06 power_mw=34.235 period_ns=7.3 setup_slack_ns=0.39304 hold_slack_ns=0.01767 timed_endpoints=28324 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15809 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.3619e+05 wire_length_um=1.8915e+06 power_mw=191.97 period_ns=7.3 setup_slack_ns=0.21471 hold_slack_ns=0.042413 timed_endpoints=29245 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote both levels' figures to ``runs/signoff.csv``. The partition's figures equal demod-s12's. The final databases and GDS have the SHA-256 in ``runs/release-2.1.sha256``. In the top's ECO, the first round buffered ``test_mode`` and delayed ``_19918_/A1`` for ``u_channelizer.picked_q[130]`` (0.332 ns of setup at its D pin), and the second round delayed ``_19918_/B1`` for the same endpoint. The top's mutants: 29 of 30 and 19 of 20 in control, the survivors ``u_band0.u_sync.count`` never reset and ``u_band2.u_fifo.restart_seen`` stuck at 0, both equivalent (README, Closed and open).

Release 2.0 against 2.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (demod-s10, top-s6)
     - Release 2.1 (demod-s13, top-s7)
   * - Partition: setup / hold, every mode
     - +0.492 ns at slow / +0.012 ns at fast
     - +0.393 ns at slow / +0.018 ns at fast
   * - Top: setup / hold, every mode
     - +0.193 ns at slow / +0.039 ns at fast
     - +0.215 ns at slow / +0.042 ns at fast
   * - Flat: setup / hold
     - +0.193 / +0.027 ns
     - +0.215 / +0.020 ns
   * - Sample link: setup at slow / hold at fast
     - +0.702 / +0.546 ns
     - +1.031 / +0.554 ns
   * - Insertion delay at slow
     - 3.959 ns (flops)
     - 3.953 ns (every flop and SRAM clock pin)
   * - Skew at slow / typical / fast, flops alone
     - 0.598 / 0.405 / 0.311 ns
     - 0.471 / 0.311 / 0.239 ns
   * - Skew at slow / typical / fast, every flop and SRAM clock pin
     - not measured
     - 1.008 / 0.641 / 0.431 ns
   * - Partitions' ``clk`` pins at slow / fast
     - 2.088 to 2.149 / 0.900 to 0.927 ns
     - 2.277 to 2.329 / 0.977 to 1.001 ns
   * - Port registers from the mean
     - 0.161 ns
     - 0.125 ns
   * - Clock network / block power
     - 20.0 / 193.2 mW
     - 20.0 / 192.0 mW
   * - Cell area, partition / top
     - 489,280 / 435,603 um\ :sup:`2`
     - 485,288 / 436,190 um\ :sup:`2`
   * - Wire length, partition / top
     - 1.110 / 1.970 m
     - 1.105 / 1.892 m
   * - Static IR drop, partition / top
     - 0.103% / 0.145%
     - 0.082% / 0.131%
   * - Strict antenna deck on the merged top
     - PASS, 1 at 200.0
     - FAIL, 5 over 220 (worst 649.8)

Worst setup paths of the top
----------------------------

``make -f flow/flow.mk worst-paths LEVEL=cdm_top FLOW_VARIANT=eco`` with ``CHECK_SPEF_DIR`` at the release run's sign-off parasitics::

    rank    slack  buffers stages  from             to               start -> end
       1    0.215    2.315      7  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[0]$_DFFE_PN0P_ -> u_cfg_parser.data_words[5]$_DFFE_PN0P_
       2    0.236    0.349      2  u_channelizer    u_channelizer    u_channelizer.product_i[68]$_DFF_PN0_ -> u_channelizer.branch_i[19]$_DFF_PN0_
       3    0.249    1.076      3  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[8]$_DFF_PN0_  over 0.5 ns of buffers between east-column units
       4    0.249    3.332      6  u_deskew_reader  u_packetizer     u_deskew_reader.flush$_DFF_PN0_ -> u_packetizer.status_pending$_DFF_PN0_  over 0.5 ns of buffers between east-column units
       5    0.284    2.271      7  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[0]$_DFFE_PN0P_ -> u_cfg_parser.data_words[3]$_DFFE_PN0P_

Project's checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/netlist/scan_shift.py cdm_demod`` / ``cdm_top``
     - 9 passed, 0 failed / 25 passed, 0 failed (four top chains of 856)
   * - ``tests/netlist/bist_netlist.py cdm_demod`` / ``cdm_top``
     - 4 passed, 0 failed, ``bist_done`` at P+2575 / P+2584
   * - ``tests/reset_x/run.py``
     - 1 passed, 0 failed
   * - ``tests/long/run_long.py``
     - 10 passed, 0 failed, 0 listed misses
   * - ``scripts/check_floorplan.py`` on the top's final layout
     - FLOORPLAN CHECK PASSED
   * - ``make antenna LEVEL=cdm_top`` (stricter deck, merged GDS)
     - FAIL, see below
   * - ``make views``
     - every view of both levels in ``build/views`` (run after the stop)
   * - ``scripts/flat_timing.py``
     - ``flat_timing`` PASS; ``flat_clock_tree`` OPEN, the skew over every clock pin listed (run after the stop)

The strict antenna deck took 761 s::

    violation    649.8     2  Ant.b_Metal3    1808.85, 609.60       hold3609/A                                  rd_data[17]                 Metal3 620 Metal2 26 Metal1 4
    violation    612.0     2  Ant.b_Metal3    1801.64, 577.33       hold3666/A                                  u_deskew_reader.wr_addr[8]  Metal3 607 Metal1 4 Metal2 1
    violation    599.8     2  Ant.b_Metal3    1807.40, 1340.88      hold3656/A                                  u_deskew_reader.wr_addr[17] Metal3 592 Metal2 4 Metal1 4
    violation    518.9     2  Ant.b_Metal3    1804.05, 2006.16      hold3839/A                                  st_data[45]                 Metal3 468 Metal4 46 Metal1 4 Metal2 1
    violation    239.6     2  Ant.b_Metal3    378.89, 640.19        u_band0/u_fifo.u_bank0.u_sram.u_macro_165/? ?                           Metal3 176 Metal2 63
    antenna: FAIL: 5 antennas over the allowed ratio or on other rules, 4 within 220

The first four are the inputs of hold cells that the flow's repair placed in the east column on partition output nets, reached over 470 to 620 um of Metal3 from the partition's Metal3 pins. The deck finds no diffusion on those nets up to Metal3, so the output register inside the partition is joined to its pin only through a higher layer. The flow's antenna repair and sign-off's ``antenna`` check pass these nets, since the partition's LEF gives its pins no antenna figures. The fifth lies inside ``u_band0`` by ``u_bank0``'s SRAM pins; the deck does not name its net or pin. None of this was seen in release 2.0, where the worst was 200.0. No fix was tried in this release.

The flat check's clock figures, over every flop and SRAM clock pin of both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Insertion delay
     - 3.953 ns
     - 2.507 ns
     - 1.710 ns
   * - Skew, every clock pin
     - 1.008 ns
     - 0.641 ns
     - 0.431 ns
   * - Skew, flops alone
     - 0.471 ns
     - 0.311 ns
     - 0.239 ns
   * - SRAM clock pins from the flops' mean
     - -0.812 to -0.659 ns
     - -0.524 to -0.422 ns
     - -0.357 to -0.289 ns

Pictures and hand-off
---------------------

The layout pictures in ``runs/`` were redrawn from this run's build, and the flat timing note, the scan and BIST maps and the budget tables were regenerated from it (``make flat-note RUN=top-s7``, ``make maps``, ``make budgets RUNS="cdm_demod=demod-s13 cdm_top=top-s7"``).
