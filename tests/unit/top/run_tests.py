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
    ok, message = cfg_parser_past_last()
    if not ok:
        return ok, message
    results.append(message)
    for packets in (120, 700):
        ok, message = cfg_parser_run(seed, packets)
        if not ok:
            return ok, message
        results.append(message)
    return True, "; ".join(results)


def config_words(target, first, values):
    header = (0xC << 20) | (target << 16) | (first << 8) | len(values)
    return [header] + values + [(header + sum(values)) & 0xFFFFFF]


# Packets that run past address 0xFF, with their writes written out. Register addresses do not wrap,
# so the words for 0x100 and above write nothing.
def cfg_parser_past_last():
    packets = [
        (config_words(8, 0xFF, [0x0002, 0x0002]), []),
        (config_words(8, 0xFF, [0x0000, 0x0001]), []),
        (config_words(8, 0xFE, [0x0010, 0x0010, 0x0007]), []),
        (config_words(1, 0xFF, [0x1234, 0x0001]), ["band 2 255 4660"]),
        (config_words(4, 0xF9, [0x0100 + index for index in range(8)]),
         [f"band 15 {0xF9 + index} {0x0100 + index}" for index in range(7)]),
        (config_words(3, 0xFE, [0x0005, 0x0006, 0x0001, 0x0001]), ["band 8 254 5", "band 8 255 6"]),
        (config_words(8, 0x01, [0x0008]), ["data_words 8"]),
        (config_words(2, 0x1F, [0x0001]), ["band 4 31 1", "restart 4"]),
    ]
    lines = []
    expected = []
    for words, writes in packets:
        for value in words:
            lines.append(hex_of((0b01 << 24) | value, 26))
        lines += ["0000000"] * 12
        expected += writes
    expected += ["drop_count 0", "samples 0"]
    work = BUILD / "tb_cfg_parser"
    work.mkdir(parents=True, exist_ok=True)
    (work / "past_last.hex").write_text("\n".join(lines) + "\n")
    print("    cfg_parser: packets past address 0xFF", flush=True)
    executable = build("tb_cfg_parser", rtl("link_rx", "cfg_parser", "clk_gate") + CELLS
                       + [TESTS / "tb_cfg_parser.sv"])
    simulate(executable, f"+in={work / 'past_last.hex'}", f"+out={work / 'past_last.txt'}")
    got = [line for line in (work / "past_last.txt").read_text().split("\n") if line]
    for index, (have, want) in enumerate(zip(got, expected)):
        if have != want:
            return False, f"past 0xFF, event {index}: '{have}' expected '{want}'"
    if len(got) != len(expected):
        return False, f"past 0xFF: events {got}, expected {expected}"
    return True, f"{len(packets)} packets past 0xFF, {len(expected) - 2} writes, none past 0xFF"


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


# Deskew reader, merger, output buffer, packetizer, AXI stage and BIST controller
FRAME_WORDS = 64
PERIOD = 24
MARKER_WORD = 0x1ACFFC1D


def band_word(band, index, frame_words=FRAME_WORDS):
    if index % frame_words == 0:
        return MARKER_WORD
    value = (index * 2654435761 + band * 0x9E3779B9 + 0x3C6EF372) & 0xFFFFFFFF
    return value ^ 1 if value == MARKER_WORD else value


class Schedule:
    """Band writes and events of one datapath run."""

    def __init__(self, delays, cycles, frame_words=FRAME_WORDS):
        self.delays = delays
        self.cycles = cycles
        self.frame_words = frame_words
        self.pauses = {band: [] for band in range(4)}
        self.skips = {band: set() for band in range(4)}
        self.events = []

    def pause(self, band, start, end, relock, fall=None):
        self.pauses[band].append((start, end, relock, start if fall is None else fall))

    def event(self, cycle, kind, argument=0):
        self.events.append((cycle, kind, argument))


def build_schedule(schedule):
    """Band writes with relock at a marker after each pause, and the lock events."""
    lock = [1, 1, 1, 1]
    lock_events = []
    band_writes = []
    for band in range(4):
        writes = []
        index = 0
        waiting_marker = False
        pauses = sorted(schedule.pauses[band])
        while True:
            cycle = 100 + (index + schedule.delays[band]) * PERIOD
            if cycle >= schedule.cycles:
                break
            active = [p for p in pauses if p[0] <= cycle < p[1]]
            if active:
                waiting_marker = waiting_marker or active[0][2]
                index += 1
                continue
            if waiting_marker:
                if index % schedule.frame_words != 0:
                    index += 1
                    continue
                waiting_marker = False
                lock_events.append((cycle - 2, band, 1))
            if index not in schedule.skips[band]:
                writes.append((cycle, index))
            index += 1
        for start, end, relock, fall in pauses:
            if relock:
                lock_events.append((fall, band, 0))
        band_writes.append(writes)
    return band_writes, sorted(lock_events)


def datapath_run(name, schedule, seed):
    band_writes, lock_events = build_schedule(schedule)
    work = BUILD / "tb_datapath" / name
    work.mkdir(parents=True, exist_ok=True)
    args = []
    values = []
    for band in range(4):
        lines = []
        values.append([(band_word(band, index, schedule.frame_words), index) for _, index in band_writes[band]])
        for cycle, index in band_writes[band]:
            marker = 1 if index % schedule.frame_words == 0 else 0
            lines.append(f"{cycle:06x}{marker:02x}{band_word(band, index, schedule.frame_words):08x}")
        (work / f"band{band}.hex").write_text("\n".join(lines) + "\n")
        args.append(f"+band{band}={work / f'band{band}.hex'}")
    events = list(schedule.events)
    lock = 0xF
    events.append((1, 1, 0xF))
    for cycle, band, level in lock_events:
        lock = (lock | (1 << band)) if level else (lock & ~(1 << band))
        events.append((cycle, 1, lock))
    events.append((schedule.cycles, 10, 0))
    events.sort(key=lambda item: (item[0], item[1] != 1))
    lines = [f"{cycle:06x}{kind:02x}{argument & 0xFFFFFFFF:08x}" for cycle, kind, argument in events]
    (work / "events.hex").write_text("\n".join(lines) + "\n")
    executable = build("tb_datapath", rtl("deskew_reader", "merger", "out_buffer", "packetizer", "axis_out",
                                          "bist_ctrl", "sram_2p_256x32", "bist_engine", "clk_gate")
                       + CELLS + SRAM + [TESTS / "tb_datapath.sv"])
    simulate(executable, *args, f"+events={work / 'events.hex'}", f"+out={work / 'out.txt'}", f"+seed={seed}")
    stream = []
    notes = []
    for line in (work / "out.txt").read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ERROR":
            raise RuntimeError(line)
        if fields[0] == "reset":
            stream.append(("reset", int(fields[1])))
            notes.append(fields)
            continue
        if fields[0] in ("bist_done", "end", "align", "merge", "notice"):
            notes.append(fields)
            continue
        stream.append((int(fields[1], 16), int(fields[2])))
    return stream, notes, values


def check_segments(packets, values, data_words_at):
    """Check packet formats and the merged data of every aligned stretch; return the status causes."""
    from cdm_model import deskew_reader, merger, packetizer

    causes = []
    segments = []
    current = None
    data_words = 16
    for number, packet in enumerate(packets):
        data_words = data_words_at(number, data_words)
        fault = packetizer.format_errors(packet, data_words)
        if fault:
            raise AssertionError(f"packet {number}: {fault}: {packet.hex()}")
        if packet[0] == packetizer.LOCK:
            causes.append(packet[3])
            if packet[3] & deskew_reader.CAUSE_ALIGNED:
                current = bytearray()
                segments.append(current)
        elif packet[0] == packetizer.DATA:
            if current is None:
                raise AssertionError(f"packet {number}: data before the first alignment")
            current += packet[1:-1]
    checked = 0
    for segment in segments:
        if len(segment) == 0:
            continue
        if bytes(segment[:16]) != bytes.fromhex("1A1A1A1ACFCFCFCFFCFCFCFC1D1D1D1D"):
            raise AssertionError(f"segment does not start on the markers: {bytes(segment[:16]).hex()}")
        if len(segment) < 32:
            continue
        words = []
        for band in range(4):
            word = 0
            for byte in range(4):
                word = (word << 8) | segment[16 + 4 * byte + band]
            words.append(word)
        starts = []
        for band in range(4):
            found = [position for position, (value, _) in enumerate(values[band]) if value == words[band]]
            if len(found) != 1:
                raise AssertionError(f"band {band} word {words[band]:08x} not found once")
            starts.append(found[0] - 1)
        frames = {values[band][starts[band]][1] for band in range(4)}
        if len(frames) != 1:
            raise AssertionError(f"bands paired on different frames: {frames}")
        reads = len(segment) // 16
        expected = merger.merged_bytes(deskew_reader.segment_reads(
            [[value for value, _ in values[band]] for band in range(4)], starts, reads))
        if bytes(segment[:16 * reads]) != expected:
            first = next(i for i in range(16 * reads) if segment[i] != expected[i])
            raise AssertionError(f"segment byte {first}: {segment[first]:02x} expected {expected[first]:02x}")
        if len(segment) % 16:
            tail = len(segment) % 16
            more = merger.merged_bytes(deskew_reader.segment_reads(
                [[value for value, _ in values[band]] for band in range(4)],
                [start + reads for start in starts], 1))
            if bytes(segment[16 * reads:]) != more[:tail]:
                raise AssertionError("segment tail differs")
        checked += len(segment)
    return causes, segments, checked


def datapath_nominal(seed):
    schedule = Schedule([0, 7, 15, 25], 60000)
    schedule.event(5, 8, 256)
    stream, notes, values = datapath_run("nominal", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    if causes[:1] != [0x10] or len(segments) != 1 or checked < 30000:
        return False, f"causes {causes}, {len(segments)} segments, {checked} bytes"
    return True, f"{len(packets)} packets, {checked} merged bytes exact"


def split_stream(stream):
    """Packets of the stream; a packet cut by a reset is dropped."""
    from cdm_model import packetizer
    packets = []
    part = []
    for item in stream + [("reset", 0)]:
        if item[0] == "reset":
            done, tail = packetizer.split(part)
            packets += done
            part = []
        else:
            part.append(item)
    return packets, b""


def datapath_events(seed):
    schedule = Schedule([3, 0, 20, 11], 200000)
    schedule.event(5, 8, 256)
    schedule.event(20000, 2, 0b0010)
    schedule.pause(1, 20000, 26000, True)
    schedule.event(30000, 5)
    schedule.event(31000, 6, 0x9)
    schedule.event(40000, 7, 5)
    schedule.pause(3, 60000, 64000, True)
    for index in range(2900, 2901):
        schedule.skips[2].add(index)
    schedule.event(100000, 4, 75)
    stream, notes, values = datapath_run("events", schedule, seed)
    packets, tail = split_stream(stream)
    change = next((number for number, packet in enumerate(packets)
                   if packet[0] == 1 and len(packet) == 2 + 4 * 5 and packet[-1] == 0), len(packets))
    causes, segments, checked = check_segments(packets, values, lambda number, words: 5 if number >= change else 16)
    telemetry = [packet for packet in packets if packet[0] == 4]
    if telemetry != [bytes([4, 9, 0xA0, 9, 0xA1, 9, 0xA2, 9, 0xA3, 9])]:
        return False, f"telemetry {[packet.hex() for packet in telemetry]}"
    events = [cause for cause in causes if cause & 0x0F]
    wanted = [0x01, 0x02, 0x08]
    if len(events) < 3 or any(not (have & want) for have, want in zip(events, wanted)):
        return False, f"event causes {[hex(c) for c in causes]}"
    if not any(cause & 0x20 for cause in causes):
        return False, "requested status missing"
    return True, f"{len(packets)} packets, causes {[hex(c) for c in causes]}, {checked} merged bytes exact"


def datapath_stall(seed):
    schedule = Schedule([0, 9, 4, 17], 120000)
    schedule.event(5, 8, 256)
    schedule.event(2, 4, 70)
    schedule.event(30000, 4, 0)
    schedule.event(60000, 4, 100)
    stream, notes, values = datapath_run("stall", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    events = [cause for cause in causes if cause & 0x0F]
    if not events or not events[0] & 0x04 or len(segments) < 2:
        return False, f"causes {[hex(c) for c in causes]}, {len(segments)} segments"
    return True, f"{len(packets)} packets, causes {[hex(c) for c in causes]}, {checked} merged bytes exact"


def datapath_bist(seed):
    # both starts fall inside a data packet that is being sent
    starts = (19982, 44952)
    schedule = Schedule([5, 0, 12, 2], 75000)
    schedule.event(5, 8, 256)
    schedule.event(3, 9, 0b00100000)
    for start in starts:
        schedule.event(start, 3)
        for band in range(4):
            schedule.pause(band, start, start + 2800, False)
    stream, notes, values = datapath_run("bist", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    kinds = [packet[0] for packet in packets]
    results = [number for number, kind in enumerate(kinds) if kind == 3]
    if len(results) != 2:
        return False, f"{len(results)} BIST result packets"
    closed = 0
    for number in results:
        if packets[number] != bytes([3, 0x20, 0x80]):
            return False, f"BIST result {packets[number].hex()}"
        after = kinds[number + 1:]
        if 1 in after and (2 not in after or after.index(2) > after.index(1)):
            return False, "data before the realignment status"
        previous = [packet for packet in packets[:number] if packet[0] == 1]
        if previous and previous[-1][-1] == 1:
            closed += 1
    if closed == 0:
        return False, "no open packet was closed early by BIST"
    done = [note for note in notes if note[0] == "bist_done"]
    times = [int(note[1]) - start for note, start in zip(done, starts)]
    if len(done) != 2 or any(note[2] != "1" for note in done) or not all(2500 < time < 4000 for time in times):
        return False, f"bist_done {done}"
    return True, f"{len(packets)} packets, BIST done after {times} cycles, {closed} packet closed early, {checked} bytes exact"


def datapath_reset(seed):
    schedule = Schedule([2, 10, 0, 6], 60000)
    schedule.event(5, 8, 256)
    schedule.event(20037, 11, 3)
    for band in range(4):
        schedule.pause(band, 20037, 20040, False)
    schedule.event(20038, 8, 256)
    stream, notes, values = datapath_run("reset", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    resets = [note for note in notes if note[0] == "reset"]
    if len(resets) != 1 or causes.count(0x10) != 2 or len(segments) != 2 or not segments[1]:
        return False, f"{len(resets)} resets, causes {[hex(c) for c in causes]}, {len(segments)} segments"
    return True, f"{len(packets)} packets, realigned after the reset, {checked} merged bytes exact"


# Skew at the FIFO's reach: the latest band is late by 510 words, one word is 24 cycles, and frames
# of 1,024 words keep the pairing unambiguous.
REACH_FRAME_WORDS = 1024
REACH_DELAYS = [0, 170, 340, 510]


def datapath_reach(seed):
    schedule = Schedule(REACH_DELAYS, 40000, REACH_FRAME_WORDS)
    schedule.event(5, 8, 4 * REACH_FRAME_WORDS)
    stream, notes, values = datapath_run("reach", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    if causes != [0x10] or len(segments) != 1 or checked < 16000:
        return False, f"causes {[hex(c) for c in causes]}, {len(segments)} segments, {checked} bytes"
    return True, f"{len(packets)} packets, {checked} merged bytes exact at 510 words of skew"


def datapath_past(seed):
    schedule = Schedule(REACH_DELAYS[:3] + [511], 60000, REACH_FRAME_WORDS)
    schedule.event(5, 8, 4 * REACH_FRAME_WORDS)
    schedule.event(30000, 5)
    schedule.event(59000, 5)
    stream, notes, values = datapath_run("past", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    locks = [packet for packet in packets if packet[0] == 2]
    if causes != [0x20, 0x20] or segments or any(packet[1] != 0x0F for packet in locks):
        return False, f"causes {[hex(c) for c in causes]}, {len(segments)} segments, lock status {[p.hex() for p in locks]}"
    return True, f"no alignment at 511 words of skew, lock status {locks[-1].hex()}"


def datapath_reach_stall(seed):
    schedule = Schedule(REACH_DELAYS, 62000, REACH_FRAME_WORDS)
    schedule.event(5, 8, 4 * REACH_FRAME_WORDS)
    schedule.event(16000, 4, 0)
    schedule.event(22000, 4, 100)
    stream, notes, values = datapath_run("reach_stall", schedule, seed)
    packets, tail = split_stream(stream)
    causes, segments, checked = check_segments(packets, values, lambda number, words: words)
    locks = [packet for packet in packets if packet[0] == 2]
    events = [packet for packet in locks if packet[3] & 0x0F]
    if causes != [0x10, 0x04, 0x10] or events[0][4] != 0x01 or len(segments) != 2 or not all(segments):
        return False, f"causes {[hex(c) for c in causes]}, lock status {[p.hex() for p in locks]}, {len(segments)} segments"
    return True, f"{len(packets)} packets, overflow of band 0 then realigned, {checked} merged bytes exact"


# A restart notice that reaches the reader in the cycle of alignment: the notice at 701 is registered by
# the reader at 703, the cycle in which band 3's marker makes every band fresh. The band's frame lock
# falls four cycles after the notice, in the first cycle that could issue a read. A band restart is an
# event reported with cause bit 0, so the reader either aligns and reports the restart, or holds the
# alignment off as after any restart while not aligned. A frame lock loss is never reported for it.
RESTART_AT_ALIGN = 701


def datapath_restart_at_align(seed):
    results = []
    for band in (0, 3):
        schedule = Schedule([0, 7, 15, 25], 12000)
        schedule.event(5, 8, 256)
        schedule.event(RESTART_AT_ALIGN, 2, 1 << band)
        schedule.pause(band, RESTART_AT_ALIGN, RESTART_AT_ALIGN + 2000, True, RESTART_AT_ALIGN + 4)
        stream, notes, values = datapath_run(f"restart_at_align_{band}", schedule, seed)
        packets, tail = split_stream(stream)
        causes, segments, checked = check_segments(packets, values, lambda number, words: words)
        aligns = [(int(note[1]), int(note[2], 2)) for note in notes if note[0] == "align"]
        notices = [(int(note[1]), int(note[2], 2), note[3] == "1") for note in notes if note[0] == "notice"]
        merges = [int(note[1]) for note in notes if note[0] == "merge"]
        events = [packet for packet in packets if packet[0] == 2 and packet[3] & 0x0F]

        # check that the notice came in a cycle in which the reader would otherwise align
        if len(notices) != 1 or notices[0][1] != 1 << band or not notices[0][2]:
            return False, f"band {band}: restart notices {notices}, expected one in a cycle that meets every other alignment condition"
        notice = notices[0][0]

        # aligned in the notice's cycle: the restart is the event, with cause bit 0 and the band
        if aligns and aligns[0][0] == notice:
            outcome = "aligned and reported the restart"
            if causes != [0x10, 0x01, 0x10] or events[0][4] != 1 << band:
                return False, (f"band {band}: aligned with the restart notice, then causes {[hex(c) for c in causes]}, "
                               f"lock status {[p.hex() for p in events]}; expected cause 0x01 for band {band}")

        # not aligned: the restart holds the alignment off, and no event follows
        else:
            outcome = "held the alignment off"
            if causes != [0x10] or not aligns or aligns[0][0] <= notice:
                return False, (f"band {band}: alignments {aligns}, causes {[hex(c) for c in causes]}, "
                               f"lock status {[p.hex() for p in events]}; expected one alignment after the restarted band relocks")

        # nothing merged before the last alignment
        early = [cycle for cycle in merges if cycle < aligns[-1][0]]
        if early or any(segments[:-1]) or not segments[-1]:
            return False, f"band {band}: merged sets at {early[:4]} before the last alignment, {len(segments[-1])} bytes after it"
        results.append(f"band {band}: restart notice at alignment {outcome}, realigned at {aligns[-1][0]}, {checked} bytes exact")
    return True, "; ".join(results)


def test_datapath(seed):
    results = []
    for name, function in (("nominal", datapath_nominal), ("events", datapath_events),
                           ("stall", datapath_stall), ("bist", datapath_bist), ("reset", datapath_reset),
                           ("reach", datapath_reach), ("past", datapath_past), ("reach_stall", datapath_reach_stall),
                           ("restart_at_align", datapath_restart_at_align)):
        print(f"    datapath {name} ...", flush=True)
        ok, message = function(seed)
        print(f"    datapath {name}: {message}", flush=True)
        if not ok:
            return False, f"{name}: {message}"
        results.append(name)
    return True, "runs " + ", ".join(results)


TEST_LIST = [
    ("channelizer", test_channelizer),
    ("cfg_parser", test_cfg_parser),
    ("datapath", test_datapath),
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
