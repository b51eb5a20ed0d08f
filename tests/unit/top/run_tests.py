#!/usr/bin/env python3
# Unit tests of the top's units

import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "top" / "unit"
TESTS = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = [PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
         PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
SRAM = [PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def rtl(*names):
    paths = []
    for name in names:
        for area in ("top", "common"):
            path = ROOT / "rtl" / area / f"{name}.sv"
            if path.exists():
                paths.append(path)
                break
        else:
            raise FileNotFoundError(f"no RTL for {name}")
    return paths


def build(name, sources):
    """Build one testbench with Verilator and return the executable."""
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "+define+FUNCTIONAL",
               "--top-module", name, "-Mdir", str(work / "obj"), "-o", name]
    command += [str(path) for path in sources]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"verilator failed for {name}:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return work / "obj" / name


def simulate(executable, *args, timeout=600):
    result = subprocess.run([str(executable), *args], capture_output=True, text=True, timeout=timeout)
    text = result.stdout + result.stderr
    if result.returncode != 0 or "Assertion failed" in text or "%Error" in text:
        raise RuntimeError(f"simulation failed:\n{text[-3000:]}")
    return text


def hex_of(value, bits):
    return format(value & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Channelizer: random samples with input gaps against the model
def test_channelizer(seed):
    from cdm_model import channelizer as model

    rng = random.Random(seed)
    samples = []
    lines = []
    count = 6000
    for index in range(count):
        while rng.random() < 0.3:
            lines.append("0" + "0" * 6)
        if index < 400:
            value = complex(rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
        else:
            value = complex(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        samples.append(value)
        word = (1 << 24) | ((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF)
        lines.append(hex_of(word, 25))
    work = BUILD / "tb_channelizer"
    work.mkdir(parents=True, exist_ok=True)
    (work / "in.hex").write_text("\n".join(lines) + "\n")
    executable = build("tb_channelizer", rtl("channelizer", "clk_gate") + CELLS + [TESTS / "tb_channelizer.sv"])
    simulate(executable, f"+in={work / 'in.hex'}", f"+out={work / 'out.txt'}")
    got = []
    for line in (work / "out.txt").read_text().split("\n"):
        if not line:
            continue
        if line.startswith("ERROR"):
            return False, line
        fields = line.split()[1:]
        values = [signed(int(field, 16), 14) for field in fields]
        got.append([(values[2 * band], values[2 * band + 1]) for band in range(4)])
    expected = model.run(samples)
    if len(got) != len(expected):
        return False, f"{len(got)} outputs, expected {len(expected)}"
    for index, (have, want) in enumerate(zip(got, expected)):
        if have != want:
            return False, f"output {index}: {have} expected {want}"
    return True, f"{len(got)} outputs of 4 bands exact"


# Link receiver and parser: good, bad and stray words between samples
def test_cfg_parser(seed):
    results = []
    for packets in (120, 700):
        ok, message = cfg_parser_run(seed, packets)
        if not ok:
            return ok, message
        results.append(message)
    return True, "; ".join(results)


def cfg_parser_run(seed, packets):
    from cdm_model.cfg_parser import CfgParser

    rng = random.Random(seed)
    words = []
    for _ in range(packets):
        kind = rng.random()
        if kind < 0.08:
            words.append(rng.choice([0x123456, 0xB00000, 0xFFFFFF, 0x000000]))
            continue
        target = rng.choice([0, 1, 2, 3, 4, 4, 8, 8, 8, 5, 9, 15])
        count = rng.choice([1, 2, 3, 8, 8, 8, 4, 0, 9, 12])
        if target == 8:
            first = rng.choice([0, 1, 2])
        else:
            first = rng.choice([0x1C, 0x1F, 0x1E, 0x00, 0x10, 0xFE, rng.randint(0, 255)])
        header = (0xC << 20) | (target << 16) | (first << 8) | count
        data = []
        for _ in range(count):
            value = rng.choice([0x0001, 0x0003, 0x0007, 0x0504, 0x0100, 0x2000, 0xFFFC, 0x00FF,
                                0x0000, 0x0106, rng.randint(0, 0xFFFF)])
            data.append((rng.randint(0, 255) << 16) | value)
        check = (header + sum(data)) & 0xFFFFFF
        if rng.random() < 0.15:
            check ^= 1 << rng.randint(0, 23)
        words += [header] + data + [check]
    lines = []
    for value in words:
        while rng.random() < 0.4:
            flags = rng.choice([0b10, 0b11, 0b00])
            lines.append(hex_of((flags << 24) | rng.randint(0, 0xFFFFFF), 26))
        lines.append(hex_of((0b01 << 24) | value, 26))
    samples = sum(1 for line in lines if int(line, 16) >> 25)
    work = BUILD / "tb_cfg_parser"
    work.mkdir(parents=True, exist_ok=True)
    (work / "in.hex").write_text("\n".join(lines) + "\n")
    model = CfgParser()
    expected = []
    data_words = 16
    for value in words:
        for event in model.word(value):
            if event[0] == "data_words":
                if event[1] == data_words:
                    continue
                data_words = event[1]
            expected.append(" ".join(str(field) for field in event))
    expected.append(f"drop_count {model.drop_count}")
    expected.append(f"samples {samples}")
    executable = build("tb_cfg_parser", rtl("link_rx", "cfg_parser", "clk_gate") + CELLS
                       + [TESTS / "tb_cfg_parser.sv"])
    simulate(executable, f"+in={work / 'in.hex'}", f"+out={work / 'out.txt'}")
    got = [line for line in (work / "out.txt").read_text().split("\n") if line]
    for index, (have, want) in enumerate(zip(got, expected)):
        if have != want:
            return False, f"event {index}: '{have}' expected '{want}'"
    if len(got) != len(expected):
        return False, f"{len(got)} events, expected {len(expected)}"
    writes = sum(1 for line in expected if line.startswith("band"))
    return True, f"{writes} band writes, {len(expected) - writes - 2} other events, {model.drop_count} drops"


TEST_LIST = [
    ("channelizer", test_channelizer),
    ("cfg_parser", test_cfg_parser),
]


def main():
    parser = argparse.ArgumentParser(description="Run the top's unit tests.")
    parser.add_argument("names", nargs="*", help="tests to run (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    selected = [(name, function) for name, function in TEST_LIST if not options.names or name in options.names]
    if options.names and len(selected) != len(options.names):
        print("unknown test name")
        return 2
    passed = 0
    failed = 0
    for number, (name, function) in enumerate(selected, 1):
        print(f"[{number}/{len(selected)}] {name} ...", flush=True)
        try:
            ok, message = function(options.seed)
        except Exception as error:
            ok, message = False, f"{type(error).__name__}: {error}"
        print(f"[{number}/{len(selected)}] {name} {'PASS' if ok else 'FAIL'}: {message}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
