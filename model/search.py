# Search, detect and report

from . import code
from . import fft
from .table import DETECTED, FREE, Entry

CODE_LEVEL = 16384

# Bins 0 to 1,023 are the accumulator banks, and bin 1,024 is the engine's
# register for element 512 of lag block 1
BINS = 1025
MEAN_BINS = 1024
PHASES = 1024

_code_spectra = {}


def code_spectrum(segment):
    if segment not in _code_spectra:
        work = [(0, 0)] * fft.POINTS
        for m in range(256):
            chip = code.chip(256 * segment + m)
            work[m] = (-CODE_LEVEL if chip else CODE_LEVEL, 0)
        _code_spectra[segment] = fft.forward(work)
    return _code_spectra[segment]


def sample_load(frame, segment, block):
    start = 256 * segment + 512 * block
    work = []
    for m in range(fft.POINTS):
        i, q = frame[(start + m) % 8192]
        work.append((i << 7, q << 7))
    return work


def correlate(frame, segment, block, hypothesis):
    spectrum = fft.forward(sample_load(frame, segment, block))
    result = fft.inverse(fft.product(spectrum, code_spectrum(segment), hypothesis))
    return [fft.magnitude(re, im) for re, im in result[:512 + block]]


def search(frame, hypothesis, segments):
    accumulator = [0] * BINS
    for segment in range(segments):
        for block in range(2):
            magnitudes = correlate(frame, segment, block, hypothesis)
            for l in range(len(magnitudes)):
                accumulator[512 * block + l] += magnitudes[l]
    for value in accumulator:
        assert value < 1 << 32
    return accumulator


def threshold_level(accumulator, threshold):
    mean = sum(accumulator[:MEAN_BINS]) >> 10
    return (mean * threshold) >> 4


def peaks(accumulator, threshold):
    level = threshold_level(accumulator, threshold)
    found = []
    for k in range(BINS):
        value = accumulator[k]
        below = accumulator[k - 1] if k > 0 else 0
        above = accumulator[k + 1] if k < BINS - 1 else 0
        if value >= level and value > below and value >= above:
            phase = min(k - 1 if below > above else k, PHASES - 1)
            found.append((phase, min(value, 65535), k))
    return found


def detect(accumulator, hypothesis, threshold, table, iteration_entries, counters):
    # iteration_entries is the set of entries made DETECTED in this iteration
    events = []
    for phase, amplitude, peak_bin in peaks(accumulator, threshold):
        match = None
        for index, entry in enumerate(table):
            if entry.state != FREE and abs(phase - entry.phase) <= 1:
                match = index
                break
        if match is None:
            free = [index for index, entry in enumerate(table) if entry.state == FREE]
            if free:
                index = free[0]
                table[index] = Entry(phase=phase, state=DETECTED, amplitude=amplitude,
                                     frequency=fft.wrap(hypothesis << 14, 24), hypothesis=hypothesis)
                iteration_entries.add(index)
                events.append(("new", index, phase, amplitude, hypothesis, peak_bin))
            else:
                counters["peaks_dropped"] = min(counters["peaks_dropped"] + 1, 65535)
                counters["table_full_events"] += 1
                events.append(("dropped", None, phase, amplitude, hypothesis, peak_bin))
            continue
        entry = table[match]
        if entry.state == DETECTED and match in iteration_entries and entry.amplitude < amplitude:
            entry.phase = phase
            entry.amplitude = amplitude
            entry.hypothesis = hypothesis
            entry.frequency = fft.wrap(hypothesis << 14, 24)
            events.append(("replaced", match, phase, amplitude, hypothesis, peak_bin))
        else:
            events.append(("duplicate", match, phase, amplitude, hypothesis, peak_bin))
    return events


def report_word(entry, index, iteration, frame_count):
    return ((entry.phase & 0x3FF)
            | (entry.amplitude & 0xFFFF) << 16
            | (entry.hypothesis & 0xFF) << 32
            | (index & 0x7F) << 40
            | (iteration & 0xF) << 48
            | (frame_count & 0xFFF) << 52)
