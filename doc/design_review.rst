Design review
=============

The plan was reviewed twice before design work, each time by readers who had only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. The table keeps each failing case, its severity, the change made and the test or run that covers it. Rows R1 to R13 come from the first review and S1 to S6 from the second. Rows C0 to C4 come from a review of the sample link and the clock structure against the first routed top. Rows D1 to D3 come from a review of the deskew-reach change (release 1.2's functional ECO, now part of the sources), whose reader had the requirements, the specification's deskew sections and the proposed change. Test names are bench runs (``tb_cdm_top`` or ``tb_cdm_demod`` with ``+test=NAME``) or project scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lockstep reads at a fixed rate overtake a writer after input gaps or a symbol rate 10 ppm off, and send 478 us old words. Back-pressure beyond 120 us overfills the output buffer.
     - serious
     - A read needs 2 words beyond every band's read address and room in the output buffer. Overflow is reported and the bands realign. The tolerated stall is stated.
     - ``tb_cdm_top`` ``gaps_ppm`` and ``backpressure``
   * - R2
     - Pairing each band's latest marker merges frame n with frame n+1 at short frames and 300 us of skew. 480 us is 514 words, more than the FIFO holds.
     - serious
     - The band frame length is a register (8,192 bytes by default). Pairing holds below half a frame. The usable skew is 476.5 us (510 words). Release 1.2 brought this in as a functional ECO on release 1.1's layouts, and release 1.1 reaches 473 us (507 words).
     - ``tests/long`` runs at 473 us and 470 us with realignment and one past the reach; at 476 us a listed miss in release 1.1 and a pass in release 1.2, with runs at 476.5 us (510 words), with a decoder stall at that skew, and one word past it
   * - R3
     - After a slip, frame sync relocks one word away, and every fourth byte is wrong while all lock bits read 1.
     - serious
     - Every read returns the word's marker flag, and the four flags must agree or the bands realign.
     - ``tb_cdm_top`` ``slip``
   * - R4
     - BIST in mid-traffic turns writes into no-ops and sends the test background as data. Accesses next to a ``BIST_EN`` change break the datasheet.
     - serious
     - BIST takes over the datapath, with no access in the cycle before and after each ``BIST_EN`` change. Pointers are cleared, the bands realign and the result packet goes first.
     - ``tb_cdm_top`` ``bist_traffic``, and the SRAM model's check of accesses around ``BIST_EN``
   * - R5
     - Registered ``rst_n``, ``test_mode`` and ``scan_en`` ports put scan flops on the reset path, so shifting a 0 resets the band.
     - serious
     - These partition ports are not registered. ``rst_n`` is timed as recovery and removal.
     - Scan shift simulation through every chain of both levels on the netlist (open until the netlists are final)
   * - R6
     - A restart bit that ignores ``cfg_we`` cannot be cleared, or a write in the next cycle is lost.
     - minor
     - Restart is a pulse of 16 cycles, and writes are accepted during it.
     - ``tb_cdm_top`` ``restart``, ``tb_cdm_demod`` ``restart``
   * - R7
     - Restarting one band stopped all reads, the earliest band overflowed and healthy bands were read at overwritten addresses.
     - serious
     - Any restart or lock loss discards all four FIFOs and realigns once all bands are locked, with a status packet.
     - ``tb_cdm_top`` ``restart``
   * - R8
     - One interpolant per sample drops a dibit every 2.9 ms at 20 ppm fast.
     - serious
     - The interpolator gives two interpolants in one slot when needed, and later stages move one stage per clock behind a valid bit.
     - ``tb_cdm_top`` ``gaps_ppm``, ``tb_cdm_demod`` ``ppm_fast`` and ``ppm_slow``
   * - R9
     - Carrier loop stages loaded once per sample give 28 to 56 clocks instead of 8.
     - serious
     - The loop advances one stage per clock behind a valid bit, and its latency is counted in clocks.
     - Demodulator unit bench, which times every symbol of its cases (7 cycles of 8)
   * - R10
     - Reading i+1 in the cycle that writes i misses a coupling fault between neighbours, and two passes take 5,120 cycles.
     - serious
     - One March C- pass with 2 cycles per address in read-write elements, about 2,580 cycles.
     - ``tb_cdm_top`` ``bist_traffic`` (cycle count) and ``bist_faults`` (stuck bit, neighbour coupling)
   * - R11
     - Elements back to back access one address on both ports in one cycle at each direction change.
     - minor
     - One idle cycle between elements.
     - The SRAM simulation model fails on a same-address access on both ports
   * - R12
     - The AXI output budget counted against zero clock latency gives -1.9 ns, and the sample link's hold fails alike.
     - serious as reported
     - Port budgets count from the mean clock arrival at the level's registers, and every port register's clock stays within 300 ps of it. This was reversed for the sample link after the first routed top (C0): the converter launches at the ``clk`` pin, so ``smp_*`` counts from the pin. The AXI4-Stream port stays at the mean.
     - Sign-off timing of the top in every mode (sdc and clocks checks), with the pin count for ``smp_*`` (release runs top-s1 and top-s2)
   * - R13
     - A 40 um halo keeps the ``DOUT`` capture flops over 30 um from their pins, and two SRAMs with 40 um halos on every side do not fit 1,490 um.
     - minor
     - A 10 um halo on the pin edge, the SRAMs 22 um from the core's sides and 40 um apart.
     - Floorplan check in CI, and the placed ``DOUT`` path slack at the slow corner
   * - S1
     - The converter launches ``smp_*`` at the pin edge, but sign-off launches them at the mean arrival. At the fast corner the ``link_rx`` flops sample while the bits change, which sign-off does not show.
     - serious
     - Sign-off counts ``smp_*`` from the pin at both corners (C0). The ``link_rx`` flops stay on the balanced tree, and each input carries the same delay line, sized after the tree (C2).
     - The top's sign-off at slow and fast (release runs top-s1 and top-s2)
   * - S2
     - With 2,048-word frames the FIFO wraps four times between markers, so an overflow-driven discard repeats forever, or an overwritten marker is paired.
     - serious
     - The FIFOs wrap freely while unaligned. ``mark_seen`` clears before the marker can be overwritten, and alignment waits for a fresh marker in every band.
     - ``tests/long`` realignment run at the default frame length
   * - S3
     - A port A decoder fault that also selects a lower address passes a March C- in which port A writes only upwards.
     - serious
     - Port A writes in ⇑(r0,w1) and ⇓(r1,w0), port B in ⇑(r1,w0) and ⇓(r0,w1), so each port writes in both directions at the same cycle count.
     - ``tb_cdm_top`` ``bist_faults`` and ``tb_cdm_demod`` ``bist_fault`` with a decoder fault on each port
   * - S4
     - Merging on to the packet boundary after a restart or overflow sends old or overwritten words as good data.
     - serious
     - An event stops reads at once and drops those in flight. The open packet ends with the incomplete trailer before the status packet.
     - ``tb_cdm_top`` ``restart`` and ``backpressure``
   * - S5
     - Catch-up reads after a stall are issued every clock and overrun the merger and the output buffer.
     - serious
     - Reads are at least 4 cycles apart, and the words of reads in flight count as occupied buffer space.
     - ``tb_cdm_top`` ``backpressure``
   * - S6
     - A symbol 4 clocks after another is derotated without the NCO's frequency advance for the first, so at a carrier offset of a tenth of the symbol rate it is 36 degrees off.
     - minor
     - None. The specification states the behaviour (Pipelines and latencies), and Demodulator numerics, Carrier loop, gives it clock by clock. Within the carrier offsets that the numerics report, up to 2% of the symbol rate either way, the second symbol is derotated at most 7.2 degrees short, far inside a QPSK decision's 45 degrees, and its error still reaches the loop filter after the first one's.
     - ``tests/unit/demod_dsp/run.py``: the model at +/-2% carrier offset and +/-5,000 ppm at level 800 (Demodulator numerics, Performance), and the RTL case ``high_fast`` (+3,000 ppm, +0.3%, many symbols 4 clocks apart) bit-exact against the model.
   * - C0
     - Counted from the ``clk`` pin, where the converter launches, the sample inputs miss hold by 2.82 ns at slow and 1.37 ns at fast on the first routed top, because the capture registers see the edge about 3.6 ns (slow) later. The mean-based count hid this.
     - serious
     - The top's limits count ``smp_*`` from the pin, and its constraints give ``-clock clk`` with no reference in ``func`` and ``bist``. A delay line of the same chain on each of the 26 inputs, beside the pins, puts the data eye around the late capture edge.
     - The top's sign-off at slow and fast with the pin count (release runs top-s1 and top-s2), and the sample link's slack on both sides in their run records
   * - C1
     - One shared segment gives every top tap the same delay, but the SW tap is about 1.4 mm and the east tap about 2.8 mm from the split. The taps then differ by 0.42 to 1.05 ns at slow, over the 0.3 ns allowed between the levels.
     - serious
     - The shared segment carries only the common delay, and each tap has its own trim chain sized from its measured local latency. As built, the SW corner's registers share the west tap, the east tap is fed from the trunk before the split through the channel between ``u_band0`` and ``u_band1``, and the trims and arm delays are sized from the shortfall at both slow and fast.
     - Tap latencies at the tree stage, and the flat check's insertion delay and skew at slow, typical and fast, in top-r12 and in release 1.1 (run top-s2): skew 0.464 ns at slow, insertion 4.176 ns. The attempts top-r10 and top-r11 had missed hold at fast, then setup by 0.001 ns and the flat check by 0.013 ns. Closed with release 1.1
   * - C2
     - Sizing the chain from the latency alone ignores the 0.9 ns (slow) of path already between pin and register. A 7.0 ns chain fails slow setup by 1.1 ns.
     - minor
     - The chain is sized after the tree from the inputs' own slacks with no chain and with a trial chain, so that slow setup and fast hold keep about equal margins.
     - The top's sign-off slack on ``smp_*`` at slow and fast, both sides (release runs top-s1 and top-s2)
   * - C3
     - The common-path credit was claimed for crossing paths, but a path between a partition and the top shares the clock only up to the split, and about 2.8 ns on each side is derated.
     - minor
     - The credit is counted for paths between top registers only, and the port budgets carry the full derate on crossing paths.
     - The worst crossing paths with and without the credit in the flat timing note (release run top-s2; release 1.0's in its run record)
   * - C4
     - The east branch's clock buffers stand in the channel between ``u_band1`` and ``u_band2``, which the floorplan kept for test and BIST wires only.
     - minor
     - The three rows at the middle of the channel that the east branch takes are kept for its buffers. Other cells keep out of them, and the trunk script fixes its buffers on them. Since top-r12 the branch takes the channel between ``u_band0`` and ``u_band1``.
     - The floorplan check of the kept rows on the routed layouts of top-r11 and top-r12 and of release 1.1 (run top-s2), which found the five east branch buffers and no other cell there; on top-r10's soft channel it had failed
   * - D1
     - With 510.97 to 510.99 words of skew (65,404 to 65,407 clocks) the top aligns on its copy of the writer state in the cycle in which the earliest band's marker distance wraps to 0. The read condition then holds the first read until that band's next word, which overwrites the marker, so the first read returns unequal marker flags (cause 3, bands 1110) once per frame, where the specification stated no event.
     - medium
     - The first read after alignment takes the four marker words without the read condition. Between 510.95 and 511 words the top now merges the marker words and reports the earliest band's overflow (cause 2) once per frame, and the specification states both this and no alignment from 511 words on.
     - ``tests/long`` runs ``edge_477p45us``, ``edge_477p46us`` and ``edge_477p47us`` (``tb_cdm_top`` ``+test=long_edge``), which fail with cause 3 on the change without the fix and pass with it
   * - D2
     - A restart notice that reaches the reader in the cycle in which it aligns is not held off. The reader reports the alignment, and the restart then shows as a frame lock loss (cause 1) instead of a restart (cause 0). Release 1.1 has the same race, but its 2-word read condition kept its first read further from the alignment.
     - minor
     - The reader does not align in a cycle in which it sees a restart or BIST start notice, so the restart is held off like any other. Releases 1.1 to 2.0 keep the race.
     - Unit test ``restart_at_align`` of the top datapath (``tests/unit/top``) for band 0 and band 3, which accepts the restart's report (cause 0 and the band) or a held-off alignment and fails on a frame lock loss. Release 2.0's reader fails it
   * - D3
     - Two statements of the first draft of the new deskew text were wrong: that every skew above the reach gives no alignment, and that an overflowing write reaches the SRAM three edges after the read of its address (it is two).
     - minor
     - Both statements were corrected in the interface and partition descriptions.
     - The review's cycle counts of both cases, and the ``edge_477p4*`` long runs for the first
   * - E1
     - The port lane runs the whole 2.69 mm span of the read pins at 40% fill, 43 um wide. If each band's 113 port registers (reader, packetizer and merger) and its own logic settle beside that band's 274 um of pins, that slice packs to 80% to 90%, as the column did where global routing overflowed (top-r5).
     - serious
     - None to the plan. The placer spreads the lane's cells along it: its 50 x 200 um bins hold at most 48.7% after global placement, and global routing has no overflow on the final abstract. The port registers' paths to the pins keep their slack at sign-off.
     - Bin map of top-p2; global route of top-r13 (no overflow); sign-off top-s5
   * - E2
     - The plan cited run top-p1 for its densities and routing without a record of it, and described its routing two ways. Global placement in routability mode had diverged with the column in one region (top-r5).
     - moderate
     - Runs top-p1 and top-p2 are recorded with their placement lines, lane fill, bin maps and overflow. Both converged in routability mode.
     - Run records top-p1 and top-p2
   * - E3
     - The specification gave the merger a lane north of the packetizer while the script put it in the port lane. Placed per band, the merger's registers stand in four groups 805 um apart behind the one clock gate ``u_merge_gate``, whose branch gave 1.022 ns of skew in top-r8.
     - moderate
     - The specification describes the merger in the port lane (top-p2). The gate's branch is built by the tree builder below the east tap and trimmed with the east group; the post-route ECO takes a late gate's feed from ahead of its delay buffers.
     - Flat skew in every mode at slow, typical and fast, and the clock checks of sign-off, top-s5
   * - E4
     - About 66 nets run from the configuration parser and the BIST controller in the west column to the east units, 1.55 mm and more, and the plan gives them no channel, driver or budget. Every earlier top needed the ECO's load buffers on them.
     - moderate
     - None to the plan. Repair at placement works to half the slew and load limits, and the post-route ECO buffers any output still over its load limit on sign-off's parasitics.
     - Sign-off's electrical checks, top-s5
   * - E5
     - The check that the ``m_axis`` pins lie in the gap between the SRAMs passed when no pin was found or the pins were not placed.
     - minor
     - The check fails when no ``m_axis`` pin is found or only some are placed, and says when it waits for pin placement.
     - Run once on a database with one pin unplaced and once with one moved outside the gap, both stopped with the error
   * - E6
     - A note in the regions script gave a figure for a lane that no longer exists, without its run.
     - minor
     - The note cites top-p1's GPL-0301 line.
     - Run record top-p1
   * - E7
     - The east clock branch's channel is a set height (``CLOCK_EAST_CHANNEL_Y``), not found from the partitions.
     - minor
     - ``CLOCK_EAST_CHANNEL`` names the two partitions, and the channel script and the trunk script take the middle of the channel between their placed outlines (``flow/scripts/east_channel.tcl``), which gives the same 833.49 um. A name that does not lie above the other stops the flow.
     - Run top-r17: the top rebuilt from its synthesis with the change gave floorplan, tree-stage and final databases equal to release 2.0's (top-s6) by SHA-256, and the floorplan check of the release passes on that database

The reviews found the rate chain, the port widths against the edge lengths, the SRAM size and read delay, the deskew read at 6 of its 7 cycles, the output buffer's 120 us, the channel track count, the IR-drop split and the cell totals sound.
