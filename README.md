# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

<img src="runs/cdm_top_routed.png" alt="Routed top cdm_top with its four partitions" width="320">

**Release 2.1, commit 742c1c9: four RTL defects mended and both levels laid out again; SIGNOFF PASS at both levels, but the project's stricter antenna deck failed and the clock skew over every clock pin is a listed miss.** Release 2.1 mends the packetizer (the output stopped for good when a telemetry request met an event with held words), the configuration parser (a packet that ran past address 0xFF wrapped to 0x00), the BIST engine (a reset during BIST dropped `BIST_EN` next to a BIST access) and the deskew reader (a restart in the cycle of alignment was reported as a frame lock loss, design review D2), with a test of each in the top bench or the unit bench. Both levels were laid out again from synthesis with release 2.0's flow and three changes to the post-route ECO: the partition buffers SRAM read pins above 42 fF, a slow input port gets a buffer inside the die edge, and a hold endpoint without setup room takes its delay cell on its short branch (runs demod-s11, demod-s12 and top-r18). A clean checkout of commit 742c1c9 ran `make signoff SIGNOFF_ARGS=--record` (record `runs/release-2.1.rst`): SIGNOFF PASS at both levels (runs demod-s13 and top-s7), and the project's own checks passed on the final layouts except two. The stricter antenna deck on the top's merged GDS found five antennas over its ratio of 220, four of them at top gates on partition output nets (up to 649.8), which stopped `make signoff` with exit code 2 before the hand-off views and the flat check; both were then run in the same checkout. The flat check now measures the clock over every flop and SRAM clock pin of both levels, and the skew over them is 1.008 ns at slow against the 0.7 ns limit, since the SRAMs are clocked 0.8 ns at slow before the registers' mean for their input hold and read-data setup; the row `clock_skew_all_pins` in `signoff/pending` lists that miss. Release 2.1 is therefore not clean of the strict antenna deck, which release 2.0 passed. Open items are listed under Closed and open.

| Release | Commit | Runs | Record |
|---|---|---|---|
| 1.0 | 779058a | demod-s2, top-s1 | `runs/release-1.0.rst` |
| 1.1 | 208ce59 | demod-s3, top-s2 | `runs/release-1.1.rst` |
| 1.2 | be78a73 | demod-s5, top-s4 | `runs/release-1.2.rst` |
| 2.0 first candidate, not released | 701d6cf | demod-s9, top-s5 | `runs/release-2.0.rst`, last section |
| 2.0 | 1239a83 | demod-s10, top-s6 | `runs/release-2.0.rst` |
| 2.1, current | 742c1c9 | demod-s13, top-s7 | `runs/release-2.1.rst` |

To rebuild a release, check out its commit into a folder of its own, link its `build/` to an empty folder and run `make -k signoff` there, followed at release 1.0 by `make views`. Each commit carries its own flow, configurations and checks. Release 2.1 also finds the east clock branch's channel from the partitions (design review row E7), which gave release 2.0's databases by SHA-256 from its synthesis (run top-r17). Release 1.2's run took 2 hours 45 minutes here on 8 threads, release 2.0's 1 hour 57 minutes and release 2.1's 2 hours 5 minutes to its stop at the strict antenna deck. `make signoff SIGNOFF_ARGS=--record` renews the sign-off record from such a run.

## Targets and results

Figures come from the release run of release 2.1 at commit 742c1c9 (record `runs/release-2.1.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout, which built both levels from the sources, signed them off (runs demod-s13 and top-s7) and ran the project's own checks on their final layouts (variant `eco`). Release 2.0's figures (runs demod-s10 and top-s6), where they differ, are in brackets. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The rows marked (1.1 target) are targets that release 1.1 set itself, not limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks; the `record` check not applicable in a run with `--record` | sign-off, demod-s13 and top-s7 |
| Setup, partition | 7.30 ns at slow, every mode | +0.393 ns (+0.492 ns) | sign-off, demod-s13 |
| Hold, partition | at slow, typical and fast, every mode | +0.018 ns at fast, +0.079 ns at typical, +0.070 ns at slow (+0.012, +0.074, +0.130 ns) | sign-off, demod-s13 |
| Setup, top | as above | +0.215 ns at slow (+0.193 ns) | sign-off, top-s7 |
| Hold, top | as above | +0.042 ns at fast, +0.121 ns at typical, +0.187 ns at slow (+0.039, +0.088, +0.142 ns) | sign-off, top-s7 |
| Sample link | 2.9 ns late, 0 early, from the `clk` pin; 0.5 ns on both sides (1.1 target) | setup +1.031 ns at slow (`smp_i[1]`), hold +0.554 ns at fast (`smp_i[6]`); +2.304 ns and +0.894 ns at typical (worst of the 26 inputs) (+0.702 and +0.546 ns) | `make flat`, top-s7 |
| Flat timing, both levels | every mode at slow, typical and fast | setup +0.215 ns at slow, hold +0.020 ns at fast, TNS 0 everywhere (+0.193 and +0.027 ns) | `make flat`, top-s7 |
| Insertion delay | at most 5.1 ns to any flop or SRAM clock pin | 3.953 ns at slow, 2.507 ns at typical, 1.710 ns at fast over every flop and SRAM clock pin of both levels (3.959, 2.527, 1.736 ns over the flops) | `make flat`, top-s7 |
| Clock skew | at most 0.7 ns over both levels | **missed at slow, listed**: 1.008 ns at slow over every flop and SRAM clock pin of both levels, 0.641 ns at typical, 0.431 ns at fast; the flops alone 0.471, 0.311 and 0.239 ns, and the SRAM clock pins 0.659 to 0.812 ns before the flops' mean at slow (release 2.0 measured the flops alone: 0.598, 0.405, 0.311 ns) | `make flat`, top-s7 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 2.277 to 2.329 ns at slow on sign-off's extraction, over the plan's 2.2 ns; 0.977 to 1.001 ns at fast (2.088 to 2.149 and 0.900 to 0.927 ns) | `scripts/port_registers.py`, top-s7 |
| Port registers' clock | within 300 ps of the mean | 0.125 ns at most (0.161 ns) | `scripts/port_registers.py` and sign-off, top-s7 |
| Clock slew | 150 ps at typical | partition 102.4 ps; top 48.8 ps (107.9 and 56.7 ps) | sign-off, demod-s13 and top-s7 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s13 and top-s7 |
| Antennas across the partitions' edges | ratio up to 220 with the stricter deck | **failed**: 5 antennas over 220 and 4 between 200 and 220. Four top gates on partition output nets, each a hold cell by the east column's edge fed by 470 to 620 um of Metal3 (649.8 at `hold3609/A` on `rd_data[17]`, 612.0, 599.8, 518.9), and one at 239.6 inside `u_band0` by `u_bank0`'s SRAM pins on a net that the deck does not name (release 2.0: 1 at 200.0, none over 220) | `make antenna` on the top's ECO layout, top-s7 |
| Static IR drop | 1.5% per level | partition 0.082% (0.99 mV) at 34.2 mW; top 0.131% (1.57 mV) at 192.0 mW (0.103% and 0.145%) | sign-off, demod-s13 and top-s7 |
| Clock network power | 25 mW at most (1.1 target) | 20.0 mW of the top's own 55.0 mW, in 788 tree, 117 padding and 53 trunk, arm, route, tap and trim buffers (20.0 mW) | `scripts/clock_census.py`, top-s7 |
| Power of the block | 205 mW at most (1.1 target) | 192.0 mW, each partition at its own 34.24 mW (193.2 mW) | sign-off, top-s7 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,584 cycles from the edge that samples the `bist_start` pin to `bist_done`; planted faults fail their SRAM alone | benches; `tests/netlist/bist_netlist.py` on the final netlists, top-s7 and demod-s13 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 476.5 us (510 words) with exact data and a clean realignment after a stall; at 477.45 to 477.47 us an overflow event once per frame, from 477.5 us no alignment | `tests/long`, release run |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 856 (854); every chain of both levels shifts on the final netlist | `tests/netlist/scan_shift.py` on the final netlists, demod-s13 and top-s7 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,143 cells, synthesis buffers included (32,305) | sign-off, demod-s13 |
| Top size | about 15,900 cells after synthesis (plan) | 15,809 cells, synthesis buffers included (15,819) | sign-off, top-s7 |
| Die area | partition at most 1,157,230 um2, top at most 6,987,200 um2 | 1,157,224 um2 (1,530.72 x 756 um) and 6,987,187 um2 (2,130.24 x 3,280 um) | sign-off goals, demod-s13 and top-s7 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 29 and 19 (both survivors are equivalent; top 29 and 20) | sign-off, demod-s13 and top-s7 |
| Coverage | 90% of lines and branches | partition 99.1% and 97.1%, top 99.4% and 97.8% | sign-off, demod-s13 and top-s7 |
| CI | 20 minutes (aim) | 20 min 44 s, 44 s over the aim at 4 threads, 15 passed and 0 failed, on a fresh clone of commit 706d8a6 (release 2.1's record, with `signoff/pending`) with an empty HOME and `CI_CORES=4`; the same on a fresh clone of commit 6d14ece beside the release run (release 2.0: 20 min 23 s, 14 passed) | `.ci/run` on a fresh clone |

## Closed and open

Closed: the specification, interface and review table, with rows C0 to C4 on the sample link and the clock structure, D1 to D3 on the deskew change and E1 to E7 on the east column; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels with the deskew change folded in, which passes the lock check; the four mends of release 2.1, each with a test that fails on release 2.0's RTL: the packetizer's start of data packets while an event boundary is open and a telemetry request waits (top bench, run `restart`), configuration words past address 0xFF that write nothing (unit test of `cfg_parser` and top bench, run `restart`), `BIST_EN` cleared at the first clock edge of a reset (top bench, run `reset`), and no alignment in a cycle that sees a restart notice (unit test `restart_at_align`, design review D2); the level testbenches, which kill 30 of 30 mutants at the partition and 29 of 30 at the top; constraints for the three modes at both levels, with the sample link counted from the `clk` pin; the sample link's delay line, with a setup allowance for its routed delay; the flow to GDS at both levels with their post-route ECOs, two rounds at the top; the plan's placed clock trunk, with two arm stages; the top's east column planned in lanes along its data flow (specification, East column), with an independent review of the plan and three recorded placement attempts (top-p1 to top-p3); SIGNOFF PASS at both levels from a clean checkout (releases 1.0, 1.1, 1.2, 2.0 and 2.1); flat setup and hold across both levels in every mode at slow, typical and fast, with the insertion delay limit over every flop and SRAM clock pin; the scan shift and BIST checks on both levels' final netlists; the four-state reset check; the long deskew runs at 476.5 us; the hand-off views, budget tables, scan-chain and BIST maps and the flat timing note of release 2.1; CI.

Release 2.0's own targets (not locked limits), by release 2.1's run: top setup at least +0.15 ns met (+0.215 ns); hold non-negative at three corners met; partition setup at least +0.15 ns met (+0.393 ns); partitions' `clk` pins no later than 2.42 ns met (2.277 to 2.329 ns); top clock network at most 25 mW and block at most 200 mW met (20.0 and 192.0 mW); sample link at least 0.5 ns on both sides met (+1.031 and +0.554 ns); global route without overflow met; every check that release 2.0 passed passes again, except the strict antenna deck and the skew limit, which the flat check now judges over every clock pin.

Open:

- The stricter antenna deck on the top's merged GDS fails (`make antenna LEVEL=cdm_top`, release run): five antennas over 220. Four are top gates on partition output nets, hold cells (`sg13g2_dlygate4sd3_1`) placed by the east column's edge whose inputs take 470 to 620 um of Metal3 from the partition's Metal3 pin, while the deck finds the driver's diffusion inside the partition joined only through a higher layer: `hold3609/A` on `rd_data[17]` at 649.8, `hold3666/A` on `u_deskew_reader.wr_addr[8]` at 612.0, `hold3656/A` on `u_deskew_reader.wr_addr[17]` at 599.8 and `hold3839/A` on `st_data[45]` at 518.9. The flow's own antenna check and sign-off's `antenna` check pass, since the partition's LEF gives its pins no antenna figures. The fifth, at 239.6, lies inside `u_band0` at (378.89, 640.19) um by `u_bank0`'s SRAM pins on a net that the deck does not name. A diode at each such gate, or hold cells placed by the partition's pins, is expected to remove the four, but was not tried: it needs a new layout of the top and another release run.
- The clock skew over every flop and SRAM clock pin of both levels is 1.008 ns at slow against the specification's 0.7 ns (0.641 ns at typical and 0.431 ns at fast meet it). The SRAMs of both levels are clocked `SRAM_CLOCK_ADVANCE`, 0.8 ns at slow, before the registers' mean, for their long input hold and so that their read data reach the capture flops sooner; the flops alone span 0.471 ns. Releases 1.0 to 2.0 reported the flops' skew alone as meeting the limit. The miss stands in `signoff/pending` as `clock_skew_all_pins`, and the flat check fails if its figure changes. On top-r18's figures an advance of about 0.4 ns would place the SRAMs within the limit; it was not tried, since it moves the SRAMs' input hold and read-data setup at both levels.
- Release 2.0's own target of no path between two east-column units with more than 0.5 ns in buffer stages is missed. On the release's final database with sign-off's parasitics, two of the top's five worst setup paths have more: `u_deskew_reader.fifo_ovf_q[3]` to `u_out_buffer.held[8]` (+0.249 ns, 1.08 ns in three buffer stages) and `u_deskew_reader.flush` to `u_packetizer.status_pending` (+0.249 ns, 3.33 ns in six). Three plans were tried (top-p1, top-p2 and top-p3), and top-p2's lanes were kept. Most of the buffer delay lies in the fanout trees of control nets that reach whole lanes 1 to 2.7 mm long and in the cross-band logic between the bands' port registers.
- The top's first ECO round is not timed on sign-off's extraction, and its rerouting can lose setup that its repair gained (top-r15: -0.158 ns at sign-off where its estimate gave +0.113 ns). The second round repairs on sign-off's parasitics of the first round's result, and its own rerouting is judged only by sign-off.
- Two top mutants survive, both equivalent. `u_band0.u_sync.count` never reset: the count is loaded on the only exit from the search state before it is read. `u_band2.u_fifo.restart_seen` stuck at 0 (control): since the mend of D2 the reader stops at a restart notice and cannot align again for 33 cycles, so its next read reaches the FIFO 22 cycles after that register has fallen. Release 2.0's reader could align in the notice's own cycle, and its bench killed this mutant.
- The restart in the cycle of alignment (D2) is tested in the unit bench of the top datapath only. The top bench cannot place the restart notice on the alignment cycle from its ports, so neither the mutants nor the netlist runs cover it.
- The top bench's `packet_order` check fails a data packet sent while a telemetry request has waited more than 16 cycles, which the specification allows while an event boundary is open (Top units, Event boundary). The new part of the `restart` run therefore checks that order itself and does not hand its telemetry request to that check.
- A reset clears `BIST_EN` only at a clock edge, so a reset with the clock stopped leaves it as it was. The synchroniser keeps the reset asserted until two clock edges after the pin's release, and the four-state reset check passes.
- The flow's own bound of 2.8 ns from the synchroniser to the partitions' `rst_n` pins is missed by 1.5 ns at global routing, since the partition's timing view now gives `rst_n` 1.58 ns of setup at slow, set by recovery inside the partition (run record demod-s11). Sign-off times that path from clock to clock and passes it.
- The partitions' `clk` pins arrive at 2.277 to 2.329 ns at slow, later than the plan's 2.2 ns (release 2.0: 2.088 to 2.149 ns), though within release 2.0's own 2.42 ns. The cause was not traced in this release.
- The partition keeps +0.018 ns of hold at fast, and the top +0.042 ns; the flat check reads +0.020 ns at fast across both levels. The arm delays and the west tap's trims are cells, balanced at both corners by their count, not by matched wire.
- The strict antenna deck reports ratios of 200 and above only, so the margin of the partition-edge nets below 200 is not known.

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the four-state reset check, the partition's flow through global placement with the floorplan and scan check, `signoff run --early` at both levels, the tests of the hand-off views, the maps, the flat check's clock judgement and the strict antenna check on planted inputs, and the long deskew runs. The steps run side by side within the machine's cores. To hold CI to fewer threads, set `CI_CORES` (for example `CI_CORES=3 make ci`), which caps each step's threads and stretches its time-out in proportion. Other targets:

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

The hand-off page in `doc/` lists every view, the run it comes from and what it does not cover, with the budget tables of both levels. The integration notes give the outline, pins, supplies, clock and reset entry, the sample link's conditions at the pins and the test sequences. The views, the budget tables, the scan-chain map, the BIST map and the flat timing note are generated from the release 2.1 run (runs demod-s13 and top-s7, commit 742c1c9), on the final layouts (variant `eco`). Release 1.2's came from its deskew ECO layouts (variant `deskew` of commit be78a73) and stay at that commit.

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
