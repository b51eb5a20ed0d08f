#!/usr/bin/env python3
# Strict antenna check on small layouts

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "antenna_strict.py")
CASES = os.path.join(ROOT, "tests", "antenna", "make_cases.py")
LEF_SCALER = os.path.join(ROOT, "scripts", "sram_antenna_lef.py")
LEF_CASES = os.path.join(ROOT, "tests", "cases", "sram_lef")
TOP = "antenna_case"


def progress(text):
    print(f"antenna-test: {text}", flush=True)


def run(work, name, arguments):
    progress(f"{name}: scripts/antenna_strict.py {' '.join(arguments)}")
    result = subprocess.run([sys.executable, CHECK, "--out", os.path.join(work, name)] + arguments,
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("antenna: PASS", "antenna: FAIL", "violation", "stands")):
            progress(f"{name}:   {line}")
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "antenna", "test"))
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Generate the layouts from the kit's cells
    layouts = os.path.join(work, "layouts")
    subprocess.run([sys.executable, CASES, "--out", layouts], check=True)
    gds = lambda name: os.path.join(layouts, f"antenna_{name}.gds")

    # Expected exit status and text of each run
    expected = [
        ("floating", ["--gds", gds("floating"), "--top", TOP], 1, ["Ant.b_Metal2", "violation    399."]),
        ("driver_above", ["--gds", gds("driver_above"), "--top", TOP], 1, ["Ant.b_Metal1", "violation    299."]),
        ("within", ["--gds", gds("within"), "--top", TOP], 0, ["stands       209.", "PASS"]),
        ("protected", ["--gds", gds("protected"), "--top", TOP], 0, ["(no markers)", "PASS"]),
        ("no_gds", ["--gds", gds("absent"), "--top", TOP], 2, ["no GDS at"]),
        ("wrong_top", ["--gds", gds("floating"), "--top", "no_such_cell"], 2, ["FAIL (not checked)"]),
        ("time_out", ["--gds", gds("floating"), "--top", TOP, "--timeout", "0.5"], 2, ["timed out"]),
    ]
    failures = []
    for name, command, status, texts in expected:
        code, output = run(work, name, command)
        missing = [text for text in texts if text not in output]
        if code != status or missing:
            failures.append(f"{name}: exit {code} (expected {status}), missing {missing}")

    # Judge a report cut short, and one that lacks a rule
    report = os.path.join(work, "floating", "antenna_strict.lyrdb")
    if os.path.isfile(report):
        with open(report) as handle:
            text = handle.read()
        for name, damaged in (("cut_report", text[: len(text) // 2]),
                              ("rule_missing", text.replace("<name>Ant.h</name>", "<name>Ant.x</name>"))):
            path = os.path.join(work, name + ".lyrdb")
            with open(path, "w") as handle:
                handle.write(damaged)
            code, output = run(work, name, ["--gds", gds("floating"), "--top", TOP, "--report", path])
            if code != 2 or "FAIL (not checked)" not in output:
                failures.append(f"{name}: exit {code} (expected 2)")
    else:
        failures.append("floating: no report to damage")

    # The SRAM LEF's scaled gate areas: 0.2 * (200 - 50) / 200 and 0.1 * 200 / 200,
    # and a failure where a pin's own ratio is at the limit or missing
    lef_expected = [
        ("lef_scaled", "scaled.lef", 0, ["2 gate areas scaled", "0.150000 LAYER Metal2", "0.100000 LAYER Metal2"]),
        ("lef_own_at_limit", "own_at_limit.lef", 1, ["own ratio 200.0 on Metal2 at or over 200.0"]),
        ("lef_own_missing", "own_missing.lef", 1, ["pin A_MEN: gate areas on ['Metal2'] but own ratios on []"]),
        ("lef_absent", "absent.lef", 1, ["no LEF at"]),
    ]
    for name, case, status, texts in lef_expected:
        out = os.path.join(work, name + ".lef")
        progress(f"{name}: scripts/sram_antenna_lef.py {case}")
        result = subprocess.run([sys.executable, LEF_SCALER, os.path.join(LEF_CASES, case), out],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = result.stdout
        if os.path.isfile(out):
            with open(out) as handle:
                output += handle.read()
        missing = [text for text in texts if text not in output]
        if result.returncode != status or missing:
            failures.append(f"{name}: exit {result.returncode} (expected {status}), missing {missing}")

    for failure in failures:
        progress(f"FAIL {failure}")
    if failures:
        progress(f"FAIL: {len(failures)} runs went wrong (logs in {work})")
        return 1
    progress(f"PASS: {len(expected) + 2 + len(lef_expected)} runs as expected (logs in {work})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
