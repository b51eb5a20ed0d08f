#!/usr/bin/env python3
# Memory BIST on a level's netlist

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
DONE_EDGE = 2575
LIMIT = 4000

# Each run: name, the SRAM model's fault plusarg, and the SRAMs that must fail
RUNS = {
    "cdm_demod": [
        ("good SRAMs", None, []),
        ("SRAM 0 bit 5 of address 37 stuck at 1", "+sram_stuck=*u_bank0*,37,5,1", [0]),
        ("SRAM 1 bit 9 of address 101 follows address 100", "+sram_couple=*u_bank1*,100,101,9", [1]),
        ("SRAM 0 port B write of address 20 also writes 21", "+sram_decoder=*u_bank0*,B,20,21", [0]),
    ],
    "cdm_top": [
        ("good SRAMs", None, []),
        ("SRAM 5 (band 2 SRAM 1) bit 5 of address 37 stuck at 1", "+sram_stuck=*u_band2*u_bank1*,37,5,1", [5]),
        ("SRAM 8 (output buffer lower) bit 9 of address 101 follows address 100", "+sram_couple=*g_sram?0?*,100,101,9", [8]),
        ("SRAM 0 (band 0 SRAM 0) port B write of address 20 also writes 21", "+sram_decoder=*u_band0*u_bank0*,B,20,21", [0]),
    ],
}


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


def result_packets(output):
    """The BIST result packets in the printed output bytes."""
    packets = []
    packet = []
    for match in re.finditer(r"byte (\w+) last (\d)", output):
        packet.append(int(match.group(1), 16))
        if match.group(2) == "1":
            packets.append(packet)
            packet = []
    return [packet for packet in packets if packet and packet[0] == 0x03]


def judge(level, output, failing):
    """Check one run's printed results; return the failures found and the edge of bist_done."""
    problems = []
    errors = [line for line in output.splitlines() if "%Error" in line or "%Fatal" in line or "Assertion failed" in line]
    problems += errors[:5]
    top = level == "cdm_top"
    mask = sum(1 << sram for sram in failing)
    wanted = ("1" if mask else "0") if top else format(mask, "02b")
    cleared = "0" if top else "00"
    values = {}
    for label, pattern in (("reset", r"after reset done (\S+) fail (\S+)"), ("first", r"edge P\+1 done (\S+) fail (\S+)"),
                           ("later", r"200 edges later done (\S+) fail (\S+)")):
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
    if values.get("reset") != ("0", cleared):
        problems.append(f"after reset bist_done, bist_fail read {values.get('reset')}")
    if values.get("first") != ("0", cleared):
        problems.append(f"at edge P+1 bist_done, bist_fail read {values.get('first')}")
    if done != "1":
        problems.append(f"bist_done not 1 within {LIMIT} edges")
    elif not top and edges != DONE_EDGE:
        problems.append(f"bist_done rose at edge P+{edges}, not P+{DONE_EDGE}")
    if fail != wanted:
        problems.append(f"bist_fail {fail}, expected {wanted}")
    if values.get("later") != ("1", wanted):
        problems.append(f"200 edges later bist_done, bist_fail read {values.get('later')}")

    # Read the fail bit of every SRAM from the BIST result packet at the top
    if top:
        packets = result_packets(output)
        if len(packets) != 1 or len(packets[0]) != 3:
            problems.append(f"expected one BIST result packet of 3 bytes, found {packets}")
        else:
            _, low, high = packets[0]
            reported = low | (high & 0x03) << 8
            if not high & 0x80:
                problems.append("the BIST result packet does not show done")
            if reported != mask:
                problems.append(f"the BIST result packet reports SRAMs {format(reported, '010b')}, expected {format(mask, '010b')}")
    return problems, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", default="cdm_demod", choices=["cdm_demod", "cdm_top"])
    parser.add_argument("--netlist", help="a netlist or database in place of the latest flow result")
    parser.add_argument("--plant", help="a fault plusarg added to every run, for the check's own bad-input run")
    options = parser.parse_args()
    passed = 0
    failed = 0

    # Copy the netlists, since the flow may rewrite its results
    level = options.level
    source = options.netlist or reader.find_netlist(level)
    progress(f"bist_netlist: {level} netlist from {os.path.relpath(source, ROOT)}")
    files = [reader.fetch_netlist(source, level)]
    if level == "cdm_top":
        block_source = reader.find_netlist("cdm_demod")
        progress(f"bist_netlist: cdm_demod netlist from {os.path.relpath(block_source, ROOT)}")
        files.append(reader.fetch_netlist(block_source, "cdm_demod"))
    modules = {}
    for path in files:
        modules.update(reader.read(path))
    if level not in modules:
        raise Failure(f"{files[0]} holds no {level}")

    # Count the SRAMs, those inside each partition included
    def srams(module_name, prefix):
        found = []
        for name, (cell, _) in modules[module_name].instances.items():
            if cell.startswith("RM_IHPSG13"):
                found.append(prefix + name.lstrip("\\"))
            elif cell in modules:
                found += srams(cell, prefix + name + "/")
        return found
    memories = srams(level, "")
    progress(f"bist_netlist: {len(memories)} SRAMs: {', '.join(sorted(memories))}")
    expected = 10 if level == "cdm_top" else 2
    if len(memories) != expected:
        raise Failure(f"expected {expected} SRAMs, found {len(memories)}")
    models = os.path.join(BUILD, "models", "cells.v")
    os.makedirs(os.path.dirname(models), exist_ok=True)
    reader.cell_models(reader.used_cells(modules), models)

    # Build the bench with the project's SRAM model
    work = os.path.join(BUILD, level, "bist_netlist")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    if shutil.which("verilator") is None:
        raise Failure("verilator is not installed")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "--Mdir", os.path.join(work, "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "-CFLAGS", "-O1", "--top-module", "tb_bist_netlist"]
    command += ["-DTOP"] if level == "cdm_top" else []
    command += [os.path.join(HERE, "tb_bist_netlist.sv"), models, reader.CLOCK_GATE_MODEL, reader.SRAM_MODEL] + files
    run(command, "building the bench in Verilator", 3600, os.path.join(work, "build.log"))

    # Run BIST with good SRAMs, then with one fault planted in one SRAM
    binary = os.path.join(work, "obj", "Vtb_bist_netlist")
    for index, (name, fault, failing) in enumerate(RUNS[level]):
        arguments = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{index + 1}"]
        arguments += [fault] if fault else []
        arguments += [options.plant] if options.plant else []
        try:
            output = run(arguments, f"run {index}: {name} {' '.join(arguments[3:])}", 600,
                         os.path.join(work, f"run{index}.log"))
            problems, edges = judge(level, output, failing)
        except Failure as error:
            problems, edges = [str(error)], None
        if problems:
            progress(f"FAIL run {index}: {name}: {'; '.join(problems)}")
            failed += 1
        else:
            progress(f"PASS run {index}: {name}: bist_done from edge P+{edges} (limit {LIMIT}), "
                     f"failing SRAMs {failing or 'none'}")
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
