# Fixed-point FFT engine: twiddles, transforms, product and magnitude

import math

POINTS = 1024
STAGES = 10


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def round1(value):
    return (value + 1) >> 1


def roundn(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev(index, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def parity(index):
    return bin(index).count("1") & 1


# Transform length
# A pass issues one butterfly a cycle and then drains for as long as an
# operation takes from its read to its write-back: two cycles to the
# butterfly's operands, then the butterfly. The 105 MHz butterfly takes
# 4 cycles and the 115 MHz one 5.

BUTTERFLY_LATENCY = 4
BUTTERFLY_LATENCY_115 = 5


def drain_cycles(butterfly_latency=BUTTERFLY_LATENCY):
    return 2 + butterfly_latency


def transform_cycles(butterfly_latency=BUTTERFLY_LATENCY):
    # First read of stage 0 to the last write of stage 9
    return STAGES * (POINTS // 2 + drain_cycles(butterfly_latency))


def bench_fft_cycles(butterfly_latency=BUTTERFLY_LATENCY):
    # The testbench's fft_cycles. It ends a transform at the last cycle, up
    # to 64 cycles after the last read, in which two FFT macros are written.
    # The sample load after the code transform writes both work banks in
    # every one of those cycles, so that transform is the longest it sees.
    stage = POINTS // 2 + drain_cycles(butterfly_latency)
    code_transform = (STAGES - 1) * stage + POINTS // 2 + 64
    return max(transform_cycles(butterfly_latency), code_transform)


# Memory mapping

def work_bank(element):
    return parity(element)


def work_word(element):
    return element >> 1


def acc_bank(bin_index):
    return bin_index & 1


def acc_word(bin_index):
    return bin_index >> 1


def frame_bank(sample):
    return (sample >> 1) & 7


def frame_word(sample):
    return sample >> 4


def frame_half(sample):
    return sample & 1


# Twiddle table

OCTANT_COS = [round_half_away(32767 * math.cos(2 * math.pi * k / 1024)) for k in range(129)]
OCTANT_SIN = [round_half_away(32767 * math.sin(2 * math.pi * k / 1024)) for k in range(129)]


def twiddle(k):
    if k <= 128:
        return OCTANT_COS[k], OCTANT_SIN[k]
    if k <= 256:
        return OCTANT_SIN[256 - k], OCTANT_COS[256 - k]
    if k <= 384:
        return -OCTANT_SIN[k - 256], OCTANT_COS[k - 256]
    return -OCTANT_COS[512 - k], OCTANT_SIN[512 - k]


TWIDDLE = [twiddle(k) for k in range(512)]


def C(k):
    return TWIDDLE[k][0]


def S(k):
    return TWIDDLE[k][1]


# Transforms on lists of (re, im) indexed by element position

def forward(data, spectrum_out=None):
    work = list(data)
    for t in range(STAGES):
        span = 512 >> t
        for j in range(512):
            i = ((j >> (9 - t)) << (10 - t)) + (j & (span - 1))
            cosine, sine = TWIDDLE[(i & (span - 1)) << t]
            a_re, a_im = work[i]
            b_re, b_im = work[i + span]
            d_re = a_re - b_re
            d_im = a_im - b_im
            work[i] = (round1(a_re + b_re), round1(a_im + b_im))
            work[i + span] = (sat16(roundn(d_re * cosine + d_im * sine, 16)),
                              sat16(roundn(d_im * cosine - d_re * sine, 16)))
    return work


def inverse(data):
    work = list(data)
    for t in range(STAGES):
        span = 1 << t
        for j in range(512):
            i = ((j >> t) << (t + 1)) + (j & (span - 1))
            cosine, sine = TWIDDLE[(i & (span - 1)) << (9 - t)]
            a_re, a_im = work[i]
            b_re, b_im = work[i + span]
            u_re = roundn(b_re * cosine - b_im * sine, 15)
            u_im = roundn(b_re * sine + b_im * cosine, 15)
            work[i] = (sat16(round1(a_re + u_re)), sat16(round1(a_im + u_im)))
            work[i + span] = (sat16(round1(a_re - u_re)), sat16(round1(a_im - u_im)))
    return work


def product(samples_spectrum, code_spectrum, hypothesis):
    # Both spectra are in bit-reversed order, as the forward transform leaves them
    result = []
    for q in range(POINTS):
        k = bitrev(q)
        x_re, x_im = samples_spectrum[q]
        c_re, c_im = code_spectrum[bitrev((k - hypothesis) % POINTS)]
        z_re = x_re * c_re + x_im * c_im
        z_im = x_im * c_re - x_re * c_im
        result.append((sat16(roundn(z_re, 6)), sat16(roundn(z_im, 6))))
    return result


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)
