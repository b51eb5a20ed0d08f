#!/usr/bin/env python3
# Hand-off views on bad inputs

import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "views.py")
LEVEL = "cdm_demod"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Smallest text that each kind of view check accepts
CONTENT = {
    ".gds": "not read in a check-only run",
    ".lef": f"MACRO {LEVEL}\nEND {LEVEL}\nEND LIBRARY\n",
    ".lib": f"library ({LEVEL}_slow) {{\n  cell ({LEVEL}) {{\n  }}\n}}\n",
    ".v": f"module {LEVEL} (clk);\n  input clk;\nendmodule\n",
    ".spef": f'*SPEF "IEEE 1481-1998"\n*DESIGN "{LEVEL}"\n*D_NET clk 0.001\n*END\n',
    ".sdc": "create_clock -name clk -period 7.30 [get_ports clk]\n",
}
VIEWS = [f"{LEVEL}.gds", f"{LEVEL}.lef", f"{LEVEL}.v", f"{LEVEL}.full.v"] + \
        [f"{LEVEL}_{corner}.{kind}" for corner in ("slow", "typ", "fast") for kind in ("lib", "spef")] + \
        [f"{LEVEL}_{mode}_{corner}.sdc" for mode in ("func", "scan_shift", "bist") for corner in ("slow", "typ", "fast")]

failures = []
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import budgets  # noqa: E402
import views  # noqa: E402


def progress(text):
    print(f"views-test: {text}", flush=True)


def run(name, arguments):
    progress(f"{name}: python3 scripts/views.py {' '.join(arguments)}")
    result = subprocess.run([sys.executable, SCRIPT] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=120)
    for line in (result.stdout + result.stderr).splitlines():
        progress(f"{name}:   {line}")
    return result.returncode, result.stderr


def expect(name, condition, text):
    progress(f"{name}: {'ok' if condition else 'FAIL'}: {text}")
    if not condition:
        failures.append(f"{name}: {text}")


def plant(folder, leave_out=(), empty=(), replace=None):
    os.makedirs(folder)
    for view in VIEWS:
        if view in leave_out:
            continue
        with open(os.path.join(folder, view), "w") as handle:
            if view not in empty:
                handle.write((replace or {}).get(view) or CONTENT[os.path.splitext(view)[1]])


def write_gds(path, cells, placements):
    """A layout with a box of the given size (in nm) in each cell, or none, and each top's placements of a cell."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(8, 0)
    made = {}
    for name, size in cells.items():
        made[name] = layout.create_cell(name)
        if size:
            leaf = layout.create_cell(f"{name}_leaf")
            leaf.shapes(layer).insert(db.Box(0, 0, 10, 10))
            made[name].shapes(layer).insert(db.Box(0, 0, *size))
            made[name].insert(db.CellInstArray(leaf.cell_index(), db.Trans()))
    for top, child, count in placements:
        parent = layout.create_cell(top)
        for index in range(count):
            parent.insert(db.CellInstArray(made[child].cell_index(), db.Trans(0, index * 1000)))
    layout.write(path)


def main():
    work = tempfile.mkdtemp(prefix="views-test-")
    try:
        # Stop on empty input folders, before any view is written
        empty = os.path.join(work, "empty")
        os.makedirs(empty)
        out = os.path.join(work, "out")
        code, errors = run("no inputs", [LEVEL, "--flow-results", empty, "--signoff-out", empty, "--out", out])
        expect("no inputs", code == 1, f"exit status {code}, expected 1")
        for label in ("missing GDS:", "missing abstract:", "missing slow timing view:", "missing fast parasitics:",
                      "missing bist constraints at typ:", "missing sign-off report:"):
            expect("no inputs", label in errors, f"names '{label}'")
        expect("no inputs", not os.path.exists(out), "writes no view")

        # Stop when sign-off judged another database than the flow's
        flow, signoff = os.path.join(work, "flow"), os.path.join(work, "signoff")
        inputs = [os.path.join(flow, name) for name in ("6_final.gds", "6_final.odb", f"{LEVEL}.lef")] + \
                 [os.path.join(flow, f"{LEVEL}_{corner}.lib") for corner in ("slow", "typ", "fast")] + \
                 [os.path.join(signoff, "layout", "final.odb")] + \
                 [os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in CORNERS] + \
                 [os.path.join(signoff, "timing", mode, corner, name) for mode in ("func", "scan_shift", "bist")
                  for corner in CORNERS for name in ("sta.tcl", "effective.sdc")]
        for path in inputs:
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write("planted\n")
        odb = os.path.relpath(os.path.join(flow, "6_final.odb"), ROOT)
        with open(os.path.join(signoff, "report.json"), "w") as handle:
            json.dump({"verdict": "PASS", "inputs": {odb: "0" * 64}}, handle)
        code, errors = run("other layout", [LEVEL, "--flow-results", flow, "--signoff-out", signoff, "--out", out])
        expect("other layout", code == 1, f"exit status {code}, expected 1")
        expect("other layout", "is not the database that sign-off judged" in errors, "names the database")
        expect("other layout", not os.path.exists(out), "writes no view")

        # Find the partition unmerged, or other than its own layout, in the top's GDS
        block_gds = os.path.join(work, "block.gds")
        write_gds(block_gds, {"cdm_demod": (1000, 500)}, [])
        cases = {"merged": {"cdm_demod": (1000, 500)}, "unmerged": {"cdm_demod": None}, "other": {"cdm_demod": (900, 500)}}
        found = {}
        for name, cells in cases.items():
            path = os.path.join(work, f"top_{name}.gds")
            write_gds(path, cells, [("cdm_top", "cdm_demod", 4)])
            progress(f"GDS {name}: checking {os.path.basename(path)} with 4 placements of cdm_demod")
            found[name] = views.check_gds(path, "cdm_top", {"cdm_demod": (4, 1.0, 0.5)}, {"cdm_demod": block_gds})
            for problem in found[name]:
                progress(f"GDS {name}:   {problem}")
        expect("GDS merged", found["merged"] == [], "passes")
        expect("GDS unmerged", any("is empty, so its GDS was not merged" in problem for problem in found["unmerged"]), "names the empty cell")
        expect("GDS other", any("differs from" in problem for problem in found["other"]), "names the other layout")

        # Stop the budget tables on a missing sign-off output, leaving the page alone
        page = os.path.join(work, "handoff.rst")
        shutil.copyfile(os.path.join(ROOT, "doc", "handoff.rst"), page)
        progress(f"budgets: python3 scripts/budgets.py --levels {LEVEL} --part-out {empty} --document {page}")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "budgets.py"), "--levels", LEVEL, "--part-out", empty,
                                 "--out", os.path.join(work, "budgets"), "--document", page], cwd=ROOT, capture_output=True, text=True, timeout=60)
        progress(f"budgets:   {result.stderr.strip()}")
        expect("budgets", result.returncode == 2, f"exit status {result.returncode}, expected 2")
        expect("budgets", "missing input" in result.stderr and "final.v" in result.stderr, "names the missing netlist")
        expect("budgets", open(page).read() == open(os.path.join(ROOT, "doc", "handoff.rst")).read(), "leaves the page unchanged")

        # Refuse a port delay written in a form that the budget reader does not know
        sdc = os.path.join(work, "effective.sdc")
        with open(sdc, "w") as handle:
            handle.write("set_input_delay -clock [get_clocks {clk}] 4.88 [get_ports {sb_valid}]\n")
        try:
            budgets.port_delays(sdc)
            expect("budgets", False, "refuses an unknown form of set_input_delay")
        except budgets.Failure as failure:
            progress(f"budgets:   {failure}")
            expect("budgets", "unparsed line" in str(failure), "refuses an unknown form of set_input_delay")

        # Accept a complete set of views
        good = os.path.join(work, "good")
        plant(good)
        code, errors = run("complete", [LEVEL, "--check-only", "--out", good])
        expect("complete", code == 0, f"exit status {code}, expected 0")

        # Name a missing view, an empty one and one of the wrong kind
        bad = os.path.join(work, "bad")
        plant(bad, leave_out=[f"{LEVEL}_bist_typ.sdc"], empty=[f"{LEVEL}_fast.spef"],
              replace={f"{LEVEL}.lef": "MACRO sg13g2_buf_4\nEND LIBRARY\n"})
        code, errors = run("bad views", [LEVEL, "--check-only", "--out", bad])
        expect("bad views", code == 1, f"exit status {code}, expected 1")
        expect("bad views", f"missing view {LEVEL}_bist_typ.sdc" in errors, "names the missing SDC")
        expect("bad views", f"empty view {LEVEL}_fast.spef" in errors, "names the empty SPEF")
        expect("bad views", f"view {LEVEL}.lef is no lef view" in errors, "names the LEF of another cell")
        expect("bad views", len(errors.strip().splitlines()) == 3, "names nothing else")
    finally:
        shutil.rmtree(work)

    if failures:
        progress(f"FAILED: {len(failures)} expectations")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
