#!/usr/bin/env python3
# Scan and BIST maps on bad netlists

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def progress(text):
    print(text, flush=True)


def expect(condition, text):
    if not condition:
        progress(f"maps-test: FAIL: {text}")
        sys.exit(1)
    progress(f"maps-test: ok: {text}")


def run(script, arguments, name):
    command = [sys.executable, os.path.join(ROOT, "scripts", script)] + arguments
    progress(f"maps-test: {name}: python3 scripts/{script} {' '.join(arguments)}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(WORK, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


parser = argparse.ArgumentParser()
parser.add_argument("--partition", default="tests/cases/maps_partition.v", help="partition netlist with four chains and two SRAMs")
parser.add_argument("--work", default="build/maps/selftest")
args = parser.parse_args()
WORK = os.path.join(ROOT, args.work)
shutil.rmtree(WORK, ignore_errors=True)
os.makedirs(WORK)
source = args.partition if os.path.isabs(args.partition) else os.path.join(ROOT, args.partition)
with open(source) as handle:
    text = handle.read()

# Map the good netlist
good = os.path.join(WORK, "good.rst")
code, output = run("scan_map.py", ["--levels", "cdm_demod", "--partition", source, "--work", WORK, "--out", good], "good")
expect(code == 0 and os.path.isfile(good) and output.count(" chain ") == 4, f"the partition's netlist maps with four chains (exit {code})")

# Tie the scan input of one flop to 0, which breaks a chain
first = re.search(r"\.SCD\(([^)]*)\)", text[len(text) // 2:])
broken = os.path.join(WORK, "scan_break.v")
start = len(text) // 2 + first.start()
with open(broken, "w") as handle:
    handle.write(text[:start] + ".SCD(1'b0)" + text[len(text) // 2 + first.end():])
out = os.path.join(WORK, "scan_break.rst")
code, output = run("scan_map.py", ["--levels", "cdm_demod", "--partition", broken, "--work", WORK, "--out", out], "scan_break")
expect(code == 1 and "trace errors" in output and not os.path.exists(out),
       f"a scan input tied to 0 stops the scan map with no page written (exit {code})")

# Drop one SRAM from the netlist
sram = re.search(r"\n\s*RM_IHPSG13_2P_256x32_c2_bm_bist\s+\S+\s*\(.*?\);", text, re.S)
missing = os.path.join(WORK, "sram_missing.v")
with open(missing, "w") as handle:
    handle.write(text[:sram.start()] + text[sram.end():])
out = os.path.join(WORK, "sram_missing.rst")
code, output = run("bist_map.py", ["--levels", "cdm_demod", "--partition-netlist", missing,
                                   "--work", WORK, "--out", out], "sram_missing")
expect(code == 1 and "holds 1 SRAMs" in output and not os.path.exists(out),
       f"a netlist with one SRAM stops the BIST map with no page written (exit {code})")

progress("maps-test: PASS")
