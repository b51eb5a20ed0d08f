#!/usr/bin/env python3
# Scan chain map of both levels

import argparse
import collections
import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import netlist_reader as reader
from netlist_reader import Failure, progress

PARTITION = "cdm_demod"
TOP = "cdm_top"
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
FALLING_FLOP = re.compile(r"^sg13g2_\w*dfn\w*$")
COMMAND = "python3 scripts/scan_map.py"


def parse_args():
    parser = argparse.ArgumentParser(description="Scan chain map of both levels from their final netlists")
    parser.add_argument("--partition", help=f"{PARTITION} netlist; default: the final netlist that the scan shift check takes")
    parser.add_argument("--top", help=f"{TOP} netlist; default as for the partition")
    parser.add_argument("--levels", nargs="+", default=[PARTITION, TOP], choices=[PARTITION, TOP],
                        help=f"levels to map; {PARTITION} is always read")
    parser.add_argument("--work", default="build/maps", help="folder for the cell models")
    parser.add_argument("--out", default="doc/scan_map.rst")
    return parser.parse_args()


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def final_netlist(level):
    """The final netlist of a level, in the scan shift check's order of flow variants."""
    for variant in reader.VARIANTS[level]:
        path = os.path.join(reader.RESULTS.format(level=level, variant=variant), "6_final.v")
        if os.path.isfile(path):
            return path
    raise Failure(f"no final netlist for {level} under {reader.RESULTS.format(level=level, variant='*')}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def clean(name):
    return name.lstrip("\\").strip()


class Clocks:
    """Trace register clock pins back through buffers, inverters and clock gates to a port."""

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def trace(self, module_name, net):
        key = (module_name, net)
        if key in self.cache:
            return self.cache[key]
        module = self.design.modules[module_name]
        _, drivers = self.design.loads(module_name)
        inverted = False
        gates = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                raise Failure(f"clock trace in {module_name} loops at {net}")
            seen.add(net)
            if module.direction.get(net.split("[")[0]) == "input":
                result = (net, inverted, gates)
                break
            driver = drivers.get(net, [])
            if len(driver) != 1:
                raise Failure(f"clock net {net} in {module_name} has {len(driver)} drivers")
            instance, pin = driver[0]
            if instance == "assign":
                net = pin
                continue
            cell = module.instances[instance][0]
            if reader.BUFFER.match(cell):
                net = self.design.pin_net(module_name, instance, "A")
            elif reader.INVERTER.match(cell):
                net = self.design.pin_net(module_name, instance, "A")
                inverted = not inverted
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.design.pin_net(module_name, instance, "CLK")
                gates += 1
            else:
                raise Failure(f"clock net {net} in {module_name} is driven by {clean(instance)} ({cell}) pin {pin}")
        self.cache[key] = result
        return result

    def register(self, module_name, instance):
        """Port, inversion and clock gate count of one flop's clock pin."""
        cell = self.design.modules[module_name].instances[instance][0]
        net = self.design.pin_net(module_name, instance, "CLK")
        if net is None:
            raise Failure(f"{clean(instance)} in {module_name} has no clock pin net")
        port, inverted, gates = self.trace(module_name, net)
        if FALLING_FLOP.match(cell):
            inverted = not inverted
        return port, inverted, gates

    def block_pin(self, module_name, instance, pin):
        """Trace a block's clock input back at the level above."""
        net = self.design.pin_net(module_name, instance, pin)
        if net is None:
            raise Failure(f"{clean(instance)} pin {pin} is open in {module_name}")
        return self.trace(module_name, net)


def repeaters(design, module_name, net, target):
    """Buffers and inverters between a net and the scan input or output it reaches."""
    module = design.modules[module_name]
    loads, _ = design.loads(module_name)
    count = 0
    for _ in range(256):
        if net == target:
            return count
        following = None
        for instance, pin in loads.get(net, []):
            if instance == "assign":
                following = pin
                break
            cell = module.instances[instance][0]
            if (reader.BUFFER.match(cell) or reader.INVERTER.match(cell)) and pin == "A":
                following = design.pin_net(module_name, instance, "X" if reader.BUFFER.match(cell) else "Y")
                count += 1
                break
            if target.startswith("block:") and f"block:{instance}:{pin}" == target:
                return count
        if following is None:
            return count
        net = following
    raise Failure(f"repeater count from {net} in {module_name} did not end")


def describe_clock(entries):
    """One line for the clock of a chain's registers."""
    ports = collections.Counter((port, inverted) for port, inverted, _ in entries)
    gated = sum(1 for _, _, gates in entries if gates)
    text = ", ".join(f"``{port}`` {'falling' if inverted else 'rising'}" + (f" ({count})" if len(ports) > 1 else "")
                     for (port, inverted), count in sorted(ports.items()))
    return text, gated


def level_chains(design, clocks, module_name, prefix="", outer=None):
    """Chains of one module with their first and last register and their clock."""
    trace = design.chains(module_name)
    if trace["errors"]:
        shown = "; ".join(trace["errors"][:5])
        raise Failure(f"{module_name}: {len(trace['errors'])} trace errors, the first: {shown}")
    rows = []
    for index, chain in enumerate(trace["chains"]):
        flops = [name for kind, name in chain["members"] if kind == "flop"]
        entries = []
        for flop in flops:
            port, inverted, gates = clocks.register(module_name, flop)
            if outer is not None:
                top_port, top_inverted, top_gates = outer(port)
                port, inverted, gates = top_port, inverted ^ top_inverted, gates + top_gates
            entries.append((port, inverted, gates))
        clock, gated = describe_clock(entries)
        rows.append({
            "index": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": chain["length"],
            "first": prefix + clean(flops[0]) if flops else None, "last": prefix + clean(flops[-1]) if flops else None,
            "clock": clock, "gated": gated, "inverted": chain["inverted"], "members": chain["members"],
        })
    return rows


def spread(rows):
    mean = sum(row["length"] for row in rows) / len(rows)
    for row in rows:
        row["spread"] = (row["length"] - mean) / mean
    return mean


def read_design(paths):
    modules = {}
    for path in paths:
        progress(f"scan_map: reading {os.path.relpath(path, ROOT)}")
        modules.update(reader.read(path))
    return modules


def cell_directions(modules, work):
    models = os.path.join(work, "models", "cells.v")
    os.makedirs(os.path.dirname(models), exist_ok=True)
    reader.cell_models(reader.used_cells(modules), models)
    return reader.cell_directions(models)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def partition_section(rows, mean):
    lines = ["Partition chains", "----------------", ""]
    lines.append(f"Each copy of ``{PARTITION}`` has the {len(rows)} chains below, with a mean length of {mean:,.1f} flops. "
                 f"The names are those of the partition's netlist, so in the top prefix them with the copy (``u_band0/`` to ``u_band3/``).")
    lines.append("")
    table = []
    for row in rows:
        table.append([str(row["index"]), f"``{row['scan_in']}``", f"``{row['scan_out']}``",
                      f"{row['length']:,} ({row['spread'] * 100:+.1f}%)", f"``{row['first']}``", f"``{row['last']}``",
                      row["clock"] + (f", {row['gated']:,} behind clock gates" if row["gated"] else "")])
    lines += rst_table(["Chain", "Scan in", "Scan out", "Length (from the mean)", "First register", "Last register", "Clock"], table)
    return lines


def top_sections(own, bands, mean):
    lines = ["Top chains", "----------", ""]
    lines.append(f"The top's own {len(own)} chains hold the registers of ``{TOP}`` outside the partitions, with a mean length of "
                 f"{mean:,.1f} flops.")
    lines.append("")
    table = []
    for row in own:
        table.append([str(row["index"]), f"``{row['scan_in']}``", f"``{row['scan_out']}``",
                      f"{row['length']:,} ({row['spread'] * 100:+.1f}%)", f"``{row['first']}``", f"``{row['last']}``",
                      row["clock"] + (f", {row['gated']:,} behind clock gates" if row["gated"] else "")])
    lines += rst_table(["Chain", "Scan in", "Scan out", "Length (from the mean)", "First register", "Last register", "Clock"], table)

    lines += ["Partition chains at the top's pins", "----------------------------------", ""]
    lines.append("Bits 4 to 19 of ``scan_in`` and ``scan_out`` each run through exactly one partition chain and hold no register "
                 "of the top. Bit 4k+4+j is chain j of ``u_bandk``, whose first and last registers are those of the partition "
                 "table under the copy's name. The repeater column counts the buffers, delay cells and inverters that the top's flow placed "
                 "between the top's pin and the partition's pin, in and out.")
    lines.append("")
    table = []
    for row in bands:
        table.append([f"``{row['scan_in']}``", f"``{row['scan_out']}``", f"``{row['block']}``", str(row["inner"]),
                      f"{row['length']:,}", f"{row['repeaters_in']} / {row['repeaters_out']}",
                      row["clock"] + (f", {row['gated']:,} behind clock gates" if row["gated"] else "")])
    lines += rst_table(["Scan in", "Scan out", "Partition", "Partition chain", "Length", "Repeaters", "Clock at the top"], table)
    return lines


def main():
    args = parse_args()
    work = absolute(args.work)
    sources = {PARTITION: absolute(args.partition) if args.partition else final_netlist(PARTITION)}
    if TOP in args.levels:
        sources[TOP] = absolute(args.top) if args.top else final_netlist(TOP)
    for level, path in sources.items():
        if not os.path.isfile(path):
            raise Failure(f"missing netlist {path}")
        progress(f"scan_map: {level} from {os.path.relpath(path, ROOT)}")

    # Read the netlists and the kit cells' pin directions
    modules = read_design(list(sources.values()))
    for level in sources:
        if level not in modules:
            raise Failure(f"{sources[level]} holds no module {level}")
    directions = cell_directions(modules, work)

    # Trace the partition's chains
    partition = reader.Design(modules, directions, PARTITION)
    clocks = Clocks(partition)
    part_rows = level_chains(partition, clocks, PARTITION)
    part_mean = spread(part_rows)
    for row in part_rows:
        progress(f"scan_map: {PARTITION} chain {row['index']} {row['scan_in']} to {row['scan_out']}, {row['length']} flops, "
                 f"{row['first']} ... {row['last']}, {row['clock']}")

    lines = ["Scan chain map", "==============", ""]
    intro = (f"Every register of both levels except the reset synchroniser's first stage is a scan flop on one of the chains below. "
             f"Each copy of ``{PARTITION}`` has four chains and ``{TOP}`` four of its own, and the top brings every chain to its own pins, "
             f"so ``scan_in`` and ``scan_out`` are 20 bits wide at the top. Chains shift on ``clk`` with ``test_mode`` and "
             f"``scan_en`` at 1, at up to 25 MHz, and a bit shifted in on a scan in bit appears on the scan out bit of the "
             f"same index as many cycles later as the chain is long.")
    lines += [intro, ""]
    missing = [level for level in (PARTITION, TOP) if level not in args.levels]

    command = COMMAND if missing == [] else f"{COMMAND} --levels {' '.join(args.levels)}"
    target = " (``make maps``)" if not missing else ""
    generated = [f"This page is generated by ``{command}``{target} from the final netlists, by tracing every chain "
                 f"through buffers, delay cells and inverters from its scan in bit to its scan out bit, and every register clock pin back to its port. "
                 f"Do not edit it by hand. The netlists were:"]
    lines += generated + [""]
    for level, path in sources.items():
        lines.append(f"* ``{level}``: ``{os.path.relpath(path, ROOT)}`` (MD5 ``{digest(path)}``)")
    lines.append("")
    if missing:
        lines += [f"The map of ``{', '.join(missing)}`` was left out of this run.", ""]
    inverting = [row["index"] for row in part_rows if row["inverted"]]
    lines += partition_section(part_rows, part_mean)
    if inverting:
        lines += [f"Partition chains {inverting} invert their data between scan in and scan out.", ""]

    # Trace the top's chains, each partition chain from the top's pins
    if TOP in args.levels:
        top = reader.Design(modules, directions, TOP)
        top_clocks = Clocks(top)
        module = modules[TOP]
        copies = sorted(name for name, (cell, _) in module.instances.items() if cell == PARTITION)
        if len(copies) != 4:
            raise Failure(f"{TOP} holds {len(copies)} copies of {PARTITION}, not 4")

        def outer_for(instance):
            def outer(port):
                return top_clocks.block_pin(TOP, instance, port)
            return outer

        trace = top.chains()
        if trace["errors"]:
            raise Failure(f"{TOP}: {len(trace['errors'])} trace errors, the first: {'; '.join(trace['errors'][:5])}")
        own = []
        bands = []
        per_copy = {}
        for index, chain in enumerate(trace["chains"]):
            blocks = [name for kind, name in chain["members"] if kind == "block"]
            flops = [name for kind, name in chain["members"] if kind == "flop"]
            if not blocks:
                own.append(index)
                continue
            if len(blocks) != 1 or flops:
                raise Failure(f"{TOP} chain {index} mixes {blocks} with {len(flops)} top registers")
            instance, inner = blocks[0].rsplit("/", 1)
            inner = int(inner)
            if instance not in per_copy:
                per_copy[instance] = level_chains(top, Clocks(top), PARTITION, prefix=clean(instance) + "/",
                                                  outer=outer_for(instance))
            row = dict(per_copy[instance][inner])
            block_in = f"scan_in[{inner}]"
            block_out = f"scan_out[{inner}]"
            out_net = top.pin_net(TOP, instance, block_out)
            row.update({
                "index": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "block": clean(instance),
                "inner": inner, "block_in": block_in, "block_out": block_out,
                "repeaters_in": repeaters(top, TOP, chain["scan_in"], f"block:{instance}:{block_in}"),
                "repeaters_out": repeaters(top, TOP, out_net, chain["scan_out"]),
            })
            bands.append(row)

        own_rows = []
        for index in own:
            chain = trace["chains"][index]
            flops = [name for kind, name in chain["members"] if kind == "flop"]
            entries = [top_clocks.register(TOP, flop) for flop in flops]
            clock, gated = describe_clock(entries)
            own_rows.append({"index": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                             "length": chain["length"], "first": clean(flops[0]), "last": clean(flops[-1]),
                             "clock": clock, "gated": gated, "inverted": chain["inverted"]})
        top_mean = spread(own_rows)
        for row in own_rows:
            progress(f"scan_map: {TOP} chain {row['index']} {row['scan_in']} to {row['scan_out']}, {row['length']} flops, {row['clock']}")
        for row in bands:
            progress(f"scan_map: {TOP} chain {row['index']} {row['scan_in']} through {row['block']} {row['block_in']} "
                     f"to {row['scan_out']}, {row['length']} flops, repeaters {row['repeaters_in']}/{row['repeaters_out']}")

        # Hold the pin assignment to the specification's rule
        expected_own = list(range(4))
        if own != expected_own:
            raise Failure(f"the top's own chains are on bits {own}, not {expected_own}")
        for row in bands:
            band = (row["index"] - 4) // 4
            if row["block"] != f"u_band{band}" or row["block_in"] != f"scan_in[{(row['index'] - 4) % 4}]":
                raise Failure(f"scan_in[{row['index']}] reaches {row['block']} {row['block_in']}, not u_band{band}")
        lines += top_sections(own_rows, bands, top_mean)

    out = absolute(args.out)
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    progress(f"scan_map: wrote {os.path.relpath(out, ROOT)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        progress(f"scan_map: FAIL: {error}")
        sys.exit(1)
