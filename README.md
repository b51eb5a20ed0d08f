# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

<img src="runs/cdm_top_routed.png" alt="Routed top cdm_top with its four partitions" width="320">

**Release 1.2, commit be78a73: the deskew ECO on release 1.1's layouts, both levels signed off.** The usable skew between the bands goes from 507 words (473 us) to the plan's 510 words (476.5 us). In release 1.2 the change was a patch to release 1.1's RTL and benches, carried into release 1.1's final databases by a scripted functional ECO (flow variant `deskew`): 79 cells added and 71 removed in the partition, 94 added and 162 removed at the top, no start cell moved. A clean checkout of commit be78a73 ran `make -k signoff` (record `runs/release-1.2.rst`), which rebuilt release 1.1 with release 1.1's database SHA-256 and signed it off, then ran the ECO and gave SIGNOFF PASS for the partition's ECO configuration (run demod-s5) and the top's (run top-s4), with `equiv` against the patched RTL's synthesis and `frozen` against release 1.1's databases, and the project's own checks passed on the ECO layouts: the scan shift and memory BIST on both levels' final netlists, the four-state reset check, the long deskew runs, the flat timing check in every mode at slow, typical and fast with its insertion delay and skew, the top's floorplan check, the strict antenna deck on the top's merged GDS and the hand-off views. Release 1.1 used the same RTL less the patch and stays as recorded, and release 1.0 used the stock clock tree. Open items are listed under Closed and open.

The main branch holds release 2.0's candidate, which is not released. It re-implements both levels from the sources with the deskew change folded in (release 1.2's patches applied to `rtl/`, `tb/`, `model/` and `tests/`), with the top's east column placed in lanes along its data flow (specification, East column) and the normal flow with its post-route timing ECO. A clean checkout ran `make signoff` (record `runs/release-2.0.rst`): SIGNOFF PASS at both levels (runs demod-s9 and top-s5) and every project check passed. It is held back because it loses one figure that release 1.2 passed: the sample link keeps only +0.424 ns of setup at slow against the 0.5 ns target that releases 1.1 and 1.2 met (+0.809 ns). Its top setup margin of +0.048 ns also misses the +0.15 ns set for it. Release 1.2 therefore stays the current release, and the table below gives its figures, with release 2.0's candidate figures in the record and under Closed and open.

| Release | Commit | Runs | Record |
|---|---|---|---|
| 1.0 | 779058a | demod-s2, top-s1 | `runs/release-1.0.rst` |
| 1.1 | 208ce59 | demod-s3, top-s2 | `runs/release-1.1.rst` |
| 1.2 | be78a73 | demod-s5, top-s4 | `runs/release-1.2.rst` |
| 2.0 candidate, not released | 701d6cf | demod-s9, top-s5 | `runs/release-2.0.rst` |

To rebuild a release, check out its commit into a folder of its own, link its `build/` to an empty folder and run `make -k signoff` there, followed at release 1.0 by `make views`. Each commit carries its own flow, configurations and checks. Release 1.2's run took 2 hours 45 minutes here on 8 threads, and release 2.0's candidate run 2 hours 3 minutes. `make signoff SIGNOFF_ARGS=--record` renews the sign-off record from such a run.

## Targets and results

Figures come from the release run of release 1.2 at commit be78a73 (record `runs/release-1.2.rst`): `make -k signoff` from a clean checkout, which rebuilt release 1.1, ran the deskew ECO on both levels' final databases (runs demod-s5 and top-s4), signed off both ECO configurations and ran the project's own checks on the ECO layouts. Release 1.1's figures, where they differ, are in brackets. Bench figures come from the patched copy's benches, which ran in `signoff` at both levels through the ECO configurations and are main's benches now. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The planned sizes were corrected from the first estimates of 17,000 and 15,000 cells to the measured ones at 13 matched-filter taps, the smallest count allowed (specification, Rates and sizes). The rows marked (1.1 target) are targets that release 1.1 set itself, not limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 30 checks; top: SIGNOFF PASS, 31 checks, the lock check, `equiv` against the patched synthesis and `frozen` against release 1.1's database included (release 1.1's configurations: SIGNOFF PASS in the same run) | sign-off, demod-s5 and top-s4 |
| Setup, partition | 7.30 ns at slow, every mode | +0.186 ns (+0.187 ns) | sign-off, demod-s5 |
| Hold, partition | at slow, typical and fast, every mode | +0.017 ns at fast, +0.069 ns at typical, +0.122 ns at slow | sign-off, demod-s5 |
| Setup, top | as above | +0.055 ns at slow (+0.042 ns; release 1.0: +0.114 ns) | sign-off, top-s4 |
| Hold, top | as above | +0.003 ns at fast, +0.110 ns at typical, +0.200 ns at slow | sign-off, top-s4 |
| Sample link | 2.9 ns late, 0 early, from the `clk` pin; 0.5 ns on both sides (1.1 target) | setup +0.809 ns at slow, hold +0.508 ns at fast; +2.176 ns and +0.813 ns at typical (worst of the 26 inputs) | `make flat`, top-s4 |
| Flat timing, both levels | every mode at slow, typical and fast | setup +0.055 ns at slow, hold +0.003 ns at fast, TNS 0 everywhere | `make flat`, top-s4 |
| Insertion delay | at most 5.1 ns | 4.176 ns at slow, 2.665 ns at typical, 1.841 ns at fast over both levels (1.839 ns at fast; release 1.0: 4.033 ns at slow); partition alone 1.82 ns | `make flat`, top-s4; sign-off, demod-s5 |
| Clock skew | at most 0.7 ns over both levels | 0.467 ns at slow, 0.330 ns at typical, 0.282 ns at fast (0.464 ns at slow; release 1.0: 0.625 ns at slow); partition alone 0.286 ns | `make flat`, top-s4; sign-off, demod-s5 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 2.363 to 2.423 ns at slow on sign-off's extraction, over the plan's budget (release 1.0: 1.934 to 2.279 ns) | `scripts/port_registers.py`, top-s4 |
| Port registers' clock | within 300 ps of the mean | 0.117 ns at most (0.115 ns) | `scripts/port_registers.py` and sign-off, top-s4 |
| Clock slew | 150 ps at typical | partition 112.9 ps; top 94.2 ps (96.3 ps) | sign-off, demod-s5 and top-s4 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s5 and top-s4 |
| Antennas across the partitions' edges | ratio up to 220 with the stricter deck | 3 between 200 and 220, worst 204.9 (SRAM pin nets of the output buffer, as in release 1.1), none over 220 | `make antenna` on the top's ECO layout, top-s4 |
| Static IR drop | 1.5% per level | partition 0.069% (0.82 mV) at 35.3 mW; top 0.125% (1.50 mV) at 196.9 mW | sign-off, demod-s5 and top-s4 |
| Clock network power | 25 mW at most (1.1 target) | 20.8 mW of the top's own 55.6 mW, in 827 tree, 116 padding and 51 trunk, arm, route, tap and trim buffers (release 1.0: 50.1 mW, 2,232 padding buffers) | `scripts/clock_census.py`, top-s4 |
| Power of the block | 205 mW at most (1.1 target) | 196.9 mW, each partition at its own 35.34 mW (196.7 mW; release 1.0: 228.3 mW) | sign-off, top-s4 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,586 cycles at the top and 2,575 at a band in the benches, 2,584 and 2,575 on the final ECO netlists; planted faults fail their SRAM alone | benches; `tests/netlist/bist_netlist.py` on the ECO netlists, top-s4 and demod-s5 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 476.5 us (510 words) with exact data and a clean realignment after a stall; at 477.45 to 477.47 us an overflow event once per frame, from 477.5 us no alignment (release 1.1: 473 us, 507 words) | `tests/long` of the patched copy, release run |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 854; every chain of both levels shifts on the final ECO netlist | `tests/netlist/scan_shift.py` on the ECO netlists, demod-s5 and top-s4 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,669 cells in release 1.1's synthesis, synthesis buffers included; the patched copy's synthesis, whose cones the ECO carries in, has 32,305 | sign-off, demod-s3 and demod-s5 |
| Top size | about 15,900 cells after synthesis (plan) | 15,927 cells in release 1.1's synthesis, synthesis buffers included; the patched copy's 15,819 | sign-off, top-s2 and top-s4 |
| Die area | partition at most 1,157,230 um2, top at most 6,987,200 um2 | 1,157,224 um2 (1,530.72 x 756 um) and 6,987,187 um2 (2,130.24 x 3,280 um) | sign-off goals, demod-s5 and top-s4 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 29 and 20 (the survivor is equivalent) | sign-off, demod-s5 and top-s4 |
| Coverage | 90% of lines and branches | partition 99.1% and 97.1% (98.9% and 96.8%), top 99.4% and 97.8% | sign-off, demod-s5 and top-s4 |
| CI | 20 minutes (aim) | 19 min 53 s, 14 passed and 0 failed, on a fresh clone of commit 2b299bf (main with release 2.0's candidate) with an empty HOME and `CI_CORES=4` beside the release run; the long deskew runs now run on main's sources (release 1.2: 10 min 7 s, 17 passed, on all cores) | `.ci/run` on a fresh clone |

## Closed and open

Closed: the specification, interface and review table, with rows C0 to C4 on the sample link and the clock structure; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels, frozen since commit d675ba7; the level testbenches, which kill 30 of 30 mutants at the partition and 29 of 30 at the top; constraints for the three modes at both levels, with the sample link counted from the `clk` pin; the sample link's delay line; the flow to GDS at both levels with their post-route ECOs; the plan's placed clock trunk, the default tree since release 1.1 after three attempts (top-r10, top-r11, top-r12), with the top's clock network at 20.8 mW; registers brought back to their logic at placement, which took release 1.0's worst setup path from +0.114 to +0.711 ns; SIGNOFF PASS at both levels from a clean checkout (releases 1.0, 1.1 and 1.2); the deskew reach of 510 words (476.5 us) as a functional ECO on release 1.1's layouts (release 1.2), its first read after alignment carried in at the top as three hand-written gates (`eco/cdm_top.targets` of commit be78a73) that sign-off's `equiv` and `rtl` prove against the patched synthesis and RTL, an independent review of the change (design review rows D1 to D3), and bench cases written from the specification apart from the change; flat setup and hold across both levels in every mode at slow, typical and fast, with the insertion delay and skew limits; the scan shift and BIST checks on both levels' final netlists; the four-state reset check; the stricter antenna deck on the top's merged GDS; the hand-off views, budget tables, scan-chain and BIST maps and the flat timing note; CI; the change folded into main's sources, which pass the lock check; the top's east column planned in lanes along its data flow (specification, East column), with an independent review of the plan (design review rows E1 to E6 closed) and three recorded placement attempts (top-p1 to top-p3); release 2.0's candidate from a clean checkout with SIGNOFF PASS at both levels, the partitions' `clk` pins at 2.107 to 2.156 ns at slow (release 1.2: up to 2.423 ns), two arm stages instead of five, the top's clock network at 20.0 mW and the block at 193.3 mW.

Open:

- Release 2.0's candidate (commit 701d6cf, runs demod-s9 and top-s5) is not released, since its sample link keeps +0.424 ns of setup at slow, below the 0.5 ns that releases 1.1 and 1.2 kept. The delay line was sized at the tree stage for +0.817 ns of setup and +0.636 ns of hold, and on sign-off's extraction its nine long cells take 0.65 to 0.74 ns each at slow on the falling edge, against the 0.631 ns a cell of the trial on placement parasitics. A first attempt (top-r15) sized the line with 0.39 ns of setup allowance (`SAMPLE_SETUP_ALLOWANCE`, kept at 0 on main): the link's worst inputs of top-r14 then kept +0.984 ns of setup and +0.588 ns of hold, but the changed repair left the deskew reader's cross-band paths 0.158 ns short of setup, so those paths need more margin of their own first (`runs/top-r14.rst`, `runs/top-r15.rst`).
- Release 2.0's own target of +0.15 ns of top setup is missed: +0.048 ns at slow, on `u_channelizer.branch_i[3]` to `u_channelizer.even_diff_i[22]` in the west column, with the deskew reader's cross-band paths next at +0.086 ns. Two attempts were made, setup repair without a margin (top-r13, -0.378 ns) and with 0.4 ns (top-r14), not the three that a miss needs before it is listed as final.
- Release 2.0's own target of no path between two east-column units with more than 0.5 ns in buffer stages is missed. At global routing none of the top's five worst paths runs between east units (four of five in release 1.2's plan on the same sources), but on sign-off's parasitics the second worst, `u_deskew_reader.ovf_armed` to `rd_ptr[1]` at +0.086 ns, has 1.52 ns in buffers, and 680 paths between east units have more than 0.5 ns at the tree stage. Three plans were tried (top-p1, top-p2 and top-p3), and top-p2's lanes were kept. Most of the buffer delay lies in the fanout trees of control nets that reach whole lanes 1 to 2.7 mm long and in the cross-band logic between the bands' port registers.
- E7 of the design review: the east clock branch's channel height is a setting, not found from the partitions.
- D2 of the design review: a restart notice that reaches the reader in the cycle in which it aligns is reported as a frame lock loss (cause 1) instead of a restart (cause 0). It is present in release 1.1 too, and release 1.2 does not fix it, since the fix would change the alignment logic of the released layout for a report of the cause alone (no word of the restarted band is merged).
- Release 1.2's ECO logic has no slack figure of sign-off's own: sign-off reports each mode and corner's worst path, which lies outside it (+0.055 ns at the top), and the flow's extraction gives the new first-read path at the top 0.497 ns of setup at slow. The sign-off record rows of both ECO configurations were written by `--record` on the development build, whose final databases have the release run's SHA-256.
- One top mutant survives: `u_band0.u_sync.count` never reset. It is equivalent, since the count is loaded on the only exit from the search state before it is read.
- The sample link keeps 0.508 ns of hold at fast, within the 0.5 ns target of release 1.1 but below the plan's 0.6 to 0.8 ns, because the delay cells' slow-to-fast ratio is higher than the tree's.
- The trunk's margins are smaller than release 1.0's: the top's setup +0.055 ns (release 1.1: +0.042 ns) and hold +0.003 ns, and the partitions' pins at up to 2.42 ns against the plan's 2.2 ns, because five arm stages wait for the east column. The arm delays and the west tap's trims are cells, balanced at both corners by their count, not by matched wire.
- The strict antenna deck reports ratios of 200 and above only, so the margin of the partition-edge nets below 200 is not known.

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the four-state reset check, the partition's flow through global placement with the floorplan and scan check, `signoff run --early` at both levels, the tests of the hand-off views, the maps and the strict antenna check on planted inputs, and the long deskew runs. The steps run side by side within the machine's cores. To hold CI to fewer threads, set `CI_CORES` (for example `CI_CORES=3 make ci`), which caps each step's threads and stretches its time-out in proportion. Other targets:

| Target | What it does |
|---|---|
| `make -k signoff` | Release 2.0: both levels from a clean build to GDS with their post-route ECOs and the partition's views, `signoff` on `signoff/LEVEL.toml` at both levels, the scan shift and BIST checks on both levels' final netlists, the four-state reset check, the long deskew runs, flat timing, the top's floorplan check, the strict antenna deck on the top's merged GDS and the hand-off views. `SIGNOFF_ARGS=--record` renews the sign-off record from that run. Release 2.0's candidate ran it from a clean checkout of commit 701d6cf |
| `make views` | Hand-off views of both levels into `build/views/LEVEL/` (see the hand-off page in `doc/`) |
| `make flat` | Flat timing of both levels from their sign-off outputs in every mode at slow, typical and fast, insertion delay and skew, and the worst paths across the boundary |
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

The hand-off page in `doc/` lists every view, the run it comes from and what it does not cover, with the budget tables of both levels. The integration notes give the outline, pins, supplies, clock and reset entry, the sample link's conditions at the pins and the test sequences. The views, the budget tables, the scan-chain map, the BIST map and the flat timing note are generated from the release 1.2 run, on the ECO layouts (variant `deskew` of commit be78a73). On main, `make -k signoff` writes the views from the `eco` variant, and the pages in `doc/` stay release 1.2's until release 2.0 regenerates them.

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
