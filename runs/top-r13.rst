Top with the east column in lanes (top-r13)
===========================================

The first full build of the top from the folded sources, on the final partition abstract (demod-s8), with the east column's lanes of top-p2: ``make -f flow/flow.mk finish`` and ``eco`` at ``LEVEL=cdm_top``, then ``signoff run signoff/cdm_top.toml``. To GDS it took 23 minutes on 8 threads.

The lanes changed the clock tree more than any other figure. The east column's registers now stand within 0.3 mm of mid height, so the east group arrived before the partitions' registers, and the west column set the arm delay instead::

    Clock trunk: east group at 2.947 ns slow, 1.327 ns fast before trimming, partitions' registers at 3.361 / 1.533 ns
    Clock trunk: west group at 3.643 ns slow, 1.609 ns fast before trimming, partitions' registers at 3.361 / 1.533 ns
    Clock trunk: 2 stages on each arm, partitions' registers at 3.568 / 1.620 ns

Release 1.2 needed five stages on each arm. On sign-off's extraction the partitions' ``clk`` pins arrive at 2.084 to 2.123 ns at slow (release 1.2: 2.363 to 2.423 ns, plan 2.2 ns), and the top's clock network draws 20.05 mW (``scripts/clock_census.py``).

Global routing had no overflow. At global routing the five worst setup paths (``make -f flow/flow.mk worst-paths``) were all inside the channelizer, the worst at -0.217 ns, and none ran between two east-column units. On top-p2's placement with the release 1.2 plan, from the same sources and abstract, four of the five ran from ``u_deskew_reader.fifo_ovf_q[3]`` to ``u_out_buffer.held``, with 1.42 to 2.21 ns in buffer stages.

Sign-off failed setup in the func and bist modes::

    FAIL  slack        55 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.37818 ns (at least 0), u_deskew_reader.frame_lock[0]$_DFF_PN0_/Q to u_deskew_reader.rd_ptr[25]$_DFFE_PN0P_/D; 12 of 7421 endpoints miss, by 1.736 ns in all

Every other check passed, the floorplan check too. The failing paths start at one band's port register (``frame_lock``), which stands by that band's pins, run through the reader's alignment logic, and end at the read pointers of every band, over 2 to 3 mm. They are built of weak cells on long wires: ``frame_lock[0]`` drives 156 fF with 0.50 ns of slew, a ``sg13g2_nor3_2`` drives 100 fF with 1.0 ns, a ``sg13g2_buf_2`` 159 fF. The flow's final report gave them -0.19 ns, and the post-route ECO, on sign-off's parasitics, found -0.618 ns over 87 endpoints. Its repair could only resize on the routed nets (``RSZ-0075 makeBufferedNet failed``) and ended at -0.223 ns in its own view::

    final |       0 |      70 |        0 |      0 |     0 |    +0.0% |   -0.223 |      -12.1 |       -0.3 |      5 | u_channelizer.branch_i\[19\]$_DFF_PN0_/D

The flow's estimate is 0.4 ns kinder than sign-off's extraction on these paths. The next run (top-r14) repairs setup to a margin of 0.4 ns after the tree and after global routing (``SETUP_SLACK_MARGIN`` in the top's clock settings), so that they are buffered while they are still placed.
