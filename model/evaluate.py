# Figures of merit of a frame's results against what was sent

import cmath
import math


def common_phase(soft):
    # BPSK phase estimate: half the angle of the sum of squared symbols
    total = sum(complex(re, im) ** 2 for re, im in soft)
    return cmath.phase(total) / 2 if total != 0 else 0.0


def symbol_errors(soft, data):
    # One phase for all 32 symbols, then the sign that fits the sent data best
    rotation = cmath.exp(-1j * common_phase(soft))
    decisions = [1 if (complex(re, im) * rotation).real >= 0 else -1 for re, im in soft]
    wrong = sum(1 for decided, sent in zip(decisions, data) if decided != sent)
    return min(wrong, len(data) - wrong)


def tracked_errors(soft, data, half_window=3):
    # A decoder's view: the BPSK phase from the squared symbols of a sliding
    # window, kept on the branch nearest the previous symbol's, then the
    # global sign that fits the sent data best
    reference = None
    decisions = []
    for i in range(len(soft)):
        window = soft[max(0, i - half_window):i + half_window + 1]
        total = sum(complex(re, im) ** 2 for re, im in window)
        estimate = cmath.phase(total) / 2 if total != 0 else 0.0
        if reference is not None:
            while estimate - reference > math.pi / 2:
                estimate -= math.pi
            while estimate - reference < -math.pi / 2:
                estimate += math.pi
        reference = estimate
        value = complex(*soft[i]) * cmath.exp(-1j * reference)
        decisions.append(1 if value.real >= 0 else -1)
    wrong = sum(1 for decided, sent in zip(decisions, data) if decided != sent)
    return min(wrong, len(data) - wrong)


def differential_errors(soft, data):
    wrong = 0
    for i in range(1, len(soft)):
        product = complex(*soft[i]) * complex(*soft[i - 1]).conjugate()
        decided = 1 if product.real >= 0 else -1
        if decided != data[i] * data[i - 1]:
            wrong += 1
    return wrong


def energy(samples):
    return sum(abs(complex(*value)) ** 2 if isinstance(value, tuple) else abs(value) ** 2 for value in samples)


def integer_energy(samples):
    return sum(i * i + q * q for i, q in samples)


def residual_ratio(before, after, cancelled_waveform):
    # Energy of the cancelled users left in the frame, against their energy
    left = 0.0
    for x, r, s in zip(before, after, cancelled_waveform):
        left += abs(complex(*r) - (complex(*x) - s)) ** 2
    sent = sum(abs(s) ** 2 for s in cancelled_waveform)
    return left / sent if sent else float("nan")


def ratio_db(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else float("-inf")


def evaluate_magnitude(value):
    return round(abs(complex(*value)), 1)
