Top with setup repaired to a margin (top-r14)
=============================================

The flow of top-r13 with one change: setup is repaired to a margin of 0.4 ns after the tree and after global routing (``SETUP_SLACK_MARGIN`` in the top's clock settings), the difference between the flow's estimate and sign-off's extraction on top-r13's cross-band alignment paths. Placement and the tree are top-r13's, with the same trunk log. The repair after the tree resized 107 cells and added 82 buffers, and the one after global routing resized 96 and added 87. Global routing had no overflow, and the flow's final report gave +0.28 ns of setup at slow (top-r13: -0.19 ns).

The first post-route ECO found 152 hold endpoints below its 0.01 ns margin and left sign-off with one miss at fast::

    fail hold/func/fast_1p32V_m40C: -0.003867 ns (at least 0), u_channelizer.history_i[202]$_DFF_PN0_/Q to u_channelizer.picked_i[299]$_DFF_PN0_/D; 1 of 7419 endpoints miss

The endpoint was above the margin before the ECO and lost it to the rerouting of its neighbours. At the top the ECO now repairs hold to 0.04 ns (281 endpoints), and sign-off passed every check but the record, whose rows were release 1.2's::

    PASS  slack        57 of 57 items passed
    figures: ... cell_area_um2=4.3603e+05 wire_length_um=1.9717e+06 power_mw=193.27 period_ns=7.3 setup_slack_ns=0.048495 hold_slack_ns=0.031136 ...
    SIGNOFF FAIL cdm_top (not signed off): 30 passed; failed: record

The worst setup path is now inside the channelizer in the west column, ``u_channelizer.branch_i[3]`` to ``u_channelizer.even_diff_i[22]`` at +0.048 ns. The cross-band paths of the deskew reader come next at +0.086 ns (``ovf_armed`` to ``rd_ptr[1]``). The worst five setup paths on sign-off's parasitics (``make -f flow/flow.mk worst-paths`` with ``CHECK_SPEF_DIR``)::

    rank    slack  buffers stages  from             to               start -> end
       1    0.049    0.286      2  u_channelizer    u_channelizer    u_channelizer.branch_i[3]$_DFF_PN0_ -> u_channelizer.even_diff_i[22]$_DFF_PN0_
       2    0.086    1.520      2  u_deskew_reader  u_deskew_reader  u_deskew_reader.ovf_armed$_DFFE_PN0P_ -> u_deskew_reader.rd_ptr[1]$_DFFE_PN0P_  over 0.5 ns of buffers between east-column units
       3    0.103    0.286      2  u_channelizer    u_channelizer    u_channelizer.branch_i[3]$_DFF_PN0_ -> u_channelizer.even_diff_i[21]$_DFF_PN0_
       4    0.121    0.286      2  u_channelizer    u_channelizer    u_channelizer.branch_i[3]$_DFF_PN0_ -> u_channelizer.even_diff_i[23]$_DFF_PN0_
       5    0.153    3.589     10  u_bist_ctrl      u_deskew_reader  u_bist_ctrl.state[1]$_DFFE_PN0P_ -> u_deskew_reader.rd_ptr[14]$_DFFE_PN0P_

The flat check passed in every mode at slow, typical and fast (insertion 3.967, 2.533 and 1.740 ns, skew 0.571, 0.395 and 0.315 ns). The sample link keeps +0.624 ns of hold at fast but only +0.424 ns of setup at slow, against the 0.5 ns that release 1.1 set itself and releases 1.1 and 1.2 kept (+0.809 ns). The delay line was sized at the tree stage for +0.817 ns of setup and +0.636 ns of hold. On sign-off's extraction its long cells take 0.65 to 0.74 ns each at slow on the falling edge, against the 0.631 ns a cell that the six-cell trial measured on placement parasitics, so the nine long cells give 0.39 ns more delay than planned. One trim cell less on each input would give about +0.71 ns of setup and +0.54 ns of hold, and sizing the line from the slower edge would avoid it. Neither was tried.
