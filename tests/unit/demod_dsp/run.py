#!/usr/bin/env python3
"""Demodulator unit test: tables, loop performance in the model, and the RTL bit-exact against the model."""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import tempfile
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path[:0] = [os.path.join(ROOT, "model"), HERE]

from cdm_model.demod_dsp import LEGAL_TAPS, SINE_TABLE, DemodChain, reset_coefficients  # noqa: E402
from qpsk_source import qpsk_signal, score  # noqa: E402

BUILD = os.path.join(ROOT, "build", "dsp", "unit")
CASES = os.path.join(ROOT, "tests", "cases", "unit_demod_dsp")
RTL = ["rtl/common/clk_gate.sv", "rtl/demod/demod_pkg.sv", "rtl/demod/cfg_regs.sv", "rtl/demod/mf_rrc.sv",
       "rtl/demod/farrow_interp.sv", "rtl/demod/timing_loop.sv", "rtl/demod/derotator.sv",
       "rtl/demod/carrier_loop.sv", "rtl/demod/carrier_nco.sv", "rtl/demod/lock_detect.sv",
       "rtl/demod/demod_chain.sv"]
BENCH = ["tests/unit/demod_dsp/sg13g2_slgcp_1.sv"] + RTL + ["tests/unit/demod_dsp/tb_demod_dsp.sv"]
ACQUIRE_LIMIT = 2000

results = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    """Print one test result as it is decided."""
    results["passed" if ok else "failed"] += 1
    print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""), flush=True)


def check_tables():
    """The RTL's reset coefficients and sine table equal the model's."""
    package = open(os.path.join(ROOT, "rtl", "demod", "demod_pkg.sv")).read()
    for taps in LEGAL_TAPS:
        block = re.search(r"\n\s*%d: begin(.*?)endcase" % taps, package, re.S)
        values = [int(sign + digits) for sign, digits in re.findall(r"value = (-?)10'sd(\d+);", block.group(1))] \
            if block else []
        report("reset coefficients, %d taps" % taps, values == reset_coefficients(taps), str(values))
    nco = open(os.path.join(ROOT, "rtl", "demod", "carrier_nco.sv")).read()
    table = [int(v) for _, v in re.findall(r"6'd(\d+): return 8'd(\d+);", nco)]
    report("sine table", table == SINE_TABLE[:64] and SINE_TABLE[64] == 255, "%d entries" % len(table))


def trial(job):
    """Run the model on one signal; return the job and (first good symbol, errors after, tim lock, car lock, lost)."""
    level, ppm, carrier, timing, phase, seed, symbols = job
    sent, sb_i, sb_q = qpsk_signal(symbols, level, ppm, carrier, seed, timing, phase)
    out = DemodChain().run(sb_i, sb_q)
    first, errors, _, _ = score(sent, [s[1] for s in out])
    tim_at = next((k for k, s in enumerate(out) if s[2]), None)
    car_at = next((k for k, s in enumerate(out) if s[3]), None)
    lost = (tim_at is not None and not all(s[2] for s in out[tim_at:])) or \
           (car_at is not None and not all(s[3] for s in out[car_at:]))
    return job, (first, errors, tim_at, car_at, lost)


def check_performance(workers):
    """Acquisition from reset and tracking without slips, in the model."""
    jobs = []
    for level in (200, 400, 800):
        for ppm in (-100, 100):
            for carrier in (-0.005, 0.0, 0.005):
                for timing, phase, seed in ((0.0, 0.0, 1), (0.5, 0.125, 2), (1.0, 0.37, 3), (1.5, 0.6, 4)):
                    jobs.append((level, ppm, carrier, timing, phase, seed, 3000))
    long_jobs = [(level, ppm, ppm * 5e-5, 0.7, 0.3, 9, 20000) for level in (200, 800) for ppm in (-100, 100)]

    # Beyond the required range: symbols 4 clocks apart at up to 2% carrier offset
    edge_jobs = [(200, ppm, carrier, 0.7, 0.3, 9, 4000) for ppm in (-3000, 3000) for carrier in (-0.0125, 0.0125)]
    edge_jobs += [(800, ppm, carrier, 0.7, 0.3, 9, 4000) for ppm in (-5000, 5000) for carrier in (-0.02, 0.02)]
    worst = 0
    with Pool(workers) as pool:
        for job, (first, errors, tim_at, car_at, lost) in pool.imap(trial, jobs + long_jobs + edge_jobs):
            acquired = max(first, tim_at if tim_at is not None else 10 ** 6, car_at if car_at is not None else 10 ** 6)
            if job not in edge_jobs:
                worst = max(worst, acquired)
            name = "model level %d, %+d ppm, carrier %+.3f, timing %.2f, phase %.2f, %d symbols" % (
                job[0], job[1], job[2], job[3], job[4], job[6])
            ok = errors == 0 and not lost and acquired <= ACQUIRE_LIMIT
            report(name, ok, "decisions exact from symbol %d, tim_lock at %s, car_lock at %s%s" % (
                first, tim_at, car_at, ", lock lost" if lost else ""))
    print("worst acquisition: %d symbols" % worst, flush=True)


def check_vectors():
    """The committed vectors are the model's present output."""
    scratch = tempfile.mkdtemp(prefix="demod_dsp_", dir=os.path.join(ROOT, "build", "dsp"))
    proc = subprocess.run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", scratch],
                          capture_output=True, text=True)
    names = sorted(n for n in os.listdir(CASES) if n.endswith(".txt"))
    for name in names:
        same = proc.returncode == 0 and os.path.exists(os.path.join(scratch, name)) and \
            filecmp.cmp(os.path.join(scratch, name), os.path.join(CASES, name), shallow=False)
        report("vectors %s match the model" % name, same)
    shutil.rmtree(scratch, ignore_errors=True)


def build(taps):
    """Build the bench for one tap count; return the binary or None."""
    if shutil.which("verilator") is None:
        return None
    mdir = os.path.join(BUILD, "taps%d" % taps)
    cmd = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--top-module", "tb_demod_dsp", "-GMF_TAPS=%d" % taps, "--Mdir", mdir, "-o", "tb"] + BENCH
    print("building the bench for %d taps" % taps, flush=True)
    proc = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    binary = os.path.join(mdir, "tb")
    if proc.returncode != 0 or not os.path.exists(binary):
        print(proc.stdout[-3000:] + proc.stderr[-3000:])
        return None
    return binary


def run_case(binary, path):
    """Run one case; return (passed, last lines)."""
    try:
        proc = subprocess.run([binary, "+case=" + path], cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    lines = [l for l in proc.stdout.splitlines() if l.strip() and not l.startswith("-")]
    passed = proc.returncode == 0 and lines and lines[-1].startswith("BENCH PASS") and \
        not any("BENCH FAIL" in l for l in lines)
    detail = "; ".join(l.strip() for l in lines if l.startswith("carrier loop") or l.startswith("symbols 4")
                       or "BENCH" in l or "mismatch" in l)
    return passed, detail


def check_rtl():
    """Every case bit-exact on the RTL, and a corrupted case is caught."""
    cases = {}
    for name in sorted(os.listdir(CASES)):
        if name.endswith(".txt"):
            with open(os.path.join(CASES, name)) as handle:
                taps = next(int(l.split()[1]) for l in handle if l.startswith("taps"))
            cases.setdefault(taps, []).append(name)
    binaries = {}
    for taps in sorted(cases):
        binaries[taps] = build(taps)
        if binaries[taps] is None:
            report("bench build for %d taps" % taps, False, "verilator missing or build failed")
            continue
        for name in cases[taps]:
            ok, detail = run_case(binaries[taps], os.path.join(CASES, name))
            report("RTL %s" % name, ok, detail)

    # corrupt one decision, which the bench must report
    binary = binaries.get(17)
    source = os.path.join(CASES, "nominal.txt")
    if binary is None or not os.path.exists(source):
        report("bench catches a wrong decision", False, "no bench or no case")
        return
    bad = os.path.join(BUILD, "nominal_corrupted.txt")
    with open(source) as handle:
        lines = handle.read().splitlines()
    index = [k for k, l in enumerate(lines) if l.startswith("y ")][700]
    fields = lines[index].split()
    fields[2] = str(int(fields[2]) ^ 1)
    lines[index] = " ".join(fields)
    with open(bad, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    ok, detail = run_case(binary, bad)
    report("bench catches a wrong decision", not ok, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--quick", action="store_true", help="skip the model performance runs")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    print("tables", flush=True)
    check_tables()
    if not args.quick:
        print("loop performance in the model", flush=True)
        check_performance(args.workers)
    print("vectors", flush=True)
    check_vectors()
    print("RTL against the model", flush=True)
    check_rtl()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] or not results["passed"] else 0


if __name__ == "__main__":
    sys.exit(main())
