Partition sign-off on the ECO layout (demod-s1)
===============================================

The partition's views were written again from the ``eco`` variant of demod-e1 (``make -f flow/flow.mk abstract LEVEL=cdm_demod FLOW_VARIANT=eco``), one Liberty view per corner and the LEF. The LEF is unchanged, and the Liberty views differ from those of demod-r1 only in their timing figures. The sign-off configuration now reads the ``eco`` variant, and the top's configuration takes its views, GDS and report from it.

A whole run of ``signoff run signoff/cdm_demod.toml --record`` on commit 2c59f3b plus the configuration change (landed as 4690d1c) ends::

    SIGNOFF PASS cdm_demod: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: bench_bist_cycles=2575 synth_cells=32669 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.9271e+05 wire_length_um=1.1785e+06 power_mw=35.287 period_ns=7.3 setup_slack_ns=0.18675 hold_slack_ns=0.016526 timed_endpoints=28330 exceptions=4 excepted_endpoints=0

Its main figures are written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, demod-s1
   * - Setup WNS, every mode
     - +0.187 ns at slow (``u_chain.u_farrow_interp.out_q[0]`` to ``u_chain.u_lock_detect.metric[12]``)
   * - Hold WNS, every mode
     - +0.122 ns at slow, +0.069 ns at typical, +0.017 ns at fast
   * - Clock latency and skew at slow
     - 1.82 ns mean, 0.286 ns skew, port registers within 0.177 ns of the mean
   * - Clock slew at typical
     - 112.9 ps (limit 150 ps)
   * - SRAM read-pin load at slow
     - 58.3 fF at most (limit 64 fF)
   * - Static IR drop
     - 0.069% (0.82 mV) on each supply
   * - Power on the workload
     - 35.29 mW at typical
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
   * - Utilization
     - 63.4% of the core after the flow (51.3% at start)

The netlist checks were run on the ``eco`` netlist too: ``make scan-shift LEVEL=cdm_demod`` (9 passed, 0 failed, chains of 754, 754, 753 and 754) and ``make bist-netlist LEVEL=cdm_demod`` (4 passed, 0 failed, ``bist_done`` from edge P+2575).

Rebuilt from a clean build
--------------------------

On a new machine, with ``build/`` empty, the partition was built again from the committed files: ``make -f flow/flow.mk finish LEVEL=cdm_demod`` (8 threads, 17 minutes to the routed layout), the ECO (``make -f flow/flow.mk eco LEVEL=cdm_demod CORES=4``) and the views (``make -f flow/flow.mk abstract LEVEL=cdm_demod FLOW_VARIANT=eco``), on commit b12b8a2. The ECO first stopped in OpenROAD's ``get_property`` on a path that a later timing search had freed; the script now reads every endpoint before the next search, and then chose the same 6 hold endpoints and 3 SRAM read pins as before. ``signoff run signoff/cdm_demod.toml -j 6 --record`` on the rebuilt layout ends in the same verdict with the same figures::

    SIGNOFF PASS cdm_demod: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: bench_bist_cycles=2575 synth_cells=32669 die_area_um2=1.1572e+06 core_area_um2=1.0817e+06 cell_area_um2=4.9271e+05 wire_length_um=1.1785e+06 power_mw=35.287 period_ns=7.3 setup_slack_ns=0.18675 hold_slack_ns=0.016526 timed_endpoints=28330 exceptions=4 excepted_endpoints=0

The flow's own report of the rebuilt routed layout before the ECO gives a worst setup slack of +0.42 ns, as demod-r1 did.
Worst-path excerpts of the rebuilt layout: ``demod-s1-paths.txt``.
