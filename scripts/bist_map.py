#!/usr/bin/env python3
# BIST map of the ten SRAMs

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import bist_netlist
import netlist_reader as reader
from netlist_reader import Failure, progress

PARTITION = "cdm_demod"
TOP = "cdm_top"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCRIPT = os.path.join(ROOT, "scripts", "bist_map.tcl")
COMMAND = "python3 scripts/bist_map.py"
FIELDS = {"dbu": 1, "die": 4, "macro": 12, "engine": 8, "done": 0}

# DEF orientations as the image of the x and y unit vectors
ORIENTS = {
    "R0": ((1, 0), (0, 1)), "R90": ((0, 1), (-1, 0)), "R180": ((-1, 0), (0, -1)), "R270": ((0, -1), (1, 0)),
    "MX": ((1, 0), (0, -1)), "MY": ((-1, 0), (0, 1)), "MXR90": ((0, 1), (1, 0)), "MYR90": ((0, -1), (-1, 0)),
}
FACING = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}


def parse_args():
    parser = argparse.ArgumentParser(description="Placement, BIST engine, result bits and cycle count of every SRAM")
    parser.add_argument("--partition-odb", help=f"{PARTITION} database; default: its final database")
    parser.add_argument("--top-odb", help=f"{TOP} database; default: its final database")
    parser.add_argument("--partition-netlist", help=f"{PARTITION} netlist; default: its final netlist")
    parser.add_argument("--top-netlist", help=f"{TOP} netlist; default: its final netlist")
    parser.add_argument("--levels", nargs="+", default=[PARTITION, TOP], choices=[PARTITION, TOP])
    parser.add_argument("--run-bist", action="store_true", help="run tests/netlist/bist_netlist.py on each level first")
    parser.add_argument("--work", default="build/maps")
    parser.add_argument("--out", default="doc/bist_map.rst")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each openroad session")
    return parser.parse_args()


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def final_result(level, name):
    """A final result of a level, in the netlist checks' order of flow variants."""
    for variant in reader.VARIANTS[level]:
        path = os.path.join(reader.RESULTS.format(level=level, variant=variant), name)
        if os.path.isfile(path):
            return path
    raise Failure(f"no {name} for {level} under {reader.RESULTS.format(level=level, variant='*')}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def clean(name):
    return name.lstrip("\\").strip().replace("\\", "")


# RTL facts: which port bit and result bit each SRAM drives

def rtl(path):
    with open(os.path.join(ROOT, "rtl", path)) as handle:
        return handle.read()


def concatenation(text, target, where):
    """Items of the first concatenation assigned to a target, most significant first."""
    match = re.search(r"\b" + re.escape(target) + r"\s*(?:<=|=)\s*\{(.*?)\};", text, re.S)
    if match is None:
        raise Failure(f"no concatenation assigned to {target} in {where}")
    items = []
    depth = 0
    current = ""
    for char in match.group(1):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    items.append(current.strip())
    return items


def width(item, sizes):
    """Bit width of one concatenation item."""
    if re.fullmatch(r"(\d+)'[bhd]\w+", item):
        return int(item.split("'")[0])
    repeat = re.fullmatch(r"\{(\d+)\{(\d+)'[bhd]\w+\}\}", item)
    if repeat:
        return int(repeat.group(1)) * int(repeat.group(2))
    part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
    if part:
        return int(part.group(2)) - int(part.group(3)) + 1
    element = re.fullmatch(r"(\w+)\[(\d+)\]", item)
    name = element.group(1) if element else item
    if name not in sizes:
        raise Failure(f"unknown width of {item}")
    return sizes[name][1] if element else sizes[name][0]


def result_bits():
    """SRAM index to result bit, and result bit to packet byte and bit, from the RTL."""
    control = rtl("top/bist_ctrl.sv")
    sizes = {"band_fail_q": (8, 2), "top_fail": (2, 1)}
    declared = re.search(r"logic\s*\[3:0\]\[1:0\]\s*band_fail_q;", control) and re.search(r"input\s+logic\s*\[1:0\]\s*top_fail,", control)
    if not declared:
        raise Failure("bist_ctrl: band_fail_q or top_fail is not declared as expected")
    position = 10
    sram_to_result = {}
    for item in concatenation(control, "fail_all", "bist_ctrl"):
        size = width(item, sizes)
        band = re.fullmatch(r"band_fail_q\[(\d)\]", item)
        for bit in range(size - 1, -1, -1):
            position -= 1
            if band:
                sram_to_result[2 * int(band.group(1)) + bit] = position
            elif item == "top_fail":
                sram_to_result[8 + bit] = position
            else:
                raise Failure(f"bist_ctrl: unexpected term {item} in fail_all")
    if position != 0 or sorted(sram_to_result) != list(range(10)):
        raise Failure("bist_ctrl: fail_all does not hold exactly the ten SRAMs")

    packet = rtl("top/packetizer.sv")
    items = concatenation(packet, "fixed", "packetizer")
    if items[0] != "8'h03":
        raise Failure("packetizer: the first concatenation assigned to fixed is not the BIST result packet")
    offset = 0
    result_to_packet = {}
    for item in items:
        size = width(item, {"result_done": (1, 1)})
        part = re.fullmatch(r"result_fail\[(\d+):(\d+)\]", item)
        if part:
            high, low = int(part.group(1)), int(part.group(2))
            for index, bit in enumerate(range(high, low - 1, -1)):
                place = offset + index
                result_to_packet[bit] = (place // 8, 7 - place % 8)
        offset += size
    if sorted(result_to_packet) != list(range(10)):
        raise Failure("packetizer: the BIST result packet does not hold result_fail[9:0]")

    # Partition port bit of each bank, and band index of each copy
    fifo = rtl("demod/deskew_fifo.sv")
    bank_bits = {int(bank): int(bit) for bank, bit in
                 re.findall(r"fifo_bank\s+u_bank(\d)\s*\(.*?\.bist_fail\s*\(bank_fail\[(\d)\]\)", fifo, re.S)}
    if bank_bits != {0: 0, 1: 1} or not re.search(r"assign\s+bist_fail\s*=.*bank_fail;", fifo):
        raise Failure(f"deskew_fifo: bank fail bits {bank_bits} are not u_bank0 on bit 0 and u_bank1 on bit 1")
    top = rtl("top/cdm_top.sv")
    copies = {int(copy): int(bit) for copy, bit in
              re.findall(r"cdm_demod\s+u_band(\d)\s*\(.*?\.bist_fail\s*\(band_bist_fail\[(\d)\]\)", top, re.S)}
    if copies != {k: k for k in range(4)}:
        raise Failure(f"cdm_top: band fail buses {copies} are not u_bandk on band_bist_fail[k]")
    buffer = rtl("top/out_buffer.sv")
    if not re.search(r"g_sram.*?u_bist\s*\(.*?\.fail\s*\(bist_fail\[index\]\)", buffer, re.S):
        raise Failure("out_buffer: the engine of g_sram[index] does not drive bist_fail[index]")
    return sram_to_result, result_to_packet


# Placement from the databases

def placement(odb, engines, work, timeout):
    """Run the Tcl script read-only on one database and read its lines."""
    if shutil.which("openroad") is None:
        raise Failure("openroad is not installed")
    environment = dict(os.environ, MAP_ODB=odb, MAP_ENGINES=" ".join(engines))
    log = os.path.join(work, os.path.basename(os.path.dirname(os.path.dirname(odb))) + "_" + os.path.basename(odb) + ".log")
    progress(f"bist_map: reading {os.path.relpath(odb, ROOT)} in openroad")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT], cwd=work,
                                env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad on {odb} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"openroad on {odb} ended with code {result.returncode} (log {log})")
    lines = {}
    for line in result.stdout.splitlines():
        if not line.startswith("MAP\t"):
            continue
        fields = line.split("\t")[1:]
        if fields[0] not in FIELDS or len(fields) - 1 != FIELDS[fields[0]]:
            raise Failure(f"unparsed line from {SCRIPT}: {line}")
        lines.setdefault(fields[0], []).append(fields[1:])
    for key in ("dbu", "die", "macro", "done"):
        if key not in lines:
            raise Failure(f"no '{key}' line from openroad on {odb} (log {log})")
    dbu = float(lines["dbu"][0][0])
    macros = {}
    for name, master, orient, status, x, y, *box_and_pins in lines["macro"]:
        box = [int(value) / dbu for value in box_and_pins[:4]]
        pins = [float(value) / dbu for value in box_and_pins[4:]]
        if orient not in ORIENTS:
            raise Failure(f"{name} has orientation {orient}")
        macros[clean(name)] = {"master": master, "orient": orient, "status": status, "box": box, "pins": pins}
    found = {}
    for prefix, count, x, y, *_ in lines.get("engine", []):
        found[prefix] = {"cells": int(count), "centre": (int(x) / dbu, int(y) / dbu)}
    die = [int(value) / dbu for value in lines["die"][0]]
    return {"dbu": dbu, "die": die, "macros": macros, "engines": found}


def facing(macro):
    """The edge of a macro that its signal pins face, from the centre of the pins."""
    x_min, y_min, x_max, y_max = macro["box"]
    x, y = macro["pins"]
    offsets = {(-1, 0): x - x_min, (1, 0): x_max - x, (0, -1): y - y_min, (0, 1): y_max - y}
    return min(offsets, key=offsets.get)


def transform(orient, location, size, point):
    """A point of a block's own coordinates in its parent's, for a DEF orientation and location."""
    (ax, ay), (bx, by) = ORIENTS[orient]
    width, height = size
    corners = [(ax * x + bx * y, ay * x + by * y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = location[0] - min(corner[0] for corner in corners)
    shift_y = location[1] - min(corner[1] for corner in corners)
    return (ax * point[0] + bx * point[1] + shift_x, ay * point[0] + by * point[1] + shift_y)


def compose(outer, inner):
    """Orientation of an inner orientation seen through an outer one."""
    (ax, ay), (bx, by) = ORIENTS[outer]
    (cx, cy), (dx, dy) = ORIENTS[inner]
    images = ((ax * cx + bx * cy, ay * cx + by * cy), (ax * dx + bx * dy, ay * dx + by * dy))
    return next(name for name, value in ORIENTS.items() if value == images)


def rotate(orient, vector):
    (ax, ay), (bx, by) = ORIENTS[orient]
    return (ax * vector[0] + bx * vector[1], ay * vector[0] + by * vector[1])


# Cycle counts from the netlist BIST runs

def bist_cycles(level, netlist, partition_netlist, run):
    """The cycle count of the good-SRAM run of tests/netlist/bist_netlist.py on exactly this netlist."""
    if run:
        command = [sys.executable, os.path.join(ROOT, "tests", "netlist", "bist_netlist.py"), level, "--netlist", netlist]
        progress(f"bist_map: {' '.join(os.path.relpath(part, ROOT) if os.path.isabs(part) else part for part in command[1:])}")
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith(("PASS", "FAIL")):
                progress(f"bist_map: {line}")
        if result.returncode != 0:
            raise Failure(f"bist_netlist.py {level} failed:\n" + result.stdout[-2000:])
    folder = os.path.join(reader.BUILD, level)
    copies = {level: os.path.join(folder, "6_final.v")}
    if level == TOP:
        copies[PARTITION] = os.path.join(reader.BUILD, PARTITION, "6_final.v")
    sources = {level: netlist, PARTITION: partition_netlist}
    for name, copy in copies.items():
        if not os.path.isfile(copy) or digest(copy) != digest(sources[name]):
            raise Failure(f"the netlist BIST run of {level} was not made on the final {name} netlist "
                          f"({os.path.relpath(copy, ROOT)}); run make bist-netlist LEVEL={level} or give --run-bist")
    log = os.path.join(folder, "bist_netlist", "run0.log")
    if not os.path.isfile(log):
        raise Failure(f"no good-SRAM run of the netlist BIST bench in {os.path.relpath(log, ROOT)}")
    with open(log) as handle:
        output = handle.read()
    problems, edges = bist_netlist.judge(level, output, [])
    if problems or edges is None:
        raise Failure(f"the good-SRAM BIST run of {level} failed: {'; '.join(problems)}")
    progress(f"bist_map: {level} bist_done at edge P+{edges} in {os.path.relpath(log, ROOT)}")
    return edges


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    args = parse_args()
    work = absolute(args.work)
    os.makedirs(work, exist_ok=True)
    levels = [level for level in (PARTITION, TOP) if level in args.levels or level == PARTITION]
    netlists = {PARTITION: absolute(args.partition_netlist) if args.partition_netlist else final_result(PARTITION, "6_final.v")}
    if TOP in levels:
        netlists[TOP] = absolute(args.top_netlist) if args.top_netlist else final_result(TOP, "6_final.v")
    for path in netlists.values():
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")

    # Name the SRAMs and their engines from the netlists
    sram_to_result, result_to_packet = result_bits()
    modules = {}
    for level, path in netlists.items():
        progress(f"bist_map: reading {os.path.relpath(path, ROOT)}")
        modules.update(reader.read(path))
    memories = {}
    for level in levels:
        names = sorted(clean(name) for name, (cell, _) in modules[level].instances.items() if cell == SRAM)
        if len(names) != 2:
            raise Failure(f"{level} holds {len(names)} SRAMs of its own, not 2")
        memories[level] = names
    engines = {}
    for level, names in memories.items():
        for name in names:
            if not name.endswith(".u_sram.u_macro"):
                raise Failure(f"SRAM {name} is not behind the sram_2p_256x32 wrapper")
            engine = name[: -len(".u_sram.u_macro")] + ".u_bist"
            cells = [other for other in modules[level].instances if clean(other).startswith(engine + ".")]
            if not cells:
                raise Failure(f"no cell of the BIST engine {engine} in the {level} netlist")
            engines[name] = engine

    # Read the placement of each level
    odbs = {PARTITION: absolute(args.partition_odb) if args.partition_odb else final_result(PARTITION, "6_final.odb")}
    if TOP in levels:
        odbs[TOP] = absolute(args.top_odb) if args.top_odb else final_result(TOP, "6_final.odb")
    for path in odbs.values():
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    placed = {level: placement(odbs[level], [engines[name] for name in memories[level]], work, args.timeout)
              for level in levels}
    for level in levels:
        for name in memories[level]:
            if name not in placed[level]["macros"]:
                raise Failure(f"SRAM {name} of the {level} netlist is not in {odbs[level]}")
            if placed[level]["engines"].get(engines[name], {}).get("cells", 0) == 0:
                raise Failure(f"no placed cell of {engines[name]} in {odbs[level]}")

    # Lay out every SRAM in die coordinates
    rows = []
    part = placed[PARTITION]
    part_size = (part["die"][2] - part["die"][0], part["die"][3] - part["die"][1])
    if TOP in levels:
        copies = {name: macro for name, macro in placed[TOP]["macros"].items() if macro["master"] == PARTITION}
        if sorted(copies) != [f"u_band{k}" for k in range(4)]:
            raise Failure(f"{TOP} places {sorted(copies)} as partitions")
    else:
        copies = {"": None}
    bank_index = {memories[PARTITION][0]: 0, memories[PARTITION][1]: 1}
    for copy in sorted(copies):
        for name in memories[PARTITION]:
            macro = part["macros"][name]
            if not re.search(r"u_bank(\d)", name) or int(re.search(r"u_bank(\d)", name).group(1)) != bank_index[name]:
                raise Failure(f"SRAM {name} is not u_bank0 or u_bank1 in name order")
            engine_centre = part["engines"][engines[name]]["centre"]
            box = macro["box"]
            orient = macro["orient"]
            pins = facing(macro)
            if copy:
                outer = copies[copy]
                location = (outer["box"][0], outer["box"][1])
                corners = [transform(outer["orient"], location, part_size, point) for point in ((box[0], box[1]), (box[2], box[3]))]
                box = [min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners)]
                engine_centre = transform(outer["orient"], location, part_size, engine_centre)
                orient = compose(outer["orient"], orient)
                pins = rotate(outer["orient"], pins)
            band = int(copy[-1]) if copy else None
            bank = bank_index[name]
            rows.append({"index": 2 * band + bank if copy else bank, "path": (copy + "/" if copy else "") + name, "level": PARTITION,
                         "band": band, "box": box, "orient": orient, "pins": FACING[pins],
                         "engine": (copy + "/" if copy else "") + engines[name], "engine_centre": engine_centre,
                         "engine_cells": part["engines"][engines[name]]["cells"], "port": f"bist_fail[{bank}]", "bank": bank})
    if TOP in levels:
        for name in memories[TOP]:
            macro = placed[TOP]["macros"][name]
            index = re.search(r"g_sram\[(\d)\]", name)
            if index is None:
                raise Failure(f"top SRAM {name} is not in the out_buffer's g_sram generate")
            rows.append({"index": 8 + int(index.group(1)), "path": name, "level": TOP, "band": None, "box": macro["box"],
                         "orient": macro["orient"], "pins": FACING[facing(macro)], "engine": engines[name],
                         "engine_centre": placed[TOP]["engines"][engines[name]]["centre"],
                         "engine_cells": placed[TOP]["engines"][engines[name]]["cells"], "port": None, "bank": None})
    rows.sort(key=lambda row: row["index"])
    expected = list(range(10)) if TOP in levels else [0, 1]
    if [row["index"] for row in rows] != expected:
        raise Failure(f"SRAM indices {[row['index'] for row in rows]}, expected {expected}")

    # Cycle counts on the netlists
    cycles = {}
    for level in levels:
        cycles[level] = bist_cycles(level, netlists[level], netlists[PARTITION], args.run_bist)
    for row in rows:
        progress(f"bist_map: SRAM {row['index']} {row['path']} at ({row['box'][0]:.2f}, {row['box'][1]:.2f}) {row['orient']}, "
                 f"pins {row['pins']}, engine {row['engine']} ({row['engine_cells']} named cells)")
    write(args, rows, levels, odbs, netlists, cycles, sram_to_result, result_to_packet, placed)
    return 0


def write(args, rows, levels, odbs, netlists, cycles, sram_to_result, result_to_packet, placed):
    lines = ["BIST map", "========", ""]
    lines.append("Each of the ten SRAMs has its own March C- engine (``bist_engine``) beside its pin edge, and all ten run together "
                 "when ``bist_start`` is sampled high or the top's ``COMMAND`` bit 0 is written. SRAM 2k+j is SRAM j of band k, "
                 "where SRAM 0 of a band holds its FIFO addresses 0 to 255, and SRAMs 8 and 9 are the output buffer's lower and upper "
                 "halves. A band reports its two SRAMs on its own ``bist_fail`` port, and the top's BIST controller loads all ten fail "
                 "bits into the BIST result packet (type 0x03) and drives ``bist_fail`` high when any of them is set.")
    lines.append("")
    command = COMMAND if TOP in levels else f"{COMMAND} --levels {PARTITION}"
    target = " (``make maps``)" if TOP in levels else ""
    lines.append(f"This page is generated by ``{command}``{target} from the final databases and netlists, the RTL's "
                 "result and packet layout, and the good-SRAM run of the netlist BIST bench (``make bist-netlist``). "
                 "Do not edit it by hand. The inputs were:")
    lines.append("")
    for level in levels:
        lines.append(f"* ``{level}``: ``{os.path.relpath(odbs[level], ROOT)}`` (MD5 ``{digest(odbs[level])}``) and "
                     f"``{os.path.relpath(netlists[level], ROOT)}`` (MD5 ``{digest(netlists[level])}``)")
    lines.append("")
    if TOP not in levels:
        lines += [f"The ``{TOP}`` part of the map was not generated in this run, so the table holds only the partition's two "
                  "SRAMs in the partition's own coordinates.", ""]

    lines += ["Placement", "---------", ""]
    die = placed[TOP]["die"] if TOP in levels else placed[PARTITION]["die"]
    frame = f"``{TOP}``'s die" if TOP in levels else f"``{PARTITION}``'s die"
    lines.append(f"Positions are in micrometres from the lower-left corner of {frame} ({die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um). "
                 "The partitions' SRAMs are placed in the partition's layout and moved by the placement of each copy in the top. "
                 "The orientation is the DEF orientation in die coordinates, and the pin edge is the side that the SRAM's signal pins "
                 "face. The engine position is the median of the engine's named cells, which are its registers.")
    lines.append("")
    table = []
    for row in rows:
        box = row["box"]
        if row["band"] is not None:
            level = f"``{row['level']}``, band {row['band']}"
        elif row["bank"] is not None:
            level = f"``{row['level']}``, every band"
        else:
            level = f"``{row['level']}``, output buffer"
        index = str(row["index"]) if TOP in levels or row["bank"] is None else f"{row['bank']} (2k+{row['bank']} in band k)"
        table.append([index, f"``{row['path']}``", level,
                      f"({box[0]:,.2f}, {box[1]:,.2f}) to ({box[2]:,.2f}, {box[3]:,.2f})", f"{row['orient']}, {row['pins']}",
                      f"``{row['engine']}``", f"({row['engine_centre'][0]:,.1f}, {row['engine_centre'][1]:,.1f})"])
    lines += rst_table(["SRAM", "Instance", "Level", "Outline (um)", "Orientation, pin edge", "BIST engine", "Engine at (um)"], table)

    lines += ["Results and cycle counts", "------------------------", ""]
    lines.append("The result bit is the SRAM's bit in the BIST controller's 10-bit result, and the packet column counts the bytes "
                 "of the BIST result packet from its type byte (byte 0). A band's ``bist_fail`` port and the top's ``bist_fail`` pin "
                 "are cleared when BIST starts and loaded when it is done.")
    lines.append("")
    table = []
    for row in rows:
        port = f"``u_band{row['band']}/{row['port']}``" if row["band"] is not None else (
            f"``{row['port']}``" if row["port"] else "none, inside the top")
        counts = [f"{cycles[PARTITION]:,} in the band"] if row["bank"] is not None else []
        counts += [f"{cycles[TOP]:,} at the top"] if TOP in levels else []
        if TOP in levels:
            result = sram_to_result[row["index"]]
            byte, bit = result_to_packet[result]
            table.append([str(row["index"]), port, str(result), f"byte {byte}, bit {bit}", ", ".join(counts)])
            continue
        results = {sram_to_result[2 * band + row["bank"]] for band in range(4)}
        places = {result_to_packet[sram_to_result[2 * band + row["bank"]]] for band in range(4)}
        if results != {2 * band + row["bank"] for band in range(4)} or {byte for byte, _ in places} != {1} or \
                {bit for _, bit in places} != results:
            raise Failure("the top's result and packet bits are not 2k+j for SRAM j of band k")
        table.append([f"{row['bank']} (2k+{row['bank']} in band k)", port, f"2k+{row['bank']}", f"byte 1, bit 2k+{row['bank']}",
                      ", ".join(counts)])
    lines += rst_table(["SRAM", "Partition bist_fail bit", "Result bit", "BIST result packet", "Cycles on the netlist"], table)
    text = (f"On the partition's final netlist, with every SRAM good, a band's ``bist_done`` rises {cycles[PARTITION]:,} edges "
            f"after the edge that samples its ``bist_start`` (``make bist-netlist LEVEL={PARTITION}``, first run).")
    if TOP in levels:
        text += (f" On the top's final netlist with all four copies, ``bist_done`` rises {cycles[TOP]:,} edges after the edge that "
                 f"samples the ``bist_start`` pin (``make bist-netlist LEVEL={TOP}``, first run). This count covers all ten SRAMs, since the top's engines "
                 "start in the same edge as the bands' and the controller waits for every done bit. The limit is 4,000 cycles.")
    else:
        text += " The limit is 4,000 cycles."
    lines += [text, ""]
    out = absolute(args.out)
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    progress(f"bist_map: wrote {os.path.relpath(out, ROOT)}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        progress(f"bist_map: FAIL: {error}")
        sys.exit(1)
