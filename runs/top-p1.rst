Top with the east column in lanes, merger in a lane of its own (top-p1)
========================================================================

The east column's units were held in lanes of their own during global placement (``flow/cdm_top/east_column.tcl``, sourced from ``regions.tcl``), each lane sized from its cells' area at 40% (``EAST_DENSITY``). The top was built from synthesis through the clock tree and global routing on the partition's early abstract, which comes from a placed partition and serves floorplan and placement only, so every timing figure below is an estimate::

    make -f flow/flow.mk synth LEVEL=cdm_top CORES=6
    make -f flow/flow.mk grt LEVEL=cdm_top PARTITION=<early abstract> CORES=6

The first synthesis, without the abstract, wrote ``1_2_yosys.v`` with the partition as a black box and stopped in ``synth_odb`` because no LEF for ``cdm_demod`` was read; the netlist with the abstract is the same file. For comparison the same flow ran with the east column's units free, as in release 1.2 (flow variant ``free``, the committed flow before this change), and is called the free trial below.

The first global placement stopped on a lane::

    [INFO GPL-0017] Fixed instances area:        17358.365 um^2
    [INFO GPL-0019] Utilization:                   149.986 %
    [ERROR GPL-0301] Utilization 149.986 % exceeds 100%.

The placer counts every blockage against each region, and 17,358 um\ :sup:`2` is the area of the kept clock rows in the channel between ``u_band0`` and ``u_band1``. ``regions.tcl`` now lifts that blockage with the channels' soft ones while the regions stand, and the step after global placement puts both back. The hook then read::

    East column: east_ports       1258 cells,  37282 um2 in (1800.9, 371.8) to (1835.5, 3061.7) um, 40.0% full
    East column: east_packetizer   942 cells,  18358 um2 in (1835.5, 1235.1) to (1892.4, 2042.1) um, 40.0% full
    East column: east_merger       144 cells,   9159 um2 in (1835.5, 2042.1) to (1892.4, 2444.8) um, 40.0% full
    East column: east_out_buffer  2096 cells,  45935 um2 in (1892.4, 885.8) to (1968.7, 2391.5) um, 40.0% full
    East column: east_axis         115 cells,   2306 um2 in (1968.7, 1608.6) to (2120.6, 1668.6) um, 25.3% full

Cell area in 50 x 200 um bins of the east column after global placement, in percent of each bin's area outside the SRAMs and their halos (``scripts/east_column_map.py``), north row first. Free trial:

::

          y     1791   1841   1891   1941   1991   2041   2091
       3208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       3008     17.8    9.0    0.0    0.0    0.0    0.0    0.0
       2808     39.1   23.3    0.4    0.0    0.0    0.0    0.0
       2608     22.2    1.1    0.0    0.0    0.0    0.0    0.0
       2408      5.8    0.0    0.0    0.0    0.0    0.0    0.0
       2208     25.9   16.6    0.0    0.0    0.0    0.0      -
       2008     41.4   21.7    1.3   12.2      -      -      -
       1808     25.3    0.6    2.0   14.7      -      -      -
       1608     13.4   11.0   40.8   39.1   35.9   37.7   44.4
       1408     37.6   46.4   48.8   42.8      -      -      -
       1208     38.0   46.3   46.0   41.0      -      -      -
       1008     41.4   42.3   31.3   36.4      -      -      -
        808     42.1    6.2    0.3   15.7   43.9   44.1   44.6
        608     40.1   20.9    0.7    7.8    3.3   14.1   34.8
        408     24.1    6.1    0.0    0.0    0.0    0.0    0.0
        208      1.0    0.0    0.0    0.0    0.0    0.0    0.0
          8      0.0    0.0    0.0    0.0    0.0    0.0    0.0

top-p1:

::

          y     1791   1841   1891   1941   1991   2041   2091
       3208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       3008      0.0    0.0    0.0    0.0    0.0    0.0    0.0
       2808     19.1    0.0    0.0    0.0    0.0    0.0    0.0
       2608     31.5    0.0    0.0    0.0    0.0    0.0    0.0
       2408     25.8   15.9    0.0    0.0    0.0    0.0    0.0
       2208     34.8   25.1   28.3   24.0    0.0    0.0      -
       2008     27.7   54.0   41.2   40.2      -      -      -
       1808     33.4   34.1   45.5   46.5      -      -      -
       1608     40.0   49.6   38.9   22.6   10.2   24.6   71.1
       1408     35.2   44.7   44.0   32.9      -      -      -
       1208     39.8   35.8   42.3   39.1      -      -      -
       1008     33.1    0.0   41.3   50.2      -      -      -
        808     33.5    0.0   16.1   27.4    0.0    0.0    0.0
        608     25.6    0.0    0.0    0.0    0.0    0.0    0.0
        408      7.1    0.0    0.0    0.0    0.0    0.0    0.0
        208      0.0    0.0    0.0    0.0    0.0    0.0    0.0
          8      0.0    0.0    0.0    0.0    0.0    0.0    0.0

No bin of the lanes reached the 83% of top-r5. The 76% bin is the corner of the AXI box by the pins, with about 1,800 um\ :sup:`2` of free area.

Global routing did not converge::

    Metal2          190996         62335           32.64%             0 /  2 / 170
    Metal3          347344         73902           21.28%             2 /  0 / 124
    Metal4          582645        134504           23.09%             0 /  2 / 212
    Metal5          720184         23305            3.24%             2 /  0 / 89
    Total          1841169        294046           15.97%             4 /  4 / 595
    [ERROR GRT-0116] Global routing finished with congestion.

After 30 extra iterations 595 resources overflowed, against none in the free trial (15 extra iterations), and the wire was 2.66 m against 2.38 m. The congestion reports put the overflowed gcells between y = 1,400 and 1,600 um, beside the north half of the lower SRAM and over the north-east corner of ``u_band1``, where routes detoured over the partition and the SRAM. A count of the nets with pins in the column that cross a given height, at the tree stage, showed the cause: 480 nets cross y = 1,500 um against 330 in the free trial, 97 of them inside the tall packetizer lane and 32 between the deskew reader's receive registers and the merger, whose lane stood north of the packetizer (2,042 to 2,445 um) and drew the two southern bands' 64 bits past that height.

Setup paths between east units at the tree stage, placement parasitics at slow (``scripts/east_paths.tcl``); a path's wire-buffer delay is that of its buffers with the wires that they drive:

.. list-table::
   :header-rows: 1

   * - Figure
     - Free trial
     - top-p1
   * - Worst slack between east units
     - -0.580 ns, ``flush`` to ``u_out_buffer.held[1]``, 4.63 ns in 26 buffers
     - +0.055 ns, ``fifo_ovf_q[0]`` to ``u_out_buffer.stored[9]``, 1.34 ns in 5 buffers
   * - Out buffer to packetizer
     - -0.388 ns, ``held[0]`` to ``words_left[1]``, 3.36 ns in 23 buffers
     - +1.417 ns, at most 2.27 ns in buffers
   * - Most wire-buffer delay
     - 4.63 ns
     - 3.44 ns, ``flush`` to ``u_packetizer.word[15]``
   * - Paths with more than 0.5 ns in buffers
     - 729
     - 664
   * - Worst setup and hold of the top (``make paths``)
     - -0.580 and -0.107 ns, 11 endpoints
     - -0.018 and -0.056 ns, one channelizer endpoint

The lanes took the out buffer to packetizer path of the last release out of the buffer chains, but global routing overflowed, so the merger joins the port lane in top-p2.
