# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

<img src="runs/cdm_top_routed.png" alt="Routed top cdm_top with its four partitions" width="320">

**Release 2.2, commit 09dbf5f: both levels laid out again so that the merged top passes the strict antenna deck; SIGNOFF PASS at both levels, the project's own checks passed, and the clock skew over every clock pin is a listed miss.** Release 2.2 keeps release 2.1's RTL. Release 2.1's top failed the project's strict antenna deck on five gates: four delay cells that the top's hold repair put on partition outputs, fed by up to 620 um of the partition's Metal3 that the partition's abstract does not show, and an SRAM address pin inside the partition, where OpenROAD's checker leaves out the SRAM's own metal behind the pin. The flow now reads a run-time copy of the SRAM's LEF whose gate areas carry that metal (`scripts/sram_antenna_lef.py`), the partition has a diode beside each signal port but `clk`, and the top puts a diode beside each of its gates on a partition output after global routing's repairs and in each ECO round. The top's global routing also holds back 0.55 of Metal2 instead of 0.65, since the first release candidate (commit 2fa43aa) stopped at the top's first global route with two gcells of overflow beside the output buffer's SRAMs. A clean checkout of commit 09dbf5f ran `make signoff SIGNOFF_ARGS=--record` to its end (record `runs/release-2.2.rst`): SIGNOFF PASS at both levels (runs demod-s15 and top-s9), and the strict antenna deck found no marker on the merged top GDS. The clock skew over every flop and SRAM clock pin of both levels is 1.144 ns at slow and 0.733 ns at typical against the 0.7 ns limit, a listed miss in `signoff/pending` (row `clock_skew_all_pins`); the run's last step, the flat check, ended with exit code 1 until that row quoted the new figure, and then `scripts/flat_timing.py --judge-only` ended OPEN with every miss listed. Open items are listed under Closed and open.

| Release | Commit | Runs | Record |
|---|---|---|---|
| 1.0 | 779058a | demod-s2, top-s1 | `runs/release-1.0.rst` |
| 1.1 | 208ce59 | demod-s3, top-s2 | `runs/release-1.1.rst` |
| 1.2 | be78a73 | demod-s5, top-s4 | `runs/release-1.2.rst` |
| 2.0 first candidate, not released | 701d6cf | demod-s9, top-s5 | `runs/release-2.0.rst`, last section |
| 2.0 | 1239a83 | demod-s10, top-s6 | `runs/release-2.0.rst` |
| 2.1 | 742c1c9 | demod-s13, top-s7 | `runs/release-2.1.rst` |
| 2.2 first candidate, not released | 2fa43aa | demod-s14, top-s8 (stopped at global routing) | `runs/release-2.2.rst` |
| 2.2, current | 09dbf5f | demod-s15, top-s9 | `runs/release-2.2.rst` |

To rebuild a release, check out its commit into a folder of its own, link its `build/` to an empty folder and run `make -k signoff` there, followed at release 1.0 by `make views`. Each commit carries its own flow, configurations and checks. Release 2.1 also finds the east clock branch's channel from the partitions (design review row E7), which gave release 2.0's databases by SHA-256 from its synthesis (run top-r17). Release 1.2's run took 2 hours 45 minutes here on 8 threads, release 2.0's 1 hour 57 minutes, release 2.1's 2 hours 5 minutes to its stop at the strict antenna deck and release 2.2's 2 hours 0 minutes. `make signoff SIGNOFF_ARGS=--record` renews the sign-off record from such a run.

## Targets and results

Figures come from the release run of release 2.2 at commit 09dbf5f (record `runs/release-2.2.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout, which built both levels from the sources, signed them off (runs demod-s15 and top-s9) and ran the project's own checks on their final layouts (variant `eco`). Release 2.1's figures (runs demod-s13 and top-s7), where they differ, are in brackets. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The rows marked (1.1 target) are targets that release 1.1 set itself, not limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks; the `record` check not applicable in a run with `--record` | sign-off, demod-s15 and top-s9 |
| Setup, partition | 7.30 ns at slow, every mode | +0.401 ns (+0.393 ns) | sign-off, demod-s15 |
| Hold, partition | at slow, typical and fast, every mode | +0.018 ns at fast, +0.083 ns at typical, +0.078 ns at slow (+0.018, +0.079, +0.070 ns) | sign-off, demod-s15 |
| Setup, top | as above | +0.200 ns at slow (+0.215 ns) | sign-off, top-s9 |
| Hold, top | as above | +0.040 ns at fast, +0.099 ns at typical, +0.178 ns at slow (+0.042, +0.121, +0.187 ns) | sign-off, top-s9 |
| Sample link | 2.9 ns late, 0 early, from the `clk` pin; 0.5 ns on both sides (1.1 target) | setup +0.885 ns at slow, hold +0.538 ns at fast, hold +1.553 ns at slow (worst of the 26 inputs) (+1.031 and +0.554 ns) | `make flat`, top-s9 |
| Flat timing, both levels | every mode at slow, typical and fast | setup +0.200 ns at slow, hold +0.025 ns at fast, TNS 0 everywhere (+0.215 and +0.020 ns) | `make flat`, top-s9 |
| Insertion delay | at most 5.1 ns to any flop or SRAM clock pin | 3.900 ns at slow, 2.474 ns at typical, 1.685 ns at fast over every flop and SRAM clock pin of both levels (3.953, 2.507, 1.710 ns) | `make flat`, top-s9 |
| Clock skew | at most 0.7 ns over both levels | **missed at slow and typical, listed**: 1.144 ns at slow over every flop and SRAM clock pin of both levels, 0.733 ns at typical, 0.492 ns at fast; the flops alone 0.589, 0.393 and 0.294 ns, and the SRAM clock pins 0.623 to 0.905 ns before the flops' mean at slow (1.008, 0.641, 0.431 ns; flops alone 0.471, 0.311, 0.239 ns) | `make flat`, top-s9 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 2.191 to 2.272 ns at slow on sign-off's extraction, three of the four over the plan's 2.2 ns; 0.935 to 0.975 ns at fast (2.277 to 2.329 and 0.977 to 1.001 ns) | `scripts/port_registers.py`, top-s9 |
| Port registers' clock | within 300 ps of the mean | 0.091 ns at most (0.125 ns) | `scripts/port_registers.py` and sign-off, top-s9 |
| Clock slew | 150 ps at typical | partition 102.7 ps; top 50.8 ps (102.4 and 48.8 ps) | sign-off, demod-s15 and top-s9 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s15 and top-s9 |
| Antennas across the partitions' edges and at the SRAMs' pins | ratio up to 220 with the stricter deck (the kit's limit is 200) | no marker at all on the merged top GDS: 0 over 220 and 0 between 200 and 220 (release 2.1: 5 over 220, worst 649.8, and 4 between 200 and 220) | `make antenna` on the top's ECO layout, top-s9 |
| Static IR drop | 1.5% per level | partition 0.082% (0.99 mV) at 34.2 mW; top 0.178% (2.14 mV) at 191.7 mW (0.082% and 0.131%) | sign-off, demod-s15 and top-s9 |
| Clock network power | 25 mW at most (1.1 target) | 20.0 mW of the top's own 54.7 mW, in 777 tree, 106 padding and 52 trunk, arm, route, tap and trim buffers (20.0 mW) | `scripts/clock_census.py`, top-s9 |
| Power of the block | 205 mW at most (1.1 target) | 191.7 mW, each partition at its own 34.24 mW (192.0 mW) | sign-off, top-s9 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,584 cycles from the edge that samples the `bist_start` pin to `bist_done`; planted faults fail their SRAM alone | benches; `tests/netlist/bist_netlist.py` on the final netlists, top-s9 and demod-s15 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 476.5 us (510 words) with exact data and a clean realignment after a stall; at 477.45 to 477.47 us an overflow event once per frame, from 477.5 us no alignment | `tests/long`, release run |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 856; every chain of both levels shifts on the final netlist | `tests/netlist/scan_shift.py` on the final netlists, demod-s15 and top-s9 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,143 cells, synthesis buffers included | sign-off, demod-s15 |
| Top size | about 15,900 cells after synthesis (plan) | 15,809 cells, synthesis buffers included | sign-off, top-s9 |
| Die area | partition at most 1,157,230 um2, top at most 6,987,200 um2 | 1,157,224 um2 (1,530.72 x 756 um) and 6,987,187 um2 (2,130.24 x 3,280 um) | sign-off goals, demod-s15 and top-s9 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 29 and 19 (both survivors are equivalent) | sign-off, demod-s15 and top-s9 |
| Coverage | 90% of lines and branches | partition 99.1% and 97.1%, top 99.4% and 97.8% | sign-off, demod-s15 and top-s9 |
| CI | 20 minutes (aim) | 20 min 46 s, 46 s over the aim at 4 threads, 15 passed and 0 failed, on a fresh clone of commit 9e0ff16 (release 2.2's record) with an empty HOME and `CI_CORES=4`; 19 min 57 s, 15 passed, on a fresh clone of commit 2fa43aa beside the first release candidate (release 2.1: 20 min 44 s, 15 passed) | `.ci/run` on a fresh clone |

## Closed and open

Closed: the specification, interface and review table, with rows C0 to C4 on the sample link and the clock structure, D1 to D3 on the deskew change and E1 to E7 on the east column; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels with the deskew change folded in, which passes the lock check; the four mends of release 2.1, each with a test that fails on release 2.0's RTL: the packetizer's start of data packets while an event boundary is open and a telemetry request waits (top bench, run `restart`), configuration words past address 0xFF that write nothing (unit test of `cfg_parser` and top bench, run `restart`), `BIST_EN` cleared at the first clock edge of a reset (top bench, run `reset`), and no alignment in a cycle that sees a restart notice (unit test `restart_at_align`, design review D2); the level testbenches, which kill 30 of 30 mutants at the partition and 29 of 30 at the top; constraints for the three modes at both levels, with the sample link counted from the `clk` pin; the sample link's delay line, with a setup allowance for its routed delay; the flow to GDS at both levels with their post-route ECOs, two rounds at the top; the plan's placed clock trunk, with two arm stages; the top's east column planned in lanes along its data flow (specification, East column), with an independent review of the plan and three recorded placement attempts (top-p1 to top-p3); SIGNOFF PASS at both levels from a clean checkout (releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2); the strict antenna deck on the merged top GDS with no marker (release 2.2), with the SRAM's own metal in the flow's antenna repair, a diode beside each signal port of the partition but `clk` and a diode beside each top gate on a partition output; flat setup and hold across both levels in every mode at slow, typical and fast, with the insertion delay limit over every flop and SRAM clock pin; the scan shift and BIST checks on both levels' final netlists; the four-state reset check; the long deskew runs at 476.5 us; the hand-off views, budget tables, scan-chain and BIST maps and the flat timing note of release 2.2; CI.

Release 2.0's own targets (not locked limits), by release 2.2's run: top setup at least +0.15 ns met (+0.200 ns); hold non-negative at three corners met; partition setup at least +0.15 ns met (+0.401 ns); partitions' `clk` pins no later than 2.42 ns met (2.191 to 2.272 ns); top clock network at most 25 mW and block at most 200 mW met (20.0 and 191.7 mW); sample link at least 0.5 ns on both sides met (+0.885 and +0.538 ns); global route without overflow met, after the Metal2 change (the first candidate overflowed); every check that release 2.0 passed passes again, except the skew limit, which the flat check now judges over every clock pin.

Open:

- The antenna protection across the partitions' edges is judged only by the strict antenna deck on the merged top GDS (`make antenna`, no marker in release 2.2). OpenROAD's antenna check and sign-off's `antenna` check do not see the partition's wire behind a pin, since the partition's abstract gives its pins no antenna figures; they rely on the diodes beside the partition's ports and beside the top's gates on partition outputs. Whether a port diode joins its pin below Metal4 is left to the router and was not checked net by net. The diodes that the top's hooks place are legalised away from their gates (in a trial on top-r18's database, a median 10.6 um and up to 30.4 um), so a later round may add a second diode to the same gate; release 2.2's two ECO rounds added 17 and 16.
- The clock skew over every flop and SRAM clock pin of both levels is 1.144 ns at slow and 0.733 ns at typical against the specification's 0.7 ns (0.492 ns at fast meets it). The SRAMs of both levels are clocked `SRAM_CLOCK_ADVANCE`, 0.8 ns at slow, before the registers' mean, for their long input hold and so that their read data reach the capture flops sooner; the flops alone span 0.589 ns. The skew rose from release 2.1's 1.008 ns with the top's own flops, whose mean at slow came 0.17 ns earlier against the partitions' (3.537 ns against 3.657 to 3.738 ns); the cause in the top's tree was not traced. Releases 1.0 to 2.0 reported the flops' skew alone as meeting the limit. The miss stands in `signoff/pending` as `clock_skew_all_pins`, and the flat check fails if its figure changes. On top-r18's figures an advance of about 0.4 ns would place the SRAMs within the limit; it was not tried, since it moves the SRAMs' input hold and read-data setup at both levels.
- Release 2.0's own target of no path between two east-column units with more than 0.5 ns in buffer stages is not shown met. Only the top's five worst setup paths on the release's final database with sign-off's parasitics are read: in release 2.2 all five lie inside `u_cfg_parser` (+0.200 to +0.309 ns, 2.2 to 3.0 ns in buffer stages), and none runs between east-column units. In release 2.1 two of the five did, with up to 3.33 ns in buffer stages. Three plans of the east column were tried (top-p1, top-p2 and top-p3), and top-p2's lanes were kept.
- The top's first ECO round is not timed on sign-off's extraction, and its rerouting can lose setup that its repair gained (top-r15: -0.158 ns at sign-off where its estimate gave +0.113 ns). The second round repairs on sign-off's parasitics of the first round's result, and its own rerouting is judged only by sign-off.
- Two top mutants survive, both equivalent. `u_band0.u_sync.count` never reset: the count is loaded on the only exit from the search state before it is read. `u_band2.u_fifo.restart_seen` stuck at 0 (control): since the mend of D2 the reader stops at a restart notice and cannot align again for 33 cycles, so its next read reaches the FIFO 22 cycles after that register has fallen. Release 2.0's reader could align in the notice's own cycle, and its bench killed this mutant.
- The restart in the cycle of alignment (D2) is tested in the unit bench of the top datapath only. The top bench cannot place the restart notice on the alignment cycle from its ports, so neither the mutants nor the netlist runs cover it.
- The top bench's `packet_order` check fails a data packet sent while a telemetry request has waited more than 16 cycles, which the specification allows while an event boundary is open (Top units, Event boundary). The new part of the `restart` run therefore checks that order itself and does not hand its telemetry request to that check.
- A reset clears `BIST_EN` only at a clock edge, so a reset with the clock stopped leaves it as it was. The synchroniser keeps the reset asserted until two clock edges after the pin's release, and the four-state reset check passes.
- The flow's own bound of 2.8 ns from the synchroniser to the partitions' `rst_n` pins was missed by 1.5 ns at global routing in run demod-s11's views, since the partition's timing view gives `rst_n` 1.58 ns of setup at slow, set by recovery inside the partition (run record demod-s11); it was not measured again in release 2.2. Sign-off times that path from clock to clock and passes it.
- The partitions' `clk` pins arrive at 2.191 to 2.272 ns at slow, three of the four later than the plan's 2.2 ns (release 2.1: 2.277 to 2.329 ns), though within release 2.0's own 2.42 ns. The cause was not traced.
- The partition keeps +0.018 ns of hold at fast, and the top +0.040 ns; the flat check reads +0.025 ns at fast across both levels. The arm delays and the west tap's trims are cells, balanced at both corners by their count, not by matched wire.
- The strict antenna deck reports ratios of 200 and above only, so the margin of the nets below 200 is not known.
- The top's global routing holds back 0.55 of Metal2 (0.65 at the partition and in the ECO's incremental routing). Release 2.1's top needed 19 of its 30 extra iterations at 0.65, and the first release 2.2 candidate overflowed at 0.65 on two gcells; release 2.2 needed 12 at 0.55, so the top's global routing still has little room beside the output buffer's SRAMs.

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the four-state reset check, the partition's flow through global placement with the floorplan and scan check, `signoff run --early` at both levels, the tests of the hand-off views, the maps, the flat check's clock judgement, the strict antenna check and the SRAM LEF's antenna scaling on planted inputs, and the long deskew runs. The steps run side by side within the machine's cores. To hold CI to fewer threads, set `CI_CORES` (for example `CI_CORES=3 make ci`), which caps each step's threads and stretches its time-out in proportion. Other targets:

| Target | What it does |
|---|---|
| `make -k signoff` | Both levels from a clean build to GDS with their post-route ECOs (two rounds at the top) and the partition's views, `signoff` on `signoff/LEVEL.toml` at both levels, the scan shift and BIST checks on both levels' final netlists, the four-state reset check, the long deskew runs, the top's floorplan check, the strict antenna deck on the top's merged GDS, the hand-off views and, last, flat timing. `SIGNOFF_ARGS=--record` renews the sign-off record from that run. Release 2.1 ran it from a clean checkout of commit 742c1c9 |
| `make views` | Hand-off views of both levels into `build/views/LEVEL/` (see the hand-off page in `doc/`) |
| `make flat` | Flat timing of both levels from their sign-off outputs in every mode at slow, typical and fast, insertion delay and skew over every flop and SRAM clock pin, and the worst paths across the boundary |
| `make flat-note RUN=NAME` | The flat timing note in `doc/` from the last flat run |
| `make budgets RUNS="cdm_demod=NAME cdm_top=NAME"` | The budget tables of the hand-off page from both levels' sign-off outputs |
| `make maps` | The scan-chain and BIST maps in `doc/` from both levels' final netlists, after `make bist-netlist` at both levels |
| `make scan-shift LEVEL=cdm_top`, `make bist-netlist LEVEL=cdm_top` | A shift through every scan chain, and memory BIST with good SRAMs and with one planted fault, on a level's final netlist |
| `make antenna LEVEL=cdm_top` | The stricter antenna deck on a level's final GDS, the top's with its partitions merged (outside CI) |
| `make bench LEVEL=cdm_top` | The level's testbench through `signoff` |
| `make unit`, `make reset-x`, `make long` | Unit tests, the four-state reset check, the long deskew runs |
| `make cases` | Rebuilds every generated case in `tests/cases` from the models |
| `make place LEVEL=cdm_demod` | The flow through global placement, one database per stage under `build/flow` |
| `make -f flow/flow.mk route LEVEL=cdm_top` | Any stage of the flow, up to `finish` (GDS), `eco` (the post-route ECO) and `abstract` (the partition's views for the top). At the top, `CLOCK_TRUNK=0` builds release 1.0's stock clock tree instead of the placed trunk |
| `make -f flow/flow.mk functional-eco LEVEL=cdm_demod FUNCTIONAL_ECO_SRC=DIR` | A functional ECO on a level's final layout (variant `eco`) into variant `functional`: the changed copy of the sources in `DIR` synthesised, and the cones of the registers and nets named in `eco/LEVEL.targets` carried in with every other cell fixed. `scripts/eco_frozen.py LEVEL` then lists the removed gates for sign-off's `frozen` check. It last ran for release 1.2 (commit be78a73); since release 2.0 the sources carry that change and neither `make signoff` nor CI runs this stage |
| `python3 scripts/port_registers.py --out build/signoff/cdm_top` | Each port register's clock offset from the mean arrival, and the clock at the partitions' `clk` pins, on a level's sign-off output (a report) |
| `python3 scripts/clock_census.py build/signoff/cdm_top` | The clock network's cells and power by kind, from sign-off's power table |

`build/` is meant to be a link to a folder outside the checkout, for example under `/var/cache`. Without it, builds go into a plain `build/` folder.

## Hand-off

The hand-off page in `doc/` lists every view, the run it comes from and what it does not cover, with the budget tables of both levels. The integration notes give the outline, pins, supplies, clock and reset entry, the sample link's conditions at the pins and the test sequences. The views, the budget tables, the scan-chain map, the BIST map and the flat timing note are generated from the release 2.2 run (runs demod-s15 and top-s9, commit 09dbf5f), on the final layouts (variant `eco`). Release 1.2's came from its deskew ECO layouts (variant `deskew` of commit be78a73) and stay at that commit.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock gate and reset wrappers, BIST engine), `demod/` (partition), `top/` |
| `tb/` | Level testbenches and the project's SRAM simulation model |
| `model/cdm_model/` | Bit-exact Python models of every unit, the level model and the stimulus generator |
| `tests/` | `cases/` (generated inputs), unit tests, long runs, netlist checks, and the tests of the project's scripts |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts settings, the project's hook scripts, the post-route timing ECO and the functional ECO stage |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations with the locked limits, and `signoff/pending`, whose one row is the project's own: the clock skew over every clock pin |
| `doc/` | Specification, interface, unit documents, design review, integration notes, hand-off page, maps and flat timing note |
| `runs/` | Table of runs, run records, layout pictures |
| `scripts/` | CI driver and the project's own checks and generators |
