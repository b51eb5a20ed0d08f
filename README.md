# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

![Routed partition cdm_demod](runs/cdm_demod_routed.png)

**Status: not signed off.** RTL, models and both level testbenches are complete and pass. The partition is routed to GDS, and the top is placed with the partition's abstract. The full `signoff` run at either level, the top's routing and GDS, and the project's flat timing and netlist checks are open. The RTL is not frozen.

## Targets and results

Figures come from commit ab4809c and later benches on the same RTL. Flow figures are the flow's own reports at the slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns setup uncertainty; the top's rest on the partition's abstract, and placement figures have an ideal clock, so both are estimates. Runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition | 7.30 ns, setup at slow | WNS +0.415 ns, TNS 0, hold -0.021 ns (fast) after routing | run demod-r1 |
| Clock, top | 7.30 ns, setup at slow | WNS -0.046 ns, TNS -0.080 ns after placement | run top-t3 |
| Sign-off | SIGNOFF PASS at both levels | not run in full; `--only lock,design,bench,mutants` and `--early` pass | CI |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,586 cycles at the top, 2,575 at a band; faults fail their SRAM alone | benches, `bist_traffic`, `bist_fault*` |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 473 us (507 words) | `make long` (476 us is a listed miss) |
| Partition size | 17,000 cells (plan) | 25,719 logic cells at `MF_TAPS` 13 | trial synthesis, run demod-p4 |
| Top size | 15,000 cells (plan) | 14,174 logic cells | trial synthesis, run top-t1 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | run top-t3 |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 713-714 | floorplan check, runs demod-p4 and top-t1 |
| Insertion delay | at most 5.1 ns | partition registers 1.97 ns mean at slow; flat figure open | run demod-c1 |
| Clock skew | at most 0.7 ns over both levels | partition register spread 0.269 ns; flat figure open | run demod-c2 |
| Static IR drop | 1.5% per level | not measured | open |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20, top 27 and 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | partition 98.8% and 96.6%, top 99.4% and 97.8% | `signoff --only coverage` |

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

Closed: the specification, interface and review table; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels; the level testbenches with their fault, reset, restart, back-pressure, slip and BIST runs; constraints for the three modes at both levels; the flow through placement at both levels and through routing and GDS at the partition; CI.

Open, each also listed in `signoff/pending` where it is a check:

- The full `signoff` run at both levels, and the top's clock tree, routing and GDS.
- The project's own checks that need netlists or layouts: flat timing across both levels in every mode with the sample link launched from the clock pin, insertion delay and skew from that run, the scan shift simulation through every chain, the four-state reset simulation on the netlist (it runs on the RTL as Yosys reads it), and BIST on the netlist.
- Hold at the partition's west-edge input registers at the fast corner (-0.021 ns after routing).
- The deskew reach of 473 us against the plan's 476 us, because alignment costs three words of the FIFO.
- The partition is about 1.5 times its planned cell count, and its outline and the top's die (2,040 x 3,280 um) grew from the plan's with it.
- The static IR drop at both levels.
