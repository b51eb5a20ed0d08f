Top rebuilt from the tree (top-r2)
==================================

The top was rebuilt from its placement of top-c1 with the two fixes that the sign-off of top-r1 called for: the SRAMs' early taps are taken from ungated tree nets only, and the early registers are padded with ``sg13g2_buf_4`` and stronger. The placement is unchanged, so the stages were run from the tree on (``make -f flow/flow.mk orfs-do-cts``, then ``orfs-do-route``, ``orfs-do-finish`` and ``orfs-do-gds``).

The hook now clocks SRAM 9 from ``clknet_6_38_0_clk_regs`` on the free register tree::

    Macro clock: u_out_buffer.g_sram\[0\].u_sram.u_macro from clknet_3_7_0_clk_regs (arrival 3.382 ns, target 3.514 ns, 132 um away) through sram_clkbuf_0
    Macro clock: u_out_buffer.g_sram\[1\].u_sram.u_macro from clknet_6_38_0_clk_regs (arrival 3.624 ns, target 3.514 ns, 40 um away) through sram_clkbuf_1

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - top-c1 (top-r1)
     - top-r2
   * - Top registers after padding: mean, earliest, latest
     - 4.66, 4.06, 4.99 ns
     - 4.65, 4.12, 4.99 ns
   * - Padding buffers
     - 1,356 (``sg13g2_buf_1`` and up)
     - 1,521 (``sg13g2_buf_4`` and up)
   * - SRAM clock pins (output buffer)
     - 3.52 and 3.63 ns, SRAM 9 behind a clock gate
     - 3.52 and 4.43 ns, both ungated
   * - Hold buffers at the tree stage
     - 1,179
     - 1,288
   * - Global route overflow
     - 0
     - 0
   * - Setup and hold WNS at global route
     - -0.004, -0.096 ns
     - -0.044, -0.040 ns
   * - Antenna diodes from repair at global route
     - 223
     - 204

Detailed routing on 8 threads reached no router violation, and three antenna rounds (86, then 1) left none. Fill (86,936 filler cells), the flow's nominal extraction and the GDS with the partition's layout merged followed.

.. list-table::
   :header-rows: 1

   * - Routed, flow's nominal extraction
     - top-r1
     - top-r2
   * - Setup WNS, TNS
     - +0.063 ns, 0
     - -0.213 ns, -0.416 ns (``u_channelizer.picked_i[187]/D``)
   * - Hold WNS, TNS
     - -0.192 ns, -1.44 ns
     - -0.059 ns, -0.437 ns (``A_DIN[0]`` of SRAM 9, whose clock now comes at 4.43 ns)
   * - Router, antenna violations
     - 0, 0
     - 0, 0
   * - Wire length, vias
     - 2,087,384 um, 159,278
     - 2,100,103 um, 161,746
   * - Utilization over the core
     - 80.0%
     - 80.3%

Not run on top-r2: sign-off. Its setup miss on the channelizer and the hold miss at SRAM 9's data pins are the next work, ahead of ``signoff run signoff/cdm_top.toml``. The picture ``cdm_top_routed.png`` is this layout.
