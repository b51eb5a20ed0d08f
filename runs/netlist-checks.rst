Scan shift and BIST on the netlists
===================================

Two of the project's own checks run on gate netlists that the flow wrote. ``make scan-shift LEVEL=cdm_demod`` (or ``LEVEL=cdm_top``) shifts a pattern through every scan chain, and ``make bist-netlist`` (or ``LEVEL=cdm_top``) runs memory BIST. Both simulate in Verilator 5.046 without delays, with cell models that yosys ``read_liberty`` writes from the kit's typical Liberty, the clock-gate model of the unit tests for ``sg13g2_slgcp_1``, which the Liberty leaves out, and the project's SRAM model for BIST. Icarus with the kit's cell models was not used. Each script copies the netlist it uses into ``build/netlist/``, because the flow may rewrite its results, and writes a Verilog netlist from a database with OpenROAD's ``write_verilog``. Each ends with ``N passed, N failed`` and exits non-zero on any failure, a missing file or tool, or a crash. The figures below come from the scripts as of commit e4d0113, on the partition's routed layout of demod-r1 (ab4809c) and the top's routed layout of 8dda1eb, with the top's global-route layout of top-c1 (21dd8cc) before it.

Scan shift
----------

The chains are read from the netlist by connectivity. From each ``scan_in`` bit the script follows the net through buffers and inverters to the ``SCD`` pin of one scan flop, from that flop's ``Q`` to the next ``SCD``, and so on to a ``scan_out`` bit, and it fails on a chain that reaches nothing or more than one input, a flop on no chain, or an ``SCE`` that is not driven from ``scan_en``. At the top a chain that enters a partition's ``scan_in`` pin continues with that partition chain's length, traced in the partition's netlist. Each of a level's own chains must lie within 10% of that level's mean length, the specification's limit. The bench then holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1 from the first cycle, starts every flop at a random value, and shifts 0011 repeated into all chains at once, with a 12-bit marker that names the chain at a place of its own. For every chain the script compares ``scan_out`` with ``scan_in`` delayed by the traced length over the last 320 or more cycles, so a flop reset by the shifted zeros (review finding R5) or a chain one flop longer or shorter fails.

.. list-table::
   :header-rows: 1

   * - Level, netlist
     - Chains
     - Lengths
     - Spread against the mean
     - Shift
   * - ``cdm_demod``, routed ``6_final.v`` (demod-r1)
     - 4
     - 753, 754, 753, 754 (3,014 scan flops, none plain)
     - -0.07% to +0.07%
     - all 4 after exactly their length, 1,074 cycles
   * - ``cdm_top``, routed ``6_final.v`` with the partition's ``6_final.v``
     - 4 + 16
     - 854 each (3,416 scan flops), band chains 753 and 754
     - 0.00%
     - all 20 after exactly their length, 1,174 cycles

The only plain flop at the top is ``u_rst_sync.stage1``, the synchroniser's first stage. No chain inverts. The partition run takes about 40 s and the top run about 2.5 minutes, most of it the Verilator build.

The top's chains were checked on its routed netlist (MD5 ``df2edd02...``) and, with the same result, on its global-route and clock-tree databases before it (``5_1_grt.odb``, MD5 ``9c169ad8...``, and ``4_cts.odb``, MD5 ``87e3c24c...``). The partition's netlist is the routed one (MD5 ``add3b779...``). Without ``--netlist`` the script takes the latest of ``6_final.v``, ``6_final.odb``, ``5_route.odb``, ``5_1_grt.odb``, ``4_cts.odb`` and ``3_place.odb`` in the level's results and names it in its first line.

Memory BIST
-----------

The BIST bench gives every reset net a falling edge before the first clock edge, resets the level's netlist with ``test_mode`` and ``scan_en`` at 0, raises ``bist_start`` for one cycle and counts edges from the edge P that samples it. The SRAMs are the project's model (``tb/models``), which plants a fault from a plusarg and reports an access next to a ``BIST_EN`` change or on one address from both ports. Each run must show ``bist_done`` and ``bist_fail`` at 0 after reset and at edge P+1, the expected fail bits, and both still held 200 edges later. At the partition ``bist_done`` must rise at edge P+2575 exactly, as the partition description gives it. At the top the bench takes every byte of the output port, and the BIST result packet must name exactly the failing SRAMs.

The partition's routed netlist passes:

.. list-table::
   :header-rows: 1

   * - Run
     - ``bist_done`` from
     - ``bist_fail``
   * - Good SRAMs
     - P+2575
     - 00
   * - SRAM 0, bit 5 of address 37 stuck at 1
     - P+2575
     - 01
   * - SRAM 1, bit 9 of address 101 follows each change of address 100
     - P+2575
     - 10
   * - SRAM 0, a port B write of address 20 also writes address 21
     - P+2575
     - 01

BIST takes 2,575 cycles at the partition's pins, against the specification's limit of 4,000, and a fault in one SRAM fails that SRAM's bit alone. The SRAM model reported no access next to a ``BIST_EN`` change and no address on both ports.

On the final ECO netlist of top-r8 (commit f2a7910, MD5 ``fe6af8ef...``) with the partition's rebuilt ECO netlist (MD5 ``c488cc91...``), the four top runs pass (4 passed, 0 failed) with ``bist_done`` at edge P+2584, and the scan shift check passes its 25 checks (25 passed, 0 failed); the partition's own runs pass too (scan shift 9 passed, BIST 4 passed). On the top's routed netlist of top-r6 (commit fc65936), the four top runs passed (4 passed, 0 failed), with ``bist_done`` at edge P+2584, and the scan shift check passed its 25 checks (25 passed, 0 failed). The rest of this section is the failure that the top's earlier layouts showed, and its cause.

The top failed on the layout of top-r1. On its routed netlist, as on its global-route one, ``bist_done`` rises at edge P+2584, but with good SRAMs the result packet reads ``03 00 82``, so SRAM 9 (``u_out_buffer.g_sram[1].u_sram.u_macro``) is reported failed, and it is reported in every run with a planted fault as well::

    FAIL run 0: good SRAMs: bist_fail 1, expected 0; ... the BIST result packet reports SRAMs 1000000000, expected 0000000000
    FAIL run 1: SRAM 5 (band 2 SRAM 1) ...: the BIST result packet reports SRAMs 1000100000, expected 0000100000

All four top runs fail (0 passed, 4 failed), each with SRAM 9 added to the SRAM that was planted. The same bench passes on the top's RTL (result packet ``03 00 80``), on its synthesized netlist and on its placed netlist (``3_place.odb``), each with the partition's RTL, and fails from the clock-tree database on. In every one of those, the routed one included, SRAM 9's clock pins are driven by ``sram_clkbuf_1`` from ``clknet_0_u_merger.merge_clk``, the output of the merger's clock gate ``u_merger.u_merge_gate.u_cell``, so SRAM 9 is clocked only while the merger's enable is 1::

    sram_clk_1 <- sg13g2_buf_8 sram_clkbuf_1 (A = clknet_0_u_merger.merge_clk)
    clknet_0_u_merger.merge_clk <- sg13g2_buf_16 clkbuf_0_u_merger.merge_clk
    u_merger.merge_clk <- sg13g2_slgcp_1 u_merger.u_merge_gate.u_cell (CLK = clknet_leaf_2_clk)

The post-tree hook picks an SRAM's clock tap from every ``clkbuf_*`` output, gated tree nets included, by arrival and distance. In a copy of the global-route netlist with ``sram_clkbuf_1`` fed from ``clknet_3_7_0_clk_regs`` instead, the good run passes with ``03 00 80`` at edge P+2584. In function SRAM 9 would also miss reads and writes whenever the merger is idle. The partition's two SRAMs are clocked from ungated tree nets (``clknet_leaf_12_clk`` and ``clknet_1_1_1_clk``), and SRAM 8 at the top from ``clknet_3_7_0_clk_regs``. ``python3 tests/netlist/bist_netlist.py cdm_top`` repeats it on the latest top database.

Bad inputs
----------

Each check was run once on a bad input to see it fail. ``--fault`` writes a copy of the netlist with one planted fault, and ``--plant`` adds a fault plusarg to every BIST run.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``scan_shift.py cdm_demod --fault scan_break`` (``SCD`` of ``u_chain.u_carrier_loop.ki_term[20]`` tied to 0)
     - 3 passed, 7 failed: chain 1 reaches nothing after ``ki_term[19]``, 377 scan flops on no chain, all four lengths off the mean, chain 1 has no length to shift
   * - ``scan_shift.py cdm_demod --fault reset_from_flop`` (``RESET_B`` of ``u_fifo.mark_table[67]`` from the ``Q`` of ``u_fifo.mark_table[64]``)
     - 8 passed, 1 failed: the trace passes, and chain 2 differs at 78 of 321 cycles, first at cycle 756
   * - ``bist_netlist.py --plant "+sram_stuck=*u_bank1*,3,0,0"``
     - 2 passed, 2 failed: the good run reads ``bist_fail`` 10, and the decoder run 11

In the second row the shifted zeros reset a flop of the chain, which is the failure that review finding R5 describes. In the third the stuck run of SRAM 0 still passed, because the SRAM model takes the first ``+sram_stuck`` it is given. At the top the BIST check fails on the real fault above.

Not run
-------

Neither simulation has delays, so the shift at 25 MHz and BIST at 137 MHz rest on the sign-off timing modes, not on these runs. Verilator has two states, so an unknown value would not show. No capture cycle and no test pattern was simulated. During shift the SRAMs are replaced by a model whose outputs stay at 0, since a shifting flop loads ``SCD`` and never ``DOUT``. The top's BIST passed on top-r6 and top-r8 and failed on top-r1.
