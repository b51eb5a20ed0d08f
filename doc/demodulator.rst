Demodulator numerics
====================

Each band's demodulator turns the subband samples ``sb_i`` and ``sb_q`` into QPSK decisions. It runs at 2 samples per symbol, so a new sample arrives once per 4 clocks and a symbol once per 8 clocks at the nominal rate. The chain is ``mf_rrc`` (matched filter), ``farrow_interp`` (cubic interpolator), ``timing_loop`` (Gardner detector, loop filter and interpolation controller), ``derotator``, ``carrier_nco`` and ``carrier_loop`` (decision-directed carrier recovery) and ``lock_detect``, wired together in ``demod_chain``. The band registers are held in ``cfg_regs``. This page is the reference for the bit-exact model ``cdm_model.demod_dsp``, and the RTL follows it clock by clock.

Every word is two's complement unless it is called unsigned. A right shift of a signed word is arithmetic (floor). Saturation to n bits clamps to the range -2\ :sup:`n-1` to 2\ :sup:`n-1` - 1. Wrapping keeps the low n bits.

Word formats
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Format
   * - Input sample ``sb_i``, ``sb_q``
     - 14
     - integer
   * - Matched-filter coefficient
     - 10
     - 1.0 = 512
   * - Matched-filter output, interpolant, derotated symbol
     - 12
     - integer, saturated
   * - Fractional interval mu
     - 8
     - unsigned, 1.0 = 256
   * - Interpolation controller ``r``
     - 26
     - unsigned, 1.0 sample = 2\ :sup:`24`
   * - Timing integrator
     - 28
     - 1.0 sample = 2\ :sup:`32`, saturated
   * - Timing control
     - 24
     - 1.0 sample = 2\ :sup:`24`, clamped to +/-2\ :sup:`22`
   * - Carrier integrator
     - 28
     - 1.0 cycle per symbol = 2\ :sup:`28`, wrapping
   * - NCO phase and carrier control
     - 24
     - 1.0 cycle = 2\ :sup:`24`, wrapping
   * - Sine and cosine
     - 9
     - 1.0 = 256, largest value 255

Matched filter
--------------

The filter has ``MF_TAPS`` taps h[0] to h[``MF_TAPS`` - 1], symmetric, so only h[0] (the outermost tap) to h[C] (the centre tap, C = (``MF_TAPS`` - 1)/2) are stored. Both rails use the same coefficients. With x[0] the newest sample and x[``MF_TAPS`` - 1] the oldest, a pair p < C is x[p] + x[``MF_TAPS`` - 1 - p], and pair C is x[C] alone.

For each input sample the filter computes

    acc = sum over p = 0 .. C of pair[p] x h[p]

    y = sat12((acc + 256) >> 9)

on both rails. The coefficients reset to a root-raised-cosine of rolloff 0.35 sampled at 2 samples per symbol, scaled to unit energy over the taps and rounded to 10 bits. A symbol of level A per rail at the input then reaches about 1.29 x A at the filter output.

.. list-table:: Reset coefficients, h[0] first
   :header-rows: 1

   * - ``MF_TAPS``
     - h[0] .. h[C]
   * - 13
     - -9, 9, 21, -49, -31, 220, 397
   * - 15
     - 3, -9, 9, 21, -49, -31, 220, 397
   * - 17
     - 1, 3, -9, 9, 21, -49, -31, 220, 397
   * - 19
     - -4, 1, 3, -9, 9, 21, -49, -31, 220, 397
   * - 21
     - 3, -4, 1, 3, -9, 9, 21, -49, -31, 220, 397

The products are shared over the 4 clocks of a sample. There are M = (C + 2)/2 multipliers (4 for the 13 taps in use, 5 for 17), rounded down. In slot s (0 to 3) of a sample, multiplier m takes pair 2m + (s >> 1) of rail s & 1 (0 is I). Slots 0 and 2 therefore make the I output and slots 1 and 3 the Q output, and a pair index above C gives 0. Each multiplier is split in two, so that no stage holds a multiplier wider than 15 x 5 bits: the high part multiplies the pair by h[9:5] (signed) and the low part by h[4:0] (unsigned). The taps are selected in one stage and added in the next, because the slot select drives every multiplier's operand multiplexers.

.. list-table:: Matched-filter stages, for ``sb_valid`` in cycle t
   :header-rows: 1

   * - Loaded at edge
     - Register
     - Content
   * - t+1
     - delay line
     - the new sample, the others move one place
   * - t+2 .. t+5
     - select
     - the two taps and the coefficient of slot 0 .. 3, for every multiplier
   * - t+3 .. t+6
     - pre-add
     - pair (15 bits)
   * - t+4 .. t+7
     - product
     - pair x h[9:5] and pair x h[4:0] (20 bits each)
   * - t+5 .. t+8
     - sum
     - sum of the high parts and sum of the low parts over the multipliers (23 bits each)
   * - t+6 .. t+9
     - join
     - (high << 5) + low (28 bits)
   * - t+7 .. t+10
     - accumulator
     - loaded in slots 0 and 1, added in slots 2 and 3 (30 bits per rail)
   * - t+11
     - output
     - y on both rails, ``mf_valid`` high in cycle t+11

Samples must be at least 4 clocks apart.

Interpolator
------------

The interpolator keeps the last four filter outputs s[-1], s[0], s[1], s[2] (s[2] newest) and interpolates between s[0] and s[1] at mu/256 of a sample after s[0] with the cubic Lagrange polynomial in Farrow form. Its terms are six times the polynomial's coefficients, so they are integers:

    C0 = 6 s[0]

    C1 = -2 s[-1] - 3 s[0] + 6 s[1] - s[2]  (16 bits)

    C2 = 3 s[-1] - 6 s[0] + 3 s[1]  (16 bits)

    C3 = -s[-1] + 3 s[0] - 3 s[1] + s[2]  (15 bits)

The powers of mu are rounded down to 8 bits, and the interpolant is scaled by 6/8:

    mu2 = (mu x mu) >> 8,  mu3 = (mu2 x mu) >> 8

    y = sat12(((C0 << 8) + C1 x mu + C2 x mu2 + C3 x mu3 + 1024) >> 11)

The interpolator therefore has a gain of 0.75, and a symbol of level A at the input reaches about 0.97 x A at its output.

I and Q share three multipliers (C1 x mu, C2 x mu2, C3 x mu3), rail I one clock and rail Q the next. They also share the adders of the terms, and the squarer and the cuber are shared by the two interpolants of a sample slot. For ``mf_valid`` in cycle v, the window moves at edge v+1. The samples of rail I are picked at edge v+2 and its terms loaded at edge v+3, and rail Q follows one clock later. The terms of rail I therefore hold from cycle v+3 to v+6 and those of rail Q from v+4 to v+7, which covers the reads of both interpolants of the slot.

.. list-table:: Interpolator stages, for an interpolant launched in cycle L
   :header-rows: 1

   * - Loaded at edge
     - Register
   * - L+1
     - mu
   * - L+2
     - mu, mu2
   * - L+3
     - mu, mu2, mu3
   * - L+4
     - operands of rail I (terms and powers)
   * - L+5
     - operands of rail Q, the three products of rail I
   * - L+6
     - the three products of rail Q, interpolant I
   * - L+7
     - interpolant Q, valid high in cycle L+7

The first interpolant of a slot is launched in cycle v+1 and the second in cycle v+3, so an interpolant is valid in cycle v+8 or v+10 and two interpolants are at least 2 clocks apart. The terms of rail I are read in cycle v+4 or v+6 and those of rail Q in cycle v+5 or v+7.

Timing loop
-----------

Controller
~~~~~~~~~~

The controller ``r`` is the time of the next interpolant, in samples after s[0] of the present window. A new sample moves the window by one, so r - 1.0 is then the time after the new s[0]. It resets to 1.0. The step is 1.0 + the timing control, in samples per interpolant. In each cycle with ``mf_valid`` the controller computes

    r1 = r - 1.0,  r2 = r1 + step,  r3 = r2 + step

The first interpolant is made when r1 < 1.0, with mu = r1[23:16]. The second is made when the first is and r2 < 1.0, with mu = r2[23:16]. ``r`` becomes r3 after two interpolants, r2 after one and r1 after none. Because the step is kept between 0.75 and 1.25, ``r`` stays between 1.0 and 2.25 after each sample, and no slot has a third interpolant. A symbol rate above nominal is followed by a slot with two interpolants from time to time, and one below by a slot with none.

Interpolants alternate between midpoint and on-time, starting with a midpoint after reset or restart. The choice is only a label: the loop settles where the on-time interpolants fall on the symbols.

Detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~

At each on-time interpolant y\ :sub:`k` the detector takes the midpoint m before it and the previous on-time interpolant, on both rails, and forms the Gardner error Re{m* (y\ :sub:`k-1` - y\ :sub:`k`)}. The operands are first scaled to the signal level, so that the loop gain does not grow with the square of the level:

    m' = sat9(m >> L),  d' = sat10((y\ :sub:`k-1` - y\ :sub:`k`) >> L)

    e = sat16(m'\ :sub:`I` x d'\ :sub:`I` + m'\ :sub:`Q` x d'\ :sub:`Q`)

The shift L comes from the timing lock detector. At the end of each window of 256 symbols it is set to the bit length of the window's magnitude sum S less 13, and at least 0, and it resets and restarts to 5. Levels of 200, 400 and 800 at the input give L = 3, 4 and 5. Within one octave of level the detector gain still varies by up to 4:1, against 16:1 without the scaling. The detector does not depend on the carrier phase, its mean is 0 at the correct timing, and a negative e means the interpolants are late. A detector that takes only the sign of the midpoint is cheaper and linear in the level, but it was not used, because it has a second stable point half a symbol away when the constellation stands near 45 degrees.

The loop filter then computes

    integ = sat28(integ + ((e << 12) >> ``TIM_KI``))

    ctrl = clamp((integ >> 8) + ((e << 12) >> ``TIM_KP``), +/-2\ :sup:`22`)

one step per clock (gain shifts, integrator, control), and the step becomes 1.0 + ctrl. The integrator saturates when the top two bits of its 29-bit sum differ. The integrator resets and restarts to 0. ``tim_freq`` is integ[27:12], in units of 2\ :sup:`-20` of a sample per interpolant (about 0.95 ppm). It follows the rate offset while samples arrive at a constant spacing, and gaps between samples bias it.

.. list-table:: Timing loop stages, for an on-time interpolant valid in cycle f
   :header-rows: 1

   * - Loaded at edge
     - Register
   * - f+1
     - m' and d' on both rails, and the held on-time interpolant
   * - f+2
     - m' x d' on both rails
   * - f+3
     - e
   * - f+4
     - (e << 12) >> ``TIM_KI`` and (e << 12) >> ``TIM_KP``
   * - f+5
     - integrator
   * - f+6
     - control, used by the controller from cycle f+6

Carrier loop
------------

The derotator multiplies each on-time interpolant by the conjugate of the NCO phasor:

    I' = sat12((I x cos + Q x sin + 128) >> 8)

    Q' = sat12((Q x cos - I x sin + 128) >> 8)

The decision of a rail is its sign, and ``sym_dibit`` is {I' < 0, Q' < 0}. The phase detector is

    e = sgn(I') x Q' - sgn(Q') x I'   (14 bits)

with sgn(0) = +1. A positive e means the constellation is turned counter-clockwise, so the NCO phase must advance. The loop filter and the NCO compute

    integ = wrap28(integ + ((e << 12) >> ``CAR_KI``))

    ctrl = wrap24((integ >> 4) + ((e << 12) >> ``CAR_KP``))

    phase = wrap24(phase + ctrl)

once per symbol. The integrator wraps rather than saturates, because a frequency of one cycle per symbol is the same as none. The NCO therefore advances by the integrator's frequency, in cycles per symbol, at every symbol. The gain shifts are made in the stage of the phase error, and the loop filter adds integ, the shifted error and the proportional term << 4 in one sum, whose bits 27:4 are ctrl. The phase resets and restarts to 0. The integrator resets to 0 and restarts to ``CAR_FREQ`` << 12, so a new ``CAR_FREQ`` takes effect at the next band restart. ``car_freq`` is integ[27:12] (units of 2\ :sup:`-16` cycle per symbol) and ``car_phase`` is phase[23:8].

The sine and cosine come from a table of 65 values T[k] = round(255 sin(2 pi k / 256)), k = 0 to 64, addressed by phase[23:16] (p). With quadrant q = p[7:6] and index i = p[5:0], sin(p) is T[i], T[64 - i], -T[i] or -T[64 - i] for q = 0, 1, 2 or 3, and cos(p) = sin(p + 64). The phasor resets and restarts to cos = 255, sin = 0.

.. list-table:: Carrier loop stages, for a symbol whose interpolant is valid in cycle f
   :header-rows: 1

   * - Loaded at edge
     - Register
     - Cycle of the loop
   * - f
     - interpolator output, which is the derotator's input register
     - 1
   * - f+1
     - the four products I x cos, Q x sin, Q x cos, I x sin (first multiplier stage)
     - 2
   * - f+2
     - I', Q' (second multiplier stage), ``sym_valid`` high in cycle f+2
     - 3
   * - f+3
     - phase error, shifted by both gains
     - 4
   * - f+4
     - integrator and control
     - 5
   * - f+5
     - phase
     - 6
   * - f+6
     - sine and cosine
     - 7

A symbol whose interpolant is valid in cycle f therefore sets the phasor that every symbol from cycle f+6 on is derotated with. The loop closes in 7 cycles, counting the input register's, and the eighth cycle allowed for it is spare. Symbols are normally 8 clocks apart. When the timing loop gives two symbols 4 clocks apart (cycles f and f+4), the second is derotated with the phase that does not yet include the first one's update. Its own error still goes through the loop filter after the first's, so no update is lost.

Lock detectors
--------------

Both lock bits are decided at the end of windows of 256 symbols and hold in between. The sums of a window are compared in the cycle after its last symbol, so a lock bit changes 3 cycles after the on-time interpolant (timing) or after the ``sym_valid`` (carrier) of that symbol, and the port one cycle later. They reset and restart to 0.

For timing lock, the magnitude of an interpolant is approximated by ``|z| = max(|I|, |Q|) + min(|I|, |Q|)/2``. At each on-time interpolant the detector adds ``|z|`` of that interpolant to S and ``|z|`` of the midpoint before it, subtracted from it, to D. At the end of a window ``tim_lock`` is set when D >= S >> ``TIM_LOCK_ON``, cleared when D < S >> ``TIM_LOCK_OFF`` and otherwise kept, and D and S start again from 0. Because the test is a ratio it does not depend on the signal level. D/S is about 0.12 to 0.2 at the correct timing, depending on the carrier phase, and 0 a quarter of a symbol away. The same S sets the timing detector's scaling L at the end of every window.

For carrier lock, a derotated symbol is good when ``4 x ||I'| - |Q'|| < |I'| + |Q'|``, which is a phase error below 14 degrees. At the end of a window ``car_lock`` is set when at least ``CAR_LOCK_ON`` of its symbols were good, cleared when fewer than ``CAR_LOCK_OFF`` were and otherwise kept. While the carrier slips, about 31% of symbols are good.

Band registers
--------------

A write to a band register takes effect on the clock after ``cfg_we`` is seen. Fields of the same register are written together. A write to an address that is not listed, or to a coefficient that does not exist for the chosen ``MF_TAPS``, is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00 to 0x0A
     - ``MF_COEF0`` to ``MF_COEF10``
     - 9:0
     - see the table above
     - h[0] to h[10], 10-bit signed, 1.0 = 512. Only h[0] to h[C] exist.
   * - 0x10
     - ``TIM_GAIN``
     - 3:0, 7:4
     - 2, 3
     - ``TIM_KP`` and ``TIM_KI``, shifts of the timing loop gains
   * - 0x11
     - ``CAR_GAIN``
     - 3:0, 7:4
     - 3, 7
     - ``CAR_KP`` and ``CAR_KI``, shifts of the carrier loop gains
   * - 0x12
     - ``CAR_FREQ``
     - 15:0
     - 0
     - Initial NCO frequency, signed, 2\ :sup:`-16` cycle per symbol, loaded by a band restart
   * - 0x13
     - ``TIM_LOCK``
     - 3:0, 7:4
     - 4, 5
     - ``TIM_LOCK_ON`` and ``TIM_LOCK_OFF``, shifts of the timing lock thresholds
   * - 0x14
     - ``CAR_LOCK_ON``
     - 8:0
     - 224
     - Good symbols of 256 that set ``car_lock``
   * - 0x15
     - ``CAR_LOCK_OFF``
     - 8:0
     - 160
     - Good symbols of 256 below which ``car_lock`` clears

Addresses 0x16 and 0x17 are not used. ``cfg_regs`` also holds ``FRAME_BYTES`` (0x1C) and the restart command (0x1F). A write of 1 to bit 0 of 0x1F sets ``band_restart`` for exactly 16 cycles from the next clock. A further restart command during those cycles starts the 16 cycles again.

Restart
-------

While ``band_restart`` is high the chain ignores ``sb_valid``, gives no ``sym_valid`` and clears, at every clock, the filter's delay line, the interpolator's window and terms, every valid bit, the controller (``r`` = 1.0, next interpolant a midpoint), both loop filters, the NCO phase and phasor, and both lock detectors. The registers that hold data behind a valid bit (such as the output of the filter and the decisions) are not cleared, because they are read only with their valid bit. The chain starts again from its reset state with the first sample after the restart, except that the carrier integrator holds ``CAR_FREQ`` << 12.

Timing of the chain
-------------------

Every group of registers that loads on one enable is clocked through ``clk_gate``, with its test enable on ``scan_en``, and registers that load in every cycle (the valid bits and the slot counter) are clocked directly. ``cfg_regs`` has no ``scan_en`` port, so its registers hold through an enable on their inputs instead.

For ``sb_valid`` in cycle t, the filter output is valid in cycle t+11. The first interpolant of that slot is valid in cycle t+19 and the second in cycle t+21. An on-time interpolant valid in cycle f gives ``sym_valid`` in cycle f+2, so a symbol leaves the chain 21 or 23 cycles after the sample that completed its interpolation window. ``sym_valid`` pulses are at least 4 cycles apart.

Performance
-----------

The loops were run in the model with a noise-free QPSK signal at 2 samples per symbol (root-raised-cosine 0.35, random dibits), from reset with the register defaults. The level is the value a rail reaches at its symbol instants at ``sb_i`` and ``sb_q``. Each level was run at +/-100 ppm of symbol rate, with carrier offsets of -0.5%, 0 and +0.5% of the symbol rate and five starting pairs of timing and carrier phase (among them the timing half a symbol off and the carrier at 45 degrees), 3,000 symbols each. A symbol is counted from the first decision out of the chain, and a decision counts as right after the best of the four rotations and the delay are taken out.

.. list-table:: Acquisition from reset, worst of 24 runs per level
   :header-rows: 1

   * - Level per rail
     - Decisions right from symbol
     - ``tim_lock`` set by symbol
     - ``car_lock`` set by symbol
   * - 200
     - 293
     - 512
     - 768
   * - 400
     - 211
     - 512
     - 512
   * - 800
     - 38
     - 256
     - 256

All 72 runs acquire within the 2,000 symbols required, and after acquisition no decision is wrong and no lock bit falls. Four runs of 20,000 symbols at levels 200 and 800, +/-100 ppm and +/-0.5% carrier offset, have no slip and no wrong decision after symbol 5. Eight runs of 4,000 symbols beyond the required range, at +/-1.25% carrier offset and +/-3,000 ppm at level 200 and at +/-2% and +/-5,000 ppm at level 800, acquire within 2,000 symbols with no wrong decision or lock loss after it. The figures come from ``tests/unit/demod_dsp/run.py``, which also checks the RTL bit-exactly against the model on the vectors in ``tests/cases/unit_demod_dsp``.
