#!/usr/bin/env python3
# Long top-level runs at the default frame length
import argparse
import glob
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "tb" / "long"
CASES = BUILD / "cases"

# Each run: name, bench test, case, and the reason when its failure is a listed miss.
# Band 3 is late by the skew. The reach is 510 words of 128 clocks (476.544 us), and 477.5 us is one
# word past it. From 477.45 to 477.47 us the earliest band's marker distance wraps to 0 in the cycle of
# alignment, so the top aligns, merges the markers and reports an overflow of band 0 once per frame.
RUNS = [
    ("skew_476us", "long_skew", "long_skew_476us", None),
    ("skew_473us", "long_skew", "long_skew_473us", None),
    ("reach_476p544us", "long_skew", "long_skew_476p544us", None),
    ("realign_470us", "long_realign", "long_skew_470us", None),
    ("stall_476p544us", "long_overflow", "long_skew_476p544us", None),
    ("edge_477p45us", "long_edge", "long_skew_477p45us", None),
    ("edge_477p46us", "long_edge", "long_skew_477p46us", None),
    ("edge_477p47us", "long_edge", "long_skew_477p47us", None),
    ("past_477p5us", "long_past", "long_skew_477p5us", None),
    ("past_480us", "long_past", "long_skew_480us", None),
]


def rtl_files():
    """The top's RTL as the design file lists it, else every file under rtl/."""
    design = ROOT / "designs" / "cdm_top.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
        return [str(ROOT / name) for name in files if not name.startswith("tb/")]
    files = sorted(glob.glob(str(ROOT / "rtl" / "**" / "*.sv"), recursive=True))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def kit_cells():
    """Simulation views of the standard cells that the wrappers instantiate."""
    cells = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    return [str(cells / "sg13g2_udp.v"), str(cells / "sg13g2_stdcell.v")]


def build():
    models = [str(ROOT / "tb" / "models" / "RM_IHPSG13_2P_256x32_c2_bm_bist.sv")] + kit_cells()
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_cdm_top", "--Mdir", str(BUILD / "obj"), "-o", "tb_cdm_top"]
    command += models + rtl_files() + [str(ROOT / "tb" / "tb_cdm_top.sv")]
    print("building the top bench", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        return None
    return BUILD / "obj" / "tb_cdm_top"


def generate(runs=RUNS):
    needed = sorted({case for _, _, case, _ in runs if not (CASES / f"{case}.smp.hex").exists()})
    if not needed:
        return True
    print("generating the long cases", flush=True)
    command = [sys.executable, "-m", "cdm_model.stimulus", "--out", str(CASES)]
    for case in needed:
        command += ["--long-skew", case.split("_")[-1].replace("us", "").replace("p", ".")]
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    return subprocess.run(command, cwd=ROOT, env=environment).returncode == 0


def run(binary, name, test, case, limit):
    print(f"run {name}: +test={test} +case={case}", flush=True)
    start = time.time()
    command = [str(binary), f"+test={test}", f"+case={case}", f"+case_dir={CASES}", "+period_ns=7.3"]
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        last = ""
        for line in process.stdout:
            line = line.rstrip()
            if line and not line.startswith("- "):
                last = line
            if line.startswith(("cycle", "ERROR", "FIGURE", "BENCH")):
                print(f"  {line}", flush=True)
            if time.time() - start > limit:
                process.kill()
                print(f"  time-out after {limit} s")
                return False
        process.wait()
    except OSError as error:
        print(f"  cannot run: {error}")
        return False
    passed = process.returncode == 0 and last == "BENCH PASS"
    print(f"run {name}: {'passed' if passed else 'failed'} in {time.time() - start:.1f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Long top-level runs at the default frame length.")
    parser.add_argument("names", nargs="*", help="runs to make (default: all)")
    parser.add_argument("--time-limit", type=float, default=900.0, help="seconds per run")
    args = parser.parse_args()
    runs = [entry for entry in RUNS if not args.names or entry[0] in args.names]
    if args.names and len(runs) != len(set(args.names)):
        print("unknown run name; the runs are " + ", ".join(entry[0] for entry in RUNS))
        return 2
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    missed = []
    if not generate(runs):
        print("case generation failed")
        failed = len(runs)
    else:
        binary = build()
        if binary is None:
            print("bench build failed")
            failed = len(runs)
        else:
            for name, test, case, miss in runs:
                if run(binary, name, test, case, args.time_limit):
                    passed += 1
                    if miss:
                        print(f"run {name}: passed, so its listed miss no longer holds: remove it from the list")
                        failed += 1
                elif miss:
                    print(f"run {name}: listed miss: {miss}")
                    missed.append(name)
                else:
                    failed += 1
    print(f"{passed} passed, {failed} failed, {len(missed)} listed misses{': ' + ', '.join(missed) if missed else ''}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
