#!/usr/bin/env python3
"""Continuous-integration steps of Aalborg-CDM."""

import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "ci")

# Steps in order: name, command, time-out in seconds
STEPS = [
    ("function checks of cdm_demod",
     "signoff run signoff/cdm_demod.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-cdm_demod", 3600),
    ("function checks of cdm_top",
     "signoff run signoff/cdm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-cdm_top", 5400),
    ("unit tests of the demodulator chain",
     "python3 tests/unit/demod_dsp/run.py", 1800),
    ("unit tests of the partition control units",
     "python3 tests/unit/demod_ctrl/run.py", 1800),
    ("unit tests of the top units",
     "python3 tests/unit/top/run_tests.py", 1800),
    ("four-state reset check of cdm_top",
     "python3 tests/reset_x/run.py", 1800),
    ("level model self-check",
     "PYTHONPATH=model python3 -m cdm_model.level", 600),
    ("partition flow through global placement with its checks",
     "make -f flow/flow.mk ci-place LEVEL=cdm_demod", 3600),
    ("early sign-off of cdm_demod on its placed database",
     "make -f flow/flow.mk early LEVEL=cdm_demod", 1800),
    ("early sign-off of cdm_top on its synthesised netlist",
     "make -f flow/flow.mk early-synth LEVEL=cdm_top", 3600),
]


def main():
    os.makedirs(OUT, exist_ok=True)
    only = sys.argv[1:]
    passed = 0
    failed = 0
    for name, command, limit in STEPS:
        if only and not any(word in name for word in only):
            continue
        log = os.path.join(OUT, name.replace(" ", "_").replace(",", "") + ".log")
        print(f"ci: {name}: {command}", flush=True)
        start = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        seconds = time.time() - start
        with open(log) as handle:
            tail = handle.readlines()[-12:]
        if code == 0:
            passed += 1
            print(f"ci: PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"ci: FAIL {name} ({seconds:.0f} s, exit {code}), log {log}", flush=True)
        for line in tail:
            print("    " + line.rstrip(), flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
