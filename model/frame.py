# Frame store, lane schedule, passes in cycle order and the symbol FIFO

from . import lane as lane_model
from .fft import frame_bank, frame_word
from .table import CANCELLED, DESPREAD

SETUP_CYCLES = 256
DRAIN_CYCLES = 8
WRITEBACK_CYCLES = 6
SYMBOL_VALID_CYCLES = 7
FIFO_ENTRIES = 16


def circular_distance(a, b):
    d = (a - b) % 8192
    return min(d, 8192 - d)


def schedule(read_phases):
    # read_phases[k] is p_read of lane k, or None for a lane that does not read
    starts = [None] * len(read_phases)
    placed = []
    for k, phase in enumerate(read_phases):
        if phase is None:
            continue
        for start in range(256):
            e = (start - phase) % 8192
            if e % 2:
                continue
            good = True
            for other_start, other_e in placed:
                if (e // 2) % 8 == (other_e // 2) % 8:
                    good = False
                elif circular_distance(e, other_e) < 8:
                    good = False
                elif start == other_start:
                    good = False
                if not good:
                    break
            if good:
                starts[k] = start
                placed.append((start, e))
                break
        else:
            raise RuntimeError("no start cycle for lane %d" % k)
    return starts


def check_rules(read_phases, starts):
    placed = [(starts[k], (starts[k] - phase) % 8192) for k, phase in enumerate(read_phases) if phase is not None]
    for n, (start, e) in enumerate(placed):
        if e % 2 or not 0 <= start <= 255:
            raise RuntimeError("start %d gives an odd offset or lies outside 0 to 255" % start)
        for other_start, other_e in placed[:n]:
            if (e // 2) % 8 == (other_e // 2) % 8 or circular_distance(e, other_e) < 8 or start == other_start:
                raise RuntimeError("starts %d and %d break the schedule rules" % (other_start, start))


def check_schedule(read_phases, starts):
    # Bank, word and port conflicts of one pass, cycle by cycle
    reads = {}
    writes = {}
    active = [k for k, phase in enumerate(read_phases) if phase is not None]
    for k in active:
        for r in range(8192):
            n = (read_phases[k] + r) % 8192
            cycle = starts[k] + r
            bank = frame_bank(n)
            key = (cycle, bank)
            if key in reads:
                raise RuntimeError("lanes %d and %d read bank %d in cycle %d" % (reads[key][0], k, bank, cycle))
            reads[key] = (k, frame_word(n))
            wkey = (cycle + WRITEBACK_CYCLES, bank)
            writes.setdefault(wkey, []).append((k, frame_word(n)))
    for key, items in writes.items():
        if len(items) > 1:
            raise RuntimeError("two write-backs to bank %d in cycle %d" % (key[1], key[0]))
        if key in reads and reads[key][1] == items[0][1]:
            raise RuntimeError("read and write of one word in bank %d, cycle %d" % (key[1], key[0]))
    finish = {}
    for k in active:
        for i in range(32):
            cycle = starts[k] + 256 * i + 255
            if cycle in finish:
                raise RuntimeError("lanes %d and %d finish a symbol in cycle %d" % (finish[cycle], k, cycle))
            finish[cycle] = k


class LaneTask:
    def __init__(self, lane, despread_user=None, despread_phase=None, despread_frequency=None,
                 cancel_user=None, cancel_store=None):
        self.lane = lane
        self.despread_user = despread_user
        self.despread_phase = despread_phase
        self.despread_frequency = despread_frequency
        self.cancel_user = cancel_user
        self.cancel_store = cancel_store

    def read_phase(self):
        if self.despread_user is not None:
            return self.despread_phase
        if self.cancel_user is not None:
            return self.cancel_store.phase
        return None


class PassResult:
    pass


def run_pass(frame, tasks, kp, ki, lock_threshold, check=True):
    # Runs one pass on frame (a list of (I, Q), changed in place)
    read_phases = [task.read_phase() for task in tasks]
    starts = schedule(read_phases)
    if check:
        check_schedule(read_phases, starts)

    regenerated = {}
    for task in tasks:
        if task.cancel_user is not None:
            regenerated[task.lane] = lane_model.regenerate(task.cancel_store, read_phases[task.lane])

    active = [task for task in tasks if read_phases[task.lane] is not None]
    residuals = {task.lane: [None] * 8192 for task in active}
    for n in range(8192):
        order = sorted(active, key=lambda task: starts[task.lane] + (n - read_phases[task.lane]) % 8192)
        value = frame[n]
        for task in order:
            r = (n - read_phases[task.lane]) % 8192
            if task.cancel_user is not None:
                g = regenerated[task.lane][r]
                value = (lane_model.sat8(value[0] - g[0]), lane_model.sat8(value[1] - g[1]))
            residuals[task.lane][r] = value
        frame[n] = value

    result = PassResult()
    result.starts = starts
    result.read_phases = read_phases
    result.despread = {}
    result.finish = []
    for task in active:
        if task.despread_user is None:
            continue
        outcome = lane_model.despread(residuals[task.lane], task.despread_phase, task.despread_frequency,
                                      kp, ki, lock_threshold)
        result.despread[task.lane] = outcome
        for i in range(32):
            result.finish.append((starts[task.lane] + 256 * i + 255, task.lane, task.despread_user, i))
    result.finish.sort()
    result.store_peak = {task.lane: store_occupancy(task, read_phases[task.lane]) for task in active}
    return result


def store_occupancy(task, read_phase):
    # Largest number of store entries in use at once: cancel symbols still to be
    # replayed plus despread symbols already written
    if task.cancel_user is None:
        return 32 if task.despread_user is not None else 0
    start = (read_phase - task.cancel_store.phase) % 8192
    last_use = {}
    for r in range(8192):
        last_use[((start + r) % 8192) >> 8] = r
    peak = 0
    for r in range(0, 8192):
        needed = sum(1 for j, last in last_use.items() if last >= r)
        written = (r // 256) if task.despread_user is not None else 0
        peak = max(peak, needed + written)
    return peak


class SymbolFifo:
    # Per-cycle model of the merge FIFO in one pass, which it starts empty;
    # tready(cycle) gives the decoder's ready in pass cycles
    def __init__(self, lanes_with_last):
        self.entries = []
        self.pending = set(lanes_with_last)
        self.sent = []
        self.dropped = []
        self.drained = None

    def run(self, finish, tready, limit=1 << 20):
        arrivals = {}
        for cycle, lane, user, index in finish:
            arrivals.setdefault(cycle + SYMBOL_VALID_CYCLES, []).append((lane, user, index))
        last_arrival = max(arrivals) if arrivals else -1
        cycle = 0
        while cycle <= last_arrival or self.entries:
            if cycle >= limit:
                raise RuntimeError("symbol FIFO not drained after %d cycles" % limit)
            for lane, user, index in arrivals.get(cycle, []):
                free = FIFO_ENTRIES - len(self.entries)
                if index == 31:
                    assert free >= 1
                    self.entries.append((lane, user, index))
                    self.pending.discard(lane)
                elif free > len(self.pending):
                    self.entries.append((lane, user, index))
                else:
                    self.dropped.append((cycle, lane, user, index))
            if self.entries and tready(cycle):
                self.sent.append((cycle,) + self.entries.pop(0))
            cycle += 1
        self.drained = cycle
        return self.sent, self.dropped
