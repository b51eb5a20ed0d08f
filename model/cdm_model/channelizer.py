# Channelizer model, exact to the sample

import numpy as np

TAPS = 24
PATHS = 4
COEF_SHIFT = 10
PROTOTYPE = (15, 23, 24, 5, -32, -70, -80, -34, 78, 232, 384, 479,
             479, 384, 232, 78, -34, -80, -70, -32, 5, 24, 23, 15)
OUTPUT_BITS = 14
PASS_EDGE = 0.084
STOP_EDGE = 0.166


def csd_digits(value):
    """Signed power-of-two digits (sign, shift) of an integer, lowest first."""
    digits = []
    shift = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, shift))
            value -= digit
        value >>= 1
        shift += 1
    return digits


def response(freqs, coef=PROTOTYPE):
    """Magnitude of the prototype at the given frequencies (cycles per input sample)."""
    taps = np.arange(len(coef))
    gain = np.exp(-2j * np.pi * np.outer(freqs, taps)) @ np.asarray(coef, dtype=float)
    return np.abs(gain) / 2 ** COEF_SHIFT


def figures():
    """Passband ripple and worst stopband level relative to the DC gain, in dB."""
    grid = np.linspace(0.0, 0.5, 4001)
    mag = response(grid)
    passband = mag[grid <= PASS_EDGE]
    stopband = mag[grid >= STOP_EDGE]
    dc = response([0.0])[0]
    ripple = 20 * np.log10(passband.max() / passband.min())
    stop = 20 * np.log10(stopband.max() / dc)
    return ripple, stop


def branch_sums(history):
    """Branch outputs v0..v3 as complex integers for the newest 24 samples (newest first)."""
    sums = []
    for path in range(PATHS):
        total = 0
        for tap in range(TAPS // PATHS):
            total += PROTOTYPE[PATHS * tap + path] * history[PATHS * tap + path]
        sums.append(total)
    return sums


def round_shift(value):
    """Round half up and drop COEF_SHIFT fractional bits."""
    return (value + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT


def run(samples):
    """Subband outputs for a list of complex integer samples.

    Output m uses samples up to 4m+3. Each output is a list of four (i, q) pairs, band 0 first.
    Band k is the input moved down by k/4 of the sample rate: y_k[m] = sum_n h[n] j^(kn) x[4m+3-n].
    """
    history = [0j] * TAPS
    outputs = []
    for index, sample in enumerate(samples):
        history = [complex(sample)] + history[:-1]
        if index % PATHS != PATHS - 1:
            continue
        v = branch_sums(history)
        bands = []
        for band in range(PATHS):
            total = sum(v[path] * (1j ** ((band * path) % 4)) for path in range(PATHS))
            real = int(round(total.real))
            imag = int(round(total.imag))
            bands.append((round_shift(real), round_shift(imag)))
        outputs.append(bands)
    return outputs


def limit():
    """Largest magnitude that an output rail can reach for 12-bit inputs."""
    return round_shift(sum(abs(c) for c in PROTOTYPE) * 2048)


if __name__ == "__main__":
    ripple, stop = figures()
    print(f"passband ripple {ripple:.2f} dB, stopband {stop:.1f} dB, output limit {limit()}")
    print("CSD digits per coefficient:", [len(csd_digits(c)) for c in PROTOTYPE])
