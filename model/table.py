# User table entries and their two words

FREE = 0
DETECTED = 1
DESPREAD = 2
CANCELLED = 3

ENTRIES = 128


class Entry:
    def __init__(self, phase=0, lock=0, state=FREE, amplitude=0, frequency=0, hypothesis=0):
        self.phase = phase
        self.lock = lock
        self.state = state
        self.amplitude = amplitude
        self.frequency = frequency
        self.hypothesis = hypothesis

    def words(self):
        word0 = (self.phase & 0x3FF) | (self.lock & 1) << 10 | (self.state & 3) << 12 | (self.amplitude & 0xFFFF) << 16
        word1 = (self.frequency & 0xFFFFFF) | (self.hypothesis & 0xFF) << 24
        return word0, word1

    def copy(self):
        return Entry(self.phase, self.lock, self.state, self.amplitude, self.frequency, self.hypothesis)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def from_words(word0, word1):
    return Entry(phase=word0 & 0x3FF,
                 lock=(word0 >> 10) & 1,
                 state=(word0 >> 12) & 3,
                 amplitude=(word0 >> 16) & 0xFFFF,
                 frequency=signed(word1, 24),
                 hypothesis=signed(word1 >> 24, 8))


def empty_table():
    return [Entry() for _ in range(ENTRIES)]


def table_words(table):
    words = []
    for entry in table:
        words.extend(entry.words())
    return words
