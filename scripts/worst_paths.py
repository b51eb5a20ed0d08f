#!/usr/bin/env python3
"""Worst setup paths and their wire-buffer stages"""

import re
import sys

EAST_UNITS = {"u_deskew_reader", "u_merger", "u_out_buffer", "u_packetizer", "u_axis_out"}
WIRE_LIMIT_NS = 0.5

ROW = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SKIPPED = re.compile(r"^\s*(-?[\d.]+\s+)*(-?[\d.]+)\s+([\^v]\s+)?(clock |clock network|data arrival|data required|time borrowed|library |clock reconvergence|clock uncertainty|output external|input external|slack)")


def unit_of(name):
    match = re.match(r"^\\?(u_[a-z0-9_]+)[.\\/]", name)
    return match.group(1) if match else "-"


def parse(text):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "rows": [], "done": False}
            paths.append(current)
            continue
        if current is None or current["done"]:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            continue
        if line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
            continue
        if line.startswith(("Path Type:", "Corner:")):
            continue
        if "data arrival time" in line:
            current["done"] = True
            continue
        row = ROW.match(line)
        if row:
            current["rows"].append((float(row.group(5)), row.group(7), row.group(8), row.group(1) is not None))
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith(("(", "Path ", "Fanout", "---", "Cap", "Time")) or SKIPPED.match(line):
            continue
        raise SystemExit(f"worst_paths: line {number} not understood: {line!r}")
    slacks = [float(match.group(1)) for match in re.finditer(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text)]
    if len(slacks) != len(paths) or not paths:
        raise SystemExit(f"worst_paths: {len(paths)} paths but {len(slacks)} slack lines")
    for path, slack in zip(paths, slacks):
        path["slack"] = slack
        if not path["done"] or "end" not in path:
            raise SystemExit(f"worst_paths: path from {path['start']} has no end or arrival")
    return paths


def buffer_stages(path):
    started = False
    previous = None
    stages = []
    for time, pin, cell, is_output in path["rows"]:
        if not started:
            if pin == path["start"] or pin.startswith(path["start"] + "/"):
                started = True
                previous = time
            continue
        if not is_output:
            continue
        if cell.startswith("sg13g2_buf_"):
            stages.append((pin, cell, time - previous))
        previous = time
    if not started:
        raise SystemExit(f"worst_paths: start {path['start']} not found in its path")
    return stages


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: worst_paths.py REPORT")
    with open(sys.argv[1]) as handle:
        paths = [path for path in parse(handle.read()) if path.get("group") == "clk"]
    if not paths:
        raise SystemExit("worst_paths: no path of the clock group clk")
    print(f"{'rank':>4} {'slack':>8} {'buffers':>8} {'stages':>6}  {'from':<16} {'to':<16} start -> end")
    missed = 0
    for rank, path in enumerate(paths, 1):
        stages = buffer_stages(path)
        buffered = sum(delay for _, _, delay in stages)
        start_unit, end_unit = unit_of(path["start"]), unit_of(path["end"])
        east = start_unit in EAST_UNITS and end_unit in EAST_UNITS
        flag = ""
        if east and buffered > WIRE_LIMIT_NS:
            flag = "  over 0.5 ns of buffers between east-column units"
            missed += 1
        print(f"{rank:>4} {path['slack']:>8.3f} {buffered:>8.3f} {len(stages):>6}  {start_unit:<16} {end_unit:<16} {path['start']} -> {path['end']}{flag}")
    print(f"{len(paths)} paths read, {missed} between east-column units with over {WIRE_LIMIT_NS} ns of buffer stages")


if __name__ == "__main__":
    main()
