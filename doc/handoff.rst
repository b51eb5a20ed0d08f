Hand-off views
==============

Aalborg-CDM is handed over as two hardened levels. The top ``cdm_top`` is one block of 2,130.24 x 3,280 um that holds four copies of the partition ``cdm_demod`` (``u_band0`` to ``u_band3``), and the partition is handed over too, so that you can time the top flat or check a copy alone. Each level has the same set of views: its layout, an abstract and timing models for placing and timing it as a block, its final netlists, the parasitics and the constraints that sign-off used.

Building the views
------------------

The views are made from a level's routed layout and from the output of a whole sign-off run of that level, after the flow and sign-off have finished at both levels::

    make views

``make views`` runs ``scripts/views.py`` for ``cdm_demod`` and then ``cdm_top`` and writes each level's views into ``build/views/LEVEL/``, which it empties first. It reads, and never writes, the flow's results of the layout variant that the level's sign-off configuration names (``[vars] variant`` in ``signoff/LEVEL.toml``, ``eco`` for both levels) and sign-off's output folder ``build/signoff/LEVEL``. For the partition it also needs the abstract from ``make -f flow/flow.mk abstract LEVEL=cdm_demod FLOW_VARIANT=eco``. ``make signoff`` ends with ``make views``. Release 2.3's views, and the generated tables and maps in ``doc/``, come from release 2.3's run (demod-s16 and top-s10, commit 00e2ec8) on the ``eco`` variant, which at the top is the second of its two post-route ECO rounds. Release 1.2's came from the deskew ECO's layouts (variant ``deskew``) at commit be78a73.

The script prints each step. Before it writes anything it checks that every input is there and not empty, and it stops with an error that names each one that is not. It also stops when the flow's database, or its GDS where sign-off read one, differs from the file that sign-off judged (by the SHA-256 in sign-off's ``report.json``), or when the partition's abstract is older than its database, because the views would then not belong together. After writing, it checks every view again and stops on any that is missing, empty or not of its kind. It also reads the GDS in KLayout and checks that every macro in it (the SRAMs, and at the top the partition) is a cell with content, placed as often as in the database, and that the partition inside the top's GDS has the size and the child count of the partition's own GDS. Both levels' netlists, and the top's Liberty files and abstract, are written by OpenROAD sessions (``scripts/views.tcl``) on one thread each, at most four at a time. They read sign-off's copy of the final database and write only into ``build/views``. The partition's views took about 3 seconds here, most of it in KLayout.

You can check a folder of views that you received without building anything::

    python3 scripts/views.py cdm_top --check-only --out path/to/views

``python3 tests/views/run.py`` shows the script failing on bad inputs in under a second. It runs it on empty input folders, which must stop it with each missing input named and no view written, and on planted inputs whose database has another hash than the one in sign-off's report, which must stop it in the same way. It runs the GDS check on three small generated tops with four placements of a block, which must pass when the block's layout is merged, and fail when the block's cell is empty or differs from the block's own GDS. It then checks a complete set of small planted views, which must pass, and a set with one view missing, one empty and a LEF of another cell, which must name exactly those three. Last, it runs ``scripts/budgets.py`` (see Port budgets below) on an empty sign-off folder, which must stop it and leave a copy of this page unchanged, and has its reader refuse a port delay written in a form that it does not know.

Views
-----

Every file is in ``build/views/LEVEL/``, where LEVEL is ``cdm_demod`` or ``cdm_top``. ``sources.txt`` beside them names the layout, the sign-off folder and its verdict, the macros and the cells left out of the logic netlist. The corners are those of sign-off: slow is ``slow_1p08V_125C`` with maximum RC, typical is ``typ_1p20V_25C`` with nominal RC, and fast is ``fast_1p32V_m40C`` with minimum RC.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``LEVEL.gds``
     - the layout, with every macro's layout merged in
     - the flow's ``6_final.gds`` of the configuration's layout variant (``eco``, and ``deskew`` in release 1.2), which sign-off's DRC and LVS read
   * - ``LEVEL.lef``
     - abstract for placement and routing at the next level up
     - partition: ``write_abstract_lef -bloat_occupied_layers`` in the flow's ``abstract`` target; top: the same command on sign-off's database
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the block, one corner per file, library ``LEVEL_slow`` and so on
     - ``write_timing_model`` in a session that loads only that corner, with propagated clocks, zero source latency and no driving cell on ``clk``; partition: the flow's ``abstract`` target on its own extraction and constraints; top: ``scripts/views.tcl`` on sign-off's database, parasitics and ``func`` constraints of that corner
   * - ``LEVEL.v``
     - final netlist without supply pins and without physical-only cells (filler, decap, tap and antenna diode cells, and any cell without a signal pin)
     - ``write_verilog -remove_cells`` on sign-off's database
   * - ``LEVEL.full.v``
     - final netlist with every cell and the supply pins
     - ``write_verilog -include_pwr_gnd`` on sign-off's database
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of every routed net at that corner
     - sign-off's own extraction, ``parasitics/CORNER.spef``
   * - ``LEVEL_MODE_CORNER.sdc``, for example ``cdm_demod_func_slow.sdc``
     - the constraints of each mode (``func``, ``scan_shift``, ``bist``) at each corner as sign-off read them, with the port budgets resolved to the register that they count from
     - sign-off's ``timing/MODE/CORNER/effective.sdc``, written back by its timer after it sourced the files in ``constraints/LEVEL``, with the loads converted to pF

The partition's Liberty and LEF come from the flow, which writes them for the top's own flow and sign-off, so the top was built and signed off on exactly these files. The flow times that model on its own extraction of the ECO layout (``6_final.spef``), with the kit's nominal RC at every corner, and with the constraints of the flow (clock and ports, without case analysis, so ``scan_en`` has arcs). The top's Liberty is made by the same commands on sign-off's parasitics and libraries of each corner and on its ``func`` constraints, in which ``test_mode`` and ``scan_en`` are held at 0. ``scripts/views.py cdm_demod --write-models`` makes the partition's models in this way too. On the rebuilt partition's ECO layout the arcs made so were up to 0.15 ns slower than the flow's at slow and up to 0.055 ns faster at fast, because sign-off's maximum and minimum RC replace the flow's nominal RC. For the top, the script also checks the partition's LEF, Liberty and GDS in the flow against the hashes that the top's sign-off recorded for them.

Sign-off's SDC depends on the netlist and the corner, because each port delay names the register clock pin nearest the mean clock arrival at that corner (``-reference_pin``). Use it with ``LEVEL.v`` or ``LEVEL.full.v`` and the SPEF of the same corner. Sign-off's timer writes the file in its own command units, with capacitance in fF, and the file does not say so. The script therefore divides every load by 1,000 to give the library's pF, stops on any other capacitance that it finds, and names the source in the file's first line. The comments that give the reason for each exception are in ``constraints/LEVEL``, not in the written-back file.

Sign-off writes its SPEF for the nominal rules of the kit and carries the corner's RC spread in the unit line (``*C_UNIT 1.12 PF`` at slow, ``0.88`` at fast). Time the SPEF with ``LEVEL.full.v``. The SPEF also names the antenna diodes, which ``LEVEL.v`` leaves out, so with ``LEVEL.v`` the timer warns once for each diode pin and loses the diodes' pin capacitance. The top's SPEF holds the top's nets alone. To time the top flat, read the top's SPEF first and then the partition's SPEF once for each copy with ``read_spef -path u_bandN``, as the project's flat timing check does.

What the views do not cover
---------------------------

- Figures taken from the timing models are estimates. Each model is characterised from one corner, and the top's model times each partition copy by the partition's model, so a path that crosses into a copy rests on an abstract. The flat timing check times both levels with their own netlists and parasitics instead.
- The typical views (``LEVEL_typ.lib`` and ``LEVEL_typ.spef``) were not signed off. Sign-off times setup and hold at slow and fast only, and uses the typical corner for power, IR drop and clock slew.
- The timing models hold one set of constraints, the functional one at the top. Scan shift and BIST paths through a block are not timed by them, and you must time those modes on the netlist and SPEF. The models carry no power tables.
- The clock tree inside a block is folded into the models' arcs. The models do not show the insertion delay or the skew against registers outside, which the flat timing check measures.
- The abstracts hold no antenna figures, so an antenna check at the level above does not see a block's pins or the wire behind them. The partition carries a diode (``sg13g2_antennanp``) beside each signal port but ``clk``, and the top puts one beside each of its gates on a partition output; a user of the partition elsewhere must do the same or check the merged GDS with the strict antenna deck, as ``make antenna`` does.
- No CDL or SPICE netlist is written. ``LEVEL.full.v`` carries the supply connections that an LVS deck needs, in Verilog.
- The views are as good as the run they come from. ``sources.txt`` gives sign-off's verdict, and the README lists what is open.

Port budgets
------------

Each partition port except ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` is registered inside the partition within about 50 um of its pin, and the top registers the other end. Both levels count their port delays from the mean clock arrival at their own registers, and the two means may differ by 0.3 ns. The partition keeps 2.2 ns of the 7.30 ns cycle at every registered port, and its SDC gives the outside 4.88 ns. The reset and the test controls reach many registers without a port register, so the partition keeps 4.08 ns for them and gives the outside 3.0 ns. Every minimum delay is 0. The top must bring each input to the partition's pin within the input delay of the partition's mean clock arrival, and take each output from the pin within the output delay. Because the two means may differ by 0.3 ns, the top keeps its side of a registered port within 4.58 ns of its own mean arrival. The derivation of the shares is in the specification (section Port budgets).

At the top, the converter launches the sample link on its own clock edge, which is the edge at the ``clk`` pin, so ``smp_*`` counts from the pin with 2.9 ns late and 0 early. The AXI4-Stream port counts from the mean arrival with 3.6 ns in both directions, and the test pins on the south edge keep 1.5 ns outside. ``rst_n`` is asynchronous and released by the synchroniser, so it has no input delay. Its assertion is bounded to 7.30 ns by a delay limit.

The slack below is measured by ``scripts/budgets.py`` with OpenSTA on each level's sign-off output, in every mode at slow and fast. Each session reads the libraries, the final netlist, the written-back constraints and the parasitics that sign-off used for that mode and corner, and times the worst setup and hold path from each group of input ports and to each group of output ports. For each partition group it also gives the top's side, the worst path that the top's sign-off times to (inputs) or through (outputs) that group's pins on the four copies. That side is timed on the partition's Liberty model and is therefore an estimate. A group reads ``held`` when case analysis holds all its ports, and ``no path`` when no timed path starts or ends at them, as for the partition's ``test_mode``, which it does not read, beside ``scan_en``, which every mode holds. To make the tables again, for example after the release run, type::

    python3 scripts/budgets.py --run cdm_demod=NAME --run cdm_top=NAME

The script stops without touching this page when a sign-off output is missing, a port is in no group, a group's ports have different budgets, a driver of a loaded net has no parasitics, or a session warns or fails. With ``--levels cdm_demod`` it measures the partition alone and marks the top's figures as not measured. Reports and logs go to ``build/budgets/LEVEL/MODE/CORNER``.

.. Start of the generated budget tables

The two tables below are generated by ``scripts/budgets.py`` from the sign-off output of ``cdm_demod`` (run demod-s16, output ``build/signoff/cdm_demod``, SIGNOFF PASS, layout ``6_final.odb`` with SHA-256 a894a9f679b5) and ``cdm_top`` (run top-s10, output ``build/signoff/cdm_top``, SIGNOFF PASS, layout ``6_final.odb`` with SHA-256 f78139989d6c). Each slack (ns) is the worst over the level's modes, and a mode other than ``func`` is named beside it.

At ``cdm_demod`` the port delays of ``func`` count from ``u_chain.u_farrow_interp.prod_1[22]$_DFF_PN0_/CLK``, whose clock arrives at 1.761 ns at slow, and from ``u_chain.u_lock_detect.tim_on_sum[12]$_DFF_PN0_/CLK``, whose clock arrives at 0.757 ns at fast.

At ``cdm_top`` the port delays of ``func`` count from ``u_channelizer.stored_i[5]$_DFF_PN0_/CLK``, whose clock arrives at 3.736 ns at slow, and from ``u_cfg_parser.entry_data[1]$_DFF_PN0_/CLK``, whose clock arrives at 1.638 ns at fast.

Ports of the partition ``cdm_demod``:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Delay max / min (ns)
     - Counted from
     - Side
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Subband samples
     - ``sb_i``, ``sb_q``, ``sb_valid``
     - in
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +0.865
     - +0.190
     - +1.678
     - +0.026
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.391
     - +0.700
     - +6.097
     - +0.169
   * - Configuration writes
     - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +0.822
     - +0.170
     - +1.736
     - +0.025
   * -
     -
     -
     -
     -
     - top (estimate)
     - +3.725
     - +0.886
     - +5.702
     - +0.305
   * - FIFO read request
     - ``rd_en``, ``rd_addr``
     - in
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +0.429
     - +0.215
     - +1.583
     - +0.028
   * -
     -
     -
     -
     -
     - top (estimate)
     - +3.688
     - +0.518
     - +5.765
     - +0.135
   * - FIFO read data
     - ``rd_data``, ``rd_mark``
     - out
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +0.736
     - +0.647
     - +1.673
     - +0.221
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.554
     - +0.590
     - +6.055
     - +0.185
   * - Writer state
     - ``wr_addr``, ``mark_addr``, ``mark_seen``
     - out
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +0.969
     - +0.649
     - +1.739
     - +0.230
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.774
     - +0.548
     - +6.124
     - +0.186
   * - Locks and overflow
     - ``tim_lock``, ``car_lock``, ``frm_lock``, ``fifo_ovf``
     - out
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.238
     - +0.603
     - +1.815
     - +0.211
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.843
     - +0.538
     - +6.161
     - +0.193
   * - Status address
     - ``st_addr``
     - in
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.147
     - +0.338
     - +1.824
     - +0.076
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.070
     - +1.060
     - +5.891
     - +0.350
   * - Status data
     - ``st_data``
     - out
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.046
     - +0.650
     - +1.765
     - +0.228
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.570
     - +0.596
     - +6.077
     - +0.189
   * - BIST start
     - ``bist_start``
     - in
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.072
     - +0.514
     - +1.789
     - +0.137
   * -
     -
     -
     -
     -
     - top (estimate)
     - +4.247
     - +1.263
     - +5.984
     - +0.471
   * - BIST result
     - ``bist_done``, ``bist_fail``
     - out
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.230
     - +0.538
     - +1.825
     - +0.195
   * -
     -
     -
     -
     -
     - top (estimate)
     - +5.176
     - +0.428
     - +6.344
     - +0.115
   * - Scan input
     - ``scan_in``
     - in
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.033
     - +0.279
     - +1.755
     - +0.050
   * -
     -
     -
     -
     -
     - top (estimate)
     - +1.885
     - +0.358
     - +4.156
     - +0.068
   * - Scan output
     - ``scan_out``
     - out
     - 4.88 / 0.00
     - mean arrival
     - partition
     - +1.076
     - +0.640
     - +1.782
     - +0.221
   * -
     -
     -
     -
     -
     - top (estimate)
     - +2.128
     - +0.772
     - +4.229
     - +0.321
   * - Reset
     - ``rst_n``
     - in
     - 3.00 / 0.00
     - mean arrival
     - partition
     - +0.571
     - +0.549
     - +2.756
     - +0.177
   * -
     -
     -
     -
     -
     - top (estimate)
     - +0.799
     - +3.123
     - +4.357
     - +1.375
   * - Test controls
     - ``test_mode``, ``scan_en``
     - in
     - 3.00 / 0.00
     - mean arrival
     - partition
     - no path
     - no path
     - no path
     - no path
   * -
     -
     -
     -
     -
     - top (estimate)
     - held
     - held
     - held
     - held

Ports of the top ``cdm_top``:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Delay max / min (ns)
     - Counted from
     - Side
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Sample link
     - ``smp_i``, ``smp_q``, ``smp_valid``, ``smp_cfg``
     - in
     - 2.90 / 0.00
     - ``clk`` pin
     - top
     - +0.923
     - +1.511
     - +3.007
     - +0.511
   * - AXI4-Stream ready
     - ``m_axis_tready``
     - in
     - 3.60 / 0.00
     - mean arrival
     - top
     - +1.026
     - +0.422
     - +2.549
     - +0.074
   * - AXI4-Stream data
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 3.60 / 0.00
     - mean arrival
     - top
     - +2.717
     - +0.497
     - +3.151
     - +0.202
   * - Test controls
     - ``test_mode``, ``scan_en``
     - in
     - 1.50 / 0.00
     - mean arrival
     - top
     - held
     - held
     - held
     - held
   * - BIST start
     - ``bist_start``
     - in
     - 1.50 / 0.00
     - mean arrival
     - top
     - +3.931
     - +0.653
     - +4.968
     - +0.159
   * - BIST result
     - ``bist_done``, ``bist_fail``
     - out
     - 1.50 / 0.00
     - mean arrival
     - top
     - +3.632
     - +1.493
     - +4.835
     - +0.529
   * - Scan input
     - ``scan_in``
     - in
     - 1.50 / 0.00
     - mean arrival
     - top
     - +1.885
     - +0.358
     - +4.156
     - +0.068
   * - Scan output
     - ``scan_out``
     - out
     - 1.50 / 0.00
     - mean arrival
     - top
     - +2.128
     - +0.711
     - +4.229
     - +0.252

.. End of the generated budget tables
