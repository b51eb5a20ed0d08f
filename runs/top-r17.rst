East clock channel found from the partitions (top-r17)
======================================================

Design review row E7: the east clock branch's channel was a set height, ``CLOCK_EAST_CHANNEL_Y = 833.49``. Commit 02419c5 replaces it with ``CLOCK_EAST_CHANNEL = u_band0 u_band1``, and ``flow/cdm_top/channels.tcl`` (the kept rows) and ``flow/scripts/clock_trunk.tcl`` (the east route's buffers) take the middle of the channel between the two partitions' placed outlines through ``flow/scripts/east_channel.tcl``: (808.92 + 858.06) / 2 = 833.49 um.

The run took a clean checkout of commit 02419c5 with a copy of release 2.0's build folder (run top-s6), from which the top's results after synthesis had been removed, and ran ``make -f flow/flow.mk finish LEVEL=cdm_top``, then the two ECO rounds as the ``signoff`` target runs them, from 03:27 to 03:58. The partition's results and the top's synthesis were those of the release run.

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256, top-r17 and top-s6
   * - ``base/2_floorplan.odb``
     - 02881ef1cb1c..., equal
   * - ``base/4_1_cts.odb``
     - 0f3680a965cf..., equal
   * - ``eco/6_final.odb``
     - 429a9dd973ba..., equal (``runs/release-2.0.sha256``)
   * - ``eco/6_final.gds``
     - differs in 1 BGNLIB and 252 BGNSTR records alone, which hold the write time; every other record is equal

Since the final database is release 2.0's, its sign-off, flat check and project checks are those of the release run, and were not run again.
