# One despread lane: NCOs, taps, loop, wrap rule, symbol store and regeneration

import math

from . import code
from .fft import magnitude, round_half_away, roundn, sat, sat16, wrap

SYMBOLS = 32
CHIPS_PER_SYMBOL = 256
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1

# theta_i is ready this many read cycles after the symbol's last chip
CORDIC_LATENCY = 24

QUARTER = [round_half_away(127 * math.sin(2 * math.pi * m / 256)) for m in range(65)]


def sine_of_index(m):
    m &= 255
    quadrant = m >> 6
    offset = m & 63
    if quadrant == 0:
        return QUARTER[offset]
    if quadrant == 1:
        return QUARTER[64 - offset]
    if quadrant == 2:
        return -QUARTER[offset]
    return -QUARTER[64 - offset]


SINE = [sine_of_index(m) for m in range(256)]
COSINE = [sine_of_index(m + 64) for m in range(256)]


def cos_sin(phase):
    m = (phase >> 16) & 255
    return COSINE[m], SINE[m]


def sat8(value):
    return sat(value, 8)


# CORDIC in vectoring mode, angle in units of 2^-16 cycle

CORDIC_STEPS = 16
ARCTAN = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS)]


def cordic_angle(x, y):
    # The data-sign removal of wrap_step is the pre-rotation into the right half plane
    assert x >= 0
    angle = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ARCTAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ARCTAN[i]
    return angle


def loop_product(current, previous):
    # P = s_i conj(s_(i-1)), shared by the loop error and the wrap step
    re_p = current[0] * previous[0] + current[1] * previous[1]
    im_p = current[1] * previous[0] - current[0] * previous[1]
    return re_p, im_p


def wrap_step(current, previous):
    # P_i with the data sign removed, and its angle alpha_i
    re_p, im_p = loop_product(current, previous)
    if re_p < 0:
        re_p = -re_p
        im_p = -im_p
    return (re_p, im_p), cordic_angle(re_p, im_p)


def wrap_index(phase):
    # Read index at which the lane reads sample 0, or None for p = 0
    if phase % 8192 == 0:
        return None
    return 8192 - phase % 8192


def loop_error(current, previous):
    re_p, im_p = loop_product(current, previous)
    error = wrap(im_p if re_p >= 0 else -im_p, 24)
    length = max(abs(previous[0]), abs(previous[1])).bit_length()
    if 2 * length >= 10:
        normalised = error >> (2 * length - 10)
    else:
        normalised = error << (10 - 2 * length)
    return max(-32767, min(32767, normalised))


class Store:
    def __init__(self, phase):
        self.phase = phase
        self.tap0 = []
        self.tap1 = []
        self.symbol_phase = []
        self.symbol_frequency = []
        self.wrap_phase = None

    def chip_phase(self, c):
        j = c >> 8
        m = c & 255
        w = wrap_index(self.phase)
        if w is not None and j == w >> 8 and m >= (w & 255):
            return (self.wrap_phase + (m - (w & 255)) * self.symbol_frequency[j]) & PHASE_MASK
        return (self.symbol_phase[j] + m * self.symbol_frequency[j]) & PHASE_MASK


class DespreadResult:
    pass


def despread(residuals, phase, frequency, kp, ki, lock_threshold):
    # residuals[r] is the residual of read index r, the lane reads sample (phase + r) mod 8192
    w = wrap_index(phase)
    wrap_symbol = None if w is None else w >> 8
    result = DespreadResult()
    store = Store(phase)
    symbols = []
    tap_sums = []
    short = []
    lock_flags = []
    errors = []
    frequencies = []
    angles = []
    chip_phases = []

    nco = 0
    rate = 0
    locked = False
    run = 0
    theta = 0
    ready_theta = 0
    ready_source = None
    wrap_theta = None
    wrap_theta_source = None

    for i in range(SYMBOLS):
        sum0_re = sum0_im = sum1_re = sum1_im = 0
        for m in range(CHIPS_PER_SYMBOL):
            r = CHIPS_PER_SYMBOL * i + m
            if r == w:
                nco = (((-ready_theta) << 8) - frequency * phase) & PHASE_MASK
                store.wrap_phase = nco
                wrap_theta = ready_theta
                wrap_theta_source = ready_source
            if m == 0:
                store.symbol_phase.append(nco)
                store.symbol_frequency.append(frequency)
            chip_phases.append(nco)

            cosine, sine = cos_sin(nco)
            x_re, x_im = residuals[r]
            y_re = roundn(x_re * cosine + x_im * sine, 7)
            y_im = roundn(x_im * cosine - x_re * sine, 7)
            if code.CHIP_BITS[r]:
                sum0_re -= y_re
                sum0_im -= y_im
            else:
                sum0_re += y_re
                sum0_im += y_im
            if code.CHIP_BITS[(r - 1) % 8192]:
                sum1_re -= y_re
                sum1_im -= y_im
            else:
                sum1_re += y_re
                sum1_im += y_im
            nco = (nco + frequency) & PHASE_MASK

        total = (sum0_re + sum1_re, sum0_im + sum1_im)
        tap_sums.append(((sum0_re, sum0_im), (sum1_re, sum1_im)))
        symbols.append(total)
        store.tap0.append((sum0_re >> 5, sum0_im >> 5))
        store.tap1.append((sum1_re >> 5, sum1_im >> 5))
        short.append((total[0] >> 6, total[1] >> 6))

        # The symbol leaves with the flag from the previous loop step
        lock_flags.append(1 if locked else 0)

        if i >= 1:
            step, alpha = wrap_step(short[i], short[i - 1])
            theta = wrap(theta + alpha, 16)
            angles.append((i, step, alpha, theta))
            ready = CHIPS_PER_SYMBOL * i + CHIPS_PER_SYMBOL - 1 + CORDIC_LATENCY
            if w is not None and ready <= w:
                ready_theta = theta
                ready_source = i

        skip = wrap_symbol is not None and (i == wrap_symbol or i == wrap_symbol + 1)
        if i >= 1 and not skip:
            error = loop_error(short[i], short[i - 1])
            rate = wrap(rate + (error >> ki), 24)
            frequency = wrap(frequency + (error << kp) + rate, 24)
            run = run + 1 if abs(error) < lock_threshold else 0
            if run >= 8:
                locked = True
            errors.append((i, error))
        else:
            errors.append((i, None))
        frequencies.append(frequency)

    result.symbols = symbols
    result.tap_sums = tap_sums
    result.soft = [(sat16(re >> 2), sat16(im >> 2)) for re, im in symbols]
    result.lock_flags = lock_flags
    result.lock = 1 if locked else 0
    result.frequency = frequency
    result.amplitude = (sum(magnitude(re, im) for re, im in symbols) >> 5) & 0xFFFF
    result.store = store
    result.errors = errors
    result.frequencies = frequencies
    result.angles = angles
    result.wrap_index = w
    result.wrap_theta = wrap_theta
    result.wrap_theta_source = wrap_theta_source
    result.chip_phases = chip_phases
    return result


def regenerate(store, read_phase):
    # Regenerated cancel-user sample for every read index of a lane that reads from read_phase
    samples = []
    start = (read_phase - store.phase) % 8192
    for r in range(8192):
        c = (start + r) % 8192
        j = c >> 8
        t0 = store.tap0[j]
        t1 = store.tap1[j]
        if code.CHIP_BITS[c]:
            u_re, u_im = -t0[0], -t0[1]
        else:
            u_re, u_im = t0[0], t0[1]
        if code.CHIP_BITS[(c - 1) % 8192]:
            u_re -= t1[0]
            u_im -= t1[1]
        else:
            u_re += t1[0]
            u_im += t1[1]
        cosine, sine = cos_sin(store.chip_phase(c))
        samples.append((roundn(u_re * cosine - u_im * sine, 10), roundn(u_im * cosine + u_re * sine, 10)))
    return samples


def cancel(samples, regenerated):
    return [(sat8(x[0] - g[0]), sat8(x[1] - g[1])) for x, g in zip(samples, regenerated)]
