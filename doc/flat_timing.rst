Flat timing
===========

The top ``cdm_top`` is signed off with the partition's abstract, so its slack leaves out the paths inside each copy of ``cdm_demod`` and sees the boundary only through the abstract's arcs. The flat timing check links the top's final netlist with the partition's final netlist under ``u_band0`` to ``u_band3``, annotates each level's extracted parasitics and times the result in OpenSTA in every mode at the slow, typical and fast corners. It also measures the insertion delay and the skew over both levels, and the worst paths across the boundary in each direction with and without common path pessimism removal. The sample link is timed from the ``clk`` pin by the top's own constraints, as in its sign-off, and its worst paths are reported apart.

Running the check
-----------------

Run it on the sign-off output folders of both levels::

    make flat
    make flat TOP_OUT=build/signoff/cdm_top PART_OUT=build/signoff/cdm_demod

From each folder the check reads ``layout/final.v`` and ``parasitics/CORNER.spef``. ``PART_OUT`` must hold the partition layout that the top was built on, because nothing in the top's netlist tells the two apart. The check runs nine ``sta`` sessions (three modes at three corners), four at a time with one thread each. Results go to ``build/flat``. ``scripts/flat_timing.py`` exits with 0 when every check passes, 1 when a limit is missed and 2 when the check could not run, and ``make`` fails on either.

What is read
------------

The partition's abstract Liberty is never read. Each corner takes the standard cell Liberty that the flow and sign-off read, from the ORFS platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), and the SRAM Liberty from the kit (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``

The SRAM library has no view at -40 C, so the fast corner takes the one at -55 C, as sign-off does. The kit's own copy of the standard cell Liberty (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) is a later revision with other pin capacitances. On the top-r1 layout in ``func`` at the slow corner it gave a worst setup slack 0.33 ns lower inside the partition copies and 0.18 ns lower at the top than the platform's copy, so pass it with ``--stdcell-lib`` only when you mean to.

The top's SPEF is read first and each copy's SPEF after it with ``-path``. OpenSTA then joins the two parts of every net that crosses the boundary, such as the clock net into a partition. Read in the other order, the top's SPEF replaces the partition's share of those nets and their wire delay is lost. The SPEFs are read before the constraints and again after them, because the constraints set the port loads.

Each mode reads the top's SDC files in the order that the top's sign-off configuration lists them, from the repository root. Clocks are propagated, with on-chip variation and the recovery, removal and clock gating checks. The derates and uncertainties are those of the SDC files.

Inside the partition, the real clock, the real paths across the boundary and the top's case analysis on ``scan_en`` take the place of the partition's own clock, port delays and case analysis. The one exception of the partition that the top must repeat is the BIST select. In ``bist`` the check holds the BIST enable register of each copy's two SRAM banks at 1, traced back through buffers from the SRAMs' ``A_BIST_EN`` and ``B_BIST_EN`` pins, as the partition's own BIST constraints do, so that the copy's SRAMs run from their BIST ports. The top's own pattern reaches only the top's two SRAMs in a linked hierarchy. The partition's constraints hold no false path, multicycle path or delay limit.

The top's constraints count the port budgets from the register nearest the mean clock arrival. In a flat run that mean takes in the copies' registers and the SRAM clock pins too, so the top's port paths are timed from another register than in the top's sign-off. ``summary.json`` names the register and its arrival for each session.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Sessions
   * - ``flat_timing``
     - setup and hold slack over the whole design are at least 0, recovery and removal included
     - every mode, slow, typical and fast
   * - ``flat_clock_tree``
     - the insertion delay and the skew are within the specification's limits
     - ``func``, slow

The clock figures take the arrival midway between early and late at each flop clock pin and at each SRAM clock pin (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``). The insertion delay is the latest of them all. The skew is the spread over the flop clock pins alone. The SRAM clock pins are left out of the skew, because both levels clock their SRAMs from an early tap about 0.8 ns ahead of the registers on purpose, so that the SRAM's clock never arrives after its ``DOUT`` capture flops. Clock gates are left out too. You can change the limits with ``--insertion-limit`` and ``--skew-limit`` and the slack limit with ``--slack-limit``.

Any of the following fails the check, whatever the slack:

- an input file is missing (exit status 2)
- a partition copy is not linked to the partition's netlist, or the copies differ in size
- a driver has no parasitics while its net has loads, or a net is partly annotated (an unused ``Q_N`` or a tree's dummy load has no net and is allowed)
- a scan enable pin (``SCE``) of a flop or clock gate is not held at the mode's value, or in ``bist`` an SRAM's ``A_BIST_EN`` or ``B_BIST_EN`` is not held at 1
- a session's log lacks the boundary path lines (exit status 2)
- ``check_setup`` reports an unconstrained endpoint, an unclocked register or a loop
- a register clock pin carries no clock
- ``sta`` gives a warning, stops with an error, crashes or runs past its time-out, or a line of its log cannot be read

Results
-------

.. list-table::
   :header-rows: 1

   * - File in ``build/flat``
     - Content
   * - ``summary.txt``
     - WNS, TNS and failing endpoints per mode and corner, the worst path, the worst slack by level, the clock figures and each check's misses
   * - ``summary.json``
     - the same, with the register that the budgets count from and the clock figures of each level
   * - ``MODE/CORNER/setup.rpt``, ``hold.rpt``
     - the ten worst paths of each path group, with the clock paths
   * - ``MODE/CORNER/crossing_setup.rpt``, ``crossing_hold.rpt``
     - the worst register-to-register path across the boundary in each direction
   * - ``MODE/CORNER/clock_pins.tsv``
     - early and late clock arrival at every flop and SRAM clock pin
   * - ``MODE/CORNER/annotation.rpt``, ``check_setup.rpt``, ``sta.log``
     - the drivers without parasitics, the constraint check and the session's log

The worst slack by level sorts each endpoint's worst path by the levels of its startpoint and endpoint: ``top``, ``u_bandN`` inside a copy, ``top_to_u_bandN`` and ``u_bandN_to_top``. Only each endpoint's worst path is sorted, so a path of one kind that ends where a worse path of another kind ends is not shown. The boundary is registered on both sides, so this is rare.

Self-test
---------

``make flat-test`` shows the check failing on bad inputs in about two minutes. It removes the partition's fast SPEF, which stops the check with exit status 2. It cuts the partition's slow SPEF in half and times ``func`` at slow, which fails ``flat_timing`` on the unannotated drivers. It then judges that session again with a skew limit of 0.01 ns, which fails ``flat_clock_tree``, and with limits of 100 ns, which pass it. A copy of that session's log without its boundary path lines stops the check with exit status 2, and so does a request for the note from that one session.

The flat timing note, with the figures of the final run, replaces this page when you run ``python3 scripts/flat_timing.py --judge-only --note doc/flat_timing.rst --run NAME`` after ``make flat``.
