"""Bit-exact model of the demodulator datapath of one band."""

import math

# Word formats
SAMPLE_BITS = 14
COEF_BITS = 10
COEF_FRAC = 9
MF_OUT_BITS = 12
MU_BITS = 8
TABLE_BITS = 9
R_FRAC = 24
TIM_INTEG_BITS = 28
TIM_CTRL_LIMIT = 1 << 22
TIM_ERR_SHIFT = 12
LEVEL_RESET = 5
CAR_INTEG_BITS = 28
PHASE_BITS = 24
LOCK_WINDOW = 256
MAX_COEFS = 11
LEGAL_TAPS = (13, 15, 17, 19, 21)
ROLLOFF = 0.35


def sat(value, bits):
    """Saturate an integer to a signed word of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    """Wrap an integer to a signed word of the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rrc_pulse(t, beta=ROLLOFF):
    """Root-raised-cosine pulse at time t in symbols, peak 1 - beta + 4 beta / pi."""
    if abs(t) < 1e-12:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-9:
        return beta / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                        + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    numerator = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    return numerator / (math.pi * t * (1 - (4 * beta * t) ** 2))


def reset_coefficients(mf_taps=17):
    """Reset values h[0] (outer) .. h[(mf_taps-1)/2] (centre): unit-energy RRC 0.35 at 2 samples per symbol."""
    if mf_taps not in LEGAL_TAPS:
        raise ValueError("MF_TAPS must be odd, 13 to 21")
    centre = (mf_taps - 1) // 2
    taps = [rrc_pulse((n - centre) / 2.0) for n in range(mf_taps)]
    energy = math.sqrt(sum(v * v for v in taps))
    return [int(round(taps[n] / energy * (1 << COEF_FRAC))) for n in range(centre + 1)]


def sine_table():
    """Quarter-wave table T[0..64] = round(255 sin(2 pi k / 256))."""
    return [int(round(255 * math.sin(2 * math.pi * k / 256))) for k in range(65)]


SINE_TABLE = sine_table()


def table_sin(phase8):
    """Sine of an 8-bit phase from the quarter-wave table."""
    quadrant = phase8 >> 6
    index = phase8 & 63
    magnitude = SINE_TABLE[index] if quadrant in (0, 2) else SINE_TABLE[64 - index]
    return magnitude if quadrant < 2 else -magnitude


def table_cos(phase8):
    """Cosine of an 8-bit phase from the quarter-wave table."""
    return table_sin((phase8 + 64) & 255)


def default_config(mf_taps=17):
    """Configuration at reset as a dict of fields."""
    coefs = reset_coefficients(mf_taps) + [0] * (MAX_COEFS - (mf_taps + 1) // 2)
    return {
        "coef": coefs,
        "tim_kp": 2, "tim_ki": 3,
        "car_kp": 3, "car_ki": 7,
        "car_freq_init": 0,
        "tim_lock_on": 4, "tim_lock_off": 5,
        "car_lock_on": 224, "car_lock_off": 160,
    }


# Register map of 0x00-0x17 (address: field, low bit, width, signed)
REGISTER_FIELDS = {
    0x10: [("tim_kp", 0, 4, False), ("tim_ki", 4, 4, False)],
    0x11: [("car_kp", 0, 4, False), ("car_ki", 4, 4, False)],
    0x12: [("car_freq_init", 0, 16, True)],
    0x13: [("tim_lock_on", 0, 4, False), ("tim_lock_off", 4, 4, False)],
    0x14: [("car_lock_on", 0, 9, False)],
    0x15: [("car_lock_off", 0, 9, False)],
}


def write_register(config, address, data, mf_taps=17):
    """Apply one 16-bit band register write to a configuration dict."""
    if address <= 0x0A:
        if address <= (mf_taps - 1) // 2:
            config["coef"][address] = wrap(data, COEF_BITS)
        return
    for name, low, width, signed in REGISTER_FIELDS.get(address, []):
        value = (data >> low) & ((1 << width) - 1)
        config[name] = wrap(value, width) if signed else value


def encode_registers(config, mf_taps=17):
    """List of (address, data) writes that load a configuration dict."""
    writes = [(k, config["coef"][k] & 0xFFFF) for k in range((mf_taps + 1) // 2)]
    for address, fields in REGISTER_FIELDS.items():
        data = 0
        for name, low, width, _signed in fields:
            data |= (config[name] & ((1 << width) - 1)) << low
        writes.append((address, data))
    return writes


class MatchedFilter:
    """mf_rrc: shared-multiplier symmetric FIR, one output pair per input sample."""

    def __init__(self, mf_taps=17):
        self.taps = mf_taps
        self.centre = (mf_taps - 1) // 2
        self.mults = (self.centre + 2) // 2
        self.clear()

    def clear(self):
        """Reset or restart state."""
        self.line = [[0] * self.taps, [0] * self.taps]
        self.busy = 0
        self.slot = 0
        self.s1 = (0, 0, [0] * self.mults, [0] * self.mults)
        self.pair = (0, 0, [0] * self.mults, [0] * self.mults)
        self.s2 = (0, 0, [0] * self.mults, [0] * self.mults)
        self.s3 = (0, 0, 0, 0)
        self.s4 = (0, 0, 0)
        self.acc = [0, 0]
        self.last = 0
        self.out_valid = 0
        self.out = [0, 0]

    def outputs(self):
        """Registered outputs (valid, i, q)."""
        return self.out_valid, self.out[0], self.out[1]

    def tick(self, restart, in_valid, in_i, in_q, coef):
        """Advance one clock."""
        if restart:
            out = self.out
            self.clear()
            self.out = out
            return
        load = in_valid

        # stages 1 and 2: select the taps and the coefficient, pre-add
        s1_pre = [0] * self.mults
        s1_coef = [0] * self.mults
        if self.busy:
            rail = self.slot & 1
            line = self.line[rail]
            for m in range(self.mults):
                pair = 2 * m + (self.slot >> 1)
                if pair < self.centre:
                    s1_pre[m] = line[pair] + line[self.taps - 1 - pair]
                    s1_coef[m] = coef[pair]
                elif pair == self.centre:
                    s1_pre[m] = line[pair]
                    s1_coef[m] = coef[pair]
        new_s1 = (self.busy, self.slot, s1_pre, s1_coef)

        # stage 3: split products
        valid, slot, pre, cf = self.pair
        high = [pre[m] * (cf[m] >> 5) for m in range(self.mults)]
        low = [pre[m] * (cf[m] & 31) for m in range(self.mults)]
        new_s2 = (valid, slot, high, low)

        # stage 4: sum over multipliers
        valid, slot, high, low = self.s2
        new_s3 = (valid, slot, sum(high), sum(low))

        # stage 5: join the halves
        valid, slot, sum_high, sum_low = self.s3
        new_s4 = (valid, slot, (sum_high << 5) + sum_low)

        # stage 6: accumulate per rail
        valid, slot, term = self.s4
        acc = list(self.acc)
        if valid:
            rail = slot & 1
            acc[rail] = term if slot < 2 else acc[rail] + term
        last = valid and slot == 3

        # stage 7: round and saturate
        if self.last:
            self.out = [sat((self.acc[r] + 256) >> 9, MF_OUT_BITS) for r in range(2)]
        self.out_valid = self.last

        if load:
            self.line = [[in_i] + self.line[0][:-1], [in_q] + self.line[1][:-1]]
        if load:
            self.busy, self.slot = 1, 0
        elif self.busy:
            self.busy, self.slot = int(self.slot != 3), (self.slot + 1) & 3
        self.s1, self.pair, self.s2, self.s3, self.s4 = new_s1, self.s1, new_s2, new_s3, new_s4
        self.acc = acc
        self.last = int(last)


def farrow_terms(window):
    """Farrow terms C0..C3 (six times the cubic Lagrange coefficients) from s[-1], s0, s1, s2."""
    s_m1, s_0, s_1, s_2 = window
    c0 = 6 * s_0
    c1 = -2 * s_m1 - 3 * s_0 + 6 * s_1 - s_2
    c2 = 3 * s_m1 - 6 * s_0 + 3 * s_1
    c3 = -s_m1 + 3 * s_0 - 3 * s_1 + s_2
    return c0, c1, c2, c3


def farrow_value(terms, mu):
    """Interpolant at mu/256 after s0, scaled by 0.75, as the RTL computes it."""
    square = (mu * mu) >> 8
    cube = (square * mu) >> 8
    c0, c1, c2, c3 = terms
    total = (c0 << 8) + c1 * mu + c2 * square + c3 * cube + 1024
    return sat(total >> 11, MF_OUT_BITS)


class FarrowInterp:
    """farrow_interp: cubic Farrow with I and Q sharing three multipliers."""

    def __init__(self):
        self.clear()

    def clear(self):
        """Reset or restart state."""
        self.window = [[0] * 4, [0] * 4]
        self.terms = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.delay = [0, 0, 0]
        self.p0 = (0, 0, 0)
        self.p1 = (0, 0, 0, 0)
        self.p2 = (0, 0, 0, 0, 0)
        self.p3 = (0, 0, 0, 0, 0)
        self.operands = (0, 0, 0, (0, 0, 0, 0), 0, 0, 0)
        self.prod = (0, 0, 0, 0, 0, 0, 0)
        self.out_i = 0
        self.out_q = 0
        self.out_valid = 0
        self.out_on = 0

    def outputs(self):
        """Registered outputs (valid, on-time flag, i, q)."""
        return self.out_valid, self.out_on, self.out_i, self.out_q

    def tick(self, restart, mf_valid, mf_i, mf_q, strobe):
        """Advance one clock; strobe = (first, mu_first, on_first, second, mu_second, on_second)."""
        if restart:
            keep = (self.out_i, self.out_q)
            self.clear()
            self.out_i, self.out_q = keep
            return
        first, mu_first, on_first, second, mu_second, on_second = strobe

        # launch, then the square of mu
        if self.delay[0] and first:
            launch = (1, mu_first, on_first)
        elif self.delay[2] and second:
            launch = (1, mu_second, on_second)
        else:
            launch = (0, 0, 0)
        valid, mu, on = self.p0
        new_p1 = (valid, mu, (mu * mu) >> 8, on)

        # cube of mu
        valid, mu, square, on = self.p1
        new_p2 = (valid, mu, square, (square * mu) >> 8, on)

        # operands, rail I then rail Q
        if self.p2[0]:
            rail, (valid, mu, square, cube, on) = 0, self.p2
        else:
            rail, (valid, mu, square, cube, on) = 1, self.p3
        new_operands = (valid, rail, on, self.terms[rail], mu, square, cube)

        # products
        valid, rail, on, (c0, c1, c2, c3), mu, square, cube = self.operands
        new_prod = (valid, rail, on, c0, c1 * mu, c2 * square, c3 * cube)

        # sum, scale and saturate
        valid, rail, on, c0, p1, p2, p3 = self.prod
        out_valid = 0
        if valid:
            value = sat(((c0 << 8) + p1 + p2 + p3 + 1024) >> 11, MF_OUT_BITS)
            if rail == 0:
                self.out_i = value
            else:
                self.out_q = value
                out_valid = 1
        self.out_valid = out_valid
        self.out_on = on if valid and rail == 1 else self.out_on

        if self.delay[1]:
            self.terms[0] = farrow_terms(self.window[0][::-1])
        if self.delay[2]:
            self.terms[1] = farrow_terms(self.window[1][::-1])
        if mf_valid:
            self.window = [[mf_i] + self.window[0][:3], [mf_q] + self.window[1][:3]]
        self.delay = [mf_valid, self.delay[0], self.delay[1]]
        self.p3 = self.p2
        self.p0, self.p1, self.p2, self.operands, self.prod = launch, new_p1, new_p2, new_operands, new_prod


class TimingLoop:
    """timing_loop: modulo-1 controller, decision-aided Gardner detector, PI filter."""

    def __init__(self):
        self.clear()

    def clear(self):
        """Reset or restart state."""
        self.r = 1 << R_FRAC
        self.next_on = 0
        self.strobe = (0, 0, 0, 0, 0, 0)
        self.mid = [0, 0]
        self.prev = [0, 0]
        self.operands = (0, [0, 0], [0, 0])
        self.products = (0, 0, 0)
        self.err_valid = 0
        self.err = 0
        self.terms = (0, 0, 0)
        self.prop = (0, 0)
        self.integ = 0
        self.ctrl = 0

    def outputs(self):
        """Registered strobe outputs and the integrator."""
        return self.strobe, self.integ

    def tick(self, restart, mf_valid, farrow, kp, ki, level=5):
        """Advance one clock; level is the detector's scaling shift from the lock detector."""
        if restart:
            self.clear()
            return
        step = (1 << R_FRAC) + self.ctrl

        # controller on each filtered sample
        if mf_valid:
            one = 1 << R_FRAC
            r1 = self.r - one
            r2 = r1 + step
            r3 = r2 + step
            first = int(r1 < one)
            second = int(first and r2 < one)
            mu_first = (r1 >> (R_FRAC - MU_BITS)) & 255
            mu_second = (r2 >> (R_FRAC - MU_BITS)) & 255
            self.strobe = (first, mu_first, self.next_on, second, mu_second, 1 - self.next_on)
            self.r = r3 if second else (r2 if first else r1)
            self.next_on ^= (first ^ second)

        # loop filter: control, integrator, gain shifts
        if self.prop[0]:
            ctrl = (self.integ >> 8) + self.prop[1]
            self.ctrl = max(-TIM_CTRL_LIMIT, min(TIM_CTRL_LIMIT, ctrl))
        valid, ki_term, kp_term = self.terms
        if valid:
            self.integ = sat(self.integ + ki_term, TIM_INTEG_BITS)
        self.prop = (valid, kp_term)
        if self.err_valid:
            self.terms = (1, (self.err << TIM_ERR_SHIFT) >> ki, (self.err << TIM_ERR_SHIFT) >> kp)
        else:
            self.terms = (0,) + self.terms[1:]

        # detector: sum of the products
        if self.products[0]:
            self.err = sat(self.products[1] + self.products[2], 16)
        self.err_valid = self.products[0]

        # detector: products of the scaled midpoint and difference
        mids, diffs = self.operands[1], self.operands[2]
        self.products = (self.operands[0], mids[0] * diffs[0], mids[1] * diffs[1])

        # detector: scale the midpoint and the difference to the signal level
        valid, on, y_i, y_q = farrow
        self.operands = (0,) + self.operands[1:]
        if valid and on:
            self.operands = (1, [sat(self.mid[r] >> level, 9) for r in range(2)],
                             [sat((self.prev[r] - v) >> level, 10) for r, v in enumerate((y_i, y_q))])
            self.prev = [y_i, y_q]
        elif valid:
            self.mid = [y_i, y_q]


class CarrierLoop:
    """derotator, carrier_loop and carrier_nco together, stage by stage."""

    def __init__(self, freq_init=0):
        self.clear(freq_init)

    def clear(self, freq_init=0):
        """Reset or restart state; restart loads the initial frequency."""
        self.d1 = (0, 0, 0, 0, 0)
        self.rot_valid = 0
        self.rot = [0, 0]
        self.ped_valid = 0
        self.ki_term = 0
        self.kp_term = 0
        self.ctrl_valid = 0
        self.ctrl = 0
        self.integ = wrap(freq_init << 12, CAR_INTEG_BITS)
        self.phase_valid = 0
        self.phase = 0
        self.cos = 255
        self.sin = 0

    def outputs(self):
        """Registered outputs (sym_valid, rot_i, rot_q)."""
        return self.rot_valid, self.rot[0], self.rot[1]

    def tick(self, restart, in_valid, in_i, in_q, kp, ki, freq_init):
        """Advance one clock."""
        if restart:
            rot = self.rot
            self.clear(freq_init)
            self.rot = rot
            return

        cos_now, sin_now = self.cos, self.sin

        # table lookup
        if self.phase_valid:
            top = self.phase >> (PHASE_BITS - 8)
            self.cos, self.sin = table_cos(top), table_sin(top)
        self.phase_valid = self.ctrl_valid

        # phase accumulator
        if self.ctrl_valid:
            self.phase = (self.phase + self.ctrl) & ((1 << PHASE_BITS) - 1)

        # loop filter
        if self.ped_valid:
            self.integ = wrap(self.integ + self.ki_term, CAR_INTEG_BITS)
            self.ctrl = wrap((self.integ >> 4) + self.kp_term, PHASE_BITS)
        self.ctrl_valid = self.ped_valid

        # decision, phase error and gain shifts
        if self.rot_valid:
            d_i, d_q = self.rot
            error = (d_q if d_i >= 0 else -d_q) - (d_i if d_q >= 0 else -d_i)
            self.ki_term = (error << 12) >> ki
            self.kp_term = wrap((error << 12) >> kp, PHASE_BITS)
        self.ped_valid = self.rot_valid

        # second multiplier stage
        valid, p_ic, p_qs, p_qc, p_is = self.d1
        if valid:
            self.rot = [sat((p_ic + p_qs + 128) >> 8, MF_OUT_BITS),
                        sat((p_qc - p_is + 128) >> 8, MF_OUT_BITS)]
        self.rot_valid = valid

        # first multiplier stage
        if in_valid:
            self.d1 = (1, in_i * cos_now, in_q * sin_now, in_q * cos_now, in_i * sin_now)
        else:
            self.d1 = (0,) + self.d1[1:]


class LockDetect:
    """lock_detect: timing and carrier lock over windows of 256 symbols."""

    def __init__(self):
        self.clear()

    def clear(self):
        """Reset or restart state."""
        self.mid_mag = 0
        self.metric_valid = 0
        self.metric = 0
        self.on_mag = 0
        self.tim_sum = 0
        self.tim_on_sum = 0
        self.tim_count = 0
        self.tim_judge = 0
        self.tim_lock = 0
        self.level = LEVEL_RESET
        self.good_valid = 0
        self.good = 0
        self.car_good = 0
        self.car_count = 0
        self.car_judge = 0
        self.car_lock = 0

    def tick(self, restart, farrow, rotated, config):
        """Advance one clock."""
        if restart:
            self.clear()
            return

        # timing window
        if self.tim_judge:
            self.level = max(self.tim_on_sum.bit_length() - 13, 0)
            if self.tim_sum >= self.tim_on_sum >> config["tim_lock_on"]:
                self.tim_lock = 1
            elif self.tim_sum < self.tim_on_sum >> config["tim_lock_off"]:
                self.tim_lock = 0
            self.tim_sum = 0
            self.tim_on_sum = 0
        self.tim_judge = int(bool(self.metric_valid and self.tim_count == LOCK_WINDOW - 1))
        if self.metric_valid:
            self.tim_sum += self.metric
            self.tim_on_sum += self.on_mag
            self.tim_count = (self.tim_count + 1) & (LOCK_WINDOW - 1)

        # carrier window
        if self.car_judge:
            if self.car_good >= config["car_lock_on"]:
                self.car_lock = 1
            elif self.car_good < config["car_lock_off"]:
                self.car_lock = 0
            self.car_good = 0
        self.car_judge = int(bool(self.good_valid and self.car_count == LOCK_WINDOW - 1))
        if self.good_valid:
            self.car_good += self.good
            self.car_count = (self.car_count + 1) & (LOCK_WINDOW - 1)

        # per-symbol metrics
        valid, on, y_i, y_q = farrow
        magnitude = max(abs(y_i), abs(y_q)) + (min(abs(y_i), abs(y_q)) >> 1)
        self.metric_valid = int(valid and on)
        if valid and on:
            self.metric = magnitude - self.mid_mag
            self.on_mag = magnitude
        elif valid:
            self.mid_mag = magnitude
        rot_valid, d_i, d_q = rotated
        self.good_valid = rot_valid
        if rot_valid:
            a, b = abs(d_i), abs(d_q)
            self.good = int((abs(a - b) << 2) < a + b)


class DemodChain:
    """demod_chain: subband samples in, QPSK decisions, locks and telemetry out, clock by clock."""

    def __init__(self, config=None, mf_taps=17):
        self.taps = mf_taps
        self.config = dict(config) if config else default_config(mf_taps)
        self.config["coef"] = list(self.config["coef"])
        self.mf = MatchedFilter(mf_taps)
        self.farrow = FarrowInterp()
        self.timing = TimingLoop()
        self.carrier = CarrierLoop()
        self.lock = LockDetect()
        self.cycle = 0

    def telemetry(self):
        """Current (tim_freq, car_freq, car_phase) as 16-bit unsigned words."""
        return ((self.timing.integ >> (TIM_INTEG_BITS - 16)) & 0xFFFF,
                (self.carrier.integ >> (CAR_INTEG_BITS - 16)) & 0xFFFF,
                self.carrier.phase >> (PHASE_BITS - 16))

    def outputs(self):
        """Current (sym_valid, sym_dibit, tim_lock, car_lock)."""
        valid, d_i, d_q = self.carrier.outputs()
        return valid, (int(d_i < 0) << 1) | int(d_q < 0), self.lock.tim_lock, self.lock.car_lock

    def tick(self, restart=0, sb_valid=0, sb_i=0, sb_q=0):
        """Advance one clock with the inputs present in this cycle."""
        cfg = self.config
        mf = self.mf.outputs()
        farrow = self.farrow.outputs()
        strobe, _ = self.timing.outputs()
        rotated = self.carrier.outputs()
        self.mf.tick(restart, sb_valid and not restart, sb_i, sb_q, cfg["coef"])
        self.farrow.tick(restart, mf[0], mf[1], mf[2], strobe)
        self.timing.tick(restart, mf[0], farrow, cfg["tim_kp"], cfg["tim_ki"], self.lock.level)
        self.carrier.tick(restart, farrow[0] and farrow[1], farrow[2], farrow[3],
                          cfg["car_kp"], cfg["car_ki"], cfg["car_freq_init"])
        self.lock.tick(restart, farrow, rotated, cfg)
        self.cycle += 1

    def run(self, samples_i, samples_q, spacing=4, start=0):
        """Feed samples every spacing clocks; return a list of (clock, dibit, tim_lock, car_lock, tim_freq, car_freq, car_phase)."""
        symbols = []
        total = start + spacing * len(samples_i) + 64
        index = 0
        for clock in range(total):
            valid = clock >= start and (clock - start) % spacing == 0 and index < len(samples_i)
            sample = (samples_i[index], samples_q[index]) if valid else (0, 0)
            self.tick(0, int(valid), sample[0], sample[1])
            index += int(valid)
            sym_valid, dibit, tim_lock, car_lock = self.outputs()
            if sym_valid:
                symbols.append((self.cycle, dibit, tim_lock, car_lock) + self.telemetry())
        return symbols


class CfgRegs:
    """cfg_regs: band registers and the 16-cycle restart pulse."""

    def __init__(self, mf_taps=17):
        self.taps = mf_taps
        self.config = default_config(mf_taps)
        self.frame_bytes = 8192
        self.band_restart = 0
        self.count = 0

    def tick(self, cfg_we=0, cfg_addr=0, cfg_wdata=0):
        """Advance one clock with the write present in this cycle."""
        command = cfg_we and cfg_addr == 0x1F and cfg_wdata & 1
        if command:
            self.band_restart, self.count = 1, 15
        elif self.band_restart:
            self.band_restart, self.count = int(self.count != 0), (self.count - 1) & 15
        if cfg_we:
            write_register(self.config, cfg_addr, cfg_wdata, self.taps)
            if cfg_addr == 0x1C and cfg_wdata & 3 == 0 and cfg_wdata >= 256:
                self.frame_bytes = cfg_wdata


class DemodBand:
    """cfg_regs and demod_chain together, as wired in the partition."""

    def __init__(self, mf_taps=17):
        self.regs = CfgRegs(mf_taps)
        self.chain = DemodChain(self.regs.config, mf_taps)
        self.chain.config = self.regs.config

    def tick(self, cfg_we=0, cfg_addr=0, cfg_wdata=0, sb_valid=0, sb_i=0, sb_q=0):
        """Advance one clock; sb_i and sb_q are signed integers."""
        self.chain.tick(self.regs.band_restart, sb_valid, sb_i, sb_q)
        self.regs.tick(cfg_we, cfg_addr, cfg_wdata)

    def run(self, events, cycles):
        """Run from reset for a number of cycles.

        events maps a cycle to a dict with optional keys 'write' (addr, data),
        'sample' (i, q) and 'reset' (rst_n low in that cycle, inputs ignored). Returns (symbols, locks): symbols is a list of
        (cycle, dibit, tim_lock, car_lock, tim_freq, car_freq, car_phase) at each
        sym_valid, locks a list of (cycle, tim_lock, car_lock) at each change.
        Cycle c is the cycle after the c-th rising edge.
        """
        symbols = []
        locks = []
        last = (0, 0)
        for clock in range(cycles):
            event = events.get(clock, {})
            write = event.get("write")
            sample = event.get("sample")
            if event.get("reset"):
                self.__init__(self.regs.taps)
            else:
                self.tick(1 if write else 0, write[0] if write else 0, write[1] if write else 0,
                          1 if sample else 0, sample[0] if sample else 0, sample[1] if sample else 0)
            sym_valid, dibit, tim_lock, car_lock = self.chain.outputs()
            if sym_valid:
                symbols.append((clock + 1, dibit, tim_lock, car_lock) + self.chain.telemetry())
            if (tim_lock, car_lock) != last:
                locks.append((clock + 1, tim_lock, car_lock))
                last = (tim_lock, car_lock)
        return symbols, locks
