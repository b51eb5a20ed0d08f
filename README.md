# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

![Routed top cdm_top with its four partitions](runs/cdm_top_routed.png)

**Status: both levels signed off by `signoff`; the project's sample-link check is open. RTL frozen.** RTL, models and both level testbenches are complete and pass, and the RTL has not changed since commit d675ba7. The partition `cdm_demod` ends in SIGNOFF PASS (run demod-s1, rebuilt from a clean build with the same figures) and the top `cdm_top` with its four copies ends in SIGNOFF PASS on its ECO layout (run top-r8, commit f2a7910). The project's flat check across both levels passes setup and hold in every mode and corner and the insertion delay and skew limits, and misses hold on the sample link launched from the `clk` pin. Every open item is listed below and, where it is a check, in `signoff/pending`.

## Targets and results

Figures come from runs demod-s1 (partition, sign-off with its own extraction at each corner, rebuilt on commit b12b8a2) and top-r8 (top, flow and ECO of commit f2a7910 on the partition of demod-s1, the top's sign-off and the project's flat check), and from the benches on the frozen RTL. Runs are recorded in `runs/`, with their figures in `runs/runs.csv` and sign-off's own record in `runs/signoff.csv`. The planned sizes were corrected from the first estimates of 17,000 and 15,000 cells to the measured ones at 13 matched-filter taps, the smallest count allowed. The demodulator chain alone synthesizes to 22,256 cells there, and synthesis adds about 6,950 buffers to each partition (specification, Rates and sizes).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks; top: SIGNOFF PASS, 30 checks | sign-off, demod-s1 and top-r8 |
| Setup, partition | 7.30 ns at slow, every mode | +0.187 ns | sign-off, demod-s1 |
| Hold, partition | at slow and fast, every mode | +0.017 ns at fast, +0.122 ns at slow | sign-off, demod-s1 |
| Setup, top | as above | +0.031 ns at slow | sign-off, top-r8 |
| Hold, top | as above | +0.004 ns at fast, +0.037 ns at slow | sign-off, top-r8 |
| Flat timing, both levels | every mode at slow and fast | setup +0.031 ns at slow, hold +0.004 ns at fast and +0.037 ns at slow, TNS 0 everywhere | `make flat`, top-r8 |
| Sample link from the pin | slack of at least 0 at both corners | hold -2.819 ns at slow, -1.367 ns at fast; setup +5.635 ns (open) | `make flat`, top-r8 |
| Insertion delay | at most 5.1 ns | 3.953 ns at slow over both levels; partition alone 1.82 ns | `make flat`, top-r8; sign-off, demod-s1 |
| Clock skew | at most 0.7 ns over both levels | 0.573 ns at slow, 0.385 ns at typical, 0.323 ns at fast; partition alone 0.286 ns | `make flat`, top-r8; sign-off, demod-s1 |
| Partition clock pins | 2.2 ns from the top's pin (plan) | 1.95 to 2.04 ns at slow, by the tree stage's estimate | flow, top-r8 |
| Clock slew | 150 ps at typical | partition 112.9 ps; top 114.0 ps | sign-off, demod-s1 and top-r8 |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 at both levels | sign-off, demod-s1 and top-r8 |
| Static IR drop | 1.5% per level | partition 0.069% (0.82 mV) at 35.3 mW; top 0.240% (2.87 mV) at 227.9 mW | sign-off, demod-s1 and top-r8 |
| SRAM read-pin load | 64 fF | 58.3 fF at most in the partition | sign-off, demod-s1 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,586 cycles at the top, 2,575 at a band; planted faults fail their SRAM alone, on RTL and on both levels' routed netlists | benches; `make bist-netlist`, demod-s1 and top-r8 |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 473 us (507 words) (open) | `make long` |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 854; every chain of both levels shifts on the routed netlist | `make scan-shift`, demod-s1 and top-r8 |
| Partition size | about 32,700 cells after synthesis (plan) | 32,669 cells after synthesis, its buffers included | sign-off, demod-s1 |
| Top size | about 15,900 cells after synthesis (plan) | 15,927 cells after synthesis, its buffers included | sign-off, top-r8 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Die and core | plan's outlines | partition die 1,530.72 x 756 um, core 1,490.4 x 725.76 um; top die 2,130.24 x 3,280 um, core (10.08, 7.56) to (2,120.64, 3,269.7) um | flow configuration |
| Channels between partitions | at most 50 um | 49.14 um | flow configuration |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 27 and 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | partition 98.9% and 96.8%, top 99.4% and 97.8% | `signoff --only coverage` |

## Using the repository

You need the tools of the IHP SG13G2 flow machine on your path: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, the kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit tests of every unit against its bit-exact model, the partition's flow through global placement with the floorplan and scan check, and `signoff run --early` at both levels. Other targets:

| Target | What it does |
|---|---|
| `make bench LEVEL=cdm_top` | The level's testbench runs through `signoff` |
| `make unit` | Unit tests of the demodulator chain, the partition control units and the top units |
| `make reset-x` | The four-state reset check of the top in Icarus, on the RTL as Yosys reads it |
| `make long` | The long runs at the default frame length (473 us and 476 us of skew, realignment, a skew past the FIFO's reach) |
| `make cases` | Rebuilds every generated case in `tests/cases` from the models |
| `make place LEVEL=cdm_demod` | The flow through global placement, one database per stage under `build/flow` |
| `make picture LEVEL=cdm_demod` | The placed layout picture into `runs/` |
| `make -f flow/flow.mk route LEVEL=cdm_demod` | Any stage of the flow, up to `finish` (GDS) and `abstract` (the partition's views for the top) |
| `make -f flow/flow.mk eco LEVEL=cdm_demod` | The partition's scripted ECO on its routed database |
| `make flat` | Flat timing of both levels from their sign-off outputs in every mode at slow and fast, the sample link launched from the pin, insertion delay and skew (see the flat timing description in `doc/`) |
| `make flat-test` | The flat check run on planted bad inputs, each of which must fail |
| `make -f flow/flow.mk eco LEVEL=cdm_top` | The top's scripted ECO on its routed database |
| `make -k signoff` | Both levels from a clean build to GDS, both levels' ECOs and the partition's views, then `signoff` at both levels and the project's own checks. It took about two hours on 8 to 12 threads here, and `-k` lets every step report |

`build/` is meant to be a link to a folder outside the checkout, for example under `/var/cache`. Without it, builds go into a plain `build/` folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock gate and reset wrappers, BIST engine), `demod/` (partition), `top/` |
| `tb/` | Level testbenches and the project's SRAM simulation model |
| `model/cdm_model/` | Bit-exact Python models of every unit, the level model and the stimulus generator |
| `tests/` | `cases/` (generated inputs), `unit/` (unit tests), `long/` (long runs) |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations with the locked limits |
| `doc/` | Specification, interface, unit documents, design review |
| `runs/` | Table of runs, run records, layout pictures |
| `scripts/` | CI driver and the project's own checks |

## Closed and open

Closed: the specification, interface and review table; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels, frozen since commit d675ba7; the level testbenches with their fault, reset, restart, back-pressure, slip and BIST runs; constraints for the three modes at both levels; the flow to GDS at both levels, rebuilt from a clean build; the scripted ECO at both levels (hold, SRAM read-pin and output load, and at the top setup repair, clock buffer moves and a late gate's feed on sign-off's parasitics); the sign-off of both levels (SIGNOFF PASS, demod-s1 and top-r8); flat setup and hold across both levels in every mode and corner, and the insertion delay and skew limits over both levels; the scan shift and BIST checks on both levels' routed netlists; the four-state reset check; coverage and mutants in CI.

Open, each also listed in `signoff/pending` where it is a check:

- The sample link launched from the `clk` pin misses hold by 2.819 ns at slow and 1.367 ns at fast: neither the plan's early tap nor the delay line on the sample inputs is built, and the tree as built leaves too little room for a delay line (specification, Clock structure).
- The plan's clock structure: no placed trunk or equal-arm tree; the top's stock tree is balanced after the fact by padding chains, and its estimate of long clock wires is mended on the routed layout by the ECO.
- The deskew reach of 473 us against the plan's 476 us, because alignment costs three words of the FIFO.
- `signoff` does not see antennas across the partitions' edges, whose abstract has no antenna values; the stricter antenna deck that would show them was not run.
