#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

LEVEL = os.environ.get("LEVEL", "cdm_demod")
PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CONFIG = os.environ.get("FLOW_CONFIG", os.path.join(PROJECT, "flow", LEVEL, "config.mk"))
RESULTS = os.path.join(PROJECT, "build/flow", LEVEL, "results/ihp-sg13g2", LEVEL, "base")
PLACED = os.environ.get("CHECK_ODB", os.path.join(RESULTS, "3_3_place_gp.odb"))
SYNTH = os.environ.get("SYNTH_ODB", os.path.join(os.path.dirname(PLACED), "1_synth.odb"))

# Targets from the floorplan plan
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIDES = {
    "cdm_demod": {
        "west": ["clk", "rst_n", "sb_*", "cfg_*"],
        "east": ["rd_*", "wr_addr*", "mark_*", "tim_lock", "car_lock", "frm_lock", "fifo_ovf", "st_*"],
        "south": ["test_mode", "scan_*", "bist_*"],
    },
    "cdm_top": {
        "west": ["clk", "rst_n", "smp_*"],
        "east": ["m_axis_*"],
        "south": ["test_mode", "scan_*", "bist_*"],
    },
}
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
EAST_CLOCK_BRANCH = "clkroute_east"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)|TAP|FILL")

failures = []


def fail(message):
    print("  FAIL:", message)
    failures.append(message)


def passed(message):
    print("  ok:", message)


def settings(names):
    """Ask make for the flow's settings of this level."""
    script = "show: ; @" + " ".join('echo "%s=$(%s)";' % (name, name) for name in names)
    result = subprocess.run(["make", "-s", "-f", CONFIG, "--eval", script, "show"],
                            capture_output=True, text=True, cwd=PROJECT)
    if result.returncode:
        raise SystemExit("cannot read the settings in %s: %s" % (CONFIG, result.stderr.strip()))
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = value.strip()
    for name in names:
        if not values.get(name):
            raise SystemExit("setting %s is missing from %s" % (name, CONFIG))
    return values


DUMP = r"""
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box {b} {
  global dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
}
set out [open $::env(DUMP_JSON) w]
puts $out "\{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set scd ""
  set q ""
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set scd [[[$inst findITerm SCD] getNet] getName]
  }
  if {[$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set q [[[$inst findITerm Q] getNet] getName]
  }
  set a ""
  set x ""
  if {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
    set a [[[$inst findITerm A] getNet] getName]
  }
  if {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
    set x [[[$inst findITerm X] getNet] getName]
  }
  lappend items [format {{"name": "%s", "master": "%s", "kind": "%s", "orient": "%s", "status": "%s", "box": %s, "area": %.4f, "scd": "%s", "q": "%s", "a": "%s", "x": "%s"}} \
    [string map {\\ \\\\ \" \\\"} [$inst getName]] [$master getName] $kind [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] \
    [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}] \
    [string map {\\ \\\\} $scd] [string map {\\ \\\\} $q] [string map {\\ \\\\} $a] [string map {\\ \\\\} $x]]
}
puts $out "\"insts\": \[[join $items ,\n]\],"
set items {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set layers {}
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers "\"[[$shape getTechLayer] getName]\""
      lappend boxes [box $shape]
    }
  }
  lappend items [format {{"name": "%s", "type": "%s", "net": "%s", "layers": [%s], "boxes": [%s]}} [$bterm getName] [$bterm getSigType] \
    [expr {$net eq "NULL" ? "" : [string map {\\ \\\\} [$net getName]]}] [join $layers ,] [join $boxes ,]]
}
puts $out "\"ports\": \[[join $items ,\n]\],"
set items {}
foreach row [$block getRows] {
  lappend items [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $items ,]\],"
set items {}
foreach blockage [$block getBlockages] {
  lappend items [format {{"soft": %d, "box": %s}} [$blockage isSoft] [box [$blockage getBBox]]]
}
puts $out "\"blockages\": \[[join $items ,]\]\}"
close $out
"""


def dump(odb):
    """Read a database in openroad and return its floorplan facts."""
    if not os.path.exists(odb):
        raise SystemExit("no database at %s" % odb)
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        target = os.path.join(folder, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, DUMP_ODB=odb, DUMP_JSON=target)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, env=environment, timeout=900)
        if result.returncode or not os.path.exists(target):
            raise SystemExit("openroad could not read %s:\n%s" % (odb, result.stdout[-2000:] + result.stderr[-2000:]))
        with open(target) as handle:
            return json.load(handle)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def expected_side(port, level):
    base = re.sub(r"\[\d+\]$", "", port)
    for side, patterns in SIDES[level].items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return side
    return None


def check_pin_settings(path, level):
    """The flow's pin constraints put every port group on its planned edge."""
    print("Checking pin settings in", os.path.relpath(path, PROJECT))
    if not os.path.exists(path):
        raise SystemExit("no pin settings at %s" % path)
    names = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
    count = 0
    before = len(failures)
    for line in open(path):
        match = re.search(r"set_io_pin_constraint\s+-pin_names\s+\{([^}]*)\}\s+-region\s+(\w+):", line)
        if not match:
            match = re.search(r"set_io_pin_constraint\s+-pin_names\s+(\S+)\s+-region\s+(\w+):", line)
        if not match:
            continue
        side = names.get(match.group(2))
        for pattern in match.group(1).split():
            count += 1
            want = expected_side(pattern.rstrip("*") + ("x" if pattern.endswith("*") else ""), level)
            if want is None:
                want = expected_side(pattern.rstrip("*"), level)
            if want != side:
                fail("pin setting %s on the %s edge, planned %s" % (pattern, side, want))
    if count == 0:
        fail("no pin constraints found in %s" % path)
    elif len(failures) == before:
        passed("%d pin groups on their planned edges" % count)


def signal_ports(design):
    return [port for port in design["ports"] if port["type"] not in ("POWER", "GROUND")]


def check_layers(values, design):
    print("Checking routing layers")
    low = values["MIN_ROUTING_LAYER"]
    high = values["MAX_ROUTING_LAYER"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fail("signal routing %s to %s leaves Metal1 to Metal5" % (low, high))
    else:
        passed("signals routed on %s to %s" % (low, high))
    wrong = [port["name"] for port in signal_ports(design) if any(layer not in SIGNAL_LAYERS for layer in port["layers"])]
    if wrong:
        fail("%d pins above Metal5, first %s" % (len(wrong), wrong[0]))
    else:
        passed("every pin on Metal1 to Metal5")


def check_pins(design, level):
    print("Checking pin sides")
    die = design["die"]
    count = 0
    for port in signal_ports(design):
        if not port["boxes"]:
            fail("port %s is not placed" % port["name"])
            continue
        want = expected_side(port["name"], level)
        have = side_of(port["boxes"][0], die)
        count += 1
        if want is None:
            fail("port %s has no planned edge" % port["name"])
        elif want != have:
            fail("port %s on the %s edge, planned %s" % (port["name"], have, want))
    passed("%d pins checked" % count)
    if level == "cdm_demod":
        south = [port for port in signal_ports(design) if expected_side(port["name"], level) == "south" and port["boxes"]]
        far = [port["name"] for port in south if port["boxes"][0][2] - die[0] > 300.0]
        if far:
            fail("test pins past the west end of the south edge: %s" % ", ".join(far[:4]))
        else:
            passed("test pins within 300 um of the SW corner")


def check_utilization(synth, core):
    print("Checking starting utilization")
    area = sum(inst["area"] for inst in synth["insts"]
               if not re.match(r"sg13g2_(buf|dlygate)", inst["master"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    print("  cells and SRAMs after synthesis, without buffers: %.0f um2 over %.0f um2 of core, %.1f%%" % (area, core_area, percent))
    if abs(percent - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("starting utilization %.1f%%, planned %.0f%%" % (percent, START_UTILIZATION))
    else:
        passed("starting utilization within %.1f points of %.0f%%" % (UTILIZATION_TOLERANCE, START_UTILIZATION))


def check_halos(design, macros, values):
    print("Checking keep-outs around the macros")
    pin_halo = float(values["MACRO_PIN_HALO"])
    keepouts = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        # the pin edge of an SRAM is its south edge unrotated, its west edge in R270
        if macro["master"] == SRAM and macro["orient"] == "R0":
            keepouts.append((macro["name"], [x0, y0 - pin_halo, x1, y0]))
        elif macro["master"] == SRAM and macro["orient"] == "R270":
            keepouts.append((macro["name"], [x0 - pin_halo, y0, x0, y1]))
        keepouts.append((macro["name"], macro["box"]))
    rows = [row for row in design["rows"] if any(overlaps(row, box) for _, box in keepouts)]
    if rows:
        fail("%d rows run into a macro or its pin-edge halo" % len(rows))
    else:
        passed("no row under a macro or its %.0f um pin-edge halo" % pin_halo)
    row_bottoms = {round(row[1], 3) for row in design["rows"]}
    cells = [inst for inst in design["insts"] if inst["kind"] == "cell" and inst["status"] != "NONE"]
    legal = sum(1 for inst in cells if round(inst["box"][1], 3) in row_bottoms)
    if cells and legal < 0.99 * len(cells):
        print("  cells are not legalized yet (%d of %d on rows), so only rows are held to the keep-outs" % (legal, len(cells)))
        return
    inside = [inst["name"] for inst in cells if any(overlaps(inst["box"], box) for _, box in keepouts)]
    if inside:
        fail("%d cells in a keep-out, first %s" % (len(inside), inside[0]))
    else:
        passed("no cell in a keep-out")


def check_macros_demod(design, values):
    print("Checking SRAM placement")
    core = design["core"]
    macros = sorted([inst for inst in design["insts"] if inst["kind"] == "macro"], key=lambda m: m["box"][0])
    if len(macros) != 2 or any(m["master"] != SRAM for m in macros):
        fail("expected 2 SRAMs, found %s" % [m["master"] for m in macros])
        return macros
    for macro in macros:
        if macro["orient"] != "R0":
            fail("%s is %s, planned R0 with pins south" % (macro["name"], macro["orient"]))
        if core[3] - macro["box"][3] > 10.0:
            fail("%s stands %.1f um below the north core edge" % (macro["name"], core[3] - macro["box"][3]))
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail("%s is not fixed" % macro["name"])
    west = macros[0]["box"][0] - core[0]
    east = core[2] - macros[1]["box"][2]
    between = macros[1]["box"][0] - macros[0]["box"][2]
    print("  west gap %.2f um, spacing %.2f um, east gap %.2f um" % (west, between, east))
    for name, value, want in (("west gap", west, float(values["MACRO_EDGE_GAP"])),
                              ("east gap", east, float(values["MACRO_EDGE_GAP"])),
                              ("spacing", between, float(values["MACRO_SPACING"]))):
        if abs(value - want) > 2.0:
            fail("SRAM %s %.2f um, planned %.0f um" % (name, value, want))
    passed("SRAMs along the north edge, unrotated")
    return macros


def check_macros_top(design, values):
    print("Checking partition and SRAM placement")
    core = design["core"]
    macros = [inst for inst in design["insts"] if inst["kind"] == "macro"]
    partitions = sorted([m for m in macros if m["master"] == "cdm_demod"], key=lambda m: m["name"])
    srams = [m for m in macros if m["master"] == SRAM]
    if len(partitions) != 4 or len(srams) != 2:
        fail("expected 4 partitions and 2 SRAMs, found %d and %d" % (len(partitions), len(srams)))
        return macros
    for lower, upper in zip(partitions, partitions[1:]):
        channel = upper["box"][1] - lower["box"][3]
        print("  channel between %s and %s: %.2f um" % (lower["name"], upper["name"], channel))
        if channel <= 0 or channel > 50.0:
            fail("channel of %.2f um between %s and %s, planned at most 50" % (channel, lower["name"], upper["name"]))
    for partition in partitions:
        if partition["orient"] != "R0":
            fail("%s is %s, planned R0" % (partition["name"], partition["orient"]))
    for sram in srams:
        if sram["orient"] != "R270":
            fail("%s is %s, planned R270 with pins west" % (sram["name"], sram["orient"]))
        if core[2] - sram["box"][2] > 20.0:
            fail("%s stands %.1f um from the east core edge" % (sram["name"], core[2] - sram["box"][2]))
    passed("partitions stacked from u_band0 at the south, SRAMs along the east edge")
    if values.get("CLOCK_TRUNK") == "1":
        check_clock_channel(design, partitions)
    else:
        print("  the clock channel is not checked: CLOCK_TRUNK is not 1, so the stock tree has no east branch")
    return macros


def check_clock_channel(design, partitions):
    # rows kept in one channel between two partitions for the east clock branch
    rows = sorted(partitions, key=lambda p: p["box"][1])
    found = []
    for lower, upper in zip(rows, rows[1:]):
        channel = (lower["box"][0], lower["box"][3], lower["box"][2], upper["box"][1])
        kept = [b["box"] for b in design["blockages"] if not b["soft"] and overlaps(b["box"], channel)]
        if kept:
            found.append((lower["name"], upper["name"], kept))
    if len(found) != 1:
        fail("rows for the east clock branch are kept in %d channels between partitions, not in one" % len(found))
        return
    lower_name, upper_name, kept = found[0]
    where = "between %s and %s" % (lower_name, upper_name)
    # the trunk opens the blockage under each of its own buffers, so take the kept rows whole
    kept = [(min(b[0] for b in kept), min(b[1] for b in kept), max(b[2] for b in kept), max(b[3] for b in kept))]
    inside = [inst for inst in design["insts"] if inst["kind"] == "cell" and not PHYSICAL.match(inst["master"])
              and any(overlaps(inst["box"], box) for box in kept)]
    branch = [inst for inst in inside if inst["name"].startswith(EAST_CLOCK_BRANCH)]
    others = [inst for inst in inside if not inst["name"].startswith(EAST_CLOCK_BRANCH)]
    for box in kept:
        print("  rows kept for the east clock branch: %.2f to %.2f um high, %.2f to %.2f um wide" % (box[1], box[3], box[0], box[2]))
    print("  on them: %d east clock branch cells, %d others" % (len(branch), len(others)))
    for inst in others[:10]:
        print("    %s (%s) at %.1f, %.1f" % (inst["name"], inst["master"], inst["box"][0], inst["box"][1]))
    if others:
        fail("%d cells other than the east clock branch's on its rows %s" % (len(others), where))
    else:
        passed("rows %s kept for the east clock branch" % where)


def check_chains(design, values):
    print("Checking scan chains")
    chains = int(values["SCAN_CHAINS"])
    # count resized scan flops too (sg13g2_sdfrbp_2 for sg13g2_sdfrbp_1)
    family = re.sub(r"_\d+$", "_", values["SCAN_FLOP"])
    flops = [inst for inst in design["insts"] if inst["master"].startswith(family)]
    by_scan_input = {}
    for inst in flops:
        by_scan_input.setdefault(inst["scd"], []).append(inst)
    buffered = {}
    for inst in design["insts"]:
        if re.match(r"sg13g2_(buf|dlygate)", inst["master"]) and inst["a"]:
            buffered.setdefault(inst["a"], []).append(inst["x"])
    ports = {port["name"]: port["net"] for port in design["ports"]}

    def following(net, end):
        """Scan flops and the chain's end reached from a net through buffers alone."""
        found = []
        frontier = [net]
        for _ in range(12):
            reached = []
            for item in frontier:
                found += by_scan_input.get(item, [])
                if item == end:
                    found.append(None)
                reached += buffered.get(item, [])
            frontier = reached
            if not frontier:
                break
        return found

    lengths = []
    seen = 0
    for chain in range(chains):
        net = ports.get("scan_in[%d]" % chain)
        end = ports.get("scan_out[%d]" % chain)
        length = 0
        while length <= len(flops):
            reached = following(net, end)
            if reached == [None]:
                break
            flops_reached = [inst for inst in reached if inst is not None]
            if len(flops_reached) != 1:
                fail("chain %d %s after %d flops" % (chain, "forks" if flops_reached else "breaks", length))
                break
            length += 1
            net = flops_reached[0]["q"]
        lengths.append(length)
        seen += length
        print("  chain %d: %d flops" % (chain, length))
    if not lengths or min(lengths) == 0:
        fail("a chain is empty")
        return
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths)
    if spread > 0.10:
        fail("chain lengths spread %.1f%% from their mean of %.0f" % (100 * spread, mean))
    else:
        passed("%d chains within %.1f%% of their mean of %.0f" % (chains, 100 * spread, mean))
    if seen != len(flops):
        fail("%d of %d scan flops are on no chain" % (len(flops) - seen, len(flops)))
    else:
        passed("every scan flop is on a chain")


def main():
    print("Floorplan check of %s" % LEVEL)
    if LEVEL not in SIDES:
        raise SystemExit("unknown level %s" % LEVEL)
    names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_FLOP", "MACRO_PIN_HALO", "PRE_IO_PLACEMENT_TCL"]
    if LEVEL == "cdm_demod":
        names += ["MACRO_EDGE_GAP", "MACRO_SPACING"]
    else:
        names += ["CLOCK_TRUNK"]
    values = settings(names)
    pin_settings = os.environ.get("PIN_SETTINGS", values["PRE_IO_PLACEMENT_TCL"])
    check_pin_settings(pin_settings, LEVEL)
    print("Reading", os.path.relpath(PLACED, PROJECT))
    design = dump(PLACED)
    check_layers(values, design)
    check_pins(design, LEVEL)
    if LEVEL == "cdm_demod":
        macros = check_macros_demod(design, values)
        print("Reading", os.path.relpath(SYNTH, PROJECT))
        check_utilization(dump(SYNTH), design["core"])
    else:
        macros = check_macros_top(design, values)
    check_halos(design, macros, values)
    check_chains(design, values)
    if failures:
        print("FLOORPLAN CHECK FAILED: %d misses" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
