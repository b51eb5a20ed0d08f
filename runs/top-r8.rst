Top with the deskew reader's own logic in the east column and the ECO's setup and clock repairs (top-r8)
========================================================================================================

The flow of top-r7 with one change before routing: after global placement the deskew reader's registers move into the east column with every unnamed cell whose fan-in and fan-out cones, up to the nearest registers, ports, SRAMs and partitions, end on the deskew reader's registers alone::

    Regions: 359 cells of the deskew reader's 357 registers and their own logic moved into the east column, cones settled in 18 passes

At placement one endpoint missed setup, by 0.014 ns (``u_deskew_reader.fifo_ovf_q[3]`` to ``u_out_buffer.a_din[6]``), against 1.335 ns with the placement steps of top-r6. The tree hook read the top's registers at 3.668 to 3.791 ns at slow after 1,569 padding buffers, and the partitions' pins at 1.95 to 2.04 ns. Global routing used 15.1% of the resources with no overflow, detailed routing ended with no violation and no antenna violation, and the flow's own extraction gave a worst setup slack of -0.03 ns (TNS -0.05 ns). The flow took about 25 minutes on 8 threads.

ECO
---

The ECO (``make -f flow/flow.mk eco LEVEL=cdm_top``) works on sign-off's parasitics of the routed layout. Before it, on those parasitics (abridged)::

    ECO: 18 hold endpoints: ... (worst -0.025 ns)
    ECO: 3 outputs over their load limit: u_bist_ctrl.result_fail[7], [6] and [1]
    worst slack max -0.43
    worst slack min -0.03

Its first version on this layout put a ``sg13g2_dlygate4sd1_1`` before each of the 18 hold endpoints and a ``sg13g2_buf_8`` beside each of the three overloaded outputs. Sign-off on that layout (``signoff run signoff/cdm_top.toml -j 12 --record``) passed hold, electrical, DRC, LVS, IR and mutants, and left setup at -0.443 ns at slow on 21 endpoints, from ``u_deskew_reader.restart_q[2]`` through the stop term to ``rd_ptr[4]``. On that path a ``sg13g2_nand2_2`` drove 275 fF with 1.34 ns of slew, more wire than the flow's estimate had seen.

The ECO now also repairs setup on sign-off's parasitics at the top (``repair_timing -setup`` with a margin of 0.05 ns, without pin swaps, cloning or buffer removal), and legalizes and reroutes the new and resized cells alone::

    final |  0 | 17 | 0 | 0 | 0 | +0.0% | 0.033 | -10.6 | 0.0 | 1 | u_deskew_reader.rd_ptr[4]$_DFFE_PN0P_/D
    ECO: setup repair added 0 cells and resized 17

Detailed routing of the touched nets ended with no violation and no antenna violation. On the flow's own extraction the ECO layout reads a worst setup slack of +0.21 ns and a worst hold slack of -0.00 ns.

Sign-off on that layout passed every check but the clock slew of two register clock pins at typical: 308.98 ps against 150 ps on ``u_packetizer.result_sent`` and ``u_out_buffer.read_select[0]``. ``result_sent`` sits in the channel between ``u_band0`` and ``u_band1``, and its padding buffer stood by the tree buffer that fed it, across a partition. The ECO now also moves each clock buffer that gives a register clock pin more than 0.18 ns of slew at slow to the middle of its loads, and reroutes its two nets::

    ECO: u_channelizer.picked_i[166]$_DFF_PN0_/CLK slew 0.208 ns at slow, from clkpad_796
    ECO: u_channelizer.product_i[62]$_DFF_PN0_/CLK slew 0.207 ns at slow, from clkpad_1361
    ECO: u_out_buffer.read_select[0]$_DFF_PN0_/CLK slew 0.298 ns at slow, from clkpad_559
    ECO: u_packetizer.result_sent$_DFF_PN0_/CLK slew 0.376 ns at slow, from clkpad_1148

Sign-off on that layout ended in SIGNOFF PASS (commit 955bd2a), but the project's flat check measured 1.022 ns of skew over both levels at slow, against 0.7 ns, from a register of ``u_band3`` at 3.381 ns to the merger's registers at 4.403 ns. The merger's clock gate ``u_merger.u_merge_gate`` is fed from ``clknet_leaf_4_clk`` through the tree builder's delay buffers ``delaybuf_29_clk`` to ``delaybuf_34_clk`` in the channel at (729, 835) um, each about 0.09 ns at slow, and then through about 2 mm of repaired wire (``max_length3111``, ``wire3110``) to the gate at (1,852, 1,810) um. On the top-r7 layout a comparison of each register's latency at slow, the tree stage's estimate with Metal4 wires against sign-off's extraction, had put the merger's registers 0.54 ns later in the extraction. The ECO now takes the feed of a clock gate whose registers arrive more than 0.3 ns after the level's mean at slow from ahead of as many delay buffers as make up that lateness::

    ECO: gate u_merger.u_merge_gate.u_cell, 128 registers 0.657 ns after the mean at slow; 6 delay buffers ahead of max_length3111/A
    ECO: max_length3111/A now fed from clknet_leaf_4_clk

The final ECO layout (commit f2a7910) holds 18 hold delay cells, 3 load buffers, 17 resized cells, 4 moved clock buffers and the rewired gate feed, with no router or antenna violation. The whole ECO stage takes about 10 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/cdm_top.toml -j 12 --record`` on the final ECO layout, commit f2a7910, ends::

    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15927 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=5.0905e+05 wire_length_um=2.0222e+06 power_mw=227.89 period_ns=7.3 setup_slack_ns=0.031262 hold_slack_ns=0.004155 timed_endpoints=29185 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, top-r8
   * - Setup WNS, every mode
     - +0.031 ns at slow (``u_channelizer.product_i[3]`` to ``branch_i[20]``)
   * - Hold WNS, every mode
     - +0.037 ns at slow, +0.024 ns at typical, +0.004 ns at fast (``u_channelizer.branch_i[2]`` to ``stored_i[2]``)
   * - Clock latency at slow
     - 3.613 ns mean over the top's registers, 0.482 ns spread; port registers within 0.115 ns of the mean
   * - Clock slew at typical
     - 114.0 ps (limit 150 ps)
   * - Static IR drop
     - 0.240% (2.87 mV) on VDD, 0.176% on VSS (limit 1.5%)
   * - Power on the workload
     - 227.9 mW at typical, each partition copy counted at its own 35.29 mW
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
   * - Wire
     - 2.02 m, 163,427 vias

The sign-off runs on this run's layouts were, in order: the first ECO layout (FAIL on slack, electrical and clocks, since three pending rows no longer applied, and setup -0.443 ns), the ECO layout with setup repair (setup met, so the run failed on the setup row that no longer applied; clocks open), the same with the clock moves and the old clock slew row still listed (FAIL on that row alone, stopped during DRC), the same after the rows that no longer applied were removed (SIGNOFF PASS, commit 955bd2a, setup +0.031 ns, hold +0.004 ns), and the run above with the gate feed rewired.

The project's netlist checks on the final ECO netlist (MD5 ``fe6af8ef...``): ``make scan-shift LEVEL=cdm_top`` 25 passed, 0 failed (four top chains of 854, sixteen band chains of 753 and 754); ``make bist-netlist LEVEL=cdm_top`` 4 passed, 0 failed, ``bist_done`` at edge P+2584.

Flat check
----------

``make flat`` on the sign-off outputs of the final ECO layout and of the partition (demod-s1, rebuilt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Sample inputs from the pin: setup, hold
   * - func, slow
     - +0.031 ns
     - +0.037 ns
     - +5.635 ns, -2.819 ns
   * - func, typical
     - +1.407 ns
     - +0.024 ns
     - +5.186 ns, -1.882 ns
   * - func, fast
     - +2.162 ns
     - +0.004 ns
     - +4.941 ns, -1.367 ns
   * - bist, slow and fast
     - as func
     - as func
     - as func
   * - scan_shift, slow
     - +32.731 ns
     - +0.037 ns
     - not timed
   * - scan_shift, fast
     - +34.862 ns
     - +0.004 ns
     - not timed

TNS is 0 in every mode and corner, and ``flat_timing`` passes. The insertion delay is 3.953 ns at slow (limit 5.1 ns), 2.561 ns at typical and 1.807 ns at fast. The skew over both levels' flops is 0.573 ns at slow (a register of ``u_band3`` at 3.381 ns to ``u_packetizer.result_sent`` at 3.953 ns), 0.385 ns at typical and 0.323 ns at fast, so ``flat_clock_tree`` passes; before the gate feed was rewired it was 1.022 ns at slow, with the merger's registers at 4.403 ns. ``smp_pin_launch`` fails on hold, as in top-r6: neither the early tap nor the delay line is built.

Layout pictures: ``cdm_top_placed.png`` (after placement) and ``cdm_top_routed.png`` (the final ECO layout), made by ``make picture LEVEL=cdm_top`` and ``make -f flow/flow.mk picture LEVEL=cdm_top PICTURE_STAGE=routed PICTURE_ODB=...eco/6_final.odb``.
Worst-path excerpts of the final layout: ``top-r8-paths.txt``.
