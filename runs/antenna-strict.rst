Strict antenna check across the partitions' edges
=================================================

The top's sign-off judges antennas from OpenROAD's view of the top, in which each partition is its abstract. The abstract carries no antenna values, so a net that crosses a partition's edge (a top wire joined to a partition pin, with its gate inside the partition) is never judged as a whole. The kit's own antenna deck on the merged GDS passes most such nets too, because it takes a driver that only a higher metal joins as protection from the first metal up. The IHP notes on closing give a stricter copy of that deck for the merged GDS, and let an antenna ratio of up to 220 stand against the limit of 200.

``scripts/antenna_strict.py`` builds that stricter deck at run time from the kit's ``antenna.drc`` with the notes' ``sed`` recipe, runs it in KLayout in batch with 4 threads, and judges the report. A cumulative metal ratio (rules ``Ant.b_*``) up to 220 stands. Every other marker, a ratio over 220, a missing input, a crash, a time-out or a report that cannot be read fails the check::

    python3 scripts/antenna_strict.py --gds GDS --top CELL [--out FOLDER] [--timeout SECONDS]

The run folder (by default ``build/antenna/CELL``) holds the generated deck, KLayout's log, the report and ``antenna_strict.tsv`` with one row for each antenna: its verdict, ratio, gates, first rule broken, place, instance path, pin, net and the metals that make up the ratio. The check is not part of CI. It took about 6 minutes on the partition and 16 on the top, with one thread busy for most of the time.

Test on small layouts
---------------------

``python3 tests/antenna/run.py`` generates four layouts at run time from the kit's ``sg13g2_inv_1`` and ``sg13g2_antennanp`` and runs the check on them and on broken inputs. Its run on commit 25e1351 gave:

.. list-table::
   :header-rows: 1

   * - Case
     - Layout or input
     - Result
     - Exit
   * - ``floating``
     - inverter input on a long Metal2 wire, no driver
     - violation at 399.6 from ``Ant.b_Metal2``
     - 1
   * - ``driver_above``
     - inverter input on a long Metal1 wire, driver joined on Metal2
     - violation at 299.2 from ``Ant.b_Metal1``
     - 1
   * - ``within``
     - inverter input on a Metal2 wire at about 210
     - stands at 209.6
     - 0
   * - ``protected``
     - the ``floating`` wire with a diode joined on Metal1
     - no marker
     - 0
   * - ``no_gds``, ``wrong_top``
     - a GDS that does not exist, a top cell that does not exist
     - not checked
     - 2
   * - ``time_out``
     - a limit of 0.5 s
     - not checked
     - 2
   * - ``cut_report``, ``rule_missing``
     - the ``floating`` report cut in half, and with one rule renamed
     - not checked
     - 2

The kit's unchanged deck finds no marker in ``driver_above``, which is the case that crosses a partition's edge.

Partition
---------

The partition's rebuild from a clean build started at 20:28 UTC on commit 0a11306, with edits to the shared clock-tree scripts in the working tree that were committed later. Its ECO layout ``build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/eco/6_final.gds`` (20:56 UTC, SHA-1 ``840147ce9a10``) was copied and checked with top cell ``cdm_demod``::

    antenna: [      6 s] Total no. of polygons in the design is 7973960
    antenna: deck done in 333 s
    antenna: report .../antenna_strict.lyrdb: 0 markers in 31 rules
    antenna: PASS: no antenna over 220, 0 between 200 and 220

The routed layout before the ECO (``base/6_final.gds``, SHA-1 ``9084726a091f``) also gave no marker, in 302 s. The partition holds 10 ``sg13g2_antennanp`` diodes from the flow's own repair. Nets from its input pins have no driver inside the partition, so this run already counts all of the partition's own metal on them.

Top
---

The top was built from placement at 21:02 UTC to its ECO at 22:07 UTC on the partition's ECO views and GDS above, from the working tree of that hour (its flow edits are in commits bb35d74 and db65a48). Before global routing its hook put a diode beside each partition input pin and beside each top gate that a partition output drives::

    Antenna: 620 diodes at the partitions' pins and loads

The merged ECO layout ``build/flow/cdm_top/results/ihp-sg13g2/cdm_top/eco/6_final.gds`` (22:07 UTC, SHA-1 ``ea3ef219c09b``) holds the four copies of ``cdm_demod`` in full, 82.2 million polygons as the deck counts them. It was copied and checked with top cell ``cdm_top`` (abridged)::

    antenna: deck done in 932 s
    rule                markers  stand   over     worst
    Ant.b_Metal4              2      2      0     200.6
    Ant.b_Metal5              2      2      0     200.6
    Ant.b_TopMetal1           2      2      0     200.6
    Ant.b_TopMetal2           2      2      0     200.6
    stands       200.6     2  Ant.b_Metal4    1988.69, 1829.78      u_out_buffer.g_sram[1].u_sram.u_macro/RM_IHPSG13_2P_COLCTRL2/RSC_IHPSG13_DFNQMX2IX1/?   ?   Metal4 182 Metal2 17
    antenna: PASS: no antenna over 220, 1 between 200 and 220

.. list-table::
   :header-rows: 1

   * - Layout
     - Deck time
     - Antennas at 200 or more
     - Over 220
     - Result
   * - Partition, routed
     - 302 s
     - 0
     - 0
     - pass
   * - Partition, ECO
     - 333 s
     - 0
     - 0
     - pass
   * - Top, routed (``base/6_final.gds``, SHA-1 ``4bb53fc680cd``)
     - 886 s
     - 1 (200.6)
     - 0
     - pass
   * - Top, ECO
     - 932 s
     - 1 (200.6)
     - 0
     - pass

No net that crosses a partition's edge reaches a ratio of 200, with the 620 diodes in place. The one antenna that stands is not at a partition pin. It is ``net54``, which ties input ``B_DIN[23]`` of the output-buffer SRAM ``u_out_buffer.g_sram[1]`` low from ``u_out_buffer.g_sram\[1\].u_sram.u_macro_55`` (``sg13g2_tielo``). The tie cell stands below the SRAM's south-east corner at x 2,113.44 um, y 1,644.30 um, while the pin is on its west edge at x 1,978.67 um, y 1,829.40 um. Its route carries 36.7 um2 of Metal4 and 27.5 um2 of Metal5 and reaches the tie cell only through Metal5. Until Metal5 is made, the two gates behind the pin (0.20085 um2, the LEF's gate area) therefore see a Metal4 ratio of 182.3 on top of 17.5 from the SRAM's own Metal1 and Metal2. At 200.6 it lies within the 220 that the notes let stand, and it is the same net in the routed and the ECO layout. The flow's own check, which reads the SRAM LEF's antenna values, passed it.

Should a later route take this net over 220, the tie cell can be placed beside the SRAM's pin edge, or a diode added on the net beside the pin. Both belong in the top's hook before global routing (``flow/cdm_top/pre_global_route.tcl``), which already places the partitions' diodes.

Release layout (top-s1)
-----------------------

``make antenna LEVEL=cdm_top`` in the release checkout of commit 779058a, on the top's ECO GDS with its four partitions merged, took 853 s for the deck and passed::

    Ant.b_Metal3              2      2      0     214.6
    stands       214.6     2  Ant.b_Metal3    281.00, 1915.44       u_band2/hold8278/A                          cfg_addr[5]                 Metal3 209 Metal1 4 Metal2 1
    stands       209.9     2  Ant.b_Metal4    1988.69, 2354.07      u_out_buffer.g_sram[1].u_sram.u_macro/...                               Metal4 184 Metal2 17 Metal3 7
    antenna: PASS: no antenna over 220, 2 between 200 and 220

On this layout one net does cross a partition's edge at a ratio over 200: ``cfg_addr[5]`` into ``u_band2``, whose gate is the partition's own hold cell at its input pin, at 214.6 with 209 of it on Metal3. It lies within the 220 that the notes let stand. The other is again a net at the upper output-buffer SRAM's pins.

Not checked
-----------

The deck reports only ratios of 200 and more, so the margin of the nets across the partitions' edges below 200 is not known. The kit's unchanged deck was run on the generated ``driver_above`` layout only. Sign-off was not run on these layouts as part of this check.
