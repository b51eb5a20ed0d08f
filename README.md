# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the sample link, the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

<img src="runs/cdm_top_routed.png" alt="Routed top cdm_top with its four partitions" width="320">

**Release 2.3, commit 00e2ec8: the top laid out again with the clock balance between the levels set on the routed layout; SIGNOFF PASS at both levels, the project's own checks passed, and the clock skew over every clock pin is a listed miss, smaller than release 2.2's at every corner but not back to release 2.1's.** Release 2.3 keeps the RTL and the partition's layout (its final database is release 2.2's by SHA-256). The top's tree stage sizes the arms' delay stages and the taps' trims on the placement estimate; routed, the trunk and the arms take longer ways round the partitions' port nets in the west column, so in release 2.2 the partitions' pins came 0.14 to 0.22 ns later on sign-off's extraction than that estimate, against 0.05 ns for the top's taps, and the skew over every flop and SRAM clock pin rose from release 2.1's 1.008 ns to 1.144 ns at slow. The top's post-route ECO now sets the balance again on sign-off's extraction at the start of each round (`flow/scripts/eco_clock.tcl`, specification, Clock structure): the taps' trims and the pairs of arms' delay stages, an end stage and up to seven extra loads on each arm, and the stages behind the top's SRAMs, each partition taken at its registers' mean latency at the pin's transition, which the partition's abstract step now measures. A clean checkout of commit 00e2ec8 ran `make signoff SIGNOFF_ARGS=--record` to its end with exit code 0 (record `runs/release-2.3.rst`): SIGNOFF PASS at both levels (runs demod-s16 and top-s10). The skew over every flop and SRAM clock pin is 1.033 ns at slow, 0.664 ns at typical and 0.457 ns at fast (release 2.2: 1.144, 0.733, 0.492 ns; release 2.1: 1.008, 0.641, 0.431 ns), listed in `signoff/pending` (row `clock_skew_all_pins`), and the flops alone span 0.448 ns (0.589 and 0.471 ns). Open items are listed under Closed and open.

| Release | Commit | Runs | Record |
|---|---|---|---|
| 1.0 | 779058a | demod-s2, top-s1 | `runs/release-1.0.rst` |
| 1.1 | 208ce59 | demod-s3, top-s2 | `runs/release-1.1.rst` |
| 1.2 | be78a73 | demod-s5, top-s4 | `runs/release-1.2.rst` |
| 2.0 first candidate, not released | 701d6cf | demod-s9, top-s5 | `runs/release-2.0.rst`, last section |
| 2.0 | 1239a83 | demod-s10, top-s6 | `runs/release-2.0.rst` |
| 2.1 | 742c1c9 | demod-s13, top-s7 | `runs/release-2.1.rst` |
| 2.2 first candidate, not released | 2fa43aa | demod-s14, top-s8 (stopped at global routing) | `runs/release-2.2.rst` |
| 2.2 | 09dbf5f | demod-s15, top-s9 | `runs/release-2.2.rst` |
| 2.3, current | 00e2ec8 | demod-s16, top-s10 | `runs/release-2.3.rst` |

To rebuild a release, check out its commit into a folder of its own, link its `build/` to an empty folder and run `make -k signoff` there, followed at release 1.0 by `make views`. Each commit carries its own flow, configurations and checks. Release 2.1 also finds the east clock branch's channel from the partitions (design review row E7), which gave release 2.0's databases by SHA-256 from its synthesis (run top-r17). Release 1.2's run took 2 hours 45 minutes here on 8 threads, release 2.0's 1 hour 57 minutes, release 2.1's 2 hours 5 minutes to its stop at the strict antenna deck, release 2.2's 2 hours 0 minutes and release 2.3's 1 hour 42 minutes. `make signoff SIGNOFF_ARGS=--record` renews the sign-off record from such a run.

## Targets and results

Figures come from the release run of release 2.3 at commit 00e2ec8 (record `runs/release-2.3.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout, which built both levels from the sources, signed them off (runs demod-s16 and top-s10) and ran the project's own checks on their final layouts (variant `eco`). Release 2.2's figures (runs demod-s15 and top-s9), where they differ, are in brackets; the partition's are release 2.2's, since its layout is the same. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The rows marked (1.1 target) are targets that release 1.1 set itself, not limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks; the `record` check not applicable in a run with `--record` | sign-off, demod-s16 and top-s10 |
| Setup, partition | 7.30 ns at slow, every mode | +0.401 ns | sign-off, demod-s16 |
| Hold, partition | at slow, typical and fast, every mode | +0.018 ns at fast, +0.083 ns at typical, +0.078 ns at slow | sign-off, demod-s16 |
| Setup, top | as above | +0.208 ns at slow (+0.200 ns) | sign-off, top-s10 |
| Hold, top | as above | +0.042 ns at fast, +0.123 ns at typical, +0.165 ns at slow (+0.040, +0.099, +0.178 ns) | sign-off, top-s10 |
| Sample link | 2.9 ns late, 0 early, from the `clk` pin; 0.5 ns on both sides (1.1 target) | setup +0.923 ns at slow, hold +0.511 ns at fast, hold +1.511 ns at slow (worst of the 26 inputs) (+0.885 and +0.538 ns) | `make flat`, top-s10 |
| Flat timing, both levels | every mode at slow, typical and fast | setup +0.207 ns at slow, hold +0.017 ns at fast, TNS 0 everywhere (+0.200 and +0.025 ns) | `make flat`, top-s10 |
| Insertion delay | at most 5.1 ns to any flop or SRAM clock pin | 3.790 ns at slow, 2.409 ns at typical, 1.654 ns at fast over every flop and SRAM clock pin of both levels (3.900, 2.474, 1.685 ns) | `make flat`, top-s10 |
| Clock skew | at most 0.7 ns over both levels | **missed at slow, listed**: 1.033 ns at slow over every flop and SRAM clock pin of both levels, 0.664 ns at typical, 0.457 ns at fast; the flops alone 0.448, 0.300 and 0.239 ns, and the SRAM clock pins 0.657 to 0.828 ns before the flops' mean at slow (release 2.2: 1.144, 0.733, 0.492 ns, flops alone 0.589 ns; release 2.1: 1.008, 0.641, 0.431 ns, flops alone 0.471 ns) | `make flat`, top-s10 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 2.044 to 2.091 ns at slow on sign-off's extraction; 0.880 to 0.917 ns at fast (2.191 to 2.272 and 0.935 to 0.975 ns) | `scripts/port_registers.py`, top-s10 |
| Port registers' clock | within 300 ps of the mean | 0.079 ns at most (0.091 ns) | `scripts/port_registers.py` and sign-off, top-s10 |
| Clock slew | 150 ps at typical | partition 102.7 ps; top 50.8 ps | sign-off, demod-s16 and top-s10 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s16 and top-s10 |
| Antennas across the partitions' edges and at the SRAMs' pins | ratio up to 220 with the stricter deck (the kit's limit is 200) | no marker at all on the merged top GDS: 0 over 220 and 0 between 200 and 220 | `make antenna` on the top's ECO layout, top-s10 |
| Static IR drop | 1.5% per level | partition 0.082% (0.99 mV) at 34.2 mW; top 0.178% (2.14 mV) at 192.0 mW | sign-off, demod-s16 and top-s10 |
| Clock network power | 25 mW at most (1.1 target) | 20.3 mW of the top's own 55.1 mW, in 777 tree, 106 padding and 66 trunk, arm, route, tap and trim buffers and extra loads (20.0 mW) | `scripts/clock_census.py`, top-s10 |
| Power of the block | 205 mW at most (1.1 target) | 192.0 mW, each partition at its own 34.24 mW (191.7 mW) | sign-off, top-s10 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,584 cycles from the edge that samples the `bist_start` pin to `bist_done`; planted faults fail their SRAM alone | benches; `tests/netlist/bist_netlist.py` on the final netlists, top-s10 and demod-s16 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 476.5 us (510 words) with exact data and a clean realignment after a stall; at 477.45 to 477.47 us an overflow event once per frame, from 477.5 us no alignment | `tests/long`, release run |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 856; every chain of both levels shifts on the final netlist | `tests/netlist/scan_shift.py` on the final netlists, demod-s16 and top-s10 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,143 cells, synthesis buffers included | sign-off, demod-s16 |
| Top size | about 15,900 cells after synthesis (plan) | 15,809 cells, synthesis buffers included | sign-off, top-s10 |
| Die area | partition at most 1,157,230 um2, top at most 6,987,200 um2 | 1,157,224 um2 (1,530.72 x 756 um) and 6,987,187 um2 (2,130.24 x 3,280 um) | sign-off goals, demod-s16 and top-s10 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 29 and 19 (both survivors are equivalent) | sign-off, demod-s16 and top-s10 |
| Coverage | 90% of lines and branches | partition 99.1% and 97.1%, top 99.4% and 97.8% | sign-off, demod-s16 and top-s10 |
| CI | 20 minutes (aim) | 16 min 7 s at 4 threads, 15 passed and 0 failed, on a fresh clone of commit 00e2ec8 (the release commit) with an empty HOME and `CI_CORES=4`, beside the release run; 16 min 50 s, 15 passed, on commit be0a238 (release 2.2: 20 min 46 s, 15 passed) | `.ci/run` on a fresh clone |

## Closed and open

Closed: the specification, interface and review table, with rows C0 to C4 on the sample link and the clock structure, D1 to D3 on the deskew change and E1 to E7 on the east column; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels with the deskew change folded in, which passes the lock check; the four mends of release 2.1, each with a test that fails on release 2.0's RTL: the packetizer's start of data packets while an event boundary is open and a telemetry request waits (top bench, run `restart`), configuration words past address 0xFF that write nothing (unit test of `cfg_parser` and top bench, run `restart`), `BIST_EN` cleared at the first clock edge of a reset (top bench, run `reset`), and no alignment in a cycle that sees a restart notice (unit test `restart_at_align`, design review D2); the level testbenches, which kill 30 of 30 mutants at the partition and 29 of 30 at the top; constraints for the three modes at both levels, with the sample link counted from the `clk` pin; the sample link's delay line, with a setup allowance for its routed delay; the flow to GDS at both levels with their post-route ECOs, two rounds at the top; the plan's placed clock trunk, with the balance between the levels set again on the routed layout in each round of the top's post-route ECO (release 2.3), which brings the partitions' `clk` pins within the plan's 2.2 ns; the top's east column planned in lanes along its data flow (specification, East column), with an independent review of the plan and three recorded placement attempts (top-p1 to top-p3); SIGNOFF PASS at both levels from a clean checkout (releases 1.0, 1.1, 1.2, 2.0, 2.1, 2.2 and 2.3); the strict antenna deck on the merged top GDS with no marker (releases 2.2 and 2.3), with the SRAM's own metal in the flow's antenna repair, a diode beside each signal port of the partition but `clk` and a diode beside each top gate on a partition output; flat setup and hold across both levels in every mode at slow, typical and fast, with the insertion delay limit over every flop and SRAM clock pin; the scan shift and BIST checks on both levels' final netlists; the four-state reset check; the long deskew runs at 476.5 us; the hand-off views, budget tables, scan-chain and BIST maps and the flat timing note of release 2.3; CI.

Release 2.0's own targets (not locked limits), by release 2.3's run: top setup at least +0.15 ns met (+0.208 ns); hold non-negative at three corners met; partition setup at least +0.15 ns met (+0.401 ns); partitions' `clk` pins no later than 2.42 ns met (2.044 to 2.091 ns); top clock network at most 25 mW and block at most 200 mW met (20.3 and 192.0 mW); sample link at least 0.5 ns on both sides met (+0.923 and +0.511 ns); global route without overflow met; every check that release 2.0 passed passes again, except the skew limit, which the flat check now judges over every clock pin.

Open:

- The antenna protection across the partitions' edges is judged only by the strict antenna deck on the merged top GDS (`make antenna`, no marker in releases 2.2 and 2.3). OpenROAD's antenna check and sign-off's `antenna` check do not see the partition's wire behind a pin, since the partition's abstract gives its pins no antenna figures; they rely on the diodes beside the partition's ports and beside the top's gates on partition outputs. Whether a port diode joins its pin below Metal4 is left to the router and was not checked net by net. The diodes that the top's hooks place are legalised away from their gates (in a trial on top-r18's database, a median 10.6 um and up to 30.4 um), so a later round may add a second diode to the same gate; release 2.3's two ECO rounds added 17 and 16.
- The clock skew over every flop and SRAM clock pin of both levels is 1.033 ns at slow against the specification's 0.7 ns, and 0.664 ns at typical and 0.457 ns at fast meet it. That is smaller than release 2.2's 1.144, 0.733 and 0.492 ns but not back to release 2.1's 1.008, 0.641 and 0.431 ns. Each partition clocks its SRAMs `SRAM_CLOCK_ADVANCE`, 0.8 ns at slow, before its own registers' mean, for their long input hold and so that their read data reach the capture flops sooner, so one partition's own clock pins already span 0.959 ns at slow; the rest is left by the balance of the levels. The post-route ECO times each of its clock trims on the routed parasitics, but a new connection has no parasitics of its own there, and rerouting the changed nets moved the copies 0.03 to 0.10 ns later than each round had timed them, most where an arm took seven extra loads (top-r25, record `runs/release-2.3.rst`); after the second round, which is the last, the copies' registers lie 0.014 to 0.071 ns after the top's mean at slow and the output buffer's earliest SRAM 0.8 ns before it. The balance only delays an SRAM or takes out stages of its own, and it cannot advance a pair of arms that has no delay stage left, which the second round of release 2.3 asked for once and found none (specification, Clock structure). At fast the top's own registers reach 0.094 ns past their mean and the SRAMs lie up to 0.36 ns before it. The miss stands in `signoff/pending` as `clock_skew_all_pins`, and the flat check fails if its figure changes. An advance of about 0.4 ns would place the SRAMs within the limit; it was not tried, since it moves the SRAMs' input hold and read-data setup at both levels.
- Release 2.0's own target of no path between two east-column units with more than 0.5 ns in buffer stages is not shown met. Only the top's five worst setup paths on the release's final database with sign-off's parasitics are read: in release 2.3 four lie inside `u_cfg_parser` and one runs from it to `u_packetizer` (+0.207 to +0.302 ns, 1.3 to 3.0 ns in buffer stages), and none runs between east-column units. In release 2.1 two of the five did, with up to 3.33 ns in buffer stages. Three plans of the east column were tried (top-p1, top-p2 and top-p3), and top-p2's lanes were kept.
- The top's first ECO round is not timed on sign-off's extraction, and its rerouting can lose setup that its repair gained (top-r15: -0.158 ns at sign-off where its estimate gave +0.113 ns). The second round repairs on sign-off's parasitics of the first round's result, and its own rerouting is judged only by sign-off.
- Two top mutants survive, both equivalent. `u_band0.u_sync.count` never reset: the count is loaded on the only exit from the search state before it is read. `u_band2.u_fifo.restart_seen` stuck at 0 (control): since the mend of D2 the reader stops at a restart notice and cannot align again for 33 cycles, so its next read reaches the FIFO 22 cycles after that register has fallen. Release 2.0's reader could align in the notice's own cycle, and its bench killed this mutant.
- The restart in the cycle of alignment (D2) is tested in the unit bench of the top datapath only. The top bench cannot place the restart notice on the alignment cycle from its ports, so neither the mutants nor the netlist runs cover it.
- The top bench's `packet_order` check fails a data packet sent while a telemetry request has waited more than 16 cycles, which the specification allows while an event boundary is open (Top units, Event boundary). The new part of the `restart` run therefore checks that order itself and does not hand its telemetry request to that check.
- A reset clears `BIST_EN` only at a clock edge, so a reset with the clock stopped leaves it as it was. The synchroniser keeps the reset asserted until two clock edges after the pin's release, and the four-state reset check passes.
- The flow's own bound of 2.8 ns from the synchroniser to the partitions' `rst_n` pins was missed by 1.5 ns at global routing in run demod-s11's views, since the partition's timing view gives `rst_n` 1.58 ns of setup at slow, set by recovery inside the partition (run record demod-s11); it was not measured again in release 2.2. Sign-off times that path from clock to clock and passes it.
- The partition keeps +0.018 ns of hold at fast, and the top +0.042 ns; the flat check reads +0.017 ns at fast across both levels, on the path from `scan_in[6]` into `u_band0`. The arm delays and the taps' trims are cells, balanced at slow by their count, not by matched wire.
- The clock balance hangs up to seven extra loads on the net to each partition's pin, the inputs of `sg13g2_buf_16` cells whose outputs stay open (3, 1, 7 and 7 on the four arms in release 2.3), as a fine delay step of a few picoseconds. They draw clock power for no function, and sign-off's electrical check counts them in the net's fanout, which is why there are at most seven.
- The strict antenna deck reports ratios of 200 and above only, so the margin of the nets below 200 is not known.
- The top's global routing holds back 0.55 of Metal2 (0.65 at the partition and in the ECO's incremental routing). Release 2.1's top needed 19 of its 30 extra iterations at 0.65, and the first release 2.2 candidate overflowed at 0.65 on two gcells; releases 2.2 and 2.3 needed 12 at 0.55 (the same placed database), so the top's global routing still has little room beside the output buffer's SRAMs.

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the four-state reset check, the partition's flow through global placement with the floorplan and scan check, `signoff run --early` at both levels, the tests of the hand-off views, the maps, the flat check's clock judgement, the strict antenna check and the SRAM LEF's antenna scaling on planted inputs, and the long deskew runs. The steps run side by side within the machine's cores. To hold CI to fewer threads, set `CI_CORES` (for example `CI_CORES=3 make ci`), which caps each step's threads and stretches its time-out in proportion. Other targets:

| Target | What it does |
|---|---|
| `make -k signoff` | Both levels from a clean build to GDS with their post-route ECOs (two rounds at the top) and the partition's views, `signoff` on `signoff/LEVEL.toml` at both levels, the scan shift and BIST checks on both levels' final netlists, the four-state reset check, the long deskew runs, the top's floorplan check, the strict antenna deck on the top's merged GDS, the hand-off views and, last, flat timing. `SIGNOFF_ARGS=--record` renews the sign-off record from that run. Release 2.3 ran it from a clean checkout of commit 00e2ec8 |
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

The hand-off page in `doc/` lists every view, the run it comes from and what it does not cover, with the budget tables of both levels. The integration notes give the outline, pins, supplies, clock and reset entry, the sample link's conditions at the pins and the test sequences. The views, the budget tables, the scan-chain map, the BIST map and the flat timing note are generated from the release 2.3 run (runs demod-s16 and top-s10, commit 00e2ec8), on the final layouts (variant `eco`). Release 1.2's came from its deskew ECO layouts (variant `deskew` of commit be78a73) and stay at that commit.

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
