Second post-route ECO round at the top (top-r16)
================================================

Top-r15's routed database (the flow of top-r14 with ``SAMPLE_SETUP_ALLOWANCE=0.39``) and its first ECO round, with a second ECO round on sign-off's parasitics of the first round's rerouted database. Development build, commit 1239a83's scripts; the second round was run as ``make -f flow/flow.mk eco LEVEL=cdm_top FLOW_VARIANT=eco ECO_VARIANT=eco3 ECO_SETUP_MARGIN=0.2`` on the first round's output, which the ``signoff`` target of commit 1239a83 names ``eco1`` to ``eco``.

Why a second round
------------------

Top-r15's first ECO round started from +0.020 ns on ``u_deskew_reader.ovf_armed`` to ``rd_ptr[1]`` (sign-off's parasitics of the routed database, from a timing run of the top alone) and sized ``fanout440`` up from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. The ECO drops and reroutes every wire of a resized cell, and the rerouted wire from the driver, ``_14748_`` (``sg13g2_nor3_2``), came out at 101 fF against 50 fF before, with 1.01 ns of slew. The ECO's own estimate gave +0.113 ns on its repaired paths; sign-off gave -0.158 ns on this one. The ECO's closing timing runs on its own extraction, which read +0.28 ns of worst setup and does not show such a miss.

The second round reads sign-off's parasitics of the first round's result (``signoff run ... --only parasitics -D variant=eco``) and repairs setup and hold again on them:

.. list-table::
   :header-rows: 1

   * - Second round's setup margin
     - Endpoints short at its start
     - Cells resized, added
     - Sign-off setup / hold (``--only parasitics,slack``)
   * - 0.1 ns (variant ``eco2``)
     - 4
     - 1, 0
     - +0.139 / +0.039 ns
   * - 0.2 ns (variant ``eco3``, kept)
     - 17
     - 8, 0
     - +0.193 / +0.039 ns

No hold cell was added in either second round. Both rounds' reroutes gave no router violation.

Sign-off of variant eco3
------------------------

``signoff run signoff/cdm_top.toml -D variant=eco3 -j 4``::

    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15819 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.356e+05 wire_length_um=1.9699e+06 power_mw=193.23 period_ns=7.3 setup_slack_ns=0.19302 hold_slack_ns=0.039314 timed_endpoints=29185 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's views are demod-s8's. The flat check (``scripts/flat_timing.py`` on this output and the partition's) passed in every mode at three corners: setup +0.193, +1.511 and +2.228 ns and hold +0.142, +0.088 and +0.027 ns at slow, typical and fast; insertion 3.959, 2.527 and 1.736 ns; skew 0.598, 0.405 and 0.311 ns. The sample link's worst input keeps +0.702 ns of setup at slow (``smp_i[1]``) and +0.546 ns of hold at fast (``smp_q[3]``). Port registers lie within 0.161 ns of the mean (``scripts/port_registers.py``), and the clock network takes 20.027 mW of the top's 55.776 mW (``scripts/clock_census.py``).

Worst five setup paths on sign-off's parasitics (``make -f flow/flow.mk worst-paths`` with ``CHECK_SPEF_DIR``)::

    rank    slack  buffers stages  from             to               start -> end
       1    0.193    1.761      5  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[0]$_DFFE_PN0P_ -> u_cfg_parser.frame_write[2]$_DFF_PN0_
       2    0.199    4.322     11  u_packetizer     u_packetizer     u_packetizer.state[1]$_DFF_PN0_ -> u_packetizer.fixed[79]$_DFFE_PN0P_  over 0.5 ns of buffers between east-column units
       3    0.201    4.322     11  u_packetizer     u_packetizer     u_packetizer.state[1]$_DFF_PN0_ -> u_packetizer.fixed[78]$_DFFE_PN0P_  over 0.5 ns of buffers between east-column units
       4    0.214    0.732      2  u_deskew_reader  u_out_buffer     u_deskew_reader.ovf_armed$_DFFE_PN0P_ -> u_out_buffer.stored[9]$_DFF_PN0_  over 0.5 ns of buffers between east-column units
       5    0.218    2.523     10  u_bist_ctrl      u_packetizer     u_bist_ctrl.state[1]$_DFFE_PN0P_ -> u_packetizer.status_pending$_DFF_PN0_

With the setup repair aimed at 0.2 ns, the worst five now lie within 25 ps of each other, and three of them carry over 0.5 ns of buffer stages in the east column: the packetizer's state register drives the load enables of its 80 ``fixed`` registers through eleven buffer stages, and the reader's ``ovf_armed`` reaches the output buffer through two.

What this run did not do
------------------------

The project's netlist checks, the floorplan check and the strict antenna deck were not run on this development build; the release run does them.
