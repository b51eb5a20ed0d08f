#!/usr/bin/env python3
# Flat timing of both levels

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import tomllib

import signoff_config

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")

# The SRAM library has no -40 C view, so the fast corner takes its -55 C one, as sign-off does
SRAM_CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

DIRECTIONS = ("top_to_partition", "partition_to_top")

# Keys of the clock limits' rows in the open-item list, without a colon as the project's own
PENDING_KEYS = {"insertion": "clock_insertion_all_pins", "skew": "clock_skew_all_pins"}

# Fields after the key of each line that the Tcl script writes
FIELDS = {
    "linked": 3, "cells": 1, "reference": 3, "bist_select": None, "annotation_found": 2,
    "unannotated_loaded": 2, "annotation": 2, "scan_enable": 3, "bist_enable": 2, "setup_check": 1,
    "total": 4, "kind": 9, "clock_pins": 2, "crossing": 11, "crossing_none": 2,
    "pin_port": 5, "pin_port_none": 2, "done": 0,
}

print_lock = threading.Lock()


class Failure(Exception):
    pass


def progress(text):
    with print_lock:
        print(text, flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description="Flat timing of cdm_top with each partition copy's own netlist and parasitics")
    parser.add_argument("--top-out", default="build/signoff/cdm_top")
    parser.add_argument("--part-out", default="build/signoff/cdm_demod")
    parser.add_argument("--config", default="signoff/cdm_top.toml")
    parser.add_argument("--limits", default="signoff/cdm_top.limits.toml")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--modes", nargs="*", help="default: every [[mode]] of the top's configuration")
    parser.add_argument("--corners", nargs="*", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    parser.add_argument("--clock-corners", nargs="*", help="corners at which the clock limits are judged (default: every corner timed)")
    parser.add_argument("--clock-mode", default="func")
    parser.add_argument("--insertion-limit", type=float, default=5.1)
    parser.add_argument("--skew-limit", type=float, default=0.7)
    parser.add_argument("--slack-limit", type=float, default=0.0)
    parser.add_argument("--stdcell-lib", default="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib",
                        help="the flow's and sign-off's copy by default; the kit's own in $PDK_ROOT is a later revision")
    parser.add_argument("--sram-lib", default="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/" + SRAM + "_{sram_corner}.lib")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per sta session")
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions already in --out against the limits given")
    parser.add_argument("--clock-file", action="append", metavar="CORNER=PATH",
                        help="judge only the clock tree, from a clock file in the form that flat_timing.tcl writes (planted tests)")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a clock miss listed here under its key is not a failure")
    parser.add_argument("--note", help="also write the flat timing note here, for example doc/flat_timing.rst")
    parser.add_argument("--run", help="name of the run that the note's figures come from, for example top-r9")
    return parser.parse_args()


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def module_instances(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    return re.findall(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\(", text, re.M)


def first_module(netlist):
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                return found.group(1)
    raise Failure(f"{netlist} holds no module")


def plan(args):
    """Sessions, inputs and settings; every input must exist."""
    config = signoff_config.load(absolute(args.config))
    limits = tomllib.load(open(absolute(args.limits), "rb"))
    top_out, part_out = absolute(args.top_out), absolute(args.part_out)
    modes = {mode["name"]: [absolute(sdc) for sdc in mode["sdc"]] for mode in config["mode"]}
    chosen = args.modes or list(modes)
    unknown = [mode for mode in chosen if mode not in modes]
    if unknown:
        raise Failure(f"modes {unknown} are not in {args.config}")

    sessions = [(mode, corner) for mode in chosen for corner in args.corners]
    corners = sorted(set(args.corners))

    missing = []
    needed = [os.path.join(top_out, "layout/final.v"), os.path.join(part_out, "layout/final.v")]
    libraries = {}
    for corner in corners:
        if corner not in SRAM_CORNERS:
            raise Failure(f"no SRAM view is known for corner {corner}")
        names = {"corner": corner, "sram_corner": SRAM_CORNERS[corner]}
        libraries[corner] = [os.path.expandvars(pattern.format(**names)) for pattern in (args.stdcell_lib, args.sram_lib)]
        needed += libraries[corner]
        needed += [os.path.join(out, "parasitics", corner + ".spef") for out in (top_out, part_out)]
    for mode, _ in sessions:
        needed += modes[mode]
    missing = [path for path in dict.fromkeys(needed) if not os.path.isfile(path) or "$" in path]
    if missing:
        raise Failure("missing input: " + ", ".join(missing))

    top_module = first_module(os.path.join(top_out, "layout/final.v"))
    part_module = first_module(os.path.join(part_out, "layout/final.v"))
    instances = module_instances(os.path.join(top_out, "layout/final.v"), part_module)
    if not instances:
        raise Failure(f"the top's netlist holds no instance of {part_module}")

    # Ports that the top's limits count from the clk pin, for the note
    pin_ports = [port["name"] for port in limits["timing"].get("port", []) if port.get("against") == "pin"]
    settings = {"top_module": top_module, "part_module": part_module, "instances": instances, "pin_ports": pin_ports}
    return sessions, modes, libraries, settings, top_out, part_out


def run_session(mode, corner, sdc, libraries, settings, top_out, part_out, out, timeout):
    name = f"{mode}/{corner}"
    reports = os.path.join(out, mode, corner)
    os.makedirs(reports, exist_ok=True)
    for stale in glob.glob(os.path.join(reports, "*")):
        os.remove(stale)
    environment = dict(os.environ)
    environment.update({
        "FLAT_ROOT": ROOT, "FLAT_TOP_OUT": top_out, "FLAT_PART_OUT": part_out,
        "FLAT_TOP_MODULE": settings["top_module"], "FLAT_INSTANCES": " ".join(settings["instances"]),
        "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_REPORTS": reports,
        "FLAT_LIBS": " ".join(libraries), "FLAT_SDC": " ".join(sdc), "FLAT_PIN_PORTS": " ".join(settings["pin_ports"]),
    })
    progress(f"flat: [{name}] starting sta")
    log_path = os.path.join(reports, "sta.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT], cwd=reports, env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat: "):
                progress(f"flat: [{name}] {line[6:].rstrip()}")
        code = process.wait()
        timer.cancel()
    progress(f"flat: [{name}] sta ended with code {code}")
    return code


def read_session(log_path):
    """Every FLAT line of a session's log, checked against its field count; errors fail."""
    if not os.path.isfile(log_path):
        raise Failure(f"{log_path} does not exist")
    lines = {"warning": []}
    problems = []
    with open(log_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("Warning"):
                lines["warning"].append(line)
            if re.match(r"(Error|Segmentation|Abort)", line) or re.search(r"\bError( \d+)?:", line):
                problems.append(f"{log_path}:{number}: {line}")
            if not line.startswith("FLAT\t"):
                continue
            fields = line.split("\t")[1:]
            key = fields[0]
            if key not in FIELDS or (FIELDS[key] is not None and len(fields) - 1 != FIELDS[key]):
                problems.append(f"{log_path}:{number}: unparsed line: {line}")
                continue
            lines.setdefault(key, []).append(fields[1:])
    if "done" not in lines:
        problems.append(f"{log_path}: the session did not finish")
    for key in ("linked", "annotation", "annotation_found", "scan_enable", "setup_check", "total", "kind", "clock_pins"):
        if key not in lines:
            problems.append(f"{log_path}: no '{key}' line")
    if problems:
        raise Failure("\n".join(problems))
    return lines


def clock_figures(path, instances):
    """Clock arrival at every flop and SRAM clock pin of both levels, midway between early and late."""
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("flop", "sram"):
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                pins.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
    flops = [pin for pin in pins if pin[0] == "flop"]
    srams = [pin for pin in pins if pin[0] == "sram"]

    # Every level holds registers and SRAMs, so a level without either points at a clock file that lost pins
    for level in ["top"] + instances:
        for kind, label in (("flop", "flop"), ("sram", "SRAM")):
            if not any(pin[0] == kind and pin[1] == level for pin in pins):
                raise Failure(f"{path} lists no {label} clock pin at {level}")

    def middle(pin):
        return (pin[3] + pin[4]) / 2

    def pin_entry(pin):
        return {"pin": pin[2], "level": pin[1], "kind": pin[0], "arrival_ns": round(middle(pin), 4), "late_ns": pin[4],
                "early_ns": pin[3]}

    def mean(members):
        return sum(members) / len(members) if members else None

    earliest = min(pins, key=middle)
    latest = max(pins, key=middle)
    earliest_flop = min(flops, key=middle)
    latest_flop = max(flops, key=middle)
    flop_mean = mean([middle(pin) for pin in flops])
    levels = {}
    for level in ["top"] + instances:
        members = [middle(pin) for pin in flops if pin[1] == level]
        memories = [middle(pin) for pin in srams if pin[1] == level]
        levels[level] = {
            "flops": len(members),
            "flop_mean_ns": round(mean(members), 4),
            "flop_min_ns": round(min(members), 4),
            "flop_max_ns": round(max(members), 4),
            "sram_pins": len(memories),
            "sram_min_ns": round(min(memories), 4),
            "sram_max_ns": round(max(memories), 4),
            "sram_offset_min_ns": round(min(memories) - mean(members), 4),
            "sram_offset_max_ns": round(max(memories) - mean(members), 4),
        }
    return {
        "insertion_ns": round(middle(latest), 4),
        "insertion_late_ns": max(pin[4] for pin in pins),
        "insertion_pin": pin_entry(latest),
        "skew_ns": round(middle(latest) - middle(earliest), 4),
        "skew_earliest": pin_entry(earliest),
        "skew_latest": pin_entry(latest),
        "flop_skew_ns": round(middle(latest_flop) - middle(earliest_flop), 4),
        "flop_earliest": pin_entry(earliest_flop),
        "flop_latest": pin_entry(latest_flop),
        "flop_mean_ns": round(flop_mean, 4),
        "sram_offset_min_ns": round(min(middle(pin) for pin in srams) - flop_mean, 4),
        "sram_offset_max_ns": round(max(middle(pin) for pin in srams) - flop_mean, 4),
        "flop_pins": len(flops),
        "sram_pins": len(srams),
        "levels": levels,
        "latest_pins": [pin_entry(pin) for pin in sorted(pins, key=middle, reverse=True)[:5]],
        "earliest_pins": [pin_entry(pin) for pin in sorted(pins, key=middle)[:5]],
        "earliest_flops": [pin_entry(pin) for pin in sorted(flops, key=middle)[:5]],
    }


def summarize(mode, corner, lines, reports, settings):
    instances = settings["instances"]
    result = {"mode": mode, "corner": corner, "integrity": []}
    problems = result["integrity"]

    # A warning of the timer points at an input or a constraint that was not read as meant
    result["warnings"] = lines["warning"][:20]
    if lines["warning"]:
        problems.append(f"{len(lines['warning'])} warnings from sta, the first: {lines['warning'][0]}")

    linked = {fields[0]: (fields[1], int(fields[2])) for fields in lines["linked"]}
    sizes = {size for _, size in linked.values()}
    if set(linked) != set(instances) or any(cell != settings["part_module"] for cell, _ in linked.values()) or 0 in sizes or len(sizes) != 1:
        problems.append(f"partition copies not linked alike: {linked}")
    result["linked"] = {name: size for name, (_, size) in linked.items()}
    result["cells"] = int(lines["cells"][0][0])

    found = {kind: int(count) for kind, count in lines["annotation_found"]}
    loaded, floating = (int(value) for value in lines["annotation"][0])
    result["annotation"] = {"unannotated_drivers": found.get("unannotated"), "partially_unannotated": found.get("partially_unannotated"),
                            "unannotated_with_loads": loaded, "unannotated_floating": floating,
                            "examples": [fields[0] for fields in lines.get("unannotated_loaded", [])]}
    if loaded or found.get("partially_unannotated", 1) or "unannotated" not in found:
        problems.append(f"parasitics missing: {loaded} loaded drivers unannotated, {found.get('partially_unannotated')} partially")

    pins, expected, wrong = (int(value) for value in lines["scan_enable"][0])
    result["scan_enable"] = {"pins": pins, "value": expected, "other": wrong}
    if wrong or not pins:
        problems.append(f"scan enable not held at {expected} on {wrong} of {pins} pins")
    if mode == "bist":
        if "bist_enable" not in lines:
            problems.append("no BIST select check in bist mode")
        else:
            pins, wrong = (int(value) for value in lines["bist_enable"][0])
            result["bist_enable"] = {"pins": pins, "other": wrong}
            if wrong or not pins:
                problems.append(f"BIST enable not held at 1 on {wrong} of {pins} pins")
        result["bist_select"] = {fields[0]: fields[2:] for fields in lines.get("bist_select", [])}
        if sorted(result["bist_select"]) != sorted(instances):
            problems.append("the BIST select was not held in every partition copy")

    issues = int(lines["setup_check"][0][0])
    result["check_setup_lines"] = issues
    if issues:
        problems.append(f"check_setup reports {issues} lines (unconstrained endpoints, unclocked registers or loops)")

    flops, unclocked = (int(value) for value in lines["clock_pins"][0])
    if unclocked or not flops:
        problems.append(f"{unclocked} register clock pins carry no clock")

    for side, label in (("max", "setup"), ("min", "hold")):
        row = next(fields for fields in lines["total"] if fields[0] == side)
        result[label] = {"wns_ns": float(row[1]), "tns_ns": float(row[2]), "failing_endpoints": int(row[3])}
        kinds = {}
        for fields in lines["kind"]:
            kind, kind_side, worst, start, end, role, count, failing, total = fields
            if kind_side != side:
                continue
            kinds[kind] = {"worst_ns": float(worst), "startpoint": start, "endpoint": end, "check": role,
                           "endpoints": int(count), "failing_endpoints": int(failing), "tns_ns": float(total)}
        result[label]["kinds"] = kinds
        worst_kind = min(kinds.values(), key=lambda entry: entry["worst_ns"])
        result[label]["worst_path"] = {key: worst_kind[key] for key in ("startpoint", "endpoint", "check", "worst_ns")}
        if abs(worst_kind["worst_ns"] - min(result[label]["wns_ns"], 0.0)) > 1e-3 and result[label]["wns_ns"] < 0:
            problems.append(f"{label}: the worst sorted path ({worst_kind['worst_ns']}) differs from the design's WNS ({result[label]['wns_ns']})")

    if lines.get("reference"):
        pin, late, early = lines["reference"][0]
        result["budget_reference"] = {"pin": pin, "arrival_ns": round((float(late) + float(early)) / 2, 4)}

    # Worst register-to-register path across the boundary in each direction; a session without the lines cannot be judged
    crossing = {}
    for fields in lines.get("crossing", []):
        direction, side, slack, plain, start, end, launch, launch_ns, capture, capture_ns, role = fields
        crossing.setdefault(direction, {})["setup" if side == "max" else "hold"] = {
            "slack_ns": float(slack), "slack_without_crpr_ns": float(plain), "crpr_ns": round(float(slack) - float(plain), 4),
            "startpoint": start, "endpoint": end, "launch_clock_pin": launch, "launch_latency_ns": float(launch_ns),
            "capture_clock_pin": capture, "capture_latency_ns": float(capture_ns), "check": role}
    for direction, side in lines.get("crossing_none", []):
        crossing.setdefault(direction, {})["setup" if side == "max" else "hold"] = None
    for direction in DIRECTIONS:
        for label in ("setup", "hold"):
            if label not in crossing.get(direction, {}):
                raise Failure(f"{reports}: no boundary path line for {direction} {label}")
            if crossing[direction][label] is None and mode in ("func", "bist"):
                problems.append(f"no register-to-register path crosses the boundary {direction} ({label})")
    result["crossing"] = crossing

    # Worst paths from the ports counted from the clk pin
    pin_ports = {}
    for pattern, side, slack, start, end in lines.get("pin_port", []):
        pin_ports.setdefault(pattern, {})["setup" if side == "max" else "hold"] = {
            "slack_ns": float(slack), "startpoint": start, "endpoint": end}
    for pattern, side in lines.get("pin_port_none", []):
        pin_ports.setdefault(pattern, {})["setup" if side == "max" else "hold"] = None
    for pattern in settings["pin_ports"]:
        if sorted(pin_ports.get(pattern, {})) != ["hold", "setup"]:
            raise Failure(f"{reports}: no line for the paths from {pattern}")
    result["pin_ports"] = pin_ports

    result["clock"] = clock_figures(os.path.join(reports, "clock_pins.tsv"), instances)
    return result


def read_pending(path):
    """The project's own rows for the clock limits in the open-item list, {key: reason}; no file means no rows."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 1)
            if not fields or fields[0] not in PENDING_KEYS.values():
                continue
            reason = fields[1].strip() if len(fields) > 1 else ""
            if not reason:
                raise Failure(f"{path}:{number}: {fields[0]} is listed without its figure and reason")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = reason
    return rows


def judge(results, args, pending, corners):
    checks = {"flat_timing": [], "flat_clock_tree": []}
    judged = set(args.corners)
    for result in results.values():
        if "setup" not in result:
            continue
        where = f"{result['mode']} {result['corner']}"
        for problem in result["integrity"]:
            checks["flat_timing"].append(f"{where}: {problem}")
        if result["corner"] in judged:
            for label in ("setup", "hold"):
                if result[label]["wns_ns"] < args.slack_limit:
                    path = result[label]["worst_path"]
                    checks["flat_timing"].append(
                        f"{where}: {label} {result[label]['wns_ns']:.3f} ns on {result[label]['failing_endpoints']} endpoints "
                        f"({path['startpoint']} to {path['endpoint']}, {path['check']})")
    if args.clock_file:
        del checks["flat_timing"]

    # Judge the limits over every flop and SRAM clock pin at each corner
    clocks = {}
    for corner in corners:
        key = f"{args.clock_mode}/{corner}"
        if key not in results:
            checks["flat_clock_tree"].append(f"no session {key} for the clock figures")
        else:
            clocks[corner] = results[key]["clock"]
    listed = []
    items = {}
    for item, limit in (("insertion", args.insertion_limit), ("skew", args.skew_limit)):
        if not clocks:
            break
        row = PENDING_KEYS[item]
        values = {corner: clock[f"{item}_ns"] for corner, clock in clocks.items()}
        missed = [corner for corner in clocks if values[corner] > limit]
        worst = max(values, key=values.get)
        figure = f"{values[worst]:.3f} ns"
        clock = clocks[worst]
        if item == "insertion":
            where = f"{clock['insertion_pin']['pin']}"
        else:
            where = (f"{clock['skew_earliest']['pin']} {clock['skew_earliest']['arrival_ns']:.3f} ns to "
                     f"{clock['skew_latest']['pin']} {clock['skew_latest']['arrival_ns']:.3f} ns")
        measured = ", ".join(f"{values[corner]:.3f} ns at {corner}" for corner in (missed or clocks))
        text = f"{item} over every flop and SRAM clock pin is {measured}"
        over = f"{text}, over the {limit} ns limit ({where} at {worst})"
        entry = {"key": row, "limit_ns": limit, "values_ns": values, "missed": missed, "worst_corner": worst,
                 "figure": figure, "reason": pending.get(row)}
        if missed and row not in pending:
            entry["status"] = "fail"
            checks["flat_clock_tree"].append(f"{over}; not listed under {row} in {args.pending}")
        elif missed and not re.search(r"(?<![\d.])" + re.escape(figure), pending[row]):
            entry["status"] = "fail"
            checks["flat_clock_tree"].append(f"{over}; the row {row} in {args.pending} does not quote the measured {figure}: "
                                             "update its figure")
        elif missed:
            entry["status"] = "listed"
            listed.append(f"{row}: {over}")
        elif row in pending:
            entry["status"] = "remove"
            checks["flat_clock_tree"].append(f"{text}, within the {limit} ns limit, but {row} is listed in {args.pending}: "
                                             "remove it from the list")
        else:
            entry["status"] = "pass"
        items[item] = entry
    result = {name: {"pass": not misses, "misses": misses, "listed": []} for name, misses in checks.items()}
    result["flat_clock_tree"].update({"listed": listed, "items": items, "corners": list(corners)})
    return result


def table(results, checks, args):
    lines = ["Flat timing of both levels", ""]
    if all("setup" in result for result in results.values()):
        lines += timing_table(results)
    lines += clock_table(results)
    for name, check in checks.items():
        verdict = "FAIL" if not check["pass"] else "OPEN" if check["listed"] else "PASS"
        lines.append(f"{name}: {verdict}")
        lines.extend(f"  {miss}" for miss in check["misses"])
        lines.extend(f"  listed miss {miss}" for miss in check["listed"])
    if "flat_timing" not in checks:
        lines.append("flat_timing: not judged, since only clock files were given")
    return "\n".join(lines) + "\n"


def timing_table(results):
    lines = []
    lines.append(f"{'mode':<11}{'corner':<17}{'setup WNS':>10}{'TNS':>10}{'fail':>6}{'hold WNS':>10}{'TNS':>10}{'fail':>6}")
    for key in sorted(results):
        result = results[key]
        cells = [f"{result['mode']:<11}{result['corner']:<17}"]
        for label in ("setup", "hold"):
            cells.append(f"{result[label]['wns_ns']:>10.3f}{result[label]['tns_ns']:>10.3f}{result[label]['failing_endpoints']:>6}")
        lines.append("".join(cells))
    lines.append("")
    lines.append("Worst path per mode and corner")
    for key in sorted(results):
        for label in ("setup", "hold"):
            path = results[key][label]["worst_path"]
            lines.append(f"  {key} {label}: {path['worst_ns']:.3f} ns {path['startpoint']} -> {path['endpoint']} ({path['check']})")
    lines.append("")
    lines.append("Worst slack by level (startpoint level to endpoint level)")
    for key in sorted(results):
        for label in ("setup", "hold"):
            kinds = results[key][label]["kinds"]
            figures = ", ".join(f"{kind} {entry['worst_ns']:.3f}" for kind, entry in sorted(kinds.items()))
            lines.append(f"  {key} {label}: {figures}")
    lines.append("")
    lines.append("Worst register-to-register path across the boundary: slack, without CRPR, launch and capture clock latency")
    for key in sorted(results):
        for direction in DIRECTIONS:
            for label in ("setup", "hold"):
                path = results[key]["crossing"][direction][label]
                if path is None:
                    lines.append(f"  {key} {direction} {label}: none")
                    continue
                lines.append(f"  {key} {direction} {label}: {path['slack_ns']:.3f} ns, {path['slack_without_crpr_ns']:.3f} ns, "
                             f"{path['launch_latency_ns']:.3f} ns, {path['capture_latency_ns']:.3f} ns "
                             f"({path['startpoint']} -> {path['endpoint']}, {path['check']})")
    lines.append("")
    return lines


def clock_table(results):
    lines = ["Clock arrival at every flop and SRAM clock pin of both levels, midway between early and late"]
    for key in sorted(results):
        clock = results[key]["clock"]
        lines.append(f"  {key}: insertion {clock['insertion_ns']:.3f} ns ({clock['insertion_pin']['pin']}), "
                     f"late {clock['insertion_late_ns']:.3f} ns; skew {clock['skew_ns']:.3f} ns "
                     f"({clock['skew_earliest']['pin']} {clock['skew_earliest']['arrival_ns']:.3f} to "
                     f"{clock['skew_latest']['pin']} {clock['skew_latest']['arrival_ns']:.3f}) over "
                     f"{clock['flop_pins']} flop and {clock['sram_pins']} SRAM clock pins")
        lines.append(f"  {key}: for information, flops alone {clock['flop_skew_ns']:.3f} ns "
                     f"({clock['flop_earliest']['pin']} {clock['flop_earliest']['arrival_ns']:.3f} to "
                     f"{clock['flop_latest']['pin']} {clock['flop_latest']['arrival_ns']:.3f}); SRAM clock pins "
                     f"{clock['sram_offset_min_ns']:+.3f} to {clock['sram_offset_max_ns']:+.3f} ns from the flops' mean "
                     f"{clock['flop_mean_ns']:.3f} ns")
    lines.append("")
    references = [(key, results[key].get("budget_reference")) for key in sorted(results)]
    if any(reference for _, reference in references):
        lines.append("Register that the top's port budgets count from, against the mean of the top's own flops")
        for key, reference in references:
            top = results[key]["clock"]["levels"]["top"]["flop_mean_ns"]
            if reference:
                lines.append(f"  {key}: {reference['pin']} {reference['arrival_ns']:.3f} ns, top flops {top:.3f} ns")
        lines.append("")
    return lines


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


CORNER_NAMES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
DIRECTION_NAMES = {"top_to_partition": "top to partition", "partition_to_top": "partition to top"}


def outcome(check):
    if not check["pass"]:
        return "fails"
    count = len(check["listed"])
    return f"is open on {count} listed miss{'es' if count > 1 else ''}" if count else "passes"


def spoken(words):
    return ", ".join(words[:-1]) + f" and {words[-1]}" if len(words) > 1 else "".join(words)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def note(summary, args):
    """The one-page flat timing note, from a judged summary that holds every mode at slow, typical and fast."""
    sessions = summary["sessions"]
    modes = list(summary["inputs"]["modes"])
    corners = [corner for corner in CORNER_NAMES if any(key.endswith("/" + corner) for key in sessions)]
    if corners != list(CORNER_NAMES) or any(f"{mode}/{corner}" not in sessions for mode in modes for corner in corners):
        raise KeyError("the note needs every mode at the slow, typical and fast corners")
    run = f" The figures come from run {args.run}." if args.run else ""
    top_md5 = summary["inputs"]["netlist_md5"]["top"]
    part_md5 = summary["inputs"]["netlist_md5"]["partition"]
    verdict = ", ".join(f"``{name}`` {outcome(check)}" for name, check in summary["checks"].items())
    lines = ["Flat timing", "===========", ""]
    lines.append("The top ``cdm_top`` is signed off with the partition's abstract, so its sign-off sees the boundary only through the "
                 "abstract's arcs. The flat run links the top's final netlist with the partition's final netlist under ``u_band0`` to "
                 "``u_band3``, annotates each level's extracted parasitics, and times the whole design in OpenSTA with propagated "
                 "clocks, 5% on-chip variation and the top's constraints of each mode, at the slow, typical and fast corners. "
                 "Recovery, removal and clock gating checks are included.")
    lines.append("")
    lines.append(f"This note is generated by ``python3 scripts/flat_timing.py --judge-only --note doc/flat_timing.rst`` from the "
                 f"sessions that ``make flat`` left in ``build/flat``. Do not edit it by hand.{run} The run read the sign-off "
                 f"outputs ``{os.path.relpath(summary['inputs']['top_out'], ROOT)}`` (netlist MD5 ``{top_md5}``) and "
                 f"``{os.path.relpath(summary['inputs']['part_out'], ROOT)}`` (netlist MD5 ``{part_md5}``), and in it {verdict}.")
    lines.append("")

    # Slack per mode and corner
    lines += ["Setup and hold", "--------------", ""]
    lines.append(f"Each cell gives the worst slack and, in parentheses, the total negative slack over the whole design. The check "
                 f"requires a worst slack of at least {args.slack_limit:g} ns at every corner shown, which covers the specification's "
                 "setup at slow and hold at slow and fast.")
    lines.append("")
    rows = []
    for mode in modes:
        for label in ("setup", "hold"):
            cells = []
            for corner in corners:
                figures = sessions[f"{mode}/{corner}"][label]
                cells.append(f"{figures['wns_ns']:+.3f} ns ({figures['tns_ns']:.3f})")
            rows.append([f"``{mode}``", label] + cells)
    lines += rst_table(["Mode", "Check"] + [CORNER_NAMES[corner] for corner in corners], rows)
    for label in ("setup", "hold"):
        key = min(sessions, key=lambda name: sessions[name][label]["wns_ns"])
        path = sessions[key][label]["worst_path"]
        mode, corner = key.split("/")
        lines.append(f"The worst {label} path of all, {path['worst_ns']:+.3f} ns in ``{mode}`` at {CORNER_NAMES[corner]}, runs from "
                     f"``{path['startpoint']}`` to ``{path['endpoint']}``.")
    for pattern in summary["inputs"]["pin_ports"]:
        figures = []
        for label, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"), ("hold", "slow_1p08V_125C")):
            found = [sessions[f"{mode}/{corner}"]["pin_ports"][pattern][label] for mode in modes]
            found = [path for path in found if path is not None]
            if found:
                worst = min(path["slack_ns"] for path in found)
                figures.append(f"{worst:+.3f} ns for {label} at {CORNER_NAMES[corner]}")
        listed = ", ".join(figures[:-1]) + f" and {figures[-1]}" if len(figures) > 1 else "".join(figures)
        lines.append(f"The paths from ``{pattern}``, which the top's constraints count from the ``clk`` pin, have a worst slack of "
                     f"{listed}." if figures else f"No path from ``{pattern}`` is timed.")
    lines.append("")

    # Clock tree over both levels
    lines += ["Clock tree", "----------", ""]
    check = summary["checks"]["flat_clock_tree"]
    clock_mode = summary["limits"]["clock_mode"]
    slow = sessions[f"{clock_mode}/{corners[0]}"]["clock"]
    lines.append(f"The clock arrival is measured in ``{clock_mode}`` at every flop clock pin and every SRAM clock pin (``A_CLK``, "
                 f"``A_BIST_CLK``, ``B_CLK`` and ``B_BIST_CLK``) of both levels, {slow['flop_pins']:,} flop and {slow['sram_pins']} "
                 "SRAM pins in all, each taken midway between the early and the late arrival. The insertion delay is the latest arrival at any of "
                 "these pins, and the skew is the spread from the earliest to the latest of them. The specification's limits of "
                 f"{args.insertion_limit} ns and {args.skew_limit} ns are judged on these figures at the "
                 f"{spoken([CORNER_NAMES.get(corner, corner) for corner in check['corners']])} corners. The skew over the flops "
                 "alone and the SRAM pins' arrival against the mean of all flops are given for information.")
    lines.append("")
    rows = []
    for corner in corners:
        clock = sessions[f"{clock_mode}/{corner}"]["clock"]
        levels = clock["levels"]
        copies = [levels[name]["flop_mean_ns"] for name in levels if name != "top"]
        rows.append([CORNER_NAMES[corner], f"{clock['insertion_ns']:.3f} ns", f"{clock['skew_ns']:.3f} ns",
                     f"{clock['flop_skew_ns']:.3f} ns",
                     f"{clock['sram_offset_min_ns']:+.3f} to {clock['sram_offset_max_ns']:+.3f} ns",
                     f"{levels['top']['flop_mean_ns']:.3f} ns", f"{min(copies):.3f} to {max(copies):.3f} ns"])
    lines += rst_table(["Corner", "Insertion delay", "Skew, all pins", "Skew, flops alone", "SRAM pins against the flops' mean",
                        "Mean, top flops", "Mean, each copy's flops"], rows)
    lines.append(f"At slow the earliest clock pin is ``{slow['skew_earliest']['pin']}`` "
                 f"({slow['skew_earliest']['arrival_ns']:.3f} ns) and the latest ``{slow['skew_latest']['pin']}`` "
                 f"({slow['skew_latest']['arrival_ns']:.3f} ns). Over the flops alone the earliest is "
                 f"``{slow['flop_earliest']['pin']}`` ({slow['flop_earliest']['arrival_ns']:.3f} ns).")
    lines.append("")
    for item, label in (("insertion", "insertion delay"), ("skew", "skew")):
        entry = check["items"][item]
        values = spoken([f"{entry['values_ns'][corner]:.3f} ns at {CORNER_NAMES.get(corner, corner)}" for corner in entry["missed"]])
        missed = f"The {label} over every clock pin misses the {entry['limit_ns']} ns limit, with {values}."
        if entry["status"] == "pass":
            lines.append(f"The {label} over every clock pin is within the {entry['limit_ns']} ns limit at every corner judged.")
        elif entry["status"] == "listed":
            lines.append(f"{missed} The miss is listed as open under ``{entry['key']}`` in ``{args.pending}``, "
                         "with this reason:")
            lines += ["", "   " + re.sub(r"([\\*`|])", r"\\\1", entry["reason"])]
        elif entry["status"] == "remove":
            lines.append(f"The {label} over every clock pin is within the {entry['limit_ns']} ns limit, but ``{entry['key']}`` "
                         f"is still listed in ``{args.pending}``, so ``flat_clock_tree`` fails until the row is removed.")
        elif entry["reason"] is None:
            lines.append(f"{missed} The miss is not listed in ``{args.pending}``, so ``flat_clock_tree`` fails.")
        else:
            lines.append(f"{missed} Its row ``{entry['key']}`` in ``{args.pending}`` does not quote the measured "
                         f"{entry['figure']}, so ``flat_clock_tree`` fails.")
        lines.append("")

    # Worst paths across the boundary
    lines += ["Paths across the boundary", "-------------------------", ""]
    lines.append("The table gives the worst path between a register of the top and a register of a partition copy in each "
                 "direction, over every mode. The clock latencies are the arrivals at the two registers' clock pins as the check "
                 "takes them (the launch late and the capture early for setup, the reverse for hold). The same path is then timed "
                 "again without common path pessimism removal, and the difference is the credit for the clock path that the two "
                 "ends share, which reaches only as far as the branch that splits the top's tree from the copy's pin.")
    lines.append("")
    rows = []
    for direction in DIRECTIONS:
        for label, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"), ("hold", "slow_1p08V_125C")):
            found = [(mode, sessions[f"{mode}/{corner}"]["crossing"][direction][label]) for mode in modes]
            found = [(mode, path) for mode, path in found if path is not None]
            if not found:
                rows.append([DIRECTION_NAMES[direction], f"{label}, {CORNER_NAMES[corner]}", "none", "", "", "", ""])
                continue
            mode, path = min(found, key=lambda entry: entry[1]["slack_ns"])
            role = f" ({path['check']})" if path["check"] != label else ""
            rows.append([DIRECTION_NAMES[direction], f"{label}{role}, {CORNER_NAMES[corner]}, ``{mode}``",
                         f"{path['slack_ns']:+.3f} ns", f"{path['slack_without_crpr_ns']:+.3f} ns",
                         f"{path['launch_latency_ns']:.3f} ns", f"{path['capture_latency_ns']:.3f} ns",
                         f"``{path['startpoint']}`` to ``{path['endpoint']}``"])
    lines += rst_table(["Direction", "Check", "Slack", "Without CRPR", "Launch clock", "Capture clock", "Path"], rows)

    # What the run leaves to others
    lines += ["What the flat run does not cover", "--------------------------------", ""]
    pin_ports = ", ".join(f"``{name}``" for name in summary["inputs"]["pin_ports"]) or "none"
    lines.append("The flat run leaves these to other checks or does not model them:")
    lines.append("")
    lines += [
        f"* Port budgets. The ports are timed with the top's constraints, which count the ports that the top's limits tie to "
        f"the ``clk`` pin ({pin_ports}) from the pin and every other port from the register nearest the mean clock arrival. "
        "In the flat run that mean takes in the copies' registers too, so those port paths are timed from another register "
        "than in the top's sign-off, which stays the judge of the port budgets.",
        "* Crosstalk. Coupling capacitance is taken as grounded and no crosstalk delay is computed. Each level was extracted "
        "alone, so no coupling between a top wire and a partition wire is seen.",
        "* Differences between the copies. Every copy takes the same partition netlist and parasitics, so the copies differ only "
        "in their clock arrival and the top's wires, and variation across the die is covered by the 5% derate alone.",
        "* Electrical and layout checks. Slew, capacitance and fanout limits, clock slew, IR drop, power, DRC and LVS are "
        "each level's own sign-off.",
        "* The SRAM at -40 C. The SRAM library has no view at -40 C, so the fast corner takes the SRAM at -55 C, as sign-off does.",
        "",
    ]

    # How to run it
    lines += ["Running the check", "-----------------", ""]
    lines.append("``make flat`` runs the check on ``build/signoff/cdm_top`` and ``build/signoff/cdm_demod`` (set ``TOP_OUT`` and "
                 "``PART_OUT`` for other folders), one OpenSTA session per mode and corner, four at a time with one thread each. "
                 "The partition folder must hold the layout that the top was built on. A copy that is not linked to the partition's "
                 "netlist, a loaded driver without parasitics, a test control that is not held at the mode's value or a warning "
                 "of the timer fails ``flat_timing``, and a missing input, a log without one of its sections or a level without "
                 "flop or SRAM clock pins stops the check.")
    lines.append("")
    lines.append(f"A miss of the insertion delay or the skew over every clock pin fails ``flat_clock_tree`` unless it is listed in "
                 f"``{args.pending}`` under ``{PENDING_KEYS['insertion']}`` or ``{PENDING_KEYS['skew']}``, with the worst figure "
                 "measured, as the check prints it in ns to three decimals, and its cause in the row's reason. A listed miss is printed as such and does "
                 "not fail the run. A listed row whose figure differs from the measured one, or whose item is now within its limit, "
                 "fails the check, and the row must then be updated or removed. The check exits with 0 when every check passes or "
                 "misses only listed items, 1 when a limit is missed and 2 when it could not run.")
    lines.append("")
    lines.append("``make flat-test`` shows it failing on a missing SPEF, a partition SPEF cut in half, a tight skew limit, a log "
                 "without its boundary paths and a note asked of one session alone. It also judges planted clock files from "
                 "``tests/cases``, which need no layout, and CI runs that part. An SRAM clock pin far early fails with no row, is a "
                 "listed miss with a row that quotes its figure and fails with a row that quotes another. A row for a skew within "
                 "the limit fails, and so does a clock file without SRAM pins.")
    return "\n".join(lines) + "\n"


def planted(args):
    """Sessions of the clock mode that hold only the clock figures of the clock files given."""
    files = {}
    for entry in args.clock_file:
        corner, _, path = entry.partition("=")
        if not path or corner in files:
            raise Failure(f"--clock-file {entry}: give CORNER=PATH once for each corner")
        files[corner] = absolute(path)
    results = {}
    for corner, path in files.items():
        with open(path) as handle:
            levels = {line.split("\t")[1] for line in handle if line.count("\t") == 4}
        instances = sorted(levels - {"top"})
        results[f"{args.clock_mode}/{corner}"] = {"mode": args.clock_mode, "corner": corner, "clock": clock_figures(path, instances)}
        progress(f"flat: [{args.clock_mode}/{corner}] read {os.path.relpath(path, ROOT)}")
    return results, files


def main():
    args = parse_args()
    out = absolute(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        pending = read_pending(absolute(args.pending))
        if args.clock_file:
            results, files = planted(args)
            corners = args.clock_corners or list(files)
            inputs = {"clock_files": files}
        else:
            sessions, modes, libraries, settings, top_out, part_out = plan(args)
            progress(f"flat: {settings['top_module']} with {settings['part_module']} as {', '.join(settings['instances'])}; "
                     f"{len(sessions)} sessions, {args.jobs} at a time")
            if not args.judge_only:
                with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                    futures = {pool.submit(run_session, mode, corner, modes[mode], libraries[corner], settings, top_out, part_out,
                                           out, args.timeout): (mode, corner) for mode, corner in sessions}
                    codes = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
                crashed = [f"{mode}/{corner} (code {code})" for (mode, corner), code in codes.items() if code != 0]
                if crashed:
                    raise Failure("sta failed in " + ", ".join(crashed))
            results = {}
            for mode, corner in sessions:
                reports = os.path.join(out, mode, corner)
                results[f"{mode}/{corner}"] = summarize(mode, corner, read_session(os.path.join(reports, "sta.log")), reports, settings)
            corners = args.clock_corners or args.corners
            inputs = {"top_out": top_out, "part_out": part_out, "libraries": libraries, "modes": modes,
                      "instances": settings["instances"], "pin_ports": settings["pin_ports"],
                      "netlist_md5": {level: digest(os.path.join(folder, "layout/final.v"))
                                      for level, folder in (("top", top_out), ("partition", part_out))}}
    except (Failure, OSError, KeyError, StopIteration, ValueError) as error:
        progress(f"flat: FAIL, the check could not run: {error}")
        with open(os.path.join(out, "summary.json"), "w") as handle:
            json.dump({"result": "FAIL", "error": str(error)}, handle, indent=1)
        return 2

    checks = judge(results, args, pending, corners)
    passed = all(check["pass"] for check in checks.values())
    listed = [miss for check in checks.values() for miss in check["listed"]]
    inputs["pending"] = {"path": args.pending, "rows": pending}
    summary = {
        "result": "FAIL" if not passed else "OPEN" if listed else "PASS",
        "checks": checks,
        "limits": {"slack_ns": args.slack_limit, "insertion_ns": args.insertion_limit, "skew_ns": args.skew_limit,
                   "judged_corners": args.corners, "clock_mode": args.clock_mode, "clock_corners": list(corners)},
        "inputs": inputs,
        "sessions": results,
    }
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    text = table(results, checks, args)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    progress(text)
    verdict = summary["result"] + (f", every miss is listed in {args.pending}" if summary["result"] == "OPEN" else "")
    progress(f"flat: {verdict} (summary in {os.path.relpath(out, ROOT)}/summary.json)")
    if args.note:
        try:
            text = note(summary, args)
        except (KeyError, TypeError) as error:
            progress(f"flat: FAIL, the note could not be written: {type(error).__name__} {error}")
            return 2
        with open(absolute(args.note), "w") as handle:
            handle.write(text)
        progress(f"flat: note written to {args.note}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
