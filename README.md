# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

<img src="runs/cdm_top_routed.png" alt="Routed top cdm_top with its four partitions" width="320">

**Release 1.1, commit 208ce59: both levels signed off, with the placed clock trunk.** A clean checkout ran `make -k signoff`, the top's sign-off record, whose figures the new tree moves, was renewed from that run (commit 208ce59), and `make -k signoff` in the same checkout then ran to the end with exit 0, views included (record `runs/release-1.1.rst`). `signoff` gave SIGNOFF PASS for the partition `cdm_demod` (run demod-s3) and for the top `cdm_top` with its four copies (run top-s2), and the project's own checks passed: the scan shift and memory BIST on both levels' final netlists, the four-state reset check, the flat timing check in every mode at slow, typical and fast with its insertion delay and skew, the top's floorplan check, the strict antenna deck on the top's merged GDS and the hand-off views. Against release 1.0 the top's clock network draws 20.8 mW instead of 50.1 mW and the block 196.7 mW instead of 228.3 mW. The RTL has not changed since commit d675ba7, and the partition's layout is release 1.0's. Release 1.0 (commit 779058a, runs demod-s2 and top-s1, record `runs/release-1.0.rst`) used the stock clock tree and stays as recorded. Open items are listed under Closed and open, and `signoff/pending` holds the one that is a check. A functional ECO that brings the deskew reach to the plan's 510 words (the deskew ECO, `eco/`, record `runs/deskew-eco.rst`) passes its function checks on the patched RTL and gives SIGNOFF PASS on the partition's ECO layout (development build, run demod-d1), but has not closed on the top's, so it is not part of a release. Release 1.1 was rebuilt from a clean checkout of commit 1ac1e1d in the same session with databases of the same SHA-256 (`runs/release-1.1.sha256`) and SIGNOFF PASS at both levels.

## Targets and results

Figures come from the release run of release 1.1 at commit 208ce59 (record `runs/release-1.1.rst`): `make -k signoff` from a clean checkout, which built the partition (run demod-s3) and the top (run top-s2) from the RTL, signed off both and ran the project's own checks; the top's databases are those of run top-r12. Bench figures come from the frozen RTL, whose benches run in `signoff` at both levels. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The planned sizes were corrected from the first estimates of 17,000 and 15,000 cells to the measured ones at 13 matched-filter taps, the smallest count allowed (specification, Rates and sizes). The rows marked (1.1 target) are targets that release 1.1 set itself, not limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 30 checks; top: SIGNOFF PASS, 31 checks, the lock check included | sign-off, demod-s3 and top-s2 |
| Setup, partition | 7.30 ns at slow, every mode | +0.187 ns | sign-off, demod-s3 |
| Hold, partition | at slow, typical and fast, every mode | +0.017 ns at fast, +0.069 ns at typical, +0.122 ns at slow | sign-off, demod-s3 |
| Setup, top | as above | +0.042 ns at slow (release 1.0: +0.114 ns) | sign-off, top-s2 |
| Hold, top | as above | +0.003 ns at fast, +0.111 ns at typical, +0.201 ns at slow (release 1.0: +0.005 ns at fast) | sign-off, top-s2 |
| Sample link | 2.9 ns late, 0 early, from the `clk` pin; 0.5 ns on both sides (1.1 target) | setup +0.809 ns at slow, hold +0.508 ns at fast; +2.175 ns and +0.814 ns at typical (worst of the 26 inputs) | `make flat`, top-s2 |
| Flat timing, both levels | every mode at slow, typical and fast | setup +0.042 ns at slow, hold +0.003 ns at fast, TNS 0 everywhere | `make flat`, top-s2 |
| Insertion delay | at most 5.1 ns | 4.176 ns at slow, 2.665 ns at typical, 1.839 ns at fast over both levels (release 1.0: 4.033 ns at slow); partition alone 1.82 ns | `make flat`, top-s2; sign-off, demod-s3 |
| Clock skew | at most 0.7 ns over both levels | 0.464 ns at slow, 0.330 ns at typical, 0.282 ns at fast (release 1.0: 0.625 ns at slow); partition alone 0.286 ns | `make flat`, top-s2; sign-off, demod-s3 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 2.363 to 2.423 ns at slow on sign-off's extraction, over the plan's budget (release 1.0: 1.934 to 2.279 ns) | `scripts/port_registers.py`, top-s2 |
| Port registers' clock | within 300 ps of the mean | 0.115 ns at most | `scripts/port_registers.py` and sign-off, top-s2 |
| Clock slew | 150 ps at typical | partition 112.9 ps; top 96.3 ps | sign-off, demod-s3 and top-s2 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s3 and top-s2 |
| Antennas across the partitions' edges | ratio up to 220 with the stricter deck | 3 between 200 and 220, worst 204.9 (SRAM pin nets of the output buffer), none over 220 | `make antenna LEVEL=cdm_top`, top-s2 |
| Static IR drop | 1.5% per level | partition 0.069% (0.82 mV) at 35.3 mW; top 0.125% (1.50 mV) at 196.7 mW | sign-off, demod-s3 and top-s2 |
| Clock network power | 25 mW at most (1.1 target) | 20.8 mW of the top's own 55.6 mW, in 827 tree, 116 padding and 51 trunk, arm, route, tap and trim buffers (release 1.0: 50.1 mW, 2,232 padding buffers) | `scripts/clock_census.py`, top-s2 |
| Power of the block | 205 mW at most (1.1 target) | 196.7 mW, each partition at its own 35.29 mW (release 1.0: 228.3 mW) | sign-off, top-s2 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,586 cycles at the top and 2,575 at a band in the benches, 2,584 and 2,575 on the final netlists; planted faults fail their SRAM alone | benches; `make bist-netlist`, top-s2 and demod-s3 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 473 us (507 words) (open); the deskew ECO's patched RTL reaches 510 words (476.5 us), not yet on a signed-off layout | `make long`; `tests/long` of `build/eco/src` |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 854; every chain of both levels shifts on the final netlist | `make scan-shift`, demod-s3 and top-s2 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,669 cells, synthesis buffers included | sign-off, demod-s3 |
| Top size | about 15,900 cells after synthesis (plan) | 15,927 cells, synthesis buffers included | sign-off, top-s2 |
| Die area | partition at most 1,157,230 um2, top at most 6,987,200 um2 | 1,157,224 um2 (1,530.72 x 756 um) and 6,987,187 um2 (2,130.24 x 3,280 um) | sign-off goals, demod-s3 and top-s2 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 29 and 20 (the survivor is equivalent) | sign-off, demod-s3 and top-s2 |
| Coverage | 90% of lines and branches | partition 98.9% and 96.8%, top 99.4% and 97.8% | sign-off, demod-s3 and top-s2 |
| CI | 20 minutes (aim) | 11 min 46 s, 17 passed and 0 failed, on a fresh clone of commit 2a3af81 with an empty HOME, the deskew ECO's function checks included (release 1.1: 3 min 39 s, 13 passed) | `.ci/run` on a fresh clone |

## Closed and open

Closed: the specification, interface and review table, with rows C0 to C4 on the sample link and the clock structure; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels, frozen since commit d675ba7; the level testbenches, which kill 30 of 30 mutants at the partition and 29 of 30 at the top; constraints for the three modes at both levels, with the sample link counted from the `clk` pin; the sample link's delay line; the flow to GDS at both levels with their post-route ECOs; the plan's placed clock trunk, the default tree since release 1.1 after three attempts (top-r10, top-r11, top-r12), with the top's clock network at 20.8 mW; registers brought back to their logic at placement, which took release 1.0's worst setup path from +0.114 to +0.711 ns; SIGNOFF PASS at both levels from a clean checkout (releases 1.0 and 1.1); flat setup and hold across both levels in every mode at slow, typical and fast, with the insertion delay and skew limits; the scan shift and BIST checks on both levels' final netlists; the four-state reset check; the stricter antenna deck on the top's merged GDS; the hand-off views, budget tables, scan-chain and BIST maps and the flat timing note; CI.

Open:

- The deskew reach of 473 us against the plan's 476 us, because alignment costs three words of the FIFO (`signoff/pending` row `deskew_skew`, listed miss in `tests/long`). The deskew ECO removes them: its RTL patch (three constants and a first-read term) and bench patch pass `signoff`'s function checks at both levels and the long runs at 476 us and 476.5 us, and the partition's ECO layout passed sign-off's layout and timing checks on a development build. The top's ECO layout has not closed: with the read-issue term patched, three read-pointer paths missed setup by 0.19 ns and 66 registers failed `equiv`, and with those registers patched too the 723 new cells could not be placed (`runs/deskew-eco.rst`). No clean-checkout run of the ECO was made. The review of the change found three faults (design review rows D1 to D3); D2, a restart notice in the alignment cycle reported as a frame lock loss, is not fixed and is present in release 1.1 as well.
- One top mutant survives: `u_band0.u_sync.count` never reset. It is equivalent, since the count is loaded on the only exit from the search state before it is read.
- The sample link keeps 0.508 ns of hold at fast, within the 0.5 ns target of release 1.1 but below the plan's 0.6 to 0.8 ns, because the delay cells' slow-to-fast ratio is higher than the tree's.
- The trunk's margins are smaller than release 1.0's: the top's setup +0.042 ns and hold +0.003 ns, and the partitions' pins at up to 2.42 ns against the plan's 2.2 ns, because five arm stages wait for the east column. The arm delays and the west tap's trims are cells, balanced at both corners by their count, not by matched wire.
- The strict antenna deck reports ratios of 200 and above only, so the margin of the partition-edge nets below 200 is not known.

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the four-state reset check, the partition's flow through global placement with the floorplan and scan check, `signoff run --early` at both levels, the tests of the hand-off views, the maps and the strict antenna check on planted inputs, and, on the deskew ECO's patched copy, `signoff run --only lock,design,bench,coverage,mutants` at both levels and the long deskew runs. The steps run side by side within the machine's cores. Other targets:

| Target | What it does |
|---|---|
| `make -k signoff-1.1` | Release 1.1 (what `make signoff` ran before the deskew ECO). Its clean-checkout rebuild at commit 1ac1e1d took 1 hour 31 minutes here |
| `make eco-src`, `make signoff-deskew` | The patched copy under `build/eco/src`, and the deskew ECO of both levels (flow variant `deskew`) with `signoff` on `signoff/LEVEL_deskew.toml` and the project's checks on the ECO layouts; `make signoff` runs `signoff-1.1` and then `signoff-deskew`. The top's ECO does not close yet |
| `make -k signoff` | `signoff-1.1`, then `signoff-deskew`. The first builds both levels from a clean build to GDS, both post-route ECOs and the partition's views, then runs `signoff` at both levels, the project's own checks, the top's floorplan check and the hand-off views. Release 1.1's first pass took 1 hour 36 minutes here on 8 threads up to the top's sign-off, and its second pass, which built the top again, 1 hour 10 minutes |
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
| `python3 scripts/port_registers.py --out build/signoff/cdm_top` | Each port register's clock offset from the mean arrival, and the clock at the partitions' `clk` pins, on a level's sign-off output (a report) |
| `python3 scripts/clock_census.py build/signoff/cdm_top` | The clock network's cells and power by kind, from sign-off's power table |

`build/` is meant to be a link to a folder outside the checkout, for example under `/var/cache`. Without it, builds go into a plain `build/` folder.

## Hand-off

The hand-off page in `doc/` lists every view, the run it comes from and what it does not cover, with the budget tables of both levels. The integration notes give the outline, pins, supplies, clock and reset entry, the sample link's conditions at the pins and the test sequences. The scan-chain map, the BIST map and the flat timing note are generated from the release 1.1 run.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock gate and reset wrappers, BIST engine), `demod/` (partition), `top/` |
| `tb/` | Level testbenches and the project's SRAM simulation model |
| `model/cdm_model/` | Bit-exact Python models of every unit, the level model and the stimulus generator |
| `tests/` | `cases/` (generated inputs), unit tests, long runs, netlist checks, and the tests of the project's scripts |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `eco/` | The deskew ECO: RTL and bench patches, the registers and nets that it patches, and the frozen check's exceptions (generated by `scripts/eco_frozen.py`) |
| `designs/`, `signoff/` | Design descriptions, sign-off configurations with the locked limits, and the pending list |
| `doc/` | Specification, interface, unit documents, design review, integration notes, hand-off page, maps and flat timing note |
| `runs/` | Table of runs, run records, layout pictures |
| `scripts/` | CI driver and the project's own checks and generators |
