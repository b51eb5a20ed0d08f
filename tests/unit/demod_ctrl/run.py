#!/usr/bin/env python3
"""Unit tests of the partition's control units: RTL traces against the models."""

import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from cdm_model import bist                      # noqa: E402
from cdm_model.byte_packer import BytePacker    # noqa: E402
from cdm_model.deskew_fifo import DeskewFifo    # noqa: E402
from cdm_model.frame_sync import FrameSync, MARKER, rotate   # noqa: E402

BUILD = ROOT / "build" / "ctrl" / "unit"
HERE = Path(__file__).resolve().parent
TIMEOUT = 900


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
             sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in files:
        if not path.exists():
            raise RuntimeError("missing kit model %s" % path)
    return files


def compile_bench(name, sources):
    BUILD.mkdir(parents=True, exist_ok=True)
    output = BUILD / (name + ".vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(output), "-s", name]
    command += [str(HERE / (name + ".sv"))] + [str(ROOT / s) for s in sources] + [str(f) for f in kit_files()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        raise RuntimeError("iverilog failed for %s:\n%s" % (name, "\n".join(errors[-20:])))
    return output


def simulate(vvp, plusargs):
    command = ["vvp", "-n", str(vvp)] + ["+%s" % arg for arg in plusargs]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0 or "traced" not in result.stdout:
        raise RuntimeError("simulation failed:\n%s\n%s" % (result.stdout[-2000:], result.stderr[-2000:]))


def compare(expected, actual, what):
    """Return None when the two traces agree, else a message at the first difference."""
    if len(expected) != len(actual):
        return "%s: %d lines expected, %d traced" % (what, len(expected), len(actual))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return "%s: line %d differs\n  model %s\n  rtl   %s" % (what, index, want, got)
    return None


# ----------------------------------------------------------------------------
# frame sync and byte packer

def word_of(dibits):
    value = 0
    for dibit in dibits:
        value = (value << 2) | dibit
    return value


def marker_dibits():
    return [(MARKER >> (30 - 2 * k)) & 3 for k in range(16)]


def build_stream(rng, frame_bytes, frames, turns_of_frame, marker_errors=None, drop_at=None, false_marker_in=None):
    """Return (sent dibits, frame start indices, received dibits after rotation)."""
    frame_dibits = frame_bytes * 4
    marker_errors = marker_errors or {}
    sent = []
    starts = []
    for frame in range(frames):
        mark = marker_dibits()
        for position in rng.sample(range(32), marker_errors.get(frame, 0)):
            mark[position // 2] ^= 1 << (1 - position % 2)
        payload = [rng.randrange(4) for _ in range(frame_dibits - 16)]
        if false_marker_in == frame:
            payload[100:116] = marker_dibits()
        starts.append(len(sent))
        sent += mark + payload
    turns = []
    for frame in range(frames):
        turns += [turns_of_frame(frame)] * frame_dibits
    if drop_at is not None:
        del sent[drop_at]
        del turns[drop_at]
        starts = [s if s <= drop_at else s - 1 for s in starts]
    received = [rotate(d, t) for d, t in zip(sent, turns)]
    return sent, starts, received


def frame_stimulus(rng, received, restart_at=None):
    lines = []
    for dibit in received:
        lines.append((1 << 2) | dibit)
        lines += [0] * rng.randrange(3, 9)
    lines += [0] * 40
    if restart_at is not None:
        for k in range(restart_at, restart_at + 16):
            lines[k] |= 8
    return lines


def frame_model(lines, frame_bytes):
    sync = FrameSync()
    packer = BytePacker()
    trace = []
    for value in lines:
        restart = (value >> 3) & 1
        packer.step(sync.dibit_valid, sync.dibit, sync.marker, restart)
        sync.step((value >> 2) & 1, value & 3, restart, frame_bytes)
        trace.append("%d %d %d %d %d %d %08x" % (sync.frm_lock, sync.dibit_valid, sync.dibit, sync.marker,
                                                   packer.word_valid, packer.word_mark, packer.word))
    return trace


def lock_segments(trace):
    """Split the written words into runs between lock rises and falls."""
    segments = []
    locked = False
    for line in trace:
        fields = line.split()
        if fields[0] == "1" and not locked:
            segments.append([])
        locked = fields[0] == "1"
        if fields[4] == "1":
            if not segments:
                return None
            segments[-1].append((int(fields[6], 16), int(fields[5])))
    return segments


def check_segments(segments, sent, starts, frame_bytes, trusted=None):
    """Every run of words must be the sent stream from a marker on, with marker flags at frame starts.

    Words past the dibit index trusted are not compared (a rotation change
    garbles them until the lock is lost).
    """
    frame_words = frame_bytes // 4
    trusted = len(sent) if trusted is None else trusted
    for segment in segments:
        if not segment:
            continue
        matched = False
        for start in starts:
            length = len(segment)
            if start < trusted:
                length = min(length, (trusted - start) // 16)
            words = [word_of(sent[start + 16 * i:start + 16 * i + 16]) for i in range(length)]
            flags = [int(i % frame_words == 0) for i in range(length)]
            if words == [w for w, _ in segment[:length]] and flags == [f for _, f in segment[:length]]:
                matched = True
                break
        if not matched:
            return "a run of %d words does not match the sent stream from any marker" % len(segment)
    return None


FRAME_CASES = []


def frame_case(name, seed, frame_bytes, frames, turns_of_frame, rises, falls, **options):
    FRAME_CASES.append((name, seed, frame_bytes, frames, turns_of_frame, rises, falls, options))


for turns in range(4):
    frame_case("clean_turns%d" % turns, 10 + turns, 256, 5, (lambda t: (lambda f: t))(turns), 1, 0)
frame_case("marker_errors", 20, 256, 11, lambda f: 1, 2, 1, marker_errors={3: 2, 4: 3, 6: 4, 7: 5})
frame_case("slip", 21, 260, 10, lambda f: 2, 2, 1, drop_at=4 * 1040 + 500)
frame_case("rotation_change", 22, 256, 10, lambda f: 0 if f < 5 else 3, 2, 1, trusted_frame=5)
frame_case("false_marker", 23, 256, 6, lambda f: 0, 1, 0, false_marker_in=0)
frame_case("restart", 24, 300, 8, lambda f: 1, 2, 0, restart_at=3 * 1200 * 6)
frame_case("long_frame", 25, 2048, 3, lambda f: 3, 1, 0)


def run_frame_case(vvp, case):
    name, seed, frame_bytes, frames, turns_of_frame, rises, falls, options = case
    rng = random.Random(seed)
    restart_at = options.pop("restart_at", None)
    trusted_frame = options.pop("trusted_frame", None)
    sent, starts, received = build_stream(rng, frame_bytes, frames, turns_of_frame, **options)
    lines = frame_stimulus(rng, received, restart_at)
    expected = frame_model(lines, frame_bytes)

    # check the model against the sent stream first
    locks = [line.split()[0] for line in expected]
    rise_count = sum(1 for a, b in zip(["0"] + locks, locks) if a == "0" and b == "1")
    fall_count = sum(1 for a, b in zip(["0"] + locks, locks) if a == "1" and b == "0")
    if restart_at is not None:
        fall_count -= 1 if locks[restart_at - 1] == "1" and locks[restart_at] == "0" else 0
    if (rise_count, fall_count) != (rises, falls):
        return "model locked %d times and lost lock %d times, expected %d and %d" % (rise_count, fall_count, rises, falls)
    segments = lock_segments(expected)
    if segments is None:
        return "model wrote a word before the first lock"
    trusted = None if trusted_frame is None else starts[trusted_frame]
    problem = check_segments(segments, sent, starts, frame_bytes, trusted)
    if problem:
        return "model: " + problem

    stimulus = BUILD / ("frame_%s.hex" % name)
    trace = BUILD / ("frame_%s.trace" % name)
    stimulus.write_text("".join("%x\n" % v for v in lines))
    simulate(vvp, ["stimulus=%s" % stimulus, "trace=%s" % trace, "cycles=%d" % len(lines),
                   "frame_bytes=%d" % frame_bytes])
    actual = trace.read_text().splitlines()
    return compare(expected, actual, name)


# ----------------------------------------------------------------------------
# deskew FIFO and BIST

class FifoScenario:
    """Per-cycle inputs of the deskew FIFO bench."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.writer_address = 0

    def cycle(self, restart=0, word_valid=0, word=0, word_mark=0, rd_en=0, rd_addr=0, bist_start=0):
        self.lines.append(dict(restart=restart, word_valid=word_valid, word=word, word_mark=word_mark,
                               rd_en=rd_en, rd_addr=rd_addr, bist_start=bist_start))

    def traffic(self, cycles, mark_every=64, read_rate=0.3, lag=(2, 40), write_gap=(1, 6), reads=True, start_count=0):
        """Write words with markers and read behind the writer's nominal address."""
        count = start_count
        gap = 0
        for _ in range(cycles):
            line = dict(restart=0, word_valid=0, word=0, word_mark=0, rd_en=0, rd_addr=0, bist_start=0)
            if gap == 0:
                line["word_valid"] = 1
                line["word"] = self.rng.getrandbits(32)
                line["word_mark"] = int(count % mark_every == 0)
                count += 1
                gap = self.rng.randrange(*write_gap)
            else:
                gap -= 1
            if reads and self.rng.random() < read_rate:
                line["rd_en"] = 1
                line["rd_addr"] = (count - self.rng.randrange(*lag)) % 512
            self.lines.append(line)
        return count

    def hex_lines(self):
        out = []
        for line in self.lines:
            value = (line["bist_start"] << 45) | (line["restart"] << 44) | (line["word_valid"] << 43)
            value |= (line["word_mark"] << 42) | (line["rd_en"] << 41) | ((line["rd_addr"] & 511) << 32)
            value |= line["word"] & 0xFFFFFFFF
            out.append("%012x\n" % value)
        return "".join(out)


def fifo_model(scenario):
    fifo = DeskewFifo()
    trace = []
    pins = []
    for line in scenario.lines:
        fifo.step(**line)
        pins.append((dict(fifo.pins[0]), dict(fifo.pins[1])))
        # the bench traces after the edge with this line's inputs still applied
        done, fail = fifo.bist_result(line["bist_start"])
        trace.append("R %03x %03x %d %d %d %d %08x %d %d %d" % (
            fifo.wr_addr, fifo.mark_addr, fifo.mark_seen, fifo.overflow, fifo.marker_written,
            fifo.read_valid, fifo.read_word, fifo.read_mark, done, fail))
    return trace, pins


def parse_pins(line):
    fields = line.split()[1:]
    banks = []
    for offset in (0, 9):
        f = fields[offset:offset + 9]
        banks.append({"bist_en": int(f[0]), "a_men": int(f[1]), "a_bist_men": int(f[2]), "b_men": int(f[3]),
                      "b_bist_men": int(f[4]), "a_access": int(f[5]), "b_access": int(f[6]),
                      "a_addr": int(f[7], 16), "b_addr": int(f[8], 16)})
    return banks


def pin_rules(pin_rows):
    errors = []
    for bank in (0, 1):
        rows = [row[bank] for row in pin_rows]
        errors += ["bank %d %s" % (bank, e) for e in bist.check_sram_rules(rows)]
    return errors


def run_fifo_scenario(vvp, name, scenario, fault=None, expect_fail=None, ignore_fail=False, extra_check=None,
                      contract=None):
    expected, model_pins = fifo_model(scenario)
    stimulus = BUILD / ("fifo_%s.hex" % name)
    trace_file = BUILD / ("fifo_%s.trace" % name)
    stimulus.write_text(scenario.hex_lines())
    plusargs = ["stimulus=%s" % stimulus, "trace=%s" % trace_file, "cycles=%d" % len(scenario.lines)]
    if fault:
        plusargs += ["fault_%s=%d" % (k, v) for k, v in fault.items()]
    simulate(vvp, plusargs)
    lines = trace_file.read_text().splitlines()
    actual = [line for line in lines if line.startswith("R ")]
    pin_lines = [parse_pins(line) for line in lines if line.startswith("P ")]

    problems = pin_rules(pin_lines)
    if problems:
        return "SRAM rule: " + problems[0]
    if contract:
        for what, trace in (("rtl", actual), ("model", expected)):
            problem = contract(trace)
            if problem:
                return "%s: %s" % (what, problem)
    if pin_lines != [list(p) for p in model_pins]:
        for index, (got, want) in enumerate(zip(pin_lines, model_pins)):
            if got != list(want):
                return "%s: SRAM pins differ before edge %d\n  model %s\n  rtl   %s" % (name, index, list(want), got)
        return "%s: SRAM pin trace length differs" % name
    if ignore_fail:
        final = actual[-1].rsplit(" ", 1)[1]
        expected = [mask_fault_fields(line) for line in expected]
        actual = [mask_fault_fields(line) for line in actual]
        if expect_fail is not None and int(final) != expect_fail:
            return "%s: bist_fail %s at the end, expected %d" % (name, final, expect_fail)
    problem = compare(expected, actual, name)
    if problem:
        return problem
    if extra_check:
        return extra_check(expected)
    return None


def mask_fault_fields(line):
    """Drop bist_fail, and the read word outside reads, which a planted fault changes."""
    fields = line.split()[:-1]
    if fields[6] == "0":
        fields[7] = "-"
    return " ".join(fields)


def field(line, index):
    return line.split()[index]


def scenario_traffic():
    s = FifoScenario(31)
    count = s.traffic(6000, mark_every=64)
    count = s.traffic(9000, mark_every=600, lag=(2, 500), write_gap=(1, 3), start_count=count)
    s.traffic(3000, mark_every=7, start_count=count)
    return s


def check_traffic(trace):
    marked_reads = sum(1 for line in trace if field(line, 6) == "1" and field(line, 8) == "1")
    plain_reads = sum(1 for line in trace if field(line, 6) == "1" and field(line, 8) == "0")
    expiries = sum(1 for a, b in zip(trace, trace[1:])
                   if field(a, 3) == "1" and field(b, 3) == "0" and field(b, 2) == field(a, 2))
    if marked_reads < 10 or plain_reads < 100 or expiries < 2:
        return "traffic too thin: %d marked reads, %d plain reads, %d expiries of mark_seen" % (
            marked_reads, plain_reads, expiries)
    return None


def scenario_overflow():
    s = FifoScenario(32)
    count = s.traffic(2000, mark_every=64)
    count = s.traffic(3000, mark_every=64, reads=False, start_count=count)
    count = s.traffic(1000, mark_every=64, start_count=count)
    s.traffic(3000, mark_every=64, reads=False, start_count=count)
    return s


def check_overflow(trace):
    pulses = sum(1 for line in trace if field(line, 4) == "1")
    return None if pulses == 2 else "model raised fifo_ovf %d times, expected 2" % pulses


def scenario_restart():
    s = FifoScenario(33)
    count = s.traffic(3000)
    for k in range(16):
        s.cycle(restart=1, word_valid=int(k == 3), word=0x12345678, rd_en=1, rd_addr=k)
    s.cycle(rd_en=1, rd_addr=5)
    s.traffic(3000, start_count=0)
    return s


def scenario_bist(repeat_start=True):
    s = FifoScenario(34)
    count = s.traffic(3000)
    s.cycle(bist_start=1, rd_en=1, rd_addr=(count - 3) % 512, word_valid=1, word=0xDEADBEEF)
    count = s.traffic(40, start_count=count)
    if repeat_start:
        s.cycle(bist_start=1)
    # the writer restarts at address 0 on the edge that ends the engines' hold
    s.traffic(3001 + bist.CYCLES - len(s.lines), start_count=count, read_rate=0.5)
    s.traffic(2000, start_count=0)
    return s


def check_bist(trace):
    start = 3000
    done = [i for i, line in enumerate(trace) if field(line, 9) == "1"]
    if not done:
        return "model never raised bist_done"
    if done[0] - start != bist.CYCLES:
        return "bist_done after %d cycles, expected %d" % (done[0] - start, bist.CYCLES)
    return None


def scenario_bist_only():
    s = FifoScenario(35)
    s.cycle()
    s.cycle(bist_start=1)
    for _ in range(bist.CYCLES + 20):
        s.cycle()
    return s


class DirectedFifo(FifoScenario):
    """Writes and reads placed by hand, with the outcome that the contract gives at chosen lines.

    A write on line k shows in the trace line k, and a read on line k returns its word and
    marker flag in line k+1. Overflow pulses are expected on the listed lines only.
    """

    FIELDS = {"wr_addr": 1, "mark_addr": 2, "mark_seen": 3, "overflow": 4, "read_valid": 6, "read_word": 7,
              "read_mark": 8}

    def __init__(self, seed):
        super().__init__(seed)
        self.memory = {}
        self.marked = {}
        self.pulses = set()
        self.expected = []

    def expect(self, line, **values):
        self.expected.append((line, values))

    def step(self, write=False, mark=0, read=None, overflow=0, **values):
        """One line: an optional write at the writer's address and an optional read of a given address."""
        line = len(self.lines)
        word = self.rng.getrandbits(32)
        if read is not None:
            self.expect(line + 1, read_valid=1, read_word=self.memory.get(read, 0), read_mark=self.marked.get(read, 0))
        if write:
            self.memory[self.writer_address] = word
            self.marked[self.writer_address] = mark
            self.writer_address = (self.writer_address + 1) % 512
        if overflow:
            self.pulses.add(line)
        if values:
            self.expect(line, **values)
        self.cycle(word_valid=int(write), word=word, word_mark=mark, rd_en=int(read is not None),
                   rd_addr=read or 0)
        return line

    def write_until(self, address, gap=1):
        """Write one word every gap + 1 lines until the writer's address is the one given."""
        while self.writer_address != address:
            self.step(write=True)
            for _ in range(gap):
                self.step()

    def check(self, trace):
        for line, values in self.expected:
            fields = trace[line].split()
            for name, value in values.items():
                got = int(fields[self.FIELDS[name]], 16)
                if got != value:
                    return "line %d: %s is %x, the contract gives %x" % (line, name, got, value)
        for line, text in enumerate(trace):
            pulse = text.split()[self.FIELDS["overflow"]] == "1"
            if pulse != (line in self.pulses):
                return "line %d: fifo_ovf %d, expected on lines %s only" % (line, pulse, sorted(self.pulses))
        return None


def scenario_overflow_limit():
    """Reads armed at address 31: no overflow 510 words past, overflow 511 past, then a read at that edge."""
    s = DirectedFifo(36)
    s.step(write=True, mark=1)
    s.write_until(40)
    s.step(read=30)
    s.write_until(29)

    # address 29 is 510 past the armed address, address 30 is 511 past it
    s.step(write=True, overflow=0, wr_addr=30)
    s.step()
    s.step(write=True, overflow=1, read=31, wr_addr=31)

    # the read at the overflowing edge keeps the FIFO armed at 32
    s.step()
    s.step()
    s.step(write=True, overflow=1, wr_addr=32)
    s.step()

    # every word that was not read is still there, and both overflowing writes were made
    for address in range(32, 32 + 512):
        s.step(read=address % 512)
    s.step()
    s.step(write=True)
    for _ in range(4):
        s.step()
    return s


def scenario_mark_expiry():
    """A marker word ages to 511 words with mark_seen 1, then mark_seen falls as wr_addr reaches mark_addr."""
    s = DirectedFifo(37)
    s.step(write=True, mark=1, mark_seen=1, mark_addr=0)
    s.step()
    s.write_until(510)
    s.step(write=True, mark_seen=1, wr_addr=511)
    s.step()
    s.step(write=True, mark_seen=0, wr_addr=0, mark_addr=0)
    s.step()

    # the marker word itself is still in the FIFO with its flag
    s.step(read=0)
    s.step()

    # a marker at the same address one FIFO length later, which overflows against the read of address 0
    s.step(write=True, mark=1, overflow=1, mark_seen=1, mark_addr=0, wr_addr=1)
    s.step()
    s.step(read=0)
    s.step()

    # a plain word over the marker clears its flag
    s.write_until(0)
    s.step(write=True, overflow=1, mark_seen=0, wr_addr=1)
    s.step()
    s.step(read=0)
    s.step()
    return s


# ----------------------------------------------------------------------------
# checker self-tests: each check must fail on a bad input

def self_tests():
    results = []
    good = ["0 0 0 0 0 0 00000000"] * 3
    bad = list(good)
    bad[1] = "1 0 0 0 0 0 00000000"
    results.append(("trace compare catches a changed line", compare(good, bad, "self") is not None))

    row = {"bist_en": 0, "a_men": 0, "a_bist_men": 0, "b_men": 0, "b_bist_men": 0,
           "a_access": 0, "b_access": 0, "a_addr": 0, "b_addr": 0}
    rows = [dict(row) for _ in range(4)]
    rows[2]["bist_en"] = 1
    rows[3]["bist_en"] = 1
    rows[1]["b_men"] = 1
    results.append(("SRAM rule catches a read next to BIST_EN", bool(bist.check_sram_rules(rows))))
    rows = [dict(row) for _ in range(2)]
    rows[1].update(a_access=1, b_access=1, a_addr=7, b_addr=7)
    results.append(("SRAM rule catches one address on both ports", bool(bist.check_sram_rules(rows))))

    rng = random.Random(1)
    sent, starts, received = build_stream(rng, 256, 3, lambda f: 0)
    segment = [(word_of(sent[starts[1] + 16 * i:starts[1] + 16 * i + 16]), int(i == 0)) for i in range(70)]
    segment[69] = (segment[69][0] ^ 4, 0)
    results.append(("word check catches a wrong word", check_segments([segment], sent, starts, 256) is not None))

    scenario = scenario_overflow_limit()
    trace, _ = fifo_model(scenario)
    early = sorted(scenario.pulses)[0] - 2
    moved = list(trace)
    fields = moved[early].split()
    fields[DirectedFifo.FIELDS["overflow"]] = "1"
    moved[early] = " ".join(fields)
    results.append(("directed check passes the model's overflow limit", scenario.check(trace) is None))
    results.append(("directed check catches an overflow 510 words past", scenario.check(moved) is not None))
    return results


# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0

    def report(name, problem):
        nonlocal passed, failed
        if problem:
            failed += 1
            print("FAIL %s: %s" % (name, problem), flush=True)
        else:
            passed += 1
            print("pass %s" % name, flush=True)

    for name, ok in self_tests():
        report("self: " + name, None if ok else "the check passed a bad input")

    print("compiling benches", flush=True)
    try:
        frame_vvp = compile_bench("tb_frame_path", ["rtl/common/clk_gate.sv", "rtl/demod/frame_sync.sv",
                                                    "rtl/demod/byte_packer.sv"])
        fifo_vvp = compile_bench("tb_deskew_fifo", ["rtl/common/clk_gate.sv", "rtl/common/sram_2p_256x32.sv",
                                                    "rtl/common/bist_engine.sv", "rtl/demod/fifo_bank.sv",
                                                    "rtl/demod/deskew_fifo.sv"])
        status_vvp = compile_bench("tb_status", ["rtl/common/clk_gate.sv", "rtl/demod/status.sv"])
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        report("compile", str(error))
        print("%d passed, %d failed" % (passed, failed))
        return 1

    for case in FRAME_CASES:
        try:
            report("frame " + case[0], run_frame_case(frame_vvp, case))
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            report("frame " + case[0], str(error))

    fifo_cases = [
        ("traffic", scenario_traffic(), {"extra_check": check_traffic}),
        ("overflow", scenario_overflow(), {"extra_check": check_overflow}),
        ("restart", scenario_restart(), {}),
        ("bist_in_traffic", scenario_bist(), {"extra_check": check_bist}),
        ("overflow_limit", scenario_overflow_limit(), {}),
        ("mark_expiry", scenario_mark_expiry(), {}),
        ("bist_clean", scenario_bist_only(), {}),
        ("bist_stuck_bank0", scenario_bist_only(),
         {"fault": {"bank": 0, "kind": 1, "address": 77, "other": 5, "value": 1}, "expect_fail": 1, "ignore_fail": True}),
        ("bist_stuck_bank1", scenario_bist_only(),
         {"fault": {"bank": 1, "kind": 1, "address": 200, "other": 31, "value": 0}, "expect_fail": 2, "ignore_fail": True}),
        ("bist_decoder_bank1", scenario_bist_only(),
         {"fault": {"bank": 1, "kind": 2, "address": 40, "other": 39, "value": 0}, "expect_fail": 2, "ignore_fail": True}),
        ("bist_decoder_bank0", scenario_bist_only(),
         {"fault": {"bank": 0, "kind": 2, "address": 12, "other": 13, "value": 0}, "expect_fail": 1, "ignore_fail": True}),
    ]
    for name, scenario, options in fifo_cases:
        if isinstance(scenario, DirectedFifo):
            options = dict(options, contract=scenario.check)
        try:
            report("fifo " + name, run_fifo_scenario(fifo_vvp, name, scenario, **options))
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            report("fifo " + name, str(error))

    try:
        report("status", run_status(status_vvp))
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        report("status", str(error))

    print("building the partition port bench", flush=True)
    try:
        lines = run_ports("ports")
        if not lines:
            report("ports", "the bench printed no checks")
        for line in lines:
            report("ports " + line[5:], None if line.startswith("pass ") else "check failed")
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        report("ports", str(error))
    try:
        report("self: port bench catches a missing restart block",
               None if ports_mutant_caught() else "the changed RTL passed")
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        report("self: port bench catches a missing restart block", str(error))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def partition_sources(replace=None):
    """The partition's RTL in compile order, with one file swapped for a changed copy if asked."""
    demod = sorted((ROOT / "rtl/demod").glob("*.sv"))
    package = [f for f in demod if f.name == "demod_pkg.sv"]
    common = [ROOT / "rtl/common" / name for name in ("clk_gate.sv", "sram_2p_256x32.sv", "bist_engine.sv")]
    files = package + common + [f for f in demod if f.name != "demod_pkg.sv"]
    if replace:
        files = [replace[f.name] if f.name in replace else f for f in files]
    return files


def run_ports(name, replace=None):
    """Build the port timing bench with Verilator and return its pass and FAIL lines."""
    build = BUILD / name
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--Mdir", str(build), "--top-module", "tb_partition_ports"]
    command += [str(f) for f in partition_sources(replace)] + [str(HERE / "tb_partition_ports.sv")]
    command += [str(f) for f in kit_files()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "%Error" in line]
        raise RuntimeError("verilator failed for %s:\n%s" % (name, "\n".join(errors[-20:])))
    result = subprocess.run([str(build / "Vtb_partition_ports")], capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0 or "traced" not in result.stdout:
        raise RuntimeError("port bench failed to finish:\n%s" % result.stdout[-2000:])
    return [line for line in result.stdout.splitlines() if line.startswith(("pass ", "FAIL "))]


def ports_mutant_caught():
    """The port bench must fail when sb_valid is no longer blocked during a restart."""
    original = (ROOT / "rtl/demod/cdm_demod.sv").read_text()
    changed = original.replace("assign sample_valid = sb_valid_q && !restart_seen;", "assign sample_valid = sb_valid_q;")
    if changed == original:
        raise RuntimeError("the restart block on sb_valid was not found in cdm_demod.sv")
    path = BUILD / "mutant" / "cdm_demod.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(changed)
    lines = run_ports("ports_mutant", {"cdm_demod.sv": path})
    return any(line.startswith("FAIL ") for line in lines)


def run_status(vvp):
    rng = random.Random(41)
    lines = []
    expected = []
    marker_count = 0
    overflow_count = 0
    for k in range(72000):
        restart = int(68000 <= k < 68016)
        marker = int(rng.random() < 0.2)
        overflow = 1 if k < 66000 else int(rng.random() < 0.1)
        address = rng.randrange(16)
        sources = [rng.getrandbits(16) for _ in range(3)] + [rng.getrandbits(9), rng.getrandbits(16),
                                                              rng.getrandbits(3), rng.getrandbits(3)]
        tim_freq, car_freq, car_phase, wr_addr, frame_bytes, locks, bist_bits = sources
        word = [locks, tim_freq, car_freq, car_phase, marker_count, wr_addr, overflow_count,
                ((bist_bits >> 2) << 15) | (bist_bits & 3), frame_bytes, 17, 0, 0, 0, 0, 0, 0][address]
        expected.append("%04x" % word)
        if restart:
            marker_count = 0
            overflow_count = 0
        else:
            marker_count = (marker_count + marker) & 0xFFFF
            overflow_count = min(0xFFFF, overflow_count + overflow)
        value = (restart << 100) | (marker << 99) | (overflow << 98) | (address << 94) | (locks << 91)
        value |= (bist_bits << 88) | (tim_freq << 72) | (car_freq << 56) | (car_phase << 40) | (wr_addr << 31)
        value |= frame_bytes << 15
        lines.append("%026x\n" % value)
    stimulus = BUILD / "status.hex"
    trace = BUILD / "status.trace"
    stimulus.write_text("".join(lines))
    simulate(vvp, ["stimulus=%s" % stimulus, "trace=%s" % trace, "cycles=%d" % len(lines)])
    return compare(expected, trace.read_text().splitlines(), "status")


if __name__ == "__main__":
    sys.exit(main())
