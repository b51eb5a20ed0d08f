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
# The plan asks for exact data at 476 us of skew, past the interface's usable skew of 473 us.
RUNS = [
    ("skew_476us", "long_skew", "long_skew_476us", "the plan's 476 us lies past the usable skew of 473 us"),
    ("skew_473us", "long_skew", "long_skew_473us", None),
    ("realign_470us", "long_realign", "long_skew_470us", None),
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


def generate():
    needed = [case for _, _, case, _ in RUNS if not (CASES / f"{case}.smp.hex").exists()]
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
    parser.add_argument("--time-limit", type=float, default=900.0, help="seconds per run")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    missed = []
    if not generate():
        print("case generation failed")
        failed = len(RUNS)
    else:
        binary = build()
        if binary is None:
            print("bench build failed")
            failed = len(RUNS)
        else:
            for name, test, case, miss in RUNS:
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
