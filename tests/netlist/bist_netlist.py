#!/usr/bin/env python3
# Memory BIST on the partition netlist

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader
from netlist_reader import BUILD, ROOT, Failure, progress

HERE = os.path.dirname(os.path.abspath(__file__))
LEVEL = "cdm_demod"
DONE_EDGE = 2575
LIMIT = 4000

# Each run: name, the SRAM model's fault plusarg, and the fail bits it must give
RUNS = [
    ("good SRAMs", None, 0b00),
    ("SRAM 0 bit 5 of address 37 stuck at 1", "+sram_stuck=*u_bank0*,37,5,1", 0b01),
    ("SRAM 1 bit 9 of address 101 follows address 100", "+sram_couple=*u_bank1*,100,101,9", 0b10),
    ("SRAM 0 port B write of address 20 also writes 21", "+sram_decoder=*u_bank0*,B,20,21", 0b01),
]


def run(command, name, timeout, log):
    progress(f"bist_netlist: {name}")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{name} failed (log {log}):\n" + (result.stdout + result.stderr)[-3000:])
    return result.stdout + result.stderr


def judge(name, output, expected):
    """Check one run's printed results; return the failures found."""
    problems = []
    errors = [line for line in output.splitlines() if "%Error" in line or "%Fatal" in line or "Assertion failed" in line]
    problems += errors[:5]
    values = {}
    for label, pattern in (("reset", r"after reset done (\S+) fail (\S+)"), ("first", r"edge P\+1 done (\S+) fail (\S+)"),
                           ("later", r"20 edges later done (\S+) fail (\S+)")):
        match = re.search(pattern, output)
        if match is None:
            problems.append(f"no '{label}' line")
            continue
        values[label] = match.groups()
    finish = re.search(r"done (\S+) fail (\S+) from edge P\+(\d+)", output)
    if finish is None or "bist_netlist: end" not in output:
        problems.append("the bench did not reach its end")
        return problems, None
    done, fail, edges = finish.group(1), finish.group(2), int(finish.group(3))
    if values.get("reset") != ("0", "00"):
        problems.append(f"after reset bist_done {values.get('reset')}")
    if values.get("first") != ("0", "00"):
        problems.append(f"at edge P+1 bist_done, bist_fail read {values.get('first')}, not 0, 00")
    if done != "1":
        problems.append(f"bist_done not 1 within {LIMIT} edges")
    elif edges != DONE_EDGE:
        problems.append(f"bist_done rose at edge P+{edges}, not P+{DONE_EDGE}")
    wanted = format(expected, "02b")
    if fail != wanted:
        problems.append(f"bist_fail {fail}, expected {wanted}")
    if values.get("later") != ("1", wanted):
        problems.append(f"20 edges later done, fail read {values.get('later')}")
    return problems, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a netlist or database in place of the latest flow result")
    parser.add_argument("--plant", help="a fault plusarg added to every run, for the check's own bad-input run")
    options = parser.parse_args()
    passed = 0
    failed = 0

    # Copy the netlist, since the flow may rewrite its results
    source = options.netlist or reader.find_netlist(LEVEL)
    progress(f"bist_netlist: {LEVEL} netlist from {os.path.relpath(source, ROOT)}")
    netlist = reader.fetch_netlist(source, LEVEL)
    modules = reader.read(netlist)
    if LEVEL not in modules:
        raise Failure(f"{netlist} holds no {LEVEL}")
    srams = [name for name, (cell, _) in modules[LEVEL].instances.items() if cell.startswith("RM_IHPSG13")]
    progress(f"bist_netlist: SRAMs {', '.join(sorted(srams))}")
    if len(srams) != 2:
        raise Failure(f"expected 2 SRAMs, found {len(srams)}")
    models = os.path.join(BUILD, "models", "cells.v")
    os.makedirs(os.path.dirname(models), exist_ok=True)
    reader.cell_models(reader.used_cells(modules), models)

    # Build the bench with the project's SRAM model
    work = os.path.join(BUILD, LEVEL, "bist_netlist")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    if shutil.which("verilator") is None:
        raise Failure("verilator is not installed")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "--Mdir", os.path.join(work, "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "-CFLAGS", "-O1", "--top-module", "tb_bist_netlist",
               os.path.join(HERE, "tb_bist_netlist.sv"), models, reader.CLOCK_GATE_MODEL, reader.SRAM_MODEL, netlist]
    run(command, "building the bench in Verilator", 3600, os.path.join(work, "build.log"))

    # Run BIST with good SRAMs, then with one fault planted in one SRAM
    binary = os.path.join(work, "obj", "Vtb_bist_netlist")
    for index, (name, fault, expected) in enumerate(RUNS):
        arguments = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{index + 1}"]
        arguments += [fault] if fault else []
        arguments += [options.plant] if options.plant else []
        try:
            output = run(arguments, f"run {index}: {name} {' '.join(arguments[3:])}", 600,
                         os.path.join(work, f"run{index}.log"))
            problems, edges = judge(name, output, expected)
        except Failure as error:
            problems, edges = [str(error)], None
        if problems:
            progress(f"FAIL run {index}: {name}: {'; '.join(problems)}")
            failed += 1
        else:
            progress(f"PASS run {index}: {name}: bist_done from edge P+{edges} (limit {LIMIT}), "
                     f"bist_fail {format(expected, '02b')}")
            passed += 1
        if index == 0 and edges is not None:
            progress(f"FIGURE bist_cycles {edges}")
    return passed, failed


if __name__ == "__main__":
    try:
        passed, failed = main()
    except Failure as error:
        progress(f"FAIL bist_netlist: {error}")
        reader.finish(0, 1)
    except Exception as error:
        progress(f"FAIL bist_netlist: {type(error).__name__}: {error}")
        reader.finish(0, 1)
    reader.finish(passed, failed)
