#!/usr/bin/env python3
# Flat timing check on bad inputs

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "flat_timing.py")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def progress(text):
    print(text, flush=True)


def run(arguments, name):
    progress(f"flat-test: {name}: python3 scripts/flat_timing.py {' '.join(arguments)}")
    process = subprocess.Popen([sys.executable, CHECK] + arguments, cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    output = []
    for line in process.stdout:
        output.append(line)
        if line.startswith("flat: ["):
            progress(f"flat-test: {name}: {line.rstrip()}")
    code = process.wait()
    with open(os.path.join(WORK, name + ".log"), "w") as handle:
        handle.writelines(output)
    return code, "".join(output)


def copy_out(source, target, drop=None, truncate=None):
    """A sign-off output folder of links to the real files, less one SPEF or with one cut short."""
    for folder in ("layout", "parasitics"):
        os.makedirs(os.path.join(target, folder), exist_ok=True)
    os.symlink(os.path.join(source, "layout", "final.v"), os.path.join(target, "layout", "final.v"))
    for corner in CORNERS:
        name = os.path.join("parasitics", corner + ".spef")
        if corner == drop:
            continue
        if corner == truncate:
            cut_spef(os.path.join(source, name), os.path.join(target, name))
        else:
            os.symlink(os.path.join(source, name), os.path.join(target, name))


def cut_spef(source, target):
    """Keep the header, the name map and the first half of the nets."""
    with open(source) as handle:
        text = handle.read()
    nets = text.split("\n*D_NET ")
    with open(target, "w") as handle:
        handle.write("\n*D_NET ".join(nets[: len(nets) // 2]) + "\n")


def expect(condition, text):
    if not condition:
        progress(f"flat-test: FAIL: {text}")
        sys.exit(1)
    progress(f"flat-test: ok: {text}")


def summary_of(name):
    with open(os.path.join(WORK, name, "summary.json")) as handle:
        return json.load(handle)


parser = argparse.ArgumentParser()
parser.add_argument("--top-out", default="build/signoff/cdm_top")
parser.add_argument("--part-out", default="build/signoff/cdm_demod")
parser.add_argument("--work", default="build/flat/selftest")
parser.add_argument("--planted", action="store_true", help="only the clock judgement on planted clock files, which needs no layout")
args = parser.parse_args()
WORK = os.path.join(ROOT, args.work)
subprocess.run(["rm", "-rf", WORK], check=True)
os.makedirs(WORK)

# Judge planted clock files without a layout; no file means an empty open-item list
CASES = os.path.join(ROOT, "tests", "cases")
EARLY = ["--clock-file", f"slow_1p08V_125C={CASES}/flat_clock_sram_early.slow.tsv",
         "--clock-file", f"fast_1p32V_m40C={CASES}/flat_clock_sram_early.fast.tsv"]
NEAR = ["--clock-file", f"slow_1p08V_125C={CASES}/flat_clock_sram_near.slow.tsv"]
NO_ROWS = ["--pending", os.path.join(WORK, "no_pending")]

# Fail an SRAM clock pin far early that is not listed
code, output = run(EARLY + NO_ROWS + ["--out", os.path.join(WORK, "early")], "early")
clock = summary_of("early")["sessions"]["func/slow_1p08V_125C"]["clock"]
expect(clock["skew_ns"] > 0.7 and clock["flop_skew_ns"] <= 0.7 and clock["skew_earliest"]["kind"] == "sram",
       f"the skew over every clock pin ({clock['skew_ns']:.3f} ns) takes in the early SRAM pin that the flops alone "
       f"({clock['flop_skew_ns']:.3f} ns) leave out")
expect(code == 1 and "not listed under clock_skew_all_pins" in output,
       f"an early SRAM clock pin without a row fails flat_clock_tree (exit {code})")

# Report the same miss as listed when a row quotes its figure
code, output = run(EARLY + ["--pending", f"{CASES}/flat_pending_listed", "--out", os.path.join(WORK, "listed")], "listed")
check = summary_of("listed")["checks"]["flat_clock_tree"]
expect(code == 0 and check["pass"] and check["items"]["skew"]["status"] == "listed"
       and f"listed miss clock_skew_all_pins: skew over every flop and SRAM clock pin is {clock['skew_ns']:.3f} ns" in output,
       f"with its row the miss prints as a listed miss with its figure and the run passes (exit {code})")

# Fail a row whose figure is not the one measured
code, output = run(EARLY + ["--pending", f"{CASES}/flat_pending_stale", "--out", os.path.join(WORK, "stale")], "stale")
expect(code == 1 and "update its figure" in output, f"a row that quotes another figure fails (exit {code})")

# Fail a row whose item is within the limit
code, output = run(NEAR + ["--pending", f"{CASES}/flat_pending_listed", "--out", os.path.join(WORK, "near")], "near")
expect(code == 1 and "remove it from the list" in output, f"a row for a skew within the limit fails (exit {code})")
code, output = run(NEAR + NO_ROWS + ["--out", os.path.join(WORK, "near_clean")], "near_clean")
expect(code == 0 and summary_of("near_clean")["result"] == "PASS", f"without the row the same skew passes (exit {code})")

# Stop on a clock file without the SRAM pins
stripped = os.path.join(WORK, "no_sram.tsv")
with open(f"{CASES}/flat_clock_sram_early.slow.tsv") as source, open(stripped, "w") as handle:
    handle.writelines(line for line in source if not line.startswith("sram"))
code, output = run(["--clock-file", f"slow_1p08V_125C={stripped}"] + NO_ROWS + ["--out", os.path.join(WORK, "no_sram")], "no_sram")
expect(code == 2 and "lists no SRAM clock pin" in output, f"a clock file without SRAM pins stops the check (exit {code})")

if args.planted:
    progress("flat-test: PASS (planted clock files only)")
    sys.exit(0)

# Check the sign-off outputs of both levels
top_out = os.path.join(ROOT, args.top_out)
part_out = os.path.join(ROOT, args.part_out)
for path in (top_out, part_out):
    expect(os.path.isdir(path), f"input folder {path} exists")

# Drop the partition's fast SPEF
missing = os.path.join(WORK, "part_missing")
copy_out(part_out, missing, drop="fast_1p32V_m40C")
code, output = run(["--top-out", top_out, "--part-out", missing, "--out", os.path.join(WORK, "missing")] + NO_ROWS, "missing")
expect(code == 2 and "missing input" in output and "fast_1p32V_m40C.spef" in output,
       f"a missing partition SPEF stops the check (exit {code})")

# Cut the partition's slow SPEF in half and time one session
cut = os.path.join(WORK, "part_cut")
copy_out(part_out, cut, truncate="slow_1p08V_125C")
session = ["--top-out", top_out, "--part-out", cut, "--out", os.path.join(WORK, "cut"),
           "--modes", "func", "--corners", "slow_1p08V_125C"] + NO_ROWS
code, output = run(session, "cut")
with open(os.path.join(WORK, "cut", "summary.json")) as handle:
    summary = json.load(handle)
annotation = summary["sessions"]["func/slow_1p08V_125C"]["annotation"] if "sessions" in summary else {}
expect(code != 0 and annotation.get("unannotated_with_loads", 0) > 0 and not summary["checks"]["flat_timing"]["pass"],
       f"a partition SPEF cut in half fails flat_timing ({annotation.get('unannotated_with_loads')} loaded drivers unannotated, exit {code})")

# Judge the same session against a loose and a tight clock limit
loose = session + ["--judge-only", "--skew-limit", "100", "--insertion-limit", "100"]
code, output = run(loose, "loose")
with open(os.path.join(WORK, "cut", "summary.json")) as handle:
    summary = json.load(handle)
expect(summary["checks"]["flat_clock_tree"]["pass"], "the clock tree passes limits of 100 ns")
tight = session + ["--judge-only", "--skew-limit", "0.01", "--insertion-limit", "100"]
code, output = run(tight, "tight")
with open(os.path.join(WORK, "cut", "summary.json")) as handle:
    summary = json.load(handle)
expect(code == 1 and not summary["checks"]["flat_clock_tree"]["pass"] and "skew" in output,
       f"a skew limit of 0.01 ns fails flat_clock_tree (exit {code})")

# Drop the boundary path lines from the session's log and judge it again
shutil.copytree(os.path.join(WORK, "cut"), os.path.join(WORK, "section"))
log = os.path.join(WORK, "section", "func", "slow_1p08V_125C", "sta.log")
with open(log) as handle:
    kept = [line for line in handle if not line.startswith("FLAT\tcrossing")]
with open(log, "w") as handle:
    handle.writelines(kept)
section = [argument if argument != os.path.join(WORK, "cut") else os.path.join(WORK, "section") for argument in session]
code, output = run(section + ["--judge-only"], "section")
expect(code == 2 and "no boundary path line" in output, f"a session log without its boundary path lines stops the check (exit {code})")

# Ask for the note from one session alone
code, output = run(session + ["--judge-only", "--note", os.path.join(WORK, "note.rst")], "note")
expect(code == 2 and "note could not be written" in output and not os.path.exists(os.path.join(WORK, "note.rst")),
       f"the note is not written from a run without every mode at slow, typical and fast (exit {code})")

progress("flat-test: PASS")
