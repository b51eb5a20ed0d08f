#!/usr/bin/env python3
# Strict antenna check on a merged GDS

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = 4
LIMIT = 200.0

# A metal ratio up to 220 against the limit of 200 may stand, as the kit's
# notes on this deck allow. Every other marker of the deck is a violation.
ALLOWED = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

# Cumulative ratio that each rule compares, as the deck names it
RATIO_OF = {f"Ant.b_{METALS[0]}": "m1_ratio"}
RATIO_OF.update({f"Ant.b_{metal}": f"sum_m1_{key}" for metal, key in zip(METALS[1:], METAL_KEYS[1:])})
RATIO_OF.update({f"Ant.d_{VIAS[0]}": "sum_v1"})
RATIO_OF.update({f"Ant.d_{via}": f"sum_v1_{key}" for via, key in zip(VIAS[1:], VIA_KEYS[1:])})

RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

# The kit's notes: the stricter copy of antenna.drc
KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
SED_RULES = "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/"
STRICT_LINES = ["put('has_diode', 0)", "{ \"d\" => diode, var =>", "area(d) > 0.16 ? 0 : area(#{var}) / area"]

GATPOLY = (5, 0)
ACTIV = (1, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
PIN_TEXT = (8, 25)


class Failure(Exception):
    pass


def progress(text):
    print(f"antenna: {text}", flush=True)


def build_deck(folder):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    decks = os.path.join(pdk, KIT_DECKS)
    kit = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(kit):
        raise Failure(f"no kit deck at {kit}")

    # Apply the notes' recipe to the kit's deck
    deck = os.path.join(folder, "antenna_strict.drc")
    command = ["sed", "-e", SED_RULES, "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|", kit]
    with open(deck, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        raise Failure(f"sed ended with {result.returncode}: {result.stderr.strip()}")

    # Check that every edit took, since a new kit deck can leave one unmatched
    with open(deck) as handle:
        text = handle.read()
    missing = [line for line in STRICT_LINES + [f"script_dir = '{decks}'"] if line not in text]
    if missing or "area(d) > 0.16 ? 1 : 0" in text:
        raise Failure(f"the recipe did not apply to {kit}: missing {missing}")
    progress(f"deck {deck} from {kit}")
    return deck


def run_deck(deck, gds, top, report, log, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={THREADS}"]
    progress(" ".join(command))
    if os.path.exists(report):
        os.remove(report)

    # Run in its own group, so that a time-out ends the whole run
    start = time.time()
    expired = threading.Event()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise Failure(f"klayout did not start: {error}")

    def expire():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, expire)
    timer.start()
    errors = []
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            message = line.rstrip().split(" : ", 1)[-1]
            if message.startswith(("Executing", "Loading", "Starting", "Total no.")):
                progress(f"[{time.time() - start:7.0f} s] {message}")
            if "ERROR" in line or "Error" in line:
                errors.append(line.rstrip())
    code = process.wait()
    timer.cancel()

    if expired.is_set():
        raise Failure(f"klayout timed out after {timeout} s (log {log})")
    if code:
        raise Failure(f"klayout ended with {code} (log {log}): {' '.join(errors[-3:])}")
    if errors:
        raise Failure(f"klayout reported errors (log {log}): {' '.join(errors[-3:])}")
    if not os.path.isfile(report):
        raise Failure(f"klayout wrote no report (log {log})")
    progress(f"deck done in {time.time() - start:.0f} s")


def parse_box(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", text)]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def parse_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise Failure(f"report {report} unreadable: {error}")
    if root.tag != "report-database":
        raise Failure(f"report {report} is no KLayout report database")
    if root.findtext("top-cell") != top:
        raise Failure(f"report {report} is of cell {root.findtext('top-cell')!r}, not {top!r}")

    # Every rule of the deck must have its category, even when it is empty
    categories = {category.findtext("name") for category in root.iter("category") if category.findtext("name")}
    absent = [rule for rule in RULES if rule not in categories]
    if absent:
        raise Failure(f"report {report} lacks rules {', '.join(absent)}")

    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        box = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box|edge-pair|edge|path):", text):
                box = parse_box(text)
            else:
                raise Failure(f"report {report}: unread value {text!r} in {rule}")
        if box is None:
            raise Failure(f"report {report}: a marker of {rule} has no shape")
        if rule in RATIO_OF and RATIO_OF[rule] not in values:
            raise Failure(f"report {report}: a marker of {rule} has no {RATIO_OF[rule]}")
        markers.append({"rule": rule, "box": box, "values": values, "ratio": values.get(RATIO_OF.get(rule, ""))})
    progress(f"report {report}: {len(markers)} markers in {len(categories)} rules")
    return markers


def judge(marker):
    if marker["rule"].startswith("Ant.b_") and marker["ratio"] <= ALLOWED:
        return "stands"
    return "violation"


class Locator:
    """Instance path, pin and net of a gate, from the GDS's cells and properties."""

    def __init__(self, gds, top):
        import klayout.db as db
        self.db = db
        progress(f"reading {gds} to place the markers")
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top)
        self.pins = {}
        self.layers = {spec: self.layout.find_layer(*spec) for spec in (GATPOLY, ACTIV, CONT, METAL1, METAL2, VIA1, PIN_TEXT)}

    def region(self, cell, spec):
        layer = self.layers[spec]
        if layer is None:
            return self.db.Region()
        return self.db.Region(cell.begin_shapes_rec(layer))

    def pin(self, cell, gate):
        """Name and Metal1 shape of the pin that reaches this gate inside its cell."""
        key = (cell.cell_index(), gate.left, gate.bottom, gate.right, gate.top)
        if key not in self.pins:
            poly = self.region(cell, GATPOLY).merged().interacting(self.db.Region(gate))
            contacts = self.region(cell, CONT).interacting(poly - self.region(cell, ACTIV))
            metal = self.region(cell, METAL1).merged().interacting(contacts)
            found = ("?", None)
            texts = self.layers[PIN_TEXT]
            if texts is not None:
                for shape in cell.begin_shapes_rec(texts).each():
                    if shape.shape().is_text():
                        point = shape.trans() * shape.shape().text.trans.disp
                        for polygon in metal.each():
                            if polygon.inside(self.db.Point(point.x, point.y)):
                                found = (shape.shape().text.string, polygon)
            self.pins[key] = found
        return self.pins[key]

    def net(self, parent, shape):
        """Net name of the wires and vias on a pin, from the stream's net properties."""
        names = set()
        area = self.db.Region(shape)
        for spec in (METAL1, METAL2):
            layer = self.layers[spec]
            if layer is None:
                continue
            for item in parent.shapes(layer).each_touching(area.bbox()):
                if item.property(1) is not None and not (self.db.Region(item.polygon) & area).is_empty():
                    names.add(str(item.property(1)))
        for instance in parent.each_touching_inst(area.bbox()):
            if instance.property(1) is not None and instance.cell.name.startswith("VIA"):
                names.add(str(instance.property(1)))
        return ",".join(sorted(names)) or "?"

    def locate(self, box):
        dbu = self.layout.dbu
        search = self.db.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))
        layer = self.layers[GATPOLY]
        if layer is None:
            return {"instance": "?", "cell": "?", "pin": "?", "net": "?"}
        iterator = self.top.begin_shapes_rec_overlapping(layer, search)
        while not iterator.at_end():
            path = iterator.path()
            names = [str(element.inst().property(1) or element.inst().cell.name) for element in path]
            leaf = self.layout.cell(iterator.cell_index())
            gate = iterator.trans().inverted() * search
            pin, shape = self.pin(leaf, gate)
            net = "?"
            if shape is not None and path:
                parent = path[-1].inst().parent_cell
                inward = path[-1].specific_trans() if hasattr(path[-1], "specific_trans") else path[-1].inst().trans
                net = self.net(parent, shape.transformed(inward))
            return {"instance": "/".join(names) or self.top.name, "cell": leaf.name, "pin": pin, "net": net}
        return {"instance": "?", "cell": "?", "pin": "?", "net": "?"}


def contributions(values):
    parts = [(values.get(f"{key}_ratio", 0.0), metal) for key, metal in zip(METAL_KEYS, METALS)]
    return " ".join(f"{metal} {value:.0f}" for value, metal in sorted(parts, reverse=True) if value >= 1.0)


def summarize(markers, gds, top, listed, out):
    counts = {}
    for marker in markers:
        verdict = judge(marker)
        entry = counts.setdefault(marker["rule"], {"stands": 0, "violation": 0, "worst": 0.0})
        entry[verdict] += 1
        if marker["ratio"] is not None:
            entry["worst"] = max(entry["worst"], marker["ratio"])

    print()
    print(f"{'rule':<18}{'markers':>9}{'stand':>7}{'over':>7}{'worst':>10}")
    for rule in RULES + sorted(set(counts) - set(RULES)):
        if rule in counts:
            entry = counts[rule]
            print(f"{rule:<18}{entry['stands'] + entry['violation']:>9}{entry['stands']:>7}{entry['violation']:>7}"
                  f"{entry['worst']:>10.1f}")
    if not counts:
        print("(no markers)")

    # Gather the gates of one antenna, which share every ratio of the deck
    groups = {}
    for marker in markers:
        ratios = tuple(round(value, 3) for name, value in sorted(marker["values"].items()) if name.endswith("_ratio"))
        key = ratios if ratios else (marker["rule"], marker["box"])
        row = groups.setdefault(key, {"boxes": [], "rules": set(), "ratio": None, "values": marker["values"],
                                      "verdict": "stands"})
        if marker["box"] not in row["boxes"]:
            row["boxes"].append(marker["box"])
        row["rules"].add(marker["rule"])
        if marker["ratio"] is not None and (row["ratio"] is None or marker["ratio"] > row["ratio"]):
            row["ratio"] = marker["ratio"]
        if judge(marker) == "violation":
            row["verdict"] = "violation"
    rows = sorted(groups.values(), key=lambda row: (row["verdict"] != "violation", -(row["ratio"] or 1e9)))

    locator = None
    if rows:
        try:
            locator = Locator(gds, top)
        except Exception as error:
            progress(f"note: markers not placed in the GDS's cells: {error}")
    table = os.path.join(out, "antenna_strict.tsv")
    with open(table, "w") as handle:
        handle.write("verdict\tratio\tgates\tfirst_rule\tx_um\ty_um\tinstance\tcell\tpin\tnet\tlayers\n")
        for index, row in enumerate(rows):
            box = row["boxes"][0]
            row["x"], row["y"] = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            row["first"] = min(row["rules"], key=lambda rule: RULES.index(rule) if rule in RULES else len(RULES))
            row.update({"instance": "?", "cell": "?", "pin": "?", "net": "?"})
            if locator is not None and (index < listed or len(rows) <= 2000):
                row.update(locator.locate(box))
            ratio = "" if row["ratio"] is None else f"{row['ratio']:.1f}"
            handle.write(f"{row['verdict']}\t{ratio}\t{len(row['boxes'])}\t{row['first']}\t{row['x']:.2f}\t"
                         f"{row['y']:.2f}\t{row['instance']}\t{row['cell']}\t{row['pin']}\t{row['net']}\t"
                         f"{contributions(row['values'])}\n")

    if rows:
        print()
        print(f"Antennas by ratio ({min(listed, len(rows))} of {len(rows)}, all in {table}):")
        print(f"{'verdict':<10}{'ratio':>8}{'gates':>6}  {'first rule':<16}{'x, y (um)':<22}{'instance/pin':<44}"
              f"{'net':<28}layers")
        for row in rows[:listed]:
            ratio = "-" if row["ratio"] is None else f"{row['ratio']:.1f}"
            where = f"{row['x']:.2f}, {row['y']:.2f}"
            print(f"{row['verdict']:<10}{ratio:>8}{len(row['boxes']):>6}  {row['first']:<16}{where:<22}"
                  f"{row['instance'] + '/' + row['pin']:<44}{row['net']:<28}{contributions(row['values'])}")

    over = sum(1 for row in rows if row["verdict"] == "violation")
    standing = len(rows) - over
    return over, standing


def main():
    parser = argparse.ArgumentParser(description="IHP strict antenna deck on a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", help="work folder (default build/antenna/TOP)")
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds for the deck")
    parser.add_argument("--report", help="judge this report of an earlier run, without running the deck")
    parser.add_argument("--list", type=int, default=20, help="gates printed")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "antenna", arguments.top))
    os.makedirs(out, exist_ok=True)
    gds = os.path.abspath(arguments.gds)
    progress(f"GDS {gds}, top cell {arguments.top}, {THREADS} threads, limit {LIMIT:.0f}, "
             f"metal ratios up to {ALLOWED:.0f} stand")

    try:
        if not os.path.isfile(gds):
            raise Failure(f"no GDS at {gds}")
        if arguments.report:
            report = os.path.abspath(arguments.report)
            if not os.path.isfile(report):
                raise Failure(f"no report at {report}")
        else:
            deck = build_deck(out)
            report = os.path.join(out, "antenna_strict.lyrdb")
            run_deck(deck, gds, arguments.top, report, os.path.join(out, "klayout.log"), arguments.timeout)
        markers = parse_report(report, arguments.top)
        over, standing = summarize(markers, gds, arguments.top, arguments.list, out)
    except Failure as failure:
        print(f"antenna: FAIL (not checked): {failure}", flush=True)
        return 2

    print()
    if over:
        noun = "antenna" if over == 1 else "antennas"
        print(f"antenna: FAIL: {over} {noun} over the allowed ratio or on other rules, {standing} within "
              f"{ALLOWED:.0f} (report {report})", flush=True)
        return 1
    print(f"antenna: PASS: no antenna over {ALLOWED:.0f}, {standing} between {LIMIT:.0f} and {ALLOWED:.0f} "
          f"(report {report})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
