Release 2.0 (demod-s10 and top-s6)
==================================

Release 2.0 re-implements both levels from the sources with the deskew change folded in, instead of carrying the change into release 1.1's layouts as release 1.2 did. The partition is built with release 1.1's scripts and settings, and its post-route ECO also moves and sizes up a weak clock pad (demod-s6 to demod-s8). The top is built with the east column's units in lanes along the data flow (specification, East column; runs top-p1 to top-p3), with setup repaired to a 0.4 ns margin after the tree and after global routing (top-r13, top-r14), the sample link's delay line sized with a 0.39 ns setup allowance (top-r15), and its post-route ECO in two rounds, the second on sign-off's parasitics of the first round's rerouted database, with hold repaired to 0.04 ns and setup to 0.1 and then 0.2 ns (top-r16). The placed trunk, the sample link's delay line and the post-route ECO stages are kept.

Release 2.0's first candidate (commit 701d6cf, runs demod-s9 and top-s5) signed off at both levels but was held back, since its sample link kept only +0.424 ns of setup at slow. Its record is the last section of this page.

Release run
-----------

The run took a clean checkout of commit 1239a83 into a folder of its own, with ``build/`` linked to an empty folder and the locked limits beside the checkout, and ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from 01:25 to 03:22 (1 hour 57 minutes). The run ended with exit code 0. CI ran beside it on a fresh clone of commit fe4a8ab (the same build files, and the top-r16 record) with an empty HOME and ``CI_CORES=4``: 14 passed, 0 failed, in 18 minutes 54 seconds.

Sign-off
--------

::

    figures: bench_bist_cycles=2575 synth_cells=32305 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.8928e+05 wire_length_um=1.1095e+06 power_mw=34.362 period_ns=7.3 setup_slack_ns=0.49216 hold_slack_ns=0.01206 timed_endpoints=28330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15819 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.356e+05 wire_length_um=1.9699e+06 power_mw=193.23 period_ns=7.3 setup_slack_ns=0.19302 hold_slack_ns=0.039314 timed_endpoints=29185 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote both levels' figures to ``runs/signoff.csv``, so the ``record`` check is not applicable in this run. Both final databases have the SHA-256 in ``runs/release-2.0.sha256``, the same as the development builds' (demod-s8, and top-r16's variant ``eco3``). The two ECO rounds of the top gave the same counts as in top-r16: 14 cells resized in the first round and 8 in the second, no setup buffer added.

Release 1.2 against 2.0
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (demod-s5, top-s4)
     - Release 2.0 (demod-s10, top-s6)
   * - Partition: worst setup / hold, every mode
     - +0.186 ns at slow / +0.017 ns at fast
     - +0.492 ns at slow / +0.012 ns at fast
   * - Partition: hold at typical / slow
     - +0.069 / +0.122 ns
     - +0.074 / +0.130 ns
   * - Top: worst setup / hold, every mode
     - +0.055 ns at slow / +0.003 ns at fast
     - +0.193 ns at slow / +0.039 ns at fast
   * - Top: hold at typical / slow
     - +0.110 / +0.200 ns
     - +0.088 / +0.142 ns
   * - Partitions' ``clk`` pins at slow (plan: 2.2 ns)
     - 2.363 to 2.423 ns, five arm stages
     - 2.088 to 2.149 ns, two arm stages
   * - Flat insertion delay, slow / typical / fast
     - 4.176 / 2.665 / 1.841 ns
     - 3.959 / 2.527 / 1.736 ns
   * - Flat skew over both levels' flops, slow / typical / fast
     - 0.467 / 0.330 / 0.282 ns
     - 0.598 / 0.405 / 0.311 ns
   * - Port registers' clock, largest offset from the mean
     - 0.117 ns
     - 0.161 ns
   * - Sample link, worst of 26 inputs: setup at slow / hold at fast
     - +0.809 / +0.508 ns
     - +0.702 / +0.546 ns
   * - Clock network of the top (``scripts/clock_census.py``)
     - 20.83 mW
     - 20.03 mW (742 tree, 111 padding, 28 trunk and arm, 7 trim, 13 route and tap buffers)
   * - Power, partition / block
     - 35.34 / 196.94 mW
     - 34.36 / 193.23 mW
   * - Standard cell area, partition / top
     - 492,798 / 444,283 um2
     - 489,280 / 435,603 um2
   * - Wire length, partition / top
     - 1.181 / 1.999 m
     - 1.110 / 1.970 m
   * - Static IR drop, VDD, partition / top
     - 0.069% / 0.125%
     - 0.103% / 0.145%
   * - Clock slew at typical, partition / top
     - 112.9 / 94.2 ps
     - 107.9 / 56.7 ps
   * - Cells after synthesis, partition / top
     - 32,305 / 15,819 (the patched copy's)
     - 32,305 / 15,819
   * - Sign-off
     - SIGNOFF PASS at both levels (ECO configurations)
     - SIGNOFF PASS at both levels

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - Target (release 2.0's own, not a locked limit)
     - Result
   * - Top setup at slow, every mode, at least +0.15 ns
     - met: +0.193 ns (``u_cfg_parser.head[0]`` to ``frame_write[2]``), at the third attempt: setup repair without a margin (top-r13, -0.378 ns), with a 0.4 ns margin (top-r14, +0.048 ns), and the second ECO round at 0.2 ns (top-r16)
   * - Hold non-negative at slow, typical and fast
     - met: +0.142, +0.088 and +0.039 ns at the top, +0.130, +0.074 and +0.012 ns in the partition
   * - Partition setup at least +0.15 ns
     - met: +0.492 ns
   * - No path between two east-column units with more than 0.5 ns in buffer stages, by the top's worst five setup paths
     - missed: three of the five at sign-off (below); at global routing none of five, against four in release 1.2's plan. Three plans tried (top-p1 to top-p3)
   * - Partitions' ``clk`` pins no later than 2.42 ns at slow, and near 2.2 ns
     - met: 2.088 to 2.149 ns. The west column's tap group, at 3.643 ns before trimming against 3.361 ns for the partitions' registers, sets the two arm stages
   * - Top clock network at most 25 mW, block at most 200 mW
     - met: 20.03 and 193.23 mW
   * - Sample link at least 0.5 ns of setup at slow and of hold at fast
     - met: +0.702 and +0.546 ns
   * - Global route with no overflow
     - met (top-r14, whose placement and global route the release run repeats up to the tree stage's delay line)
   * - Everything that release 1.2 passed
     - met: SIGNOFF PASS at both levels, flat setup and hold in every mode at three corners, insertion at most 5.1 ns and skew at most 0.7 ns, port registers within 300 ps, scan shift and BIST on both final netlists, floorplan check, strict antenna deck, outline and channels unchanged

Worst setup paths of the top
----------------------------

Release 1.2's sign-off reports one path a mode and corner. Its worst, ``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]`` at +0.055 ns, spends about 3 ns in two chains of buffers (``runs/top-s2-paths.txt``, the same path in top-s4). On the folded sources with release 1.2's plan and the same partition abstract, global routing gave these five (``make -f flow/flow.mk worst-paths``)::

    rank    slack  buffers stages  from             to               start -> end
       1   -0.377    2.210     10  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[6]$_DFF_PN0_
       2   -0.342    1.423      5  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[4]$_DFF_PN0_
       3   -0.216    1.960      8  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[8]$_DFF_PN0_
       4   -0.210    1.654      6  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[5]$_DFF_PN0_
       5    0.039    1.580      5  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[2]$_DFFE_PN0P_

With the lanes (top-r14, the same placement as the release run), at global routing::

    rank    slack  buffers stages  from             to               start -> end
       1    0.258    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[4]$_DFFE_PN0P_
       2    0.262    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[2]$_DFFE_PN0P_
       3    0.266    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[7]$_DFFE_PN0P_
       4    0.269    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[1]$_DFFE_PN0P_
       5    0.270    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[0]$_DFFE_PN0P_

And on the release's final database with sign-off's parasitics, at slow (read on top-r16's database, which has the release's SHA-256)::

    rank    slack  buffers stages  from             to               start -> end
       1    0.193    1.761      5  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[0]$_DFFE_PN0P_ -> u_cfg_parser.frame_write[2]$_DFF_PN0_
       2    0.199    4.322     11  u_packetizer     u_packetizer     u_packetizer.state[1]$_DFF_PN0_ -> u_packetizer.fixed[79]$_DFFE_PN0P_  over 0.5 ns of buffers between east-column units
       3    0.201    4.322     11  u_packetizer     u_packetizer     u_packetizer.state[1]$_DFF_PN0_ -> u_packetizer.fixed[78]$_DFFE_PN0P_  over 0.5 ns of buffers between east-column units
       4    0.214    0.732      2  u_deskew_reader  u_out_buffer     u_deskew_reader.ovf_armed$_DFFE_PN0P_ -> u_out_buffer.stored[9]$_DFF_PN0_  over 0.5 ns of buffers between east-column units
       5    0.218    2.523     10  u_bist_ctrl      u_packetizer     u_bist_ctrl.state[1]$_DFFE_PN0P_ -> u_packetizer.status_pending$_DFF_PN0_

The "buffers" column sums the delay of every ``sg13g2_buf_*`` stage on the path with the wire that it drives, synthesis and fanout buffers included. With setup repaired to 0.2 ns in the second ECO round, the five lie within 25 ps of each other; the packetizer's state register reaches the load enables of its 80 ``fixed`` registers through eleven buffer stages, a fanout tree inside one unit that the script counts as between east-column units.

Project's checks
----------------

In the release run, on both levels' final layouts (variant ``eco``):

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
     - 10 passed, 0 failed, 0 listed misses (``skew_476us``, ``skew_473us``, ``reach_476p544us``, ``realign_470us``, ``stall_476p544us``, ``edge_477p45us`` to ``edge_477p47us``, ``past_477p5us``, ``past_480us``)
   * - ``scripts/flat_timing.py``
     - PASS (``flat_timing`` and ``flat_clock_tree``), figures below, equal to top-r16's
   * - ``scripts/check_floorplan.py`` on the top's final layout
     - FLOORPLAN CHECK PASSED (chains of 854, kept rows with 5 east clock branch cells and no other, channels of 49.14 um)
   * - ``make antenna LEVEL=cdm_top`` (stricter deck, merged GDS)
     - PASS: 1 antenna between 200 and 220 (200.0, ``_23550_/A0`` on ``u_deskew_reader.rd_ptr[34]``, Metal4), none over 220; the deck took 754 s. The first candidate had 2 (209.5 and 202.0, on pin nets of the lower output-buffer SRAM)
   * - ``make views``
     - every view of both levels in ``build/views``
   * - ``scripts/port_registers.py`` (a report, on the release run's sign-off output)
     - port registers within 0.161 ns of the mean at slow, partitions' pins at 2.088 to 2.149 ns at slow and 0.900 to 0.927 ns at fast
   * - ``scripts/clock_census.py`` (a report, as above)
     - clock network 20.027 mW of the top's 55.776 mW

The flat check's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Setup WNS, every mode
     - +0.193 ns
     - +1.511 ns
     - +2.228 ns
   * - Hold WNS, every mode
     - +0.142 ns
     - +0.088 ns
     - +0.027 ns
   * - Insertion delay over both levels
     - 3.959 ns
     - 2.527 ns
     - 1.736 ns
   * - Skew over both levels' flops
     - 0.598 ns
     - 0.405 ns
     - 0.311 ns
   * - Sample link, worst of 26 inputs, setup / hold
     - +0.702 / +1.511 ns
     - +2.119 / +0.878 ns
     - +2.902 / +0.546 ns

TNS is 0 everywhere.

Pictures
--------

``runs/cdm_top_units_placed.png`` shows the top's detailed placement (top-r13, the same placement as top-r14 to top-r16 and the release run) with each unit's cells in its own colour (``scripts/unit_picture.py``; key in ``runs/README.rst``). ``runs/cdm_top_placed.png``, ``runs/cdm_top_routed.png`` and ``runs/cdm_demod_routed.png`` show release 2.0's placement and final layouts.

Hand-off
--------

From the release run's outputs, in the release checkout: ``make maps`` (scan-chain and BIST maps), ``make budgets RUNS="cdm_demod=demod-s10 cdm_top=top-s6"`` (the hand-off page's budget tables) and ``make flat-note RUN=top-s6`` (the flat timing note) rewrote the pages in ``doc/``, and ``make signoff`` itself wrote the views into ``build/views``.

Release 2.0's first candidate (demod-s9 and top-s5)
---------------------------------------------------

The text below is the candidate's record as it stood, with its section levels lowered.

Release 2.0 re-implements both levels from the sources with the deskew change folded in, instead of carrying the change into release 1.1's layouts as release 1.2 did. The partition is built with release 1.1's scripts and settings, and its post-route ECO now also moves and sizes up a weak clock pad (demod-s6 to demod-s8). The top is built with the east column's units in lanes along the data flow (specification, East column; runs top-p1 to top-p3), with setup repaired to a 0.4 ns margin after the tree and after global routing (top-r13, top-r14) and hold to 0.04 ns in its post-route ECO. The placed trunk, the sample link's delay line and the post-route ECO stages are kept.

The candidate is not released. It signs off at both levels and passes every project check, but its sample link keeps +0.424 ns of setup at slow, below the 0.5 ns that releases 1.1 and 1.2 kept, so it loses a figure that release 1.2 passed.

Release run
~~~~~~~~~~~

The run took a clean checkout of commit c57b649 into a folder of its own, with ``build/`` linked to an empty folder and the locked limits beside the checkout, and ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from 22:51 to 00:54 (2 hours 3 minutes). At 23:22, while the top was in its floorplan stage, the checkout was moved to commit 701d6cf, whose only change to the build is the top's ECO hold margin in ``flow/eco.mk`` (``git diff c57b649 701d6cf`` touches no other file). Every stage that had run by then (the partition to GDS, its ECO and views, the top's synthesis and floorplan) reads the partition's value of that setting, which the change keeps, so the run is the one that a clean checkout of 701d6cf gives. The run ended with exit code 0.

Sign-off
~~~~~~~~

::

    figures: bench_bist_cycles=2575 synth_cells=32305 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.8928e+05 wire_length_um=1.1095e+06 power_mw=34.362 period_ns=7.3 setup_slack_ns=0.49216 hold_slack_ns=0.01206 timed_endpoints=28330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15819 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.3603e+05 wire_length_um=1.9717e+06 power_mw=193.27 period_ns=7.3 setup_slack_ns=0.048495 hold_slack_ns=0.031136 timed_endpoints=29185 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote both levels' figures to ``runs/signoff.csv``, so the ``record`` check is not applicable in this run. Both final databases have the SHA-256 in ``runs/release-2.0.sha256``, the same as the development builds' (demod-s8, and top-r14 with the ECO's 0.04 ns hold margin).

Release 1.2 against 2.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (demod-s5, top-s4)
     - Release 2.0 candidate (demod-s9, top-s5)
   * - Partition: worst setup / hold, every mode
     - +0.186 ns at slow / +0.017 ns at fast
     - +0.492 ns at slow / +0.012 ns at fast
   * - Top: worst setup / hold, every mode
     - +0.055 ns at slow / +0.003 ns at fast
     - +0.048 ns at slow / +0.031 ns at fast
   * - Top: hold at typical / slow
     - +0.110 / +0.200 ns
     - +0.085 / +0.141 ns
   * - Partitions' ``clk`` pins at slow (plan: 2.2 ns)
     - 2.363 to 2.423 ns, five arm stages
     - 2.107 to 2.156 ns, two arm stages
   * - Flat insertion delay, slow / typical / fast
     - 4.176 / 2.665 / 1.841 ns
     - 3.967 / 2.533 / 1.740 ns
   * - Flat skew over both levels' flops, slow / typical / fast
     - 0.467 / 0.330 / 0.282 ns
     - 0.571 / 0.395 / 0.315 ns
   * - Port registers' clock, largest offset from the mean
     - 0.117 ns
     - 0.157 ns
   * - Sample link, worst of 26 inputs: setup at slow / hold at fast
     - +0.809 / +0.508 ns
     - +0.424 / +0.624 ns
   * - Clock network of the top (``scripts/clock_census.py``)
     - 20.83 mW
     - 20.02 mW (742 tree, 111 padding, 28 trunk and arm, 7 trim, 13 route and tap buffers)
   * - Power, partition / block
     - 35.34 / 196.94 mW
     - 34.36 / 193.27 mW
   * - Standard cell area, partition / top
     - 492,798 / 444,283 um2
     - 489,280 / 436,030 um2
   * - Wire length, partition / top
     - 1.181 / 1.999 m
     - 1.110 / 1.972 m
   * - Static IR drop, VDD, partition / top
     - 0.069% / 0.125%
     - 0.103% / 0.144%
   * - Clock slew at typical, partition / top
     - 112.9 / 94.2 ps
     - 107.9 / 56.6 ps
   * - Cells after synthesis, partition / top
     - 32,305 / 15,819 (the patched copy's)
     - 32,305 / 15,819
   * - Sign-off
     - SIGNOFF PASS at both levels (ECO configurations)
     - SIGNOFF PASS at both levels

Targets of this release
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target (release 2.0's own, not a locked limit)
     - Result
   * - Top setup at slow, every mode, at least +0.15 ns
     - missed: +0.048 ns (``u_channelizer.branch_i[3]`` to ``even_diff_i[22]``), after two attempts (top-r13, top-r14)
   * - Hold non-negative at slow, typical and fast
     - met: +0.141, +0.085 and +0.031 ns at the top, +0.130, +0.074 and +0.012 ns in the partition
   * - Partition setup at least +0.15 ns
     - met: +0.492 ns
   * - No path between two east-column units with more than 0.5 ns in buffer stages, by the top's worst five setup paths
     - missed at sign-off: one of the five (``u_deskew_reader.ovf_armed`` to ``rd_ptr[1]``, 1.52 ns); at global routing none of five, against four in release 1.2's plan (see below)
   * - Partitions' ``clk`` pins no later than 2.42 ns at slow, and near 2.2 ns
     - met: 2.107 to 2.156 ns. The west column's tap group, at 3.643 ns before trimming against 3.361 ns for the partitions' registers, sets the two arm stages
   * - Top clock network at most 25 mW, block at most 200 mW
     - met: 20.02 and 193.27 mW
   * - Sample link at least 0.5 ns of setup at slow and of hold at fast
     - missed on setup: +0.424 ns; hold +0.624 ns. The routed delay line runs 0.39 ns slower at slow than its estimate (top-r14); a setup allowance in its sizing recovered the margin but cost the reader's cross-band paths their setup (top-r15)
   * - Global route with no overflow
     - met (top-r14 and the release run)
   * - Everything that release 1.2 passed
     - all but the sample link's setup margin: SIGNOFF PASS at both levels, flat setup and hold in every mode at three corners, insertion at most 5.1 ns and skew at most 0.7 ns, port registers within 300 ps, scan shift and BIST on both final netlists, floorplan check, strict antenna deck, outline and channels unchanged

Worst setup paths of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's sign-off reports one path a mode and corner. Its worst, ``u_out_buffer.held[3]`` to ``u_packetizer.words_left[3]`` at +0.055 ns, spends about 3 ns in two chains of buffers (``runs/top-s2-paths.txt``, the same path in top-s4). On the folded sources with release 1.2's plan and the same partition abstract, global routing gave these five (``make -f flow/flow.mk worst-paths``)::

    rank    slack  buffers stages  from             to               start -> end
       1   -0.377    2.210     10  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[6]$_DFF_PN0_
       2   -0.342    1.423      5  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[4]$_DFF_PN0_
       3   -0.216    1.960      8  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[8]$_DFF_PN0_
       4   -0.210    1.654      6  u_deskew_reader  u_out_buffer     u_deskew_reader.fifo_ovf_q[3]$_DFF_PN0_ -> u_out_buffer.held[5]$_DFF_PN0_
       5    0.039    1.580      5  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[2]$_DFFE_PN0P_

With the lanes (top-r14), at global routing::

    rank    slack  buffers stages  from             to               start -> end
       1    0.258    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[4]$_DFFE_PN0P_
       2    0.262    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[2]$_DFFE_PN0P_
       3    0.266    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[7]$_DFFE_PN0P_
       4    0.269    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[1]$_DFFE_PN0P_
       5    0.270    0.858      3  -                u_axis_out       m_axis_tready -> u_axis_out.skid_data[0]$_DFFE_PN0P_

And on the release run's final database with sign-off's parasitics, at slow::

    rank    slack  buffers stages  from             to               start -> end
       1    0.049    0.286      2  u_channelizer    u_channelizer    u_channelizer.branch_i[3]$_DFF_PN0_ -> u_channelizer.even_diff_i[22]$_DFF_PN0_
       2    0.086    1.520      2  u_deskew_reader  u_deskew_reader  u_deskew_reader.ovf_armed$_DFFE_PN0P_ -> u_deskew_reader.rd_ptr[1]$_DFFE_PN0P_
       3    0.103    0.286      2  u_channelizer    u_channelizer    u_channelizer.branch_i[3]$_DFF_PN0_ -> u_channelizer.even_diff_i[21]$_DFF_PN0_
       4    0.121    0.286      2  u_channelizer    u_channelizer    u_channelizer.branch_i[3]$_DFF_PN0_ -> u_channelizer.even_diff_i[23]$_DFF_PN0_
       5    0.153    3.589     10  u_bist_ctrl      u_deskew_reader  u_bist_ctrl.state[1]$_DFFE_PN0P_ -> u_deskew_reader.rd_ptr[14]$_DFFE_PN0P_

The "buffers" column sums the delay of every ``sg13g2_buf_*`` stage on the path with the wire that it drives, synthesis and fanout buffers included.

Project's checks
~~~~~~~~~~~~~~~~

In the release run, on both levels' final layouts (variant ``eco``):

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
     - 10 passed, 0 failed, 0 listed misses (``skew_476us``, ``skew_473us``, ``reach_476p544us``, ``realign_470us``, ``stall_476p544us``, ``edge_477p45us`` to ``edge_477p47us``, ``past_477p5us``, ``past_480us``)
   * - ``scripts/flat_timing.py``
     - PASS (``flat_timing`` and ``flat_clock_tree``), figures below, equal to the development build's
   * - ``scripts/check_floorplan.py`` on the top's final layout
     - FLOORPLAN CHECK PASSED (chains of 854, kept rows with 5 east clock branch cells and no other)
   * - ``make antenna LEVEL=cdm_top`` (stricter deck, merged GDS)
     - PASS: 2 antennas between 200 and 220 (209.5 and 202.0, on pin nets of the lower output-buffer SRAM, as in releases 1.1 and 1.2), none over 220; the deck took 814 s
   * - ``make views``
     - every view of both levels in ``build/views``
   * - ``scripts/port_registers.py`` (a report, on the development build's sign-off output of the same databases)
     - port registers within 0.157 ns of the mean at slow, partitions' pins at 2.107 to 2.156 ns at slow and 0.908 to 0.931 ns at fast
   * - ``scripts/clock_census.py`` (a report, as above)
     - clock network 20.023 mW of the top's 55.816 mW

The flat check's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Setup WNS, every mode
     - +0.048 ns
     - +1.498 ns
     - +2.221 ns
   * - Hold WNS, every mode
     - +0.141 ns
     - +0.085 ns
     - +0.027 ns
   * - Insertion delay over both levels
     - 3.967 ns
     - 2.533 ns
     - 1.740 ns
   * - Skew over both levels' flops
     - 0.571 ns
     - 0.395 ns
     - 0.315 ns
   * - Sample link, worst of 26 inputs, setup / hold
     - +0.424 / +1.736 ns
     - +1.958 / +1.006 ns
     - +2.805 / +0.624 ns

TNS is 0 everywhere.

Pictures
~~~~~~~~

``runs/cdm_top_units_placed.png`` shows the top's detailed placement (top-r13, the same placement as top-r14 and the release run) with each unit's cells in its own colour (``scripts/unit_picture.py``; key in ``runs/README.rst``).

Not done
~~~~~~~~

The hand-off views were written by the run into ``build/views``, but the hand-off page, its budget tables, the scan-chain and BIST maps and the flat timing note in ``doc/`` stay release 1.2's, since the candidate is not released. CI was not part of the run.
