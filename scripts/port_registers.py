#!/usr/bin/env python3
"""Port registers' clock offset from the mean arrival, and the partitions' clk pins, from a level's sign-off run.

For each corner, reads sign-off's layout, parasitics and effective constraints
of one mode in an OpenROAD session of its own, finds the registers that each
port reaches through logic alone, and prints each one's clock latency less the
mean latency of the level's registers, the reference of the port budgets, and
the clock's arrival at each hardened partition's clk pin. It
reports against the specification's 300 ps (section Port budgets); a register
beyond it, or a port that reaches no register, is listed in the summary. This
is a report: it exits 1 only where it could not run or read its input.
"""

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "port_registers.tcl")
LIMIT = 0.300
# Ports without port registers: the clock, the asynchronous reset, and the
# sample link, which counts from the clk pin (specification, Sample link capture)
SKIP = ["clk", "rst_n"]
SAMPLE_PREFIX = "smp_"


def run(out, mode, corner, timeout):
    out = os.path.abspath(out)
    timing = os.path.join(out, "timing", mode, corner)
    odb = os.path.join(out, "layout", "final.odb")
    spef = os.path.join(out, "parasitics", f"{corner}.spef")
    views.need([("layout", odb), ("parasitics", spef), ("constraints", os.path.join(timing, "effective.sdc")),
                ("timing script", os.path.join(timing, "sta.tcl"))])
    with tempfile.TemporaryDirectory() as work:
        sdc = os.path.join(work, "effective.sdc")
        views.write_sdc(os.path.join(timing, "effective.sdc"), sdc, f"{mode} {corner} timing")
        environment = dict(os.environ) | {
            "PORTS_LIBS": " ".join(views.session_libs(os.path.join(timing, "sta.tcl"))),
            "PORTS_ODB": odb, "PORTS_SPEF": spef, "PORTS_SDC": sdc, "PORTS_SKIP": " ".join(SKIP),
        }
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                cwd=work, env=environment, capture_output=True, text=True, timeout=timeout)
    lines = [line.split("\t") for line in result.stdout.splitlines() if line.startswith("PORTS\t")]
    if result.returncode != 0 or not lines or lines[-1] != ["PORTS", "done"]:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise views.Failure(f"openroad did not finish the {mode} {corner} report (exit {result.returncode})")
    mean = None
    registers = []
    none = []
    partitions = {}
    for fields in lines[:-1]:
        if fields[1] == "mean" and len(fields) == 4:
            mean = float(fields[2])
        elif fields[1] == "register" and len(fields) == 6:
            registers.append((fields[2], fields[3], fields[4], float(fields[5])))
        elif fields[1] == "partition" and len(fields) == 4:
            partitions[fields[2]] = float(fields[3])
        elif fields[1] == "none" and len(fields) == 5:
            none.append((fields[2], int(fields[4])))
        else:
            raise views.Failure(f"unparsed line from openroad: {fields}")
    if mean is None:
        raise views.Failure("openroad gave no mean arrival")
    return mean, registers, none, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/signoff/cdm_top", help="the level's sign-off folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="*", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        results = {corner: run(args.out, args.mode, corner, args.timeout) for corner in args.corners}
    except (views.Failure, subprocess.TimeoutExpired) as problem:
        print(f"port registers: FAIL to run: {problem}")
        return 1
    print(f"Port registers of {args.out}, mode {args.mode}: clock latency less the mean of the level's registers (ns)")
    beyond = []
    for corner, (mean, registers, none, partitions) in results.items():
        ports = sorted({r[0] for r in registers if not r[0].startswith(SAMPLE_PREFIX)})
        print(f"\n{corner}: mean {mean:.3f} ns over the level's registers; {len(ports)} ports with port registers")
        print(f"{'port':24} {'dir':6} {'registers':>9} {'earliest':>9} {'latest':>9}")
        for port in ports:
            offsets = [r[3] for r in registers if r[0] == port]
            direction = next(r[1] for r in registers if r[0] == port)
            print(f"{port:24} {direction:6} {len(offsets):9d} {min(offsets):+9.3f} {max(offsets):+9.3f}")
            beyond += [(corner, r) for r in registers if r[0] == port and abs(r[3]) > LIMIT]
        samples = [r[3] for r in registers if r[0].startswith(SAMPLE_PREFIX)]
        if samples:
            print(f"{'smp_* (from the pin)':24} {'input':6} {len(samples):9d} {min(samples):+9.3f} {max(samples):+9.3f}")
        to_partitions = sorted(port for port, count in none if count)
        if to_partitions:
            print(f"reach a partition's pins and no top register: {', '.join(to_partitions)}")
        for port in sorted(port for port, count in none if not count):
            print(f"{port:24} reaches no register through logic in this mode")
        if partitions:
            print("clock at the partitions' clk pins: " + ", ".join(f"{name} {arrival:.3f} ns" for name, arrival in sorted(partitions.items())))
    worst = max((abs(r[3]) for _, (m, regs, n, p) in results.items() for r in regs if not r[0].startswith(SAMPLE_PREFIX)), default=0.0)
    print(f"\nLargest offset of a port register (sample link left out): {worst:.3f} ns against {LIMIT:.3f} ns")
    for corner, register in beyond:
        print(f"  beyond at {corner}: {register[0]} {register[2]} {register[3]:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
