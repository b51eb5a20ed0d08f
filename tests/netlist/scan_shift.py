#!/usr/bin/env python3
# Scan shift simulation through every chain of a level's netlist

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
SPREAD_LIMIT = 0.10
EXTRA_CYCLES = 320
PLAIN_FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfbbp|dllrq|dlhq|dlhrq|dllq|dlhr)_\d+$")


def marker_pattern(chains, cycles):
    """0011 repeated on every chain, with a 12-bit marker naming the chain at a place of its own."""
    rows = []
    for cycle in range(cycles):
        bits = []
        for chain in range(chains):
            start = 16 + 12 * chain
            if start <= cycle < start + 12:
                marker = [1, 1, 1, 1, 1, 0] + [(chain >> bit) & 1 for bit in range(4, -1, -1)] + [0]
                bits.append(marker[cycle - start])
            else:
                bits.append((cycle >> 1) & 1)
        rows.append(bits)
    return rows


def plant_fault(netlist, kind, chains, level):
    """Write a copy of the netlist with one scan fault, for the check's own bad-input run."""
    with open(netlist) as handle:
        text = handle.read()
    chain = chains[1] if kind == "scan_break" else chains[2]
    flops = [name for member, name in chain["members"] if member == "flop"]
    victim = flops[len(flops) // 2]
    previous = flops[len(flops) // 2 - 1]
    escaped = re.escape(victim + " ") if victim.startswith("\\") else re.escape(victim) + r"\b"
    instance = re.search(r"\n\s*sg13g2_sdfrbp_\d+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if instance is None:
        raise Failure(f"cannot find {victim} to plant the fault")
    body = instance.group(1)
    if kind == "scan_break":
        changed = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", body)
        progress(f"scan_shift: planted fault: {victim} SCD tied to 0 ({level} chain 1)")
    else:
        previous_q = re.search(r"\n\s*sg13g2_sdfrbp_\d+\s+" + (re.escape(previous + " ") if previous.startswith("\\") else re.escape(previous) + r"\b")
                               + r"\s*\(.*?\.Q\(([^)]*)\)", text, re.S).group(1)
        changed = re.sub(r"\.RESET_B\([^)]*\)", lambda match: f".RESET_B({previous_q})", body)
        progress(f"scan_shift: planted fault: {victim} RESET_B driven by the Q of {previous} ({level} chain 2)")
    faulty = netlist.replace(".v", f"_{kind}.v")
    with open(faulty, "w") as handle:
        handle.write(text[:instance.start(1)] + changed + text[instance.end(1):])
    return faulty


def run(command, name, timeout, log):
    progress(f"scan_shift: {name}")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{name} failed (log {log}):\n" + (result.stdout + result.stderr)[-3000:])
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cdm_demod", "cdm_top"])
    parser.add_argument("--netlist", help="a netlist or database in place of the latest flow result")
    parser.add_argument("--fault", choices=["scan_break", "reset_from_flop"], help="plant one scan fault in a copy")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    passed = 0
    failed = 0

    # Copy the netlists, since the flow may rewrite its results
    source = options.netlist or reader.find_netlist(options.level)
    progress(f"scan_shift: {options.level} netlist from {os.path.relpath(source, ROOT)}")
    netlist = reader.fetch_netlist(source, options.level)
    files = [netlist]
    if options.level == "cdm_top":
        block_source = reader.find_netlist("cdm_demod")
        progress(f"scan_shift: cdm_demod netlist from {os.path.relpath(block_source, ROOT)}")
        files.append(reader.fetch_netlist(block_source, "cdm_demod"))

    # Trace the chains by connectivity
    modules = {}
    for path in files:
        modules.update(reader.read(path))
    models = os.path.join(BUILD, "models", "cells.v")
    os.makedirs(os.path.dirname(models), exist_ok=True)
    reader.cell_models(reader.used_cells(modules), models)
    design = reader.Design(modules, reader.cell_directions(models), options.level)
    trace = design.chains()
    if options.fault:
        files[0] = plant_fault(netlist, options.fault, trace["chains"], options.level)
        modules = {}
        for path in files:
            modules.update(reader.read(path))
        design = reader.Design(modules, reader.cell_directions(models), options.level)
        trace = design.chains()
    chains = trace["chains"]
    plain = sorted(name for name, (cell, _) in modules[options.level].instances.items() if PLAIN_FLOP.match(cell))
    progress(f"scan_shift: {len(chains)} chains traced, {len(plain)} plain flops at this level {plain}")
    stray = [error for error in trace["errors"] if error.startswith("scan flop")]
    for error in trace["errors"]:
        if error not in stray:
            progress(f"FAIL trace: {error}")
            failed += 1
    if stray:
        progress(f"FAIL trace: {len(stray)} scan flops are on no chain, for example {'; '.join(stray[:3])}")
        failed += 1
    if not trace["errors"]:
        progress("PASS trace: every chain runs from its scan_in bit to its scan_out bit, every scan flop is on one, SCE from scan_en")
        passed += 1

    # Judge each chain's length against the mean of the level's own chains
    own = [chain for chain in chains if not any(kind == "block" for kind, _ in chain["members"])]
    mean = sum(chain["length"] for chain in own) / max(len(own), 1)
    progress(f"scan_shift: mean length of the level's own chains {mean:.1f}")
    for index, chain in enumerate(chains):
        blocks = [name for kind, name in chain["members"] if kind == "block"]
        first = chain["members"][0][1] if chain["members"] else "-"
        last = chain["members"][-1][1] if chain["members"] else "-"
        if blocks:
            progress(f"scan_shift: chain {index} length {chain['length']} through {', '.join(blocks)} "
                     f"(judged at the block's level)")
            continue
        spread = (chain["length"] - mean) / mean if mean else 1.0
        verdict = "PASS" if abs(spread) <= SPREAD_LIMIT and chain["length"] > 0 else "FAIL"
        progress(f"{verdict} length: chain {index} {chain['length']} flops ({spread * 100:+.2f}% of the mean), "
                 f"from {first} to {last}, {'inverting' if chain['inverted'] else 'not inverting'}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1

    # Write the pattern and build the bench
    lengths = [chain["length"] for chain in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    work = os.path.join(BUILD, options.level, "scan_shift" + (f"_{options.fault}" if options.fault else ""))
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    rows = marker_pattern(len(chains), cycles)
    pattern = os.path.join(work, "pattern.mem")
    with open(pattern, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    if shutil.which("verilator") is None:
        raise Failure("verilator is not installed")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "--Mdir", os.path.join(work, "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "-CFLAGS", "-O1",
               "--top-module", "tb_scan_shift", f"-DCHAINS={len(chains)}", f"-DCYCLES={cycles}"]
    if options.level == "cdm_top":
        command.append("-DTOP")
    command += [os.path.join(HERE, "tb_scan_shift.sv"), models, reader.CLOCK_GATE_MODEL,
                os.path.join(HERE, "sram_idle.sv")] + files
    run(command, f"building the bench in Verilator ({len(files)} netlist files)", 3600, os.path.join(work, "build.log"))

    # Shift with every flop starting at a random value
    binary = os.path.join(work, "obj", "Vtb_scan_shift")
    output = run([binary, f"+pattern={pattern}", "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
                 f"shifting {cycles} cycles with test_mode 1, scan_en 1, rst_n 1", 1800, os.path.join(work, "sim.log"))
    if "scan_shift: done" not in output:
        raise Failure("the simulation did not reach its end")
    observed = {}
    for line in output.splitlines():
        if line.startswith("out "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = [int(bit) for bit in reversed(bits)]
    if len(observed) != cycles:
        raise Failure(f"the simulation printed {len(observed)} of {cycles} cycles")

    # Compare each scan_out with its scan_in delayed by the traced length
    for index, chain in enumerate(chains):
        length = chain["length"]
        if length == 0 or chain["scan_out"] is None:
            progress(f"FAIL shift: chain {index} did not trace, so it has no expected length")
            failed += 1
            continue
        invert = int(chain["inverted"])
        wrong = [cycle for cycle in range(length, cycles) if observed[cycle][index] != rows[cycle - length][index] ^ invert]
        if not wrong:
            progress(f"PASS shift: chain {index} shows the pattern and its marker after exactly {length} cycles "
                     f"({cycles - length} cycles compared)")
            passed += 1
            continue
        matches = [delay for delay in range(0, cycles - 64)
                   if all(observed[cycle][index] == rows[cycle - delay][index] ^ invert for cycle in range(delay, cycles))]
        progress(f"FAIL shift: chain {index} differs at {len(wrong)} of {cycles - length} cycles after {length}, "
                 f"first at cycle {wrong[0]}; the pattern is found at a delay of {matches or 'none'}")
        failed += 1
    return passed, failed


if __name__ == "__main__":
    try:
        passed, failed = main()
    except Failure as error:
        progress(f"FAIL scan_shift: {error}")
        reader.finish(0, 1)
    except Exception as error:
        progress(f"FAIL scan_shift: {type(error).__name__}: {error}")
        reader.finish(0, 1)
    reader.finish(passed, failed)
