#!/usr/bin/env python3
# Port budgets and their measured slack

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import threading
import signoff_config

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "budgets.tcl")
DOCUMENT = os.path.join(ROOT, "doc", "handoff.rst")
BEGIN = ".. Start of the generated budget tables"
END = ".. End of the generated budget tables"

PARTITION = "cdm_demod"
TOP = "cdm_top"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Port groups of each level: name, direction, port names
GROUPS = {
    PARTITION: [
        ("Subband samples", "in", ["sb_i", "sb_q", "sb_valid"]),
        ("Configuration writes", "in", ["cfg_we", "cfg_addr", "cfg_wdata"]),
        ("FIFO read request", "in", ["rd_en", "rd_addr"]),
        ("FIFO read data", "out", ["rd_data", "rd_mark"]),
        ("Writer state", "out", ["wr_addr", "mark_addr", "mark_seen"]),
        ("Locks and overflow", "out", ["tim_lock", "car_lock", "frm_lock", "fifo_ovf"]),
        ("Status address", "in", ["st_addr"]),
        ("Status data", "out", ["st_data"]),
        ("BIST start", "in", ["bist_start"]),
        ("BIST result", "out", ["bist_done", "bist_fail"]),
        ("Scan input", "in", ["scan_in"]),
        ("Scan output", "out", ["scan_out"]),
        ("Reset", "in", ["rst_n"]),
        ("Test controls", "in", ["test_mode", "scan_en"]),
    ],
    TOP: [
        ("Sample link", "in", ["smp_i", "smp_q", "smp_valid", "smp_cfg"]),
        ("AXI4-Stream ready", "in", ["m_axis_tready"]),
        ("AXI4-Stream data", "out", ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]),
        ("Test controls", "in", ["test_mode", "scan_en"]),
        ("BIST start", "in", ["bist_start"]),
        ("BIST result", "out", ["bist_done", "bist_fail"]),
        ("Scan input", "in", ["scan_in"]),
        ("Scan output", "out", ["scan_out"]),
    ],
}

# Ports without a budget: the clock, and the top's asynchronous reset, which is bounded by a delay limit
UNBUDGETED = {PARTITION: ["clk"], TOP: ["clk", "rst_n"]}

# Fields after the key of each line that the Tcl script writes
FIELDS = {"reference": 3, "unannotated": 1, "slack": 7, "done": 0}

print_lock = threading.Lock()


class Failure(Exception):
    pass


def progress(text):
    with print_lock:
        print(f"budgets: {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description="Measure the port budgets of both levels and write their tables into doc/handoff.rst")
    parser.add_argument("--part-out", default="build/signoff/cdm_demod", help="the partition's sign-off output")
    parser.add_argument("--top-out", default="build/signoff/cdm_top", help="the top's sign-off output")
    parser.add_argument("--levels", nargs="+", default=[PARTITION, TOP], choices=[PARTITION, TOP],
                        help="levels to measure; a level left out is shown as not measured")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="the run's name in runs/, for example cdm_demod=demod-s2")
    parser.add_argument("--out", default="build/budgets", help="reports and logs")
    parser.add_argument("--document", default=DOCUMENT)
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per sta session")
    return parser.parse_args()


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def show(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input: {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"empty input: {path}")
    return path


def modes_of(level):
    config = signoff_config.load(os.path.join(ROOT, "signoff", f"{level}.toml"))
    return [mode["name"] for mode in config["mode"]]


def netlist_ports(netlist, module):
    """{port: (direction, bit names)} of the module, and the instances of the partition in it."""
    text = open(netlist).read()
    found = re.search(rf"^module {module}\s*\(.*?^endmodule", text, re.M | re.S)
    if not found:
        raise Failure(f"{netlist} holds no module {module}")
    body = found.group(0)
    ports = {}
    for way, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] if high else [name]
        ports[name] = (way, bits)
    instances = re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", body, re.M)
    return ports, instances


def session_libs(script):
    """The Liberty files that sign-off's own timing session read."""
    with open(script) as handle:
        for line in handle:
            if line.startswith("set ::so::libs "):
                return re.findall(r'"((?:[^"\\]|\\.)*)"', line)
    raise Failure(f"{script} names no libraries")


def port_delays(sdc):
    """{port: {(direction, side): (value, clock, reference pin)}} as sign-off's session wrote them back."""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)\[get_ports \{(\S+)\}\]$")
    for line in open(sdc).read().replace("\\\n", " ").splitlines():
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        found = pattern.match(line)
        if not found:
            raise Failure(f"{sdc}: unparsed line: {line}")
        way, value, clock, options, port = found.groups()
        reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", options)
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        if re.search(r"-(rise|fall|clock_fall)\b", options):
            raise Failure(f"{sdc}: edge-specific delay is not expected: {line}")
        for side in sides:
            delays.setdefault(port, {})[(way, side)] = (float(value), clock, reference.group(1) if reference else "")
    return delays


def group_budget(level, name, way, members, ports, delays, sdc):
    """The one input or output delay of a group, and where it counts from."""
    found = set()
    key = "input" if way == "in" else "output"
    for port in [bit for member in members for bit in ports[member][1]]:
        entry = delays.get(port, {})
        if (key, "max") not in entry:
            raise Failure(f"{sdc}: {level} port {port} has no {key} delay")
        found.add((entry[(key, "max")], entry.get((key, "min"))))
    if len(found) != 1:
        raise Failure(f"{sdc}: the ports of group '{name}' have different delays: {sorted(found)}")
    (maximum, clock, reference), minimum = found.pop()
    return {"max": maximum, "min": minimum[0] if minimum else None, "clock": clock, "reference": reference}


def plan(args):
    """Sessions and their inputs, for every level measured; every input must exist."""
    sessions = []
    facts = {}
    part_ports, _ = netlist_ports(need(os.path.join(absolute(args.part_out), "layout", "final.v")), PARTITION)
    for level in args.levels:
        out = absolute(args.part_out if level == PARTITION else args.top_out)
        report = json.load(open(need(os.path.join(out, "report.json"))))
        netlist = need(os.path.join(out, "layout", "final.v"))
        ports, instances = netlist_ports(netlist, level)

        # Check that every port belongs to exactly one group
        names = set(ports)
        grouped = [member for _, _, members in GROUPS[level] for member in members] + UNBUDGETED[level]
        if sorted(names) != sorted(grouped):
            raise Failure(f"{level}: ports without a group: {sorted(names - set(grouped))}; groups naming no port: {sorted(set(grouped) - names)}")
        for name, way, members in GROUPS[level]:
            wrong = [member for member in members if ports[member][0] != ("input" if way == "in" else "output")]
            if wrong:
                raise Failure(f"{level}: group '{name}' is {way}put, but {wrong[0]} is not")
        if level == TOP and len(instances) != 4:
            raise Failure(f"{netlist} holds {len(instances)} instances of {PARTITION}, expected 4")

        facts[level] = {"out": out, "report": report, "ports": ports, "instances": instances, "budgets": {}, "references": {}}
        for mode in modes_of(level):
            for short, corner in CORNERS.items():
                folder = os.path.join(out, "timing", mode, corner)
                sdc = need(os.path.join(folder, "effective.sdc"))
                delays = port_delays(sdc)
                budgets = {name: group_budget(level, name, way, members, ports, delays, sdc) for name, way, members in GROUPS[level]}
                if mode == "func" and short == "slow":
                    facts[level]["budgets"] = budgets
                lines = []
                for name, way, members in GROUPS[level]:
                    objects = " ".join(f"{member}[*]" if ports[member][1] != [member] else member for member in members)
                    lines.append(f"{level}:{name}\t{'from' if way == 'in' else 'to'}\tports\t{objects}")
                if level == TOP:
                    for name, way, members in GROUPS[PARTITION]:
                        bits = [f"{instance}/{member}" + ("[*]" if part_ports[member][1] != [member] else "")
                                for instance in instances for member in members]
                        lines.append(f"{PARTITION}@{TOP}:{name}\t{'to' if way == 'in' else 'through'}\tpins\t{' '.join(bits)}")
                references = sorted({budget["reference"] for budget in budgets.values() if budget["reference"]})
                sessions.append({
                    "level": level, "mode": mode, "corner": short, "name": f"{level}/{mode}/{short}",
                    "reports": os.path.join(absolute(args.out), level, mode, short), "groups": lines,
                    "environment": {
                        "BUDGET_LIBS": " ".join(session_libs(need(os.path.join(folder, "sta.tcl")))),
                        "BUDGET_NETLIST": netlist, "BUDGET_TOP": level, "BUDGET_SDC": sdc,
                        "BUDGET_SPEF": need(os.path.join(out, "parasitics", corner + ".spef")),
                        "BUDGET_MODE": mode, "BUDGET_CORNER": corner, "BUDGET_REFERENCES": " ".join(references),
                    },
                })
    return sessions, facts


def run_session(session, timeout):
    name, reports = session["name"], session["reports"]
    os.makedirs(reports, exist_ok=True)
    for stale in os.listdir(reports):
        os.remove(os.path.join(reports, stale))
    groups = os.path.join(reports, "groups.tsv")
    with open(groups, "w") as handle:
        handle.write("\n".join(session["groups"]) + "\n")
    environment = dict(os.environ) | session["environment"] | {"BUDGET_REPORTS": reports, "BUDGET_GROUPS": groups}
    progress(f"[{name}] starting sta")
    log = os.path.join(reports, "sta.log")
    with open(log, "w") as handle:
        process = subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT], cwd=reports, env=environment,
                                   stdout=handle, stderr=subprocess.STDOUT, text=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"[{name}] sta ran past {timeout} s; see {log}")
    progress(f"[{name}] sta ended with code {code}")
    return read_session(log, code)


def read_session(log, code):
    """Every BUDGET line of a session's log; warnings, errors and unparsed lines fail."""
    lines = {}
    problems = [] if code == 0 else [f"{log}: sta ended with code {code}"]
    for number, line in enumerate(open(log), 1):
        line = line.rstrip("\n")
        if re.match(r"(Warning|Error|Segmentation|Abort)", line) or re.search(r"\bError( \d+)?:", line):
            problems.append(f"{log}:{number}: {line}")
        if not line.startswith("BUDGET\t"):
            continue
        fields = line.split("\t")[1:]
        if fields[0] not in FIELDS or len(fields) - 1 != FIELDS[fields[0]]:
            problems.append(f"{log}:{number}: unparsed line: {line}")
            continue
        lines.setdefault(fields[0], []).append(fields[1:])
    if "done" not in lines:
        problems.append(f"{log}: the session did not finish")
    elif lines["unannotated"] != [["0"]]:
        problems.append(f"{log}: {lines['unannotated'][0][0]} drivers of loaded nets have no parasitics")
    if problems:
        raise Failure("\n".join(problems))
    return lines


def worst(results, level, group, check, corner):
    """The worst slack over every mode of the group's ports at one corner, with the mode it comes from."""
    found = []
    held = True
    for (session_level, mode, session_corner), lines in results.items():
        if session_level != level or session_corner != corner:
            continue
        for name, word, slack, count, pinned, start, end in lines.get("slack", []):
            if name != group or word != check:
                continue
            held = held and int(pinned) == int(count)
            if slack != "none":
                found.append((float(slack), mode))
    if not found:
        return "held" if held else "no path"
    slack, mode = min(found, key=lambda entry: (round(entry[0], 4), entry[1] != "func"))
    return f"{slack:+.3f}" + (f" ({mode})" if mode != "func" else "")


def references(results, level):
    """The register clock pins that the port delays count from, with their late arrival at each corner."""
    arrivals = {}
    for short in CORNERS:
        for pin, late, early in results.get((level, "func", short), {}).get("reference", []):
            arrivals.setdefault(pin, []).append(f"{float(late):.3f} ns at {short}")
    return [f"``{pin}``, whose clock arrives at {' and '.join(times)}" for pin, times in arrivals.items()]


def run_name(args, level, facts):
    names = dict(entry.split("=", 1) for entry in args.run)
    report = facts[level]["report"]
    hashes = [f"``{os.path.basename(path)}`` with SHA-256 {digest[:12]}" for path, digest in report.get("inputs", {}).items()
              if path.endswith(".odb")]
    parts = ([f"run {names[level]}"] if level in names else []) + \
        [f"output ``{show(facts[level]['out'])}``", f"SIGNOFF {report.get('verdict', '?')}"] + \
        ([f"layout {', '.join(hashes)}"] if hashes else [])
    return f"``{level}`` ({', '.join(parts)})"


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def ports_text(members):
    return ", ".join(f"``{member}``" for member in members)


def delay_text(budget):
    if budget is None:
        return "not measured"
    low = "none" if budget["min"] is None else f"{budget['min']:.2f}"
    return f"{budget['max']:.2f} / {low}"


def reference_text(budget):
    if budget is None:
        return "not measured"
    return "mean arrival" if budget["reference"] else f"``{budget['clock']}`` pin"


def render(args, facts, results):
    header = ["Group", "Ports", "Dir", "Delay max / min (ns)", "Counted from", "Side",
              "Setup slow", "Hold slow", "Setup fast", "Hold fast"]
    measured = [level for level in (PARTITION, TOP) if level in facts]
    runs = " and ".join(run_name(args, level, facts) for level in measured)
    missing = [level for level in (PARTITION, TOP) if level not in facts]
    text = [BEGIN, "",
            f"The two tables below are generated by ``scripts/budgets.py`` from the sign-off output of {runs}. "
            "Each slack (ns) is the worst over the level's modes, and a mode other than ``func`` is named beside it."]
    if missing:
        text[-1] += " " + " and ".join(f"``{level}``" for level in missing) + " was not measured."
    for level in measured:
        found = references(results, level)
        if found:
            text += ["", f"At ``{level}`` the port delays of ``func`` count from " + ", and from ".join(found) + "."]

    def slack_cells(level, group, measured_level):
        if measured_level not in facts:
            return ["not measured"] * 4
        return [worst(results, measured_level, group, check, corner) for corner in CORNERS for check in ("setup", "hold")]

    def side_row(level, group, name, way, members, side, measured_level, budget, first):
        cells = [name, ports_text(members), way, delay_text(budget), reference_text(budget)] if first else [""] * 5
        return cells + [side] + slack_cells(level, group, measured_level)

    rows = []
    for name, way, members in GROUPS[PARTITION]:
        budget = facts.get(PARTITION, {}).get("budgets", {}).get(name)
        rows.append(side_row(PARTITION, f"{PARTITION}:{name}", name, way, members, "partition", PARTITION, budget, True))
        rows.append(side_row(PARTITION, f"{PARTITION}@{TOP}:{name}", name, way, members, "top (estimate)", TOP, budget, False))
    text += ["", f"Ports of the partition ``{PARTITION}``:", ""] + table(rows, header)

    rows = []
    for name, way, members in GROUPS[TOP]:
        budget = facts.get(TOP, {}).get("budgets", {}).get(name)
        rows.append(side_row(TOP, f"{TOP}:{name}", name, way, members, "top", TOP, budget, True))
    text += ["", f"Ports of the top ``{TOP}``:", ""] + table(rows, header)
    return text + ["", END]


def main():
    args = parse_args()
    try:
        sessions, facts = plan(args)
        progress(f"{len(sessions)} sta sessions, {args.jobs} at a time")
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = {pool.submit(run_session, session, args.timeout): session for session in sessions}
            for future in concurrent.futures.as_completed(futures):
                session = futures[future]
                results[(session["level"], session["mode"], session["corner"])] = future.result()

        # Write the tables between their markers
        document = open(args.document).read()
        if document.count(BEGIN) != 1 or document.count(END) != 1:
            raise Failure(f"{args.document} must hold each marker line once: '{BEGIN}' and '{END}'")
        start, stop = document.index(BEGIN), document.index(END) + len(END)
        document = document[:start] + "\n".join(render(args, facts, results)) + document[stop:]
        with open(args.document, "w") as handle:
            handle.write(document)
        progress(f"tables written into {show(args.document)}")
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"budgets: error: {line}", file=sys.stderr, flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
