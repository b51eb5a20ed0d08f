Release 2.3 (demod-s16 and top-s10)
===================================

Release 2.3 lays the top out again with the balance between the levels' clocks set on the routed layout. Release 2.2 widened the skew over every flop and SRAM clock pin from release 2.1's 1.008 ns to 1.144 ns at slow, and the typical corner missed the 0.7 ns limit too. The top's tree stage sizes the trunk's arm stages and the taps' trims on the placement estimate, where they met: the top's registers at 3.484 ns mean at slow and the partitions' at 3.479 ns. On sign-off's extraction the partitions' ``clk`` pins came 0.14 to 0.22 ns later than that estimate and the top's registers 0.05 ns. Traced stage by stage on release 2.2's databases, the east route, which runs alone along its kept channel on Metal3, kept the estimate's delay of about 0.12 ns a stage, while each 300 um stage of the trunk and the arms in the west column took 0.15 to 0.17 ns: routed, they run 380 to 410 um, since the router takes them 65 to 145 um aside round the column's used Metal4 tracks (``clkarm_net_7``: 271 um of Metal4 at x = 165 um with 66 and 75 um of Metal3 and Metal5 to reach it). No step after the tree restored the balance.

Changes
-------

- ``flow/scripts/eco_clock.tcl`` sets the balance again at the start of each of the top's two ECO rounds, on sign-off's parasitics of the layout that the round starts from: each tap's trims to the mean of the top's registers, each pair of arms' delay stages so that its later partition comes no later than that mean at slow, on each arm an end stage (none, ``sg13g2_buf_16`` or ``_8``) between the last buffer and the pin and up to seven extra loads on the pin's net, and the stages and size of each top SRAM's own clock buffer to bring it to the partitions' earliest SRAMs. A stage is added or taken out beside its neighbours, so that only short nets change where the chain allows it (specification, Clock structure).
- The partition's abstract step writes, beside each timing view, the registers' mean and latest clock latency and the SRAMs' earliest behind ``clk`` at transitions of 0 and 0.1 ns (``cdm_demod_CORNER_clock.tcl``). The balance takes a partition's registers at the pin's arrival plus the mean at the pin's transition. The views' arcs are at no transition; measured on release 2.2's partition with sign-off's extraction, a transition of 0.06 ns puts the registers' mean 0.034 ns later (1.438 against 1.472 ns behind the pin at slow), which the flat check confirms (1.466 ns in release 2.2).
- The ECO opens incremental global routing before its first netlist change, so that the balance's nets are routed with the rest. ``flow/scripts/clock_measure.tcl`` holds the measures that the tree stage and the ECO share.
- Comments in ``flow/`` and ``scripts/`` give each rule and its reason, without the history of runs and releases.

No earlier ECO script or metal change became unneeded: the top keeps its Metal2 change, the antenna diodes and the two ECO rounds.

Trials
------

Every trial took release 2.2's base layout (top-s9's ``base`` variant and its sign-off parasitics) through the top's two ECO rounds in a development build.

.. list-table::
   :header-rows: 1

   * - Run
     - Balance
     - Result
   * - top-r20
     - Taps and pairs of arms by whole stages to the top's mean, partitions at the views' arcs
     - SIGNOFF PASS; skew 1.048 / 0.656 / 0.445 ns at slow / typical / fast; copies 0.044 to 0.082 ns after the top at slow
   * - top-r21, top-r22
     - As top-r20, partitions at their mean at the pin's transition, and the pin's buffer sized down to ``sg13g2_buf_4``
     - Rerouted, ``u_band0``'s pin transition put its registers 0.35 ns past the aim; stopped
   * - top-r23
     - End stage in front of the last buffer and loads on the arm's long net
     - The first round's rerouting of the split's net and of the loaded nets moved the west tap 0.044 ns and two copies 0.095 ns later than timed; stopped
   * - top-r24
     - Trims beside their stages, end stage and loads at the pin
     - Sign-off failed on fanout: one end stage drove 9 loads and the pin against 8; skew 1.045 / 0.671 / 0.443 ns
   * - top-r25
     - As top-r24 with at most 7 loads (commit be0a238)
     - SIGNOFF PASS; skew 1.033 / 0.664 / 0.457 ns

The first round still moves a lot: three and two stages off the pairs of arms, which reroutes the split's net and the arms' first nets. On the second round's parasitics in top-r25 the copies lay 0.081 to 0.097 ns later than the first round had timed them (3.577 to 3.589 against 3.492 to 3.496 ns) and the west tap 0.042 ns later. The second round changes only short nets, but it timed the copies 0.003 to 0.033 ns before the top's mean, and the flat check found them 0.014 to 0.071 ns after it; the two copies with seven extra loads moved most (``u_band2`` by 0.080 ns and ``u_band3`` by 0.047 ns, against 0.029 and 0.031 ns for the others). A new connection has no parasitics of its own in the round's timing, so the step that one load gives is taken too small, and no third round measures the result.

Release run
-----------

A clean checkout of commit 00e2ec8 into a folder of its own, with ``build/`` linked to an empty folder and the locked limits beside the checkout, ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from 07:14 to 08:56 and ended with exit code 0. Every step ran and passed: both levels' sign-off, the scan shift through 9 and 25 chains, the netlist BIST at both levels (``bist_done`` from edge P+2575 and P+2584, each planted fault failing its SRAM alone), the four-state reset check, the 10 long deskew runs (0 listed misses), the top's floorplan check, the strict antenna deck on the merged top GDS (0 markers in 31 rules, no ratio between 200 and 220, 613 s), the views, and the flat check, which ended ``flat: OPEN, every miss is listed`` with ``clock_skew_all_pins`` quoting the measured 1.033 ns. The partition's final database and the top's ``base`` database equal release 2.2's by SHA-256, and the top's final database equals top-r25's, so the stages repeat exactly. CI ran on a fresh clone of commit 00e2ec8 beside the release run, with an empty HOME and ``CI_CORES=4``: 15 passed, 0 failed, in 16 minutes 7 seconds.

The top's ECO rounds in the release run:

.. list-table::
   :header-rows: 1

   * - Round
     - Clock balance
     - Repairs
   * - 1, on sign-off's parasitics of the ``base`` layout
     - east tap -1 stage; pairs of arms -3 and -2; end stages ``sg13g2_buf_8``, ``_8``, ``_16``, ``_16`` with 3, 1, 2 and 5 loads; one stage behind ``g_sram[1]``'s buffer; 17 cells added or sized
     - 206 hold endpoints, setup repair resized 4 cells, 17 diodes beside gates on partition outputs
   * - 2, on sign-off's parasitics of round 1
     - east tap +1; second pair -1 (the first pair had no stage left); end stages all ``sg13g2_buf_8`` with 3, 1, 7 and 7 loads; ``g_sram[1]``'s stage taken out; 24 cells added or sized
     - 15 hold endpoints, setup repair resized 2 cells, 16 diodes

Sign-off
--------

::

    figures: bench_bist_cycles=2575 synth_cells=32143 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.8617e+05 wire_length_um=1.1056e+06 power_mw=34.238 period_ns=7.3 setup_slack_ns=0.40133 hold_slack_ns=0.017589 timed_endpoints=28324 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cdm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_clocks_per_byte=8 bench_bist_cycles=2586 synth_cells=15809 die_area_um2=6.9872e+06 core_area_um2=6.8849e+06 cell_area_um2=4.3343e+05 wire_length_um=1.8653e+06 power_mw=192.04 period_ns=7.3 setup_slack_ns=0.20754 hold_slack_ns=0.04235 timed_endpoints=29245 exceptions=10 excepted_endpoints=16 max_delays_ns=7.3
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote both levels' figures to ``runs/signoff.csv``. The final databases and GDS have the SHA-256 in ``runs/release-2.3.sha256``. The top's mutants: 29 of 30 and 19 of 20 in control, the same two equivalent survivors as before.

Release 2.2 against 2.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (demod-s15, top-s9)
     - Release 2.3 (demod-s16, top-s10)
   * - Skew at slow / typical / fast, every flop and SRAM clock pin
     - 1.144 / 0.733 / 0.492 ns
     - 1.033 / 0.664 / 0.457 ns
   * - Skew at slow / typical / fast, flops alone
     - 0.589 / 0.393 / 0.294 ns
     - 0.448 / 0.300 / 0.239 ns
   * - Insertion delay at slow / typical / fast
     - 3.900 / 2.474 / 1.685 ns
     - 3.790 / 2.409 / 1.654 ns
   * - Mean of the top's flops / each copy's flops at slow
     - 3.537 / 3.657 to 3.738 ns
     - 3.558 / 3.572 to 3.629 ns
   * - Partitions' ``clk`` pins at slow / fast
     - 2.191 to 2.272 / 0.935 to 0.975 ns
     - 2.044 to 2.091 / 0.880 to 0.917 ns
   * - Earliest clock pin at slow
     - ``u_out_buffer.g_sram[1]`` ``A_CLK``, 2.756 ns
     - ``u_out_buffer.g_sram[1]`` ``A_CLK``, 2.757 ns
   * - Top: setup / hold, every mode
     - +0.200 ns at slow / +0.040 ns at fast
     - +0.208 ns at slow / +0.042 ns at fast
   * - Flat: setup / hold
     - +0.200 / +0.025 ns
     - +0.207 / +0.017 ns
   * - Sample link: setup at slow / hold at fast
     - +0.885 / +0.538 ns
     - +0.923 / +0.511 ns
   * - Port registers from the mean
     - 0.091 ns
     - 0.079 ns
   * - Clock network / block power
     - 20.0 / 191.7 mW
     - 20.3 / 192.0 mW
   * - Cell area, top / wire length, top
     - 432,537 um\ :sup:`2` / 1.866 m
     - 433,430 um\ :sup:`2` / 1.865 m
   * - Strict antenna deck on the merged top
     - PASS, no marker
     - PASS, no marker (613 s)

The partition's figures are release 2.2's, since its final database is the same.

The skew is smaller at every corner but not back to release 2.1's 1.008 / 0.641 / 0.431 ns. One partition's own clock pins span 0.959 ns at slow, from its earliest SRAM (2.787 ns in ``u_band0``) to its latest register, since each partition clocks its SRAMs 0.8 ns before its own registers' mean. The rest, 0.074 ns, is the offset that the balance leaves between the latest copy (``u_band2``, 0.071 ns after the top's mean) and the output buffer's earliest SRAM. At fast, the top's own registers reach 0.094 ns past their mean (``u_cfg_parser.cfg_wdata[2]``, 1.654 ns) and its SRAMs lie 0.36 ns before it.

Worst setup paths of the top
----------------------------

``make -f flow/flow.mk worst-paths LEVEL=cdm_top FLOW_VARIANT=eco`` with ``CHECK_SPEF_DIR`` at the release run's sign-off parasitics::

    rank    slack  buffers stages  from             to               start -> end
       1    0.207    2.976      9  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.data_words[3]$_DFFE_PN0P_
       2    0.267    2.209      7  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.telemetry_address[3]$_DFFE_PN0P_
       3    0.271    2.976      9  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.data_words[7]$_DFFE_PN0P_
       4    0.295    2.976      9  u_cfg_parser     u_cfg_parser     u_cfg_parser.head[1]$_DFFE_PN0P_ -> u_cfg_parser.data_words[5]$_DFFE_PN0P_
       5    0.302    1.347      5  u_cfg_parser     u_packetizer     u_cfg_parser.data_words[2]$_DFFE_PN0P_ -> u_packetizer.words_left[7]$_DFFE_PN0P_
    5 paths read, 0 between east-column units with over 0.5 ns of buffer stages
