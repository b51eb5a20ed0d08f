# Aalborg-CDM

Aalborg-CDM is the four-band channelizer and demodulator of a split-band ground receiver, built on IHP SG13G2 for 137 MHz. It takes one complex 12-bit sample per clock, splits it into four QPSK subbands with a polyphase channelizer, demodulates each band in its own copy of the hardened partition `cdm_demod` (matched filter, Farrow interpolator with Gardner timing loop, derotator with carrier loop, frame sync and a deskew FIFO on two SRAMs), aligns the bands on their frame markers and sends the merged bytes on an 8-bit AXI4-Stream port. The top `cdm_top` holds the channelizer, the configuration parser, the deskew reader and merger, a two-SRAM output buffer, the packetizer and the BIST controller. Ten SRAMs carry March C- BIST engines, and both levels have four scan chains.

![Routed top cdm_top with its four partitions](runs/cdm_top_routed.png)

**Status: not signed off.** RTL, models and both level testbenches are complete and pass. Both levels are routed to GDS. The partition's full `signoff` run passes every check but two small misses (hold by 0.014 ns at the fast corner on three input registers, and the load on two SRAM read pins). The top's full `signoff` run on its routed layout fails on hold, clock slew, electrical and an SRAM clocked behind a clock gate, and its fixes, the flat timing across both levels and the RTL freeze are open. The RTL is not frozen.

## Targets and results

Figures come from commits ab4809c (partition layout, run demod-r1), 8dda1eb (top layout, run top-r1) and the benches on the same RTL. "Sign-off" figures are from a full `signoff run signoff/cdm_demod.toml` on demod-r1, with its own extraction at each corner. "Flow" figures are the flow's own reports with its nominal extraction at the slow corner (1.08 V, 125 C), 5% derates and 0.22 ns setup uncertainty, so they are estimates. Runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: OPEN, every check passes but hold and electrical (below); top: FAIL, misses listed in `signoff/pending` | sign-off on demod-r1 |
| Setup, partition | 7.30 ns at slow, every mode | +0.185 ns | sign-off on demod-r1 |
| Hold, partition | at slow and fast, every mode | -0.014 ns at fast on 3 input registers (open) | sign-off on demod-r1 |
| Setup and hold, top | as above | setup +0.063 ns, hold -0.192 ns at slow (open) | flow, run top-r1 |
| DRC, LVS, antennas, router | none | partition 0, clean, 0, 0; top 0 antenna and router violations, decks not run | sign-off on demod-r1; flow, top-r1 |
| SRAM read-pin load | 64 fF | 69.4 fF and 65.9 fF on two pins (open) | sign-off on demod-r1 |
| Insertion delay | at most 5.1 ns | partition 1.82 ns at slow; flat figure open | sign-off on demod-r1 |
| Clock skew | at most 0.7 ns over both levels | partition 0.289 ns; top registers spread 0.93 ns at slow (open) | sign-off on demod-r1; flow, top-c1 |
| Static IR drop | 1.5% per level | partition 0.07% (0.82 mV) at 35.3 mW; top not measured | sign-off on demod-r1 |
| Output rate | at most 8.0 clocks per payload byte | 8.000 | top bench, run `workload` |
| BIST | March C- on all ten SRAMs in under 4,000 cycles | 2,586 cycles at the top, 2,575 at a band; planted faults fail their SRAM alone, on RTL and on the partition's routed netlist | benches; `make bist-netlist` |
| Carrier loop | at most 8 cycles | 7 cycles | demodulator unit bench |
| Deskew read | at most 7 cycles | 6 cycles | assertion `read_latency`, top bench |
| Deskew reach | 476 us of skew (plan) | 473 us (507 words) (open) | `make scan-shift LEVEL=cdm_demod` | Traces every scan chain in a level's netlist and shifts a pattern through all of them in Verilator |
| `make bist-netlist LEVEL=cdm_demod` | Memory BIST on a level's netlist, with planted faults |
| `make long` |
| Scan chains | 4 per level, within 10% of the mean | partition 4 x 753-754, top 4 x 854; every chain shifts on the netlist | `make scan-shift` |
| Partition size | 17,000 cells (plan) | 25,717 logic cells at `MF_TAPS` 13 | sign-off on demod-r1 |
| Top size | 15,000 cells (plan) | 14,174 logic cells | trial synthesis, run top-t1 |
| Starting utilization | 52% | 51.3% | run demod-p4 |
| Channels between partitions | at most 50 um | 49.14 um | run top-t3 |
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
| `make -k signoff` | Both levels from a clean build to GDS, the partition's ECO and views, then `signoff` at both levels and the project's own checks. It takes hours, and `-k` lets every step report |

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

Closed: the specification, interface and review table; bit-exact models of every unit and the cycle-exact top model for the loop telemetry; the RTL of both levels; the level testbenches with their fault, reset, restart, back-pressure, slip and BIST runs; constraints for the three modes at both levels; the flow to GDS at both levels; the partition's full sign-off run; the scan shift and BIST checks on netlists; the four-state reset check; CI.

Open, each also listed in `signoff/pending` where it is a check:

- The top's sign-off on its routed layout (top-r1): hold at the slow corner, which follows from a register spread of 0.93 ns in its clock tree, clock slew of 1.0 ns on padding buffers, slew and load on nets from the west column, and the gated SRAM clock below. DRC and LVS of the top were not run.
- The partition's hold miss of 0.014 ns and the two SRAM read pins over 64 fF, on the layout that the sign-off configuration and the top use. The scripted ECO stage (`make -f flow/flow.mk eco`, run demod-e1) fixes both: on its layout sign-off gives hold +0.017 ns and setup +0.187 ns and passes electrical, routing, antenna, placement, DRC and LVS. Its adoption at both levels, with the top rebuilt on it, is open.
- The project's flat timing across both levels in every mode, with the sample link launched from the clock pin, and the insertion delay and skew from that run.
- BIST on the top's routed netlist fails: the flow's clock-tree hook taps SRAM 9's early clock from the merger's gated clock net, so SRAM 9 is clocked only while the merger is enabled. The good run passes on a netlist copy with the tap moved to an ungated net. The hook now takes only ungated nets, and the top was rebuilt from its tree on it (run top-r2: setup -0.213 ns, hold -0.059 ns with the flow's extraction, 0 router and antenna violations). Sign-off and the netlist BIST have not been run on top-r2.
- The deskew reach of 473 us against the plan's 476 us, because alignment costs three words of the FIFO.
- The partition is about 1.5 times its planned cell count, and its outline and the top's die (2,040 x 3,280 um) grew from the plan's with it.
- The static IR drop of the top.
- Two departures from the plan's clock and reset structure: the partitions' clock pins arrive at 2.65 to 2.74 ns at slow, over the 2.2 ns budget, and the reset synchroniser sits at mid height in the west column, because from the SW corner the reset of `u_band3` could not meet its 3.0 ns budget. The stock tree builder spreads the top's registers by about 0.9 ns, so the plan's own trunk with equal arms is still to be built.
