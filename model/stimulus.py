# Frames of users, noise and 8-bit quantization for the cases

import cmath
import math
import random

from . import code


class User:
    def __init__(self, phase, amplitude, frequency=0.0, carrier_phase=0.0, delay=0.0, data=None, seed=0):
        # frequency in cycles per chip, carrier_phase in cycles, delay in chips (0 to 1)
        self.phase = phase
        self.amplitude = amplitude
        self.frequency = frequency
        self.carrier_phase = carrier_phase
        self.delay = delay
        if data is None:
            generator = random.Random(seed)
            data = [generator.choice((1, -1)) for _ in range(32)]
        self.data = list(data)

    def chip_value(self, k):
        return self.data[(k % 8192) >> 8] * code.chip_sign(k)

    def waveform(self):
        # Tap amplitudes sqrt(1 - delay) and sqrt(delay) split the energy as 1 - delay and delay
        early = math.sqrt(1.0 - self.delay)
        late = math.sqrt(self.delay)
        samples = []
        for n in range(8192):
            k = (n - self.phase) % 8192
            value = early * self.chip_value(k) + late * self.chip_value(k - 1)
            carrier = cmath.exp(2j * math.pi * (self.frequency * n + self.carrier_phase))
            samples.append(self.amplitude * value * carrier)
        return samples

    def describe(self):
        return {"phase": self.phase, "amplitude": self.amplitude, "frequency_cycles_per_chip": self.frequency,
                "frequency_bins": self.frequency * 1024, "carrier_phase_cycles": self.carrier_phase,
                "delay_chips": self.delay, "data": self.data}


def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def make_frame(users, noise_sigma, seed):
    # Noise from Python's own generator, whose stream is fixed for a given seed
    generator = random.Random(seed)
    clean = [0j] * 8192
    for user in users:
        for n, value in enumerate(user.waveform()):
            clean[n] += value
    samples = []
    words = []
    for n in range(8192):
        noisy = clean[n] + complex(generator.gauss(0.0, noise_sigma), generator.gauss(0.0, noise_sigma))
        i = quantize(noisy.real)
        q = quantize(noisy.imag)
        samples.append((i, q))
        words.append((q & 0xFF) << 8 | (i & 0xFF))
    return words, samples, clean
