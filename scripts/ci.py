#!/usr/bin/env python3
"""Continuous-integration steps of Aalborg-CDM."""

import os
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "ci")
CORES = int(os.environ.get("CI_CORES", os.cpu_count() or 1))

# Steps: name, command, threads, time-out in seconds, and the steps that must pass first.
# A step starts once its predecessors have passed and its threads fit beside those of the
# running steps. The top's mutants are the longest step, so it comes first with the most jobs,
# and the partition's function checks and placement share the other cores with it.
# CI_CORES caps every step's threads ({jobs} in its command). A step held below its own count
# gets its time-out stretched by the same ratio, so that a smaller machine does not fail it.
PLACE = "partition flow through global placement with its checks"
STEPS = [
    ("function checks of cdm_top",
     "signoff run signoff/cdm_top.toml --only lock,design,bench,coverage,mutants -j {jobs} --out build/ci/signoff-cdm_top",
     8, 5400, ()),
    (PLACE,
     "make -f flow/flow.mk ci-place LEVEL=cdm_demod CORES={jobs}", 3, 3600, ()),
    ("function checks of cdm_demod",
     "signoff run signoff/cdm_demod.toml --only lock,design,bench,coverage,mutants -j {jobs} --out build/ci/signoff-cdm_demod",
     4, 3600, ()),
    ("early sign-off of cdm_demod on its placed database",
     "make -f flow/flow.mk early LEVEL=cdm_demod CORES={jobs} SIGNOFF_ARGS='-j {jobs}'", 1, 1800, (PLACE,)),
    ("early sign-off of cdm_top on its synthesised netlist",
     "make -f flow/flow.mk early-synth LEVEL=cdm_top CORES={jobs} SIGNOFF_ARGS='-j {jobs}'", 1, 3600, ()),
    ("unit tests of the demodulator chain",
     "python3 tests/unit/demod_dsp/run.py --workers {jobs}", 2, 1800, ()),
    ("unit tests of the partition control units",
     "python3 tests/unit/demod_ctrl/run.py", 1, 1800, ()),
    ("unit tests of the top units",
     "python3 tests/unit/top/run_tests.py", 1, 1800, ()),
    ("four-state reset check of cdm_top",
     "python3 tests/reset_x/run.py", 1, 1800, ()),
    ("level model self-check",
     "PYTHONPATH=model python3 -m cdm_model.level", 1, 600, ()),
    ("hand-off views and budget tables on planted inputs",
     "python3 tests/views/run.py", 1, 600, ()),
    ("scan and BIST maps on planted netlists",
     "python3 tests/maps/run.py", 1, 600, ()),
    ("flat clock judgement on planted clock files",
     "python3 tests/flat/run.py --planted --work build/ci/flat", 1, 600, ()),
    ("strict antenna check on generated layouts",
     "python3 tests/antenna/run.py", 1, 900, ()),
    ("long deskew runs",
     "python3 tests/long/run_long.py", 1, 1800, ()),
]


class Step:
    def __init__(self, name, command, threads, limit, after):
        self.name = name
        self.threads = min(threads, CORES)
        self.command = command.format(jobs=self.threads)
        self.limit = limit * threads / self.threads
        self.after = after
        self.log = os.path.join(OUT, name.replace(" ", "_").replace(",", "") + ".log")
        self.process = None
        self.handle = None
        self.start = None
        self.seconds = 0.0
        self.code = None

    def launch(self):
        print(f"ci: start {self.name}: {self.command}", flush=True)
        self.handle = open(self.log, "w")
        self.start = time.time()
        self.process = subprocess.Popen(self.command, shell=True, cwd=ROOT, stdout=self.handle,
                                        stderr=subprocess.STDOUT, start_new_session=True)

    def ended(self):
        """True once the step has exited or has been stopped at its time-out."""
        code = self.process.poll()
        if code is None and time.time() - self.start > self.limit:
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()
            code = "time-out"
        if code is None:
            return False
        self.code = code
        self.seconds = time.time() - self.start
        self.handle.close()
        return True

    def skip(self, reason):
        self.code = "not run"
        with open(self.log, "w") as handle:
            handle.write(f"not run: {reason}\n")


def report(step):
    """Print the verdict of one step and the tail of its log."""
    with open(step.log) as handle:
        tail = handle.readlines()[-12:]
    if step.code == 0:
        print(f"ci: PASS {step.name} ({step.seconds:.0f} s)", flush=True)
    elif step.code == "not run":
        print(f"ci: FAIL {step.name} (not run), log {step.log}", flush=True)
    else:
        print(f"ci: FAIL {step.name} ({step.seconds:.0f} s, exit {step.code}), log {step.log}", flush=True)
    for line in tail:
        print("    " + line.rstrip(), flush=True)


def main():
    os.makedirs(OUT, exist_ok=True)
    only = sys.argv[1:]
    steps = [Step(*entry) for entry in STEPS if not only or any(word in entry[0] for word in only)]
    chosen = {step.name for step in steps}
    waiting = list(steps)
    running = []
    codes = {}
    begin = time.time()
    print(f"ci: {len(steps)} steps on {CORES} cores", flush=True)

    while waiting or running:
        # Start what is ready and fits, and skip what follows a failed step
        for step in list(waiting):
            needed = [name for name in step.after if name in chosen]
            failed = [name for name in needed if codes.get(name, 0) != 0]
            if failed:
                waiting.remove(step)
                step.skip(f"{', '.join(failed)} failed")
                codes[step.name] = step.code
                report(step)
                continue
            if not all(name in codes for name in needed):
                continue
            busy = sum(other.threads for other in running)
            if running and busy + step.threads > CORES:
                continue
            waiting.remove(step)
            step.launch()
            running.append(step)

        # Collect the steps that have ended
        time.sleep(1)
        for step in list(running):
            if step.ended():
                running.remove(step)
                codes[step.name] = step.code
                report(step)

    passed = sum(1 for step in steps if step.code == 0)
    failed = len(steps) - passed
    print(f"ci: all steps took {time.time() - begin:.0f} s", flush=True)
    for step in steps:
        verdict = "PASS" if step.code == 0 else "FAIL"
        print(f"    {verdict} {step.seconds:5.0f} s  {step.name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
