Partition from the folded sources (demod-s6 to demod-s8)
========================================================

The partition was rebuilt from synthesis with the deskew change folded into the sources and release 1.1's partition scripts and settings: ``make -f flow/flow.mk finish``, ``eco`` and ``abstract`` at ``LEVEL=cdm_demod``, then ``signoff run signoff/cdm_demod.toml``. Routing took 20 minutes on 8 threads. The flow's final report gave +0.57 ns of setup at slow.

Sign-off of the first build (demod-s6) failed the clock slew limit at typical on three pins::

    FAIL  clocks       12 of 15 items passed
            fail slew/func/typ_1p20V_25C: 166.94 ps (at most 150), cfg_wdata_q[10]$_DFF_PN0_/CLK; 3 of 3014 pins over

All three hang on padding buffers that the tree step put beside their feed. ``clkpad_5``, a ``sg13g2_buf_2``, drove ``cfg_wdata_q[10]`` and two registers of the interpolator and the frame sync, up to 350 um away (0.281 ns of slew at slow). The post-route ECO's step that moves such a buffer to the middle of its loads was turned on for the partition (``ECO_CLOCK_SLEW``, at the top only until then). Moved alone, the buffer still gave 160.74 ps (demod-s7). The step now also sizes a pad weaker than ``sg13g2_buf_8`` up to it (``ECO_CLOCK_SLEW_BUFFER``), which took all three pins under the limit (demod-s8)::

    ECO: clkpad_5 moved to the middle of its 3 loads
    ECO: clkpad_5 sized from sg13g2_buf_2 to sg13g2_buf_8
    PASS  clocks       15 of 15 items passed
    SIGNOFF PASS cdm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check failed in demod-s6 and demod-s7 only because the figures were release 1.2's, and demod-s8 renewed them with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (demod-s5)
     - demod-s8
   * - Setup at slow, every mode
     - +0.186 ns
     - +0.492 ns
   * - Hold at fast
     - +0.017 ns
     - +0.012 ns
   * - Standard cell area
     - 492,798 um\ :sup:`2`
     - 489,280 um\ :sup:`2`
   * - Wire length
     - 1.178 m
     - 1.110 m
   * - Power
     - 35.34 mW
     - 34.36 mW
   * - Cells after synthesis
     - 32,305 (the patched copy's)
     - 32,305

The partition's figures differ from release 1.2's only through the rebuild: the synthesised netlist has the same cell count as release 1.2's patched copy, and placement and routing start afresh instead of from release 1.1's layout.
