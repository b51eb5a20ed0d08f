#!/usr/bin/env python3
"""Write the demodulator unit-test vectors into tests/cases/unit_demod_dsp/ from the bit-exact model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path[:0] = [os.path.join(ROOT, "model"), HERE]

from cdm_model.demod_dsp import DemodBand, reset_coefficients  # noqa: E402
from qpsk_source import qpsk_signal  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "unit_demod_dsp")
START = 20


def sample_events(sb_i, sb_q, start=START, spacing=None):
    """Place one sample every 4 clocks, or at the given list of spacings."""
    events = {}
    clock = start
    for n, (value_i, value_q) in enumerate(zip(sb_i, sb_q)):
        events.setdefault(clock, {})["sample"] = (value_i, value_q)
        clock += spacing[n % len(spacing)] if spacing else 4
    return events, clock


def write_case(name, description, mf_taps, events, cycles):
    """Run the model over the events and write the vector file."""
    band = DemodBand(mf_taps)
    symbols, locks = band.run(events, cycles)
    lines = ["# written by tests/unit/demod_dsp/gen_vectors.py: " + description,
             "taps %d" % mf_taps, "cycles %d" % cycles]
    rows = []
    for clock, event in events.items():
        if event.get("reset"):
            rows.append((clock, 0, "r %d" % clock))
        if "write" in event:
            rows.append((clock, 0, "w %d %02x %04x" % ((clock,) + event["write"])))
        if "sample" in event:
            value_i, value_q = event["sample"]
            rows.append((clock, 1, "s %d %04x %04x" % (clock, value_i & 0x3FFF, value_q & 0x3FFF)))
    for clock, dibit, _tim, _car, tim_freq, car_freq, car_phase in symbols:
        rows.append((clock, 2, "y %d %d %04x %04x %04x" % (clock, dibit, tim_freq, car_freq, car_phase)))
    for clock, tim_lock, car_lock in locks:
        rows.append((clock, 3, "l %d %d %d" % (clock, tim_lock, car_lock)))
    rows.sort()
    lines += [row[2] for row in rows]
    with open(os.path.join(OUT_DIR, name + ".txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tim_at = next((c for c, t, _ in locks if t), None)
    car_at = next((c for c, _, k in locks if k), None)
    print("  %-12s %5d symbols, tim_lock at cycle %s, car_lock at cycle %s" % (name, len(symbols), tim_at, car_at))


def basic(name, description, symbols, level, rate_ppm, carrier, seed, mf_taps=17, timing=0.6, phase=0.3):
    """A case of one signal from reset at 4 clocks per sample."""
    _, sb_i, sb_q = qpsk_signal(symbols, level, rate_ppm, carrier, seed, timing, phase)
    events, end = sample_events(sb_i, sb_q)
    write_case(name, description, mf_taps, events, end + 40)


def reconfigure():
    """Register writes in traffic, a restart in mid-traffic and irregular sample spacing."""
    _, sb_i, sb_q = qpsk_signal(2400, 400, 60, 0.004, 21, 1.2, 0.7)
    events, end = sample_events(sb_i, sb_q, spacing=[4, 4, 4, 5, 4, 4, 6, 4])
    clocks = sorted(c for c in events if "sample" in events[c])
    new_coef = reset_coefficients(17)
    new_coef[8] = 380
    new_coef[7] = 230
    writes = [(clocks[300] + 1, (0x08, new_coef[8] & 0xFFFF)),
              (clocks[300] + 2, (0x07, new_coef[7] & 0xFFFF)),
              (clocks[300] + 3, (0x0C, 0x1234)),
              (clocks[300] + 4, (0x0A, 0x0155)),
              (clocks[1200] + 2, (0x10, 0x0083)),
              (clocks[1500], (0x12, 0x0200)),
              (clocks[1500] + 2, (0x1F, 0x0001)),
              (clocks[1500] + 3, (0x11, 0x0073)),
              (clocks[1500] + 9, (0x1F, 0x0001)),
              (clocks[1500] + 30, (0x15, 0x0090))]
    for clock, write in writes:
        events.setdefault(clock, {})["write"] = write

    # Move a sample to the first cycle after the second restart ends.
    restart_end = clocks[1500] + 9 + 17
    move_sample(events, restart_end)

    # Reset in mid-traffic, then a sample and a write in the first cycle after it.
    reset_at = clocks[2000] + 1
    events.setdefault(reset_at, {})["reset"] = True
    events[reset_at].pop("sample", None)
    events[reset_at].pop("write", None)
    move_sample(events, reset_at + 1)
    events[reset_at + 1]["write"] = (0x13, 0x0054)
    write_case("reconfigure", "coefficient and gain writes in traffic, restart in mid-traffic with a write "
               "during it, reset in mid-traffic, samples 4 to 6 clocks apart, level 400, +60 ppm, +0.4% carrier",
               17, events, end + 40)


def move_sample(events, clock):
    """Move the nearest later sample to the given cycle, keeping samples at least 4 clocks apart."""
    later = min(c for c in events if c >= clock and "sample" in events[c])
    earlier = max((c for c in events if c < clock and "sample" in events[c]), default=-10)
    if clock - earlier < 4:
        events[earlier].pop("sample")
    events.setdefault(clock, {})["sample"] = events[later].pop("sample")


def main():
    global OUT_DIR
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=OUT_DIR, help="directory for the vector files")
    OUT_DIR = parser.parse_args().out
    os.makedirs(OUT_DIR, exist_ok=True)
    print("writing vectors to " + OUT_DIR)
    basic("nominal", "level 400, +100 ppm, +0.5% carrier, 17 taps", 1500, 400, 100, 0.005, 11)
    basic("low_level", "level 200, -100 ppm, -0.5% carrier, 17 taps", 1500, 200, -100, -0.005, 12, timing=1.1)
    basic("high_fast", "level 800, +3000 ppm, +0.3% carrier, 17 taps, many slots with two interpolants",
          1500, 800, 3000, 0.003, 13, timing=0.2, phase=0.9)
    basic("slow", "level 400, -3000 ppm, -0.2% carrier, 17 taps, many slots with no interpolant",
          1200, 400, -3000, -0.002, 14, timing=1.7, phase=0.1)
    reconfigure()
    basic("taps13", "level 400, +100 ppm, +0.2% carrier, 13 taps", 800, 400, 100, 0.002, 15, mf_taps=13)
    basic("taps21", "level 400, -100 ppm, -0.2% carrier, 21 taps", 800, 400, -100, -0.002, 16, mf_taps=21)


if __name__ == "__main__":
    main()
