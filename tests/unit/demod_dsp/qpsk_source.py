"""Noise-free single-band QPSK source at 2 samples per symbol, and decision scoring."""

import math

import numpy as np

from cdm_model.demod_dsp import ROLLOFF, rrc_pulse

SPAN = 10


def qpsk_signal(symbols, level=400, rate_ppm=0.0, carrier=0.0, seed=1, timing=0.3, phase=0.2):
    """Return (dibits, sb_i, sb_q): RRC 0.35 shaped QPSK, level per rail at the symbol instants.

    rate_ppm offsets the symbol rate, carrier is the carrier offset in cycles per symbol,
    timing is the first symbol's delay in samples and phase the carrier phase in cycles.
    """
    rng = np.random.default_rng(seed)
    dibits = rng.integers(0, 4, symbols)
    rail_i = np.where(dibits & 2, -1.0, 1.0)
    rail_q = np.where(dibits & 1, -1.0, 1.0)
    period = 2.0 / (1.0 + rate_ppm * 1e-6)
    samples = int(symbols * period) - 2 * SPAN
    pulse = np.vectorize(lambda t: rrc_pulse(t, ROLLOFF))
    scale = level / rrc_pulse(0.0)
    times = np.arange(samples, dtype=float)
    base = np.floor((times - timing) / period).astype(int)
    sig_i = np.zeros(samples)
    sig_q = np.zeros(samples)
    for offset in range(-SPAN, SPAN + 1):
        index = base + offset
        inside = (index >= 0) & (index < symbols)
        clipped = np.clip(index, 0, symbols - 1)
        weight = np.where(inside, pulse((times - timing - clipped * period) / period), 0.0)
        sig_i += weight * rail_i[clipped]
        sig_q += weight * rail_q[clipped]
    rotation = np.exp(2j * math.pi * (carrier * times / 2.0 + phase))
    complex_signal = (sig_i + 1j * sig_q) * scale * rotation
    limit = (1 << 13) - 1
    sb_i = np.clip(np.round(complex_signal.real), -limit - 1, limit).astype(int)
    sb_q = np.clip(np.round(complex_signal.imag), -limit - 1, limit).astype(int)
    return dibits, sb_i.tolist(), sb_q.tolist()


def rotate_dibit(dibit, turns):
    """Rotate a decided dibit by quarter turns counter-clockwise."""
    i_neg, q_neg = dibit >> 1, dibit & 1
    for _ in range(turns):
        i_neg, q_neg = 1 - q_neg, i_neg
    return (i_neg << 1) | q_neg


def score(sent, decided, tail=400):
    """Align decisions to the sent dibits on the last symbols; return (first_good, errors_after, lag, turns).

    first_good is the index of the first decision after which every decision matches.
    """
    decided = list(decided)
    best = None
    for lag in range(-60, 60):
        for turns in range(4):
            errors = 0
            count = 0
            for k in range(max(0, len(decided) - tail), len(decided)):
                j = k + lag
                if 0 <= j < len(sent):
                    count += 1
                    errors += rotate_dibit(decided[k], turns) != sent[j]
            if count and (best is None or errors < best[0]):
                best = (errors, lag, turns)
    _, lag, turns = best
    ok = [0 <= k + lag < len(sent) and rotate_dibit(decided[k], turns) == sent[k + lag]
          for k in range(len(decided))]
    last_bad = max([k for k, good in enumerate(ok) if not good and k + lag < len(sent)], default=-1)
    errors_after = sum(1 for k, good in enumerate(ok) if not good and k > last_bad)
    return last_bad + 1, errors_after, lag, turns
