# Self-tests of the reference model, run as python3 -m model.selftest

import math
import os
import random
import re
import sys

import numpy

from . import code
from . import evaluate
from . import fft
from . import frame as frame_model
from . import lane
from . import make_cases
from . import search
from . import stimulus
from . import top
from .table import CANCELLED, DESPREAD, FREE, Entry, empty_table

FAILURES = []


def check(name, passed, detail=""):
    print(("PASS " if passed else "FAIL ") + name + (": " + detail if detail else ""))
    if not passed:
        FAILURES.append(name)


def test_code():
    state_a = code.SEED_A
    state_b = code.SEED_B
    period_a = 0
    period_b = 0
    for n in range(1, code.PERIOD + 1):
        state_a = code.step(state_a, code.TAPS_A)
        state_b = code.step(state_b, code.TAPS_B)
        if state_a == code.SEED_A and not period_a:
            period_a = n
        if state_b == code.SEED_B and not period_b:
            period_b = n
    check("code LFSR periods", period_a == 8191 and period_b == 8191,
          "A %d, B %d" % (period_a, period_b))

    ones = sum(code.CHIP_BITS)
    check("code balance", abs(2 * ones - code.CHIPS) <= 64 and code.CHIP_BITS[8191] == 0,
          "%d ones, %d zeros in 8192 chips" % (ones, code.CHIPS - ones))

    generator = random.Random(1)
    indices = [0, 1, 2, 4095, 8189, 8190, 8191] + [generator.randrange(8192) for _ in range(200)]
    mismatches = [k for k in indices if code.jump(k) != code.states(k)]
    check("code jump-ahead", not mismatches, "%d indices, %d mismatches" % (len(indices), len(mismatches)))

    # Periodic autocorrelation peak and worst side lobe over the 8191-chip sequence
    signs = numpy.array([code.chip_sign(k) for k in range(code.PERIOD)], dtype=numpy.int64)
    spectrum = numpy.fft.fft(signs)
    correlation = numpy.rint(numpy.fft.ifft(spectrum * numpy.conj(spectrum)).real).astype(numpy.int64)
    side = int(numpy.max(numpy.abs(correlation[1:])))
    check("code autocorrelation", correlation[0] == 8191 and side < 8191 // 16,
          "peak %d, largest side lobe %d" % (correlation[0], side))


def test_twiddles():
    direct = []
    for k in range(512):
        direct.append((fft.round_half_away(32767 * math.cos(2 * math.pi * k / 1024)),
                       fft.round_half_away(32767 * math.sin(2 * math.pi * k / 1024))))
    differences = sum(1 for k in range(512) if direct[k] != fft.TWIDDLE[k])
    check("twiddle octant symmetry", differences == 0,
          "%d of 512 entries differ from direct rounding" % differences)


def random_vector(generator, scale):
    return [(generator.randint(-scale, scale), generator.randint(-scale, scale)) for _ in range(1024)]


def as_complex(values):
    return numpy.array([complex(re, im) for re, im in values])


def test_transforms():
    generator = random.Random(7)
    positions = numpy.array([fft.bitrev(q) for q in range(1024)])
    worst_forward = 0.0
    worst_inverse = 0.0
    rms_forward = 0.0
    rms_inverse = 0.0
    trials = 8
    for trial in range(trials):
        scale = [16383, 4000, 300, 16383][trial % 4]
        data = random_vector(generator, scale)
        if trial == 3:
            data = [(16383 if m < 256 else 0, 0) for m in range(1024)]

        result = as_complex(fft.forward(data))
        expected = numpy.fft.fft(as_complex(data))[positions] / 1024
        error = numpy.abs(result - expected)
        worst_forward = max(worst_forward, float(error.max()))
        rms_forward = max(rms_forward, float(numpy.sqrt(numpy.mean(error ** 2))))

        spectrum = random_vector(generator, scale // 2)
        result = as_complex(fft.inverse(spectrum))
        natural = numpy.zeros(1024, dtype=complex)
        natural[positions] = as_complex(spectrum)
        expected = numpy.fft.ifft(natural)
        error = numpy.abs(result - expected)
        worst_inverse = max(worst_inverse, float(error.max()))
        rms_inverse = max(rms_inverse, float(numpy.sqrt(numpy.mean(error ** 2))))

    # Every stage rounds half up and the later stages halve what it adds, so
    # each part carries a bias of about +0.5 LSB and a random error of about
    # 0.4 LSB rms. We allow 1.5 LSB rms and 5 LSB at worst.
    check("forward transform against numpy", worst_forward < 5.0 and rms_forward < 1.5,
          "max error %.2f LSB, rms %.2f LSB" % (worst_forward, rms_forward))
    check("inverse transform against numpy", worst_inverse < 5.0 and rms_inverse < 1.5,
          "max error %.2f LSB, rms %.2f LSB" % (worst_inverse, rms_inverse))

    data = [(0, 0)] * 1024
    data[5] = (16384, -8192)
    round_trip = fft.inverse(fft.forward(data))
    peak = round_trip[5]
    rest = max(max(abs(re), abs(im)) for n, (re, im) in enumerate(round_trip) if n != 5)
    check("transform round trip", abs(peak[0] - 16) <= 3 and abs(peak[1] + 8) <= 3 and rest <= 3,
          "impulse (16384, -8192) comes back as %s, elsewhere at most %d, after two divisions by 1024"
          % (peak, rest))


def test_bad_input_detected():
    # The comparison must notice a wrong transform: a swapped twiddle sign
    generator = random.Random(3)
    data = random_vector(generator, 8000)
    saved = list(fft.TWIDDLE)
    fft.TWIDDLE[:] = [(c, -s) for c, s in saved]
    try:
        result = as_complex(fft.forward(data))
    finally:
        fft.TWIDDLE[:] = saved
    positions = numpy.array([fft.bitrev(q) for q in range(1024)])
    expected = numpy.fft.fft(as_complex(data))[positions] / 1024
    worst = float(numpy.abs(result - expected).max())
    check("transform check rejects a wrong twiddle sign", worst >= 5.0, "max error %.1f LSB" % worst)


def transform_length_matches(latency, transform, bench):
    return fft.transform_cycles(latency) == transform and fft.bench_fft_cycles(latency) == bench


def test_transform_length():
    # The testbench's transforms run from 5,180 to 5,238 cycles on the 105 MHz
    # RTL (release run 010) and from 5,190 to 5,247 cycles on the 115 MHz RTL
    # (the bench of the grade's sign-off configuration, at 8.70 ns)
    limit = 5400
    for latency, transform, bench in ((fft.BUTTERFLY_LATENCY, 5180, 5238), (fft.BUTTERFLY_LATENCY_115, 5190, 5247)):
        check("transform length with a butterfly of %d cycles" % latency,
              transform_length_matches(latency, transform, bench) and fft.bench_fft_cycles(latency) <= limit,
              "%d cycles from the first read to the last write, testbench figure %d, limit %d"
              % (fft.transform_cycles(latency), fft.bench_fft_cycles(latency), limit))
    check("transform length check rejects the 105 MHz butterfly for the 115 MHz figures",
          not transform_length_matches(fft.BUTTERFLY_LATENCY, 5190, 5247))


def test_nco_table():
    differences = 0
    for m in range(256):
        cosine = fft.round_half_away(127 * math.cos(2 * math.pi * m / 256))
        sine = fft.round_half_away(127 * math.sin(2 * math.pi * m / 256))
        if (cosine, sine) != (lane.COSINE[m], lane.SINE[m]):
            differences += 1
    check("NCO quarter-wave table", differences == 0 and len(lane.QUARTER) == 65,
          "%d of 256 phases differ from direct rounding" % differences)


def cordic_worst(minimum):
    generator = random.Random(11)
    worst = 0.0
    for _ in range(4000):
        angle = generator.uniform(-math.pi / 2, math.pi / 2)
        size = generator.uniform(minimum, 1 << 23)
        x = int(size * math.cos(angle))
        y = int(size * math.sin(angle))
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        worst = max(worst, abs(lane.cordic_angle(x, y) - exact))
    return worst


def test_cordic():
    worst = cordic_worst(10000)
    check("wrap CORDIC accuracy", worst <= 5.0, "worst %.2f units of 2^-16 cycle for inputs of 10,000 and more" % worst)
    saved = list(lane.ARCTAN)
    lane.ARCTAN[:] = [value if i != 3 else value + 40 for i, value in enumerate(saved)]
    try:
        broken = cordic_worst(10000)
    finally:
        lane.ARCTAN[:] = saved
    check("CORDIC check rejects a wrong arctan entry", broken > 5.0, "worst %.1f units" % broken)
    check("CORDIC sign", lane.cordic_angle(1000, 1000) > 0 and lane.cordic_angle(1000, -1000) < 0
          and abs(lane.cordic_angle(1 << 20, 0)) <= 1, "45 degrees gives %d" % lane.cordic_angle(1000, 1000))


def test_loop_error():
    # s_(i-1) = (100, 0) has bit length 7, so e is shifted right by 4
    cases = [((100, 10), (100, 0), (10 * 100) >> 4),
             ((-100, -10), (100, 0), (10 * 100) >> 4),
             ((0, 5), (3, 0), (15 << 6)),
             ((2047, 2047), (2047, -2047), (2 * 2047 * 2047) >> 12),
             ((2047, 2047), (1, 0), 2047 << 8)]
    results = [lane.loop_error(current, previous) for current, previous, _ in cases]
    expected = [value if abs(value) <= 32767 else 32767 for _, _, value in cases]
    check("loop error and normalisation", results == expected, "%s against %s" % (results, expected))


def clean_user_residuals(phase, frequency, delay, amplitude=40.0):
    sent = stimulus.User(phase, amplitude, frequency, 0.3, delay, seed=5)
    waveform = sent.waveform()
    samples = [(stimulus.quantize(value.real), stimulus.quantize(value.imag)) for value in waveform]
    return sent, samples


def test_replay():
    mismatched = []
    cancelled = []
    for phase in (0, 1, 128, 256, 300, 1023):
        sent, samples = clean_user_residuals(phase, 0.2 / 1024, 0.3)
        residuals = [samples[(phase + r) % 8192] for r in range(8192)]
        outcome = lane.despread(residuals, phase, 0, 3, 6, 256)
        replay = [outcome.store.chip_phase(c) for c in range(8192)]
        if replay != outcome.chip_phases:
            mismatched.append(phase)
        for read_phase in (phase, (phase + 517) % 8192):
            regenerated = lane.regenerate(outcome.store, read_phase)
            frame = [samples[(read_phase + r) % 8192] for r in range(8192)]
            left = lane.cancel(frame, regenerated)
            ratio = evaluate.integer_energy(left) / evaluate.integer_energy(frame)
            cancelled.append(ratio)
    check("cancel NCO replays the despread phase of every chip", not mismatched,
          "phases with a mismatch: %s" % mismatched)
    worst = max(cancelled)
    check("noise-free user cancelled", worst < 0.02,
          "worst residual energy %.1f dB over 12 start points" % evaluate.ratio_db(worst))


def test_loop_pull_in():
    results = []
    for bins in (0.4, -0.4):
        sent, samples = clean_user_residuals(300, bins / 1024, 0.2, amplitude=30.0)
        residuals = [samples[(300 + r) % 8192] for r in range(8192)]
        outcome = lane.despread(residuals, 300, 0, 3, 6, 256)
        error_bins = (outcome.frequency - bins * 16384) / 16384
        results.append((bins, outcome.lock, round(error_bins, 3), evaluate.tracked_errors(outcome.soft, sent.data)))
    check("loop pulls in 0.4 bin from a zero start", all(lock and abs(error) < 0.05 and not wrong
                                                          for _, lock, error, wrong in results),
          "(offset, lock, final error in bins, symbol errors) %s" % results)


def test_schedule():
    generator = random.Random(21)
    failures = 0
    for trial in range(300):
        phases = [generator.randrange(8192) for _ in range(8)]
        starts = frame_model.schedule(phases)
        try:
            frame_model.check_rules(phases, starts)
            if trial < 10:
                frame_model.check_schedule(phases, starts)
        except RuntimeError:
            failures += 1
    check("lane schedule over 300 random sets of eight phases", failures == 0,
          "%d failures, rules checked on all, cycle by cycle on 10" % failures)
    rejected = 0
    for check_function in (frame_model.check_rules, frame_model.check_schedule):
        try:
            check_function([100, 102], [0, 1])
        except RuntimeError:
            rejected += 1
    check("schedule checks reject two lanes on one bank", rejected == 2)


def test_peaks():
    accumulator = [10] * 1025
    accumulator[0] = 900
    accumulator[1] = 300
    accumulator[400] = 200
    accumulator[401] = 800
    accumulator[402] = 100
    accumulator[700] = 500
    accumulator[701] = 500
    accumulator[1022] = 20
    accumulator[1023] = 700
    level = search.threshold_level(accumulator, 0x60)
    found = [(phase, amplitude) for phase, amplitude, _ in search.peaks(accumulator, 0x60)]
    expected = [(0, 900), (400, 800), (700, 500), (1022, 700)]
    check("peak rule and tap pair", found == expected, "level %d, peaks %s" % (level, found))

    # Bin 1,024 takes part in the peak rule but not in the mean
    accumulator[1024] = 100000
    check("mean over bins 0 to 1,023 only", search.threshold_level(accumulator, 0x60) == level,
          "level %d with a large bin 1,024" % search.threshold_level(accumulator, 0x60))
    edge = [10] * 1025
    edge[1022] = 100
    edge[1023] = 300
    edge[1024] = 700
    found = [(phase, amplitude, k) for phase, amplitude, k in search.peaks(edge, 0x60)]
    edge[1022] = 10
    edge[1023] = 0
    alone = [(phase, amplitude, k) for phase, amplitude, k in search.peaks(edge, 0x60)]
    check("peak in bin 1,024 gives p = 1,023", found == [(1023, 700, 1024)] and alone == [(1023, 700, 1024)],
          "with bin 1,023 at 300 %s, at 0 %s" % (found, alone))
    edge[1023] = 70000
    check("amplitude limited to 65,535", search.peaks(edge, 0x60)[0][1] == 65535)


def phase_edge_user(delay):
    sent = stimulus.User(1023, 30, 0.1 / 1024, 0.4, delay, seed=12)
    words, samples, clean = stimulus.make_frame([sent], 6.0, 33)
    return search.search([top.unpack_sample(word) for word in words], 0, 2)


def test_phase_1023():
    # A late user at p = 1,023 puts most of its energy in bin 1,024
    accumulator = phase_edge_user(0.6)
    found = [(phase, k) for phase, _, k in search.peaks(accumulator, 0x60)]
    check("user at p = 1,023 with energy in bin 1,024 gives p = 1,023", found == [(1023, 1024)],
          "bins 1,022 to 1,024 %s, peaks (p, bin) %s" % (accumulator[1022:], found))
    accumulator = phase_edge_user(0.3)
    found = [(phase, k) for phase, _, k in search.peaks(accumulator, 0x60)]
    check("user at p = 1,023 with its peak in bin 1,023 gives p = 1,023", found == [(1023, 1023)],
          "bins 1,022 to 1,024 %s, peaks (p, bin) %s" % (accumulator[1022:], found))
    accumulator[1024] = 0
    found = [(phase, k) for phase, _, k in search.peaks(accumulator, 0x60)]
    check("phase check rejects a bin 1,024 that reads 0", found != [(1023, 1023)], "peaks (p, bin) %s" % found)


def test_table_rules():
    table = empty_table()
    counters = {"peaks_dropped": 0, "table_full_events": 0, "symbols_dropped": 0}
    found = set()
    accumulator = [10] * 1025
    accumulator[300] = 800
    search.detect(accumulator, -1, 0x60, table, found, counters)
    accumulator[300] = 900
    accumulator[301] = 850
    search.detect(accumulator, 0, 0x60, table, found, counters)
    first = (table[0].phase, table[0].amplitude, table[0].hypothesis, table[0].frequency)
    accumulator[300] = 700
    search.detect(accumulator, 1, 0x60, table, found, counters)
    second = (table[0].phase, table[0].amplitude, table[0].hypothesis)
    check("detect replaces a weaker entry of this iteration", first == (300, 900, 0, 0) and second == (300, 900, 0)
          and table[1].state == FREE, "after hypothesis 0 %s, after 1 %s" % (first, second))
    table[0].state = CANCELLED
    accumulator = [10] * 1025
    accumulator[301] = 2000
    events = search.detect(accumulator, 0, 0x60, table, set(), counters)
    check("detect ignores the residual of a cancelled user", events[0][0] == "duplicate" and table[1].state == FREE)
    full = [Entry(phase=4 * n + 2, state=DESPREAD) for n in range(128)]
    accumulator = [10] * 1025
    accumulator[900] = 3000
    search.detect(accumulator, 0, 0x60, full, set(), counters)
    check("a peak is dropped and counted on a full table", counters["peaks_dropped"] == 1)


def test_fifo():
    # Five lanes finish their symbols 256 cycles apart while tready is low from
    # symbol 20 on: 11 entries stay free for non-last symbols
    finish = [(256 * i + 255 + k, k, k, i) for i in range(32) for k in range(5)]
    finish.sort()
    low_from = 256 * 20 + 100
    fifo = frame_model.SymbolFifo(range(5))
    sent, dropped = fifo.run(finish, lambda cycle: not (low_from <= cycle <= 9000), 9200)
    lasts = sum(1 for item in sent if item[3] == 31)
    check("symbol FIFO keeps one entry per lane for its last symbol",
          len(dropped) == 5 * 11 - 11 and lasts == 5 and len(sent) == 160 - len(dropped),
          "%d sent, %d dropped, %d last symbols sent" % (len(sent), len(dropped), lasts))


def test_search():
    sent = stimulus.User(517, 30, 1.05 / 1024, 0.2, 0.25, seed=9)
    words, samples, clean = stimulus.make_frame([sent], 6.0, 31)
    frame = [top.unpack_sample(word) for word in words]
    results = []
    for hypothesis in (0, 1, 2):
        found = search.peaks(search.search(frame, hypothesis, 1), 0x60)
        results.append([(phase, amplitude) for phase, amplitude, _ in found])
    strongest = max(range(3), key=lambda h: max([a for _, a in results[h]] + [0]))
    check("search finds a user at its phase and hypothesis",
          results[1] and results[1][0][0] == 517 and strongest == 1, "peaks per hypothesis %s" % results)


def float_accumulator(frame, hypothesis, segments):
    # Direct correlation in floating point: the engine's scaling (x << 7, code
    # at 16384, product >> 6, two divisions by 1024) leaves correlation / 32
    x = numpy.array([complex(i, q) for i, q in frame])
    reference = numpy.zeros(1025)
    for segment in range(segments):
        chips = numpy.array([code.chip_sign(256 * segment + m) for m in range(256)])
        rotated = chips * numpy.exp(-2j * math.pi * hypothesis * numpy.arange(256) / 1024)
        for block in range(2):
            lags = 512 + block
            window = x[(256 * segment + 512 * block + numpy.arange(1024)) % 8192]
            correlation = numpy.array([numpy.sum(window[l:l + 256] * rotated) for l in range(lags)]) / 32
            re = numpy.abs(correlation.real)
            im = numpy.abs(correlation.imag)
            reference[512 * block:512 * block + lags] += numpy.maximum(re, im) + numpy.minimum(re, im) / 2
    return reference


def test_search_against_float():
    users = [stimulus.User(517, 30, 1.05 / 1024, 0.2, 0.25, seed=9),
             stimulus.User(100, 20, -0.3 / 1024, 0.6, 0.1, seed=3)]
    words, samples, clean = stimulus.make_frame(users, 6.0, 31)
    frame = [top.unpack_sample(word) for word in words]
    accumulator = numpy.array(search.search(frame, 1, 2), dtype=float)
    worst = float(numpy.max(numpy.abs(accumulator - float_accumulator(frame, 1, 2))))
    wrong = float(numpy.max(numpy.abs(accumulator - float_accumulator(frame, -1, 2))))
    # Three transforms and the product round on the way, so the bins differ by a few LSB
    check("search accumulator against a floating-point correlation", worst <= 12.0,
          "hypothesis 1, two segments, worst %.1f LSB on a peak of %d" % (worst, accumulator[517]))
    check("search comparison rejects the wrong hypothesis sign", wrong > 12.0, "worst %.1f LSB" % wrong)


def case_frame(name):
    case = [item for item in make_cases.CASES if item["name"] == name][0]
    words, samples, clean = stimulus.make_frame(case["users"], case["noise"], case["seed"])
    return case, [top.unpack_sample(word) for word in words]


def test_hypothesis_amplitudes():
    # The workload user at p = 389 lies 1.05 bins up, and a shift by 4 gave its
    # hypotheses 0 and 1 the same amplitude
    case, frame = case_frame("workload")
    amplitudes = []
    for hypothesis in (0, 1):
        found = search.peaks(search.search(frame, hypothesis, case["config"]["segments"]), case["config"]["threshold"])
        amplitudes.append([amplitude for phase, amplitude, _ in found if phase == 389][0])
    table = empty_table()
    counters = {"peaks_dropped": 0, "table_full_events": 0, "symbols_dropped": 0}
    found = set()
    for hypothesis in (-1, 0, 1):
        accumulator = search.search(frame, hypothesis, case["config"]["segments"])
        search.detect(accumulator, hypothesis, case["config"]["threshold"], table, found, counters)
    entry = [entry for entry in table if entry.state != FREE and entry.phase == 389][0]
    check("neighbouring hypotheses of the user at p = 389 differ in amplitude",
          amplitudes[0] < amplitudes[1] and entry.hypothesis == 1,
          "amplitudes %s on hypotheses 0 and 1, entry on hypothesis %d" % (amplitudes, entry.hypothesis))
    shifted = [amplitude >> 4 for amplitude in amplitudes]
    check("amplitude check rejects the amplitude shifted by 4", not shifted[0] < shifted[1],
          "shifted amplitudes %s" % shifted)


def despread_case(name, make_wrap_step=None):
    # Lanes of the case's first pass, which read the frame without a cancel user
    case, frame = case_frame(name)
    config = top.clamp_config(case["config"])
    saved = lane.wrap_step
    try:
        outcomes = []
        for sent in case["users"]:
            if make_wrap_step is not None:
                lane.wrap_step = make_wrap_step()
            residuals = [frame[(sent.phase + r) % 8192] for r in range(8192)]
            outcome = lane.despread(residuals, sent.phase, fft.wrap(config["hyp_first"] << 14, 24),
                                    config["kp"], config["ki"], config["lock_threshold"])
            magnitudes = [abs(complex(*s)) for s in outcome.soft]
            outcomes.append((sent.phase, round(float(min(magnitudes) / numpy.median(magnitudes)), 2),
                             evaluate.differential_errors(outcome.soft, sent.data)))
    finally:
        lane.wrap_step = saved
    return outcomes


WRAP_STEP = lane.wrap_step


def direct_wrap_step():
    # The earlier rule, angle of s_i conj(s_0) after the sign removal, handed
    # to the sum as increments so that theta_i becomes that angle
    state = {"first": None, "last": 0}
    original = WRAP_STEP

    def step(current, previous):
        if state["first"] is None:
            state["first"] = previous
        value, angle = original(current, state["first"])
        alpha = angle - state["last"]
        state["last"] = angle
        return value, alpha
    return step


def test_wrap():
    outcomes = despread_case("wrap_loop_error")
    check("wrap keeps the straddling symbol of the slow-loop users",
          all(ratio >= 0.5 and errors == 0 for _, ratio, errors in outcomes),
          "(p, weakest to median, differential errors) %s" % outcomes)
    outcomes = despread_case("wrap_loop_error", direct_wrap_step)
    check("wrap check rejects the direct comparison with s_0", any(ratio < 0.5 for _, ratio, _ in outcomes),
          "(p, weakest to median, differential errors) %s" % outcomes)


def wrap_sources():
    sources = []
    for phase in (300, 502):
        sent, samples = clean_user_residuals(phase, 0.3 / 1024, 0.2)
        residuals = [samples[(phase + r) % 8192] for r in range(8192)]
        outcome = lane.despread(residuals, phase, 0, 3, 6, 384)
        source = outcome.wrap_theta_source
        theta = fft.wrap(sum(alpha for i, _, alpha, _ in outcome.angles if i <= source), 16)
        frequency = outcome.store.symbol_frequency[outcome.wrap_index >> 8]
        expected = ((-theta << 8) - frequency * phase) & lane.PHASE_MASK
        sources.append((phase, outcome.wrap_index, source, outcome.store.wrap_phase == expected))
    return sources


def test_wrap_timing():
    # Read index 7,690 of p = 502 lies 10 chips into symbol 30, before theta_29 is ready
    sources = wrap_sources()
    check("wrap takes the latest ready theta_i, summed from alpha_i",
          sources == [(300, 7892, 29, True), (502, 7690, 28, True)],
          "(p, w, source symbol, phase matches) %s" % sources)
    saved = lane.CORDIC_LATENCY
    lane.CORDIC_LATENCY = 0
    try:
        broken = wrap_sources()
    finally:
        lane.CORDIC_LATENCY = saved
    check("wrap timing check rejects a CORDIC latency of 0", broken != sources,
          "(p, w, source symbol, phase matches) %s" % broken)


def reset_values(text):
    # Field resets from the register map's content column, "name (..., reset N)"
    start = text.index("Register map")
    section = " ".join(text[start:text.index("Other offsets", start)].split())
    values = {}
    field = r"([a-z_]+)(?:, [^\s(),]+)? \((?:[^()]*, )?reset (-?(?:0x[0-9A-Fa-f]+|[0-9]+))\)"
    for match in re.finditer(field, section):
        values[match.group(1)] = int(match.group(2), 0)
    return values


def reset_mismatches(text):
    values = reset_values(text)
    wrong = {name: (values.get(name), value) for name, value in top.DEFAULTS.items() if values.get(name) != value}
    return values, wrong


def test_reset_values():
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "interface.rst")
    if not os.path.exists(path):
        check("register reset values match the interface specification", False, "no file %s" % path)
        return
    text = open(path).read()
    values, wrong = reset_mismatches(text)
    check("register reset values match the interface specification", not wrong,
          "%d fields read, (specification, model) where they differ: %s" % (len(values), wrong))
    changed = re.sub(r"lock_threshold \(reset [0-9]+\)", "lock_threshold (reset 256)", text)
    values, wrong = reset_mismatches(changed)
    check("reset check rejects a lock_threshold reset of 256", "lock_threshold" in wrong, "differences %s" % wrong)


def test_cases_up_to_date():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    if not os.path.isdir(folder):
        check("generated cases match tests/cases", False, "no folder %s" % folder)
        return
    stale = []
    for case in make_cases.CASES:
        files, _ = make_cases.build_case(case)
        for name, text in files.items():
            path = os.path.join(folder, case["name"], name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(case["name"] + "/" + name)
    check("generated cases match tests/cases", not stale, "%d cases, stale files: %s" % (len(make_cases.CASES), stale))


TESTS = [test_code, test_twiddles, test_transforms, test_bad_input_detected, test_nco_table, test_cordic,
         test_loop_error, test_loop_pull_in, test_replay, test_schedule, test_peaks, test_phase_1023, test_table_rules,
         test_fifo, test_search, test_search_against_float, test_hypothesis_amplitudes, test_wrap, test_wrap_timing,
         test_reset_values, test_transform_length,
         test_cases_up_to_date]


def main():
    for test in TESTS:
        try:
            test()
        except Exception as error:
            check(test.__name__, False, "raised %r" % error)
    if FAILURES:
        print("%d self-test(s) failed" % len(FAILURES))
        return 1
    print("all self-tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
