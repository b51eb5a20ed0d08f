Top with the sample link's delay line and long nets buffered at placement (top-r9)
=================================================================================

The locked limits now count ``smp_*`` from the ``clk`` pin in ``func`` and ``bist``. This run keeps top-r8's stock tree with its padding and adds two changes, on the partition of the clean rebuild (sign-off on it repeats demod-s1's figures exactly).

Sample link delay line
----------------------

The constraints give the sample inputs ``-clock clk`` with no reference, and ``flow/scripts/sample_delay.tcl`` runs after the tree and before the repair. It measures the 26 inputs with no chain and with six long cells, and chooses the chain with the larger of the two smaller margins::

    Sample delay: no chain, setup 6.766 ns at slow, hold -1.736 ns at fast
    Sample delay: 6 long cells, setup 2.900 ns at slow, hold -0.338 ns at fast, 0.644 and 0.233 ns a cell
    Sample delay: 8 long and 4 trim cells on each of 26 inputs, setup 0.767 ns at slow, hold 0.427 ns at fast (expected 0.510)

A long cell costs 2.76 times as much setup slack at slow as it gives hold slack at fast, and the tree's latency ratio is about 2.2, so about 0.5 ns is the most that both sides can keep at the flow's estimate. Sign-off then read +0.162 ns of setup at slow and +0.579 ns of hold at fast on the link. The setup figure came from ``smp_q[2]`` alone: the hold repair after global routing, whose estimate had these inputs 0.03 ns short at fast, had put a ``sg13g2_dlygate4sd3_1`` (0.761 ns at slow) ahead of that input's port buffer. The flow now keeps that repair off the link and the resizer off the lines' cells (commit 61b13e8), and a trial through global routing added no cell to any line.

Long nets at placement
----------------------

top-r8's worst setup path ended in a ``sg13g2_nand2_2`` driving 264 fF at 1.29 ns of slew into ``u_channelizer.branch_i[20]``. At global placement that register stood at y = 2,015 um, beside the seven loads of its output, and its adder at y = 915 um: the channelizer fills about 1.6 mm of the narrow west column, and placement by wire length puts each register by the larger side of its nets. The top's placement hook now buffers nets longer than 800 um before its setup repair (329 long wires, 484 buffers).

.. list-table::
   :header-rows: 1

   * - ``branch_i[20]`` path
     - Driver's load
     - Slew at D
     - Slack at slow
   * - top-r8, placement estimate
     - 194 fF
     - 1.02 ns
     - +0.913 ns
   * - top-r8, sign-off
     - 264 fF
     - 1.31 ns
     - +0.031 ns
   * - top-r9, placement estimate
     - 109 fF
     - 0.13 ns
     - +1.148 ns
   * - top-r9, sign-off
     - 144 fF
     - 0.11 ns
     - +0.495 ns

The deskew reader's stop term, top-r7's worst path, is no longer among the worst paths. The top's worst setup path at sign-off is now ``u_bist_ctrl.state[0]`` to ``u_packetizer.status_pending``, which crosses the die from the west column to the east.

ECO and sign-off
----------------

Global routing ended with no overflow after 12 extra iterations, and the flow's extraction read +0.02 ns of setup slack. The post-route ECO added 11 hold cells, resized 19 cells, moved 5 clock buffers and took 2 gated clock feeds from ahead of delay buffers. ``signoff run signoff/cdm_top.toml -j 6`` on the ECO layout passed every check but ``record``, whose cell area had moved 2.6% from top-r8's::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 5.2237e+05, recorded as 5.0905e+05 (within 1.02e+04)
    figures: ... cell_area_um2=5.2237e+05 wire_length_um=2.048e+06 power_mw=228.34 period_ns=7.3 setup_slack_ns=0.012717 hold_slack_ns=0.001349 ...

The figures were recorded with ``--record --only placement,routing`` and ``--only power,slack`` (commit 779058a). ``make flat`` on this layout passed: skew over both levels 0.632 ns at slow, 0.460 ns at typical and 0.369 ns at fast, insertion 4.035 ns at slow. The clock cell census (``scripts/clock_census.py``) of sign-off's power table counts 1,128 tree builder's buffers and 2,232 padding buffers, and 50.1 mW of the top's own 87.2 mW in the clock network.

Not run on this layout: the scan shift, BIST and four-state reset checks, which the release run repeats on its own layout.
