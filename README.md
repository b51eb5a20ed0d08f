# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

<img src="runs/cdm_top_routed.png" alt="Routed top cdm_top with its four partitions" width="320">

**Release 2.0, commit 1239a83: both levels re-implemented from the sources with the deskew change folded in, signed off.** Release 2.0 builds both levels from `rtl/`, which now holds release 1.2's deskew change (510 words of reach, 476.5 us), instead of carrying the change into release 1.1's layouts as release 1.2 did. The top's east column is placed in lanes along its data flow (specification, East column), and the top's post-route ECO runs in two rounds, the second on sign-off's parasitics of the first round's rerouted database. A clean checkout of commit 1239a83 ran `make signoff SIGNOFF_ARGS=--record` (record `runs/release-2.0.rst`): SIGNOFF PASS at both levels (runs demod-s10 and top-s6), and the project's own checks passed on the final layouts: the scan shift and memory BIST on both levels' final netlists, the four-state reset check, the long deskew runs, the flat timing check in every mode at slow, typical and fast with its insertion delay and skew, the top's floorplan check, the strict antenna deck on the top's merged GDS and the hand-off views. Against release 1.2, the top keeps +0.193 ns of setup instead of +0.055 ns, the partitions' `clk` pins arrive at 2.088 to 2.149 ns at slow instead of up to 2.423 ns, and the sample link keeps +0.702 ns of setup and +0.546 ns of hold. Release 2.0's first candidate (commit 701d6cf, runs demod-s9 and top-s5) signed off as well but was held back for its sample link's +0.424 ns of setup. Open items are listed under Closed and open.

| Release | Commit | Runs | Record |
|---|---|---|---|
| 1.0 | 779058a | demod-s2, top-s1 | `runs/release-1.0.rst` |
| 1.1 | 208ce59 | demod-s3, top-s2 | `runs/release-1.1.rst` |
| 1.2 | be78a73 | demod-s5, top-s4 | `runs/release-1.2.rst` |
| 2.0 first candidate, not released | 701d6cf | demod-s9, top-s5 | `runs/release-2.0.rst`, last section |
| 2.0, current | 1239a83 | demod-s10, top-s6 | `runs/release-2.0.rst` |

To rebuild a release, check out its commit into a folder of its own, link its `build/` to an empty folder and run `make -k signoff` there, followed at release 1.0 by `make views`. Each commit carries its own flow, configurations and checks. After release 2.0's commit, main finds the east clock branch's channel from the partitions (design review row E7); rebuilt with that change from the release's synthesis, the top's final database had release 2.0's SHA-256 (run top-r17). Release 1.2's run took 2 hours 45 minutes here on 8 threads, and release 2.0's 1 hour 57 minutes. `make signoff SIGNOFF_ARGS=--record` renews the sign-off record from such a run.

## Targets and results

Figures come from the release run of release 2.0 at commit 1239a83 (record `runs/release-2.0.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout, which built both levels from the sources, signed them off (runs demod-s10 and top-s6) and ran the project's own checks on their final layouts (variant `eco`). Release 1.2's figures (runs demod-s5 and top-s4), where they differ, are in brackets. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The rows marked (1.1 target) are targets that release 1.1 set itself, not limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks; the `record` check not applicable in a run with `--record` | sign-off, demod-s10 and top-s6 |
| Setup, partition | 7.30 ns at slow, every mode | +0.492 ns (+0.186 ns) | sign-off, demod-s10 |
| Hold, partition | at slow, typical and fast, every mode | +0.012 ns at fast, +0.074 ns at typical, +0.130 ns at slow (+0.017, +0.069, +0.122 ns) | sign-off, demod-s10 |
| Setup, top | as above | +0.193 ns at slow (+0.055 ns) | sign-off, top-s6 |
| Hold, top | as above | +0.039 ns at fast, +0.088 ns at typical, +0.142 ns at slow (+0.003, +0.110, +0.200 ns) | sign-off, top-s6 |
| Sample link | 2.9 ns late, 0 early, from the `clk` pin; 0.5 ns on both sides (1.1 target) | setup +0.702 ns at slow, hold +0.546 ns at fast; +2.119 ns and +0.878 ns at typical (worst of the 26 inputs) (+0.809 and +0.508 ns) | `make flat`, top-s6 |
| Flat timing, both levels | every mode at slow, typical and fast | setup +0.193 ns at slow, hold +0.027 ns at fast, TNS 0 everywhere (+0.055 and +0.003 ns) | `make flat`, top-s6 |
| Insertion delay | at most 5.1 ns | 3.959 ns at slow, 2.527 ns at typical, 1.736 ns at fast over both levels (4.176, 2.665, 1.841 ns); partition alone 1.864 ns | `make flat`, top-s6; sign-off, demod-s10 |
| Clock skew | at most 0.7 ns over both levels | 0.598 ns at slow, 0.405 ns at typical, 0.311 ns at fast (0.467, 0.330, 0.282 ns); partition alone 0.388 ns | `make flat`, top-s6; sign-off, demod-s10 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 2.088 to 2.149 ns at slow on sign-off's extraction, 0.900 to 0.927 ns at fast (2.363 to 2.423 ns) | `scripts/port_registers.py`, top-s6 |
| Port registers' clock | within 300 ps of the mean | 0.161 ns at most (0.117 ns) | `scripts/port_registers.py` and sign-off, top-s6 |
| Clock slew | 150 ps at typical | partition 107.9 ps; top 56.7 ps (112.9 and 94.2 ps) | sign-off, demod-s10 and top-s6 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s10 and top-s6 |
| Antennas across the partitions' edges | ratio up to 220 with the stricter deck | 1 at 200.0 (`u_deskew_reader.rd_ptr[34]`, Metal4), none over 220 (3 between 200 and 220, worst 204.9) | `make antenna` on the top's ECO layout, top-s6 |
| Static IR drop | 1.5% per level | partition 0.103% (1.23 mV) at 34.4 mW; top 0.145% (1.74 mV) at 193.2 mW | sign-off, demod-s10 and top-s6 |
| Clock network power | 25 mW at most (1.1 target) | 20.0 mW of the top's own 55.8 mW, in 742 tree, 111 padding and 48 trunk, arm, route, tap and trim buffers (20.8 mW) | `scripts/clock_census.py`, top-s6 |
| Power of the block | 205 mW at most (1.1 target) | 193.2 mW, each partition at its own 34.36 mW (196.9 mW) | sign-off, top-s6 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,584 cycles from the edge that samples the `bist_start` pin to `bist_done`; planted faults fail their SRAM alone | benches; `tests/netlist/bist_netlist.py` on the final netlists, top-s6 and demod-s10 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 476.5 us (510 words) with exact data and a clean realignment after a stall; at 477.45 to 477.47 us an overflow event once per frame, from 477.5 us no alignment | `tests/long`, release run |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 854; every chain of both levels shifts on the final netlist | `tests/netlist/scan_shift.py` on the final netlists, demod-s10 and top-s6 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,305 cells, synthesis buffers included (release 1.1's synthesis, before the deskew change: 32,669) | sign-off, demod-s10 |
| Top size | about 15,900 cells after synthesis (plan) | 15,819 cells, synthesis buffers included (release 1.1's: 15,927) | sign-off, top-s6 |
| Die area | partition at most 1,157,230 um2, top at most 6,987,200 um2 | 1,157,224 um2 (1,530.72 x 756 um) and 6,987,187 um2 (2,130.24 x 3,280 um) | sign-off goals, demod-s10 and top-s6 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 29 and 20 (the survivor is equivalent) | sign-off, demod-s10 and top-s6 |
| Coverage | 90% of lines and branches | partition 99.1% and 97.1%, top 99.4% and 97.8% | sign-off, demod-s10 and top-s6 |
| CI | 20 minutes (aim) | 20 min 23 s, 23 s over the aim at 4 threads, 14 passed and 0 failed, on a fresh clone of commit 8e7c1ca (release 2.0 with the E7 change) with an empty HOME and `CI_CORES=4`; 18 min 54 s on a fresh clone of commit fe4a8ab (release 2.0's build files) beside the release run (release 1.2: 10 min 7 s, 17 passed, on all cores) | `.ci/run` on a fresh clone |

## Closed and open

Closed: the specification, interface and review table, with rows C0 to C4 on the sample link and the clock structure, D1 and D3 on the deskew change and E1 to E7 on the east column; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels with the deskew change folded in, which passes the lock check; the level testbenches, which kill 30 of 30 mutants at the partition and 29 of 30 at the top; constraints for the three modes at both levels, with the sample link counted from the `clk` pin; the sample link's delay line, with a setup allowance for its routed delay; the flow to GDS at both levels with their post-route ECOs, two rounds at the top; the plan's placed clock trunk, with two arm stages and the partitions' `clk` pins at 2.088 to 2.149 ns at slow; the top's east column planned in lanes along its data flow (specification, East column), with an independent review of the plan and three recorded placement attempts (top-p1 to top-p3); SIGNOFF PASS at both levels from a clean checkout (releases 1.0, 1.1, 1.2 and 2.0); flat setup and hold across both levels in every mode at slow, typical and fast, with the insertion delay and skew limits; the scan shift and BIST checks on both levels' final netlists; the four-state reset check; the long deskew runs at 476.5 us; the stricter antenna deck on the top's merged GDS; the hand-off views, budget tables, scan-chain and BIST maps and the flat timing note of release 2.0; CI.

Release 2.0's own targets (not locked limits), by the release run: top setup at least +0.15 ns met (+0.193 ns, at the third attempt: top-r13 without a repair margin, top-r14 with 0.4 ns, top-r16 with the second ECO round); hold non-negative at three corners met; partition setup at least +0.15 ns met (+0.492 ns); partitions' `clk` pins no later than 2.42 ns met (2.088 to 2.149 ns, set by the west column's tap group); top clock network at most 25 mW and block at most 200 mW met (20.0 and 193.2 mW); sample link at least 0.5 ns on both sides met (+0.702 and +0.546 ns); global route without overflow met; every check that release 1.2 passed passes again.

Open:

- Release 2.0's own target of no path between two east-column units with more than 0.5 ns in buffer stages is missed. On the release's final database with sign-off's parasitics, three of the top's five worst setup paths have more: `u_packetizer.state[1]` to `u_packetizer.fixed[79]` and `fixed[78]` (+0.199 and +0.201 ns, 4.32 ns in eleven buffer stages, the load enables of the packetizer's 80 `fixed` registers) and `u_deskew_reader.ovf_armed` to `u_out_buffer.stored[9]` (+0.214 ns, 0.73 ns). At global routing none of the five ran between east units (four of five with release 1.2's plan on the same sources). Three plans were tried (top-p1, top-p2 and top-p3), and top-p2's lanes were kept. Most of the buffer delay lies in the fanout trees of control nets that reach whole lanes 1 to 2.7 mm long and in the cross-band logic between the bands' port registers.
- The top's first ECO round is not timed on sign-off's extraction, and its rerouting can lose setup that its repair gained (top-r15: -0.158 ns at sign-off where its estimate gave +0.113 ns). The second round repairs on sign-off's parasitics of the first round's result, and its own rerouting is judged only by sign-off.
- D2 of the design review: a restart notice that reaches the reader in the cycle in which it aligns is reported as a frame lock loss (cause 1) instead of a restart (cause 0). It is present in every release, since the fix would change the alignment logic for a report of the cause alone (no word of the restarted band is merged).
- One top mutant survives: `u_band0.u_sync.count` never reset. It is equivalent, since the count is loaded on the only exit from the search state before it is read.
- The partition keeps +0.012 ns of hold at fast, and the top +0.039 ns; the flat check reads +0.027 ns at fast across both levels. The arm delays and the west tap's trims are cells, balanced at both corners by their count, not by matched wire.
- The strict antenna deck reports ratios of 200 and above only, so the margin of the partition-edge nets below 200 is not known.

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the four-state reset check, the partition's flow through global placement with the floorplan and scan check, `signoff run --early` at both levels, the tests of the hand-off views, the maps, the flat check's clock judgement and the strict antenna check on planted inputs, and the long deskew runs. The steps run side by side within the machine's cores. To hold CI to fewer threads, set `CI_CORES` (for example `CI_CORES=3 make ci`), which caps each step's threads and stretches its time-out in proportion. Other targets:

| Target | What it does |
|---|---|
| `make -k signoff` | Release 2.0: both levels from a clean build to GDS with their post-route ECOs (two rounds at the top) and the partition's views, `signoff` on `signoff/LEVEL.toml` at both levels, the scan shift and BIST checks on both levels' final netlists, the four-state reset check, the long deskew runs, flat timing, the top's floorplan check, the strict antenna deck on the top's merged GDS and the hand-off views. `SIGNOFF_ARGS=--record` renews the sign-off record from that run. Release 2.0 ran it from a clean checkout of commit 1239a83 |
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
| `make -f flow/flow.mk functional-eco LEVEL=cdm_demod FUNCTIONAL_ECO_SRC=DIR` | A functional ECO on a level's final layout (variant `eco`) into variant `functional`: the changed copy of the sources in `DIR` synthesised, and the cones of the registers and nets named in `eco/LEVEL.targets` carried in with every other cell fixed. `scripts/eco_frozen.py LEVEL` then lists the removed gates for sign-off's `frozen` check. No ECO is open on main |
| `python3 scripts/port_registers.py --out build/signoff/cdm_top` | Each port register's clock offset from the mean arrival, and the clock at the partitions' `clk` pins, on a level's sign-off output (a report) |
| `python3 scripts/clock_census.py build/signoff/cdm_top` | The clock network's cells and power by kind, from sign-off's power table |

`build/` is meant to be a link to a folder outside the checkout, for example under `/var/cache`. Without it, builds go into a plain `build/` folder.

## Hand-off

The hand-off page in `doc/` lists every view, the run it comes from and what it does not cover, with the budget tables of both levels. The integration notes give the outline, pins, supplies, clock and reset entry, the sample link's conditions at the pins and the test sequences. The views, the budget tables, the scan-chain map, the BIST map and the flat timing note are generated from the release 2.0 run (runs demod-s10 and top-s6, commit 1239a83), on the final layouts (variant `eco`). Release 1.2's came from its deskew ECO layouts (variant `deskew` of commit be78a73) and stay at that commit.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock gate and reset wrappers, BIST engine), `demod/` (partition), `top/` |
| `tb/` | Level testbenches and the project's SRAM simulation model |
| `model/cdm_model/` | Bit-exact Python models of every unit, the level model and the stimulus generator |
| `tests/` | `cases/` (generated inputs), unit tests, long runs, netlist checks, and the tests of the project's scripts |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts settings, the project's hook scripts, the post-route timing ECO and the functional ECO stage |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations with the locked limits (no pending list: nothing is open in sign-off) |
| `doc/` | Specification, interface, unit documents, design review, integration notes, hand-off page, maps and flat timing note |
| `runs/` | Table of runs, run records, layout pictures |
| `scripts/` | CI driver and the project's own checks and generators |
