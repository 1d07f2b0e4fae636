# One frame through the whole block: search, detect, report, passes, iterations

from . import frame as frame_model
from . import search as search_model
from .fft import wrap
from .table import CANCELLED, DESPREAD, DETECTED, empty_table

DEFAULTS = {
    "hyp_count": 5,
    "hyp_first": -2,
    "segments": 32,
    "max_iter": 2,
    "threshold": 0x60,
    "kp": 3,
    "ki": 6,
    "lock_threshold": 384,
}


def clamp_config(config):
    values = dict(DEFAULTS)
    values.update(config)
    values["hyp_count"] = max(1, values["hyp_count"] & 0x1F)
    values["hyp_count"] = min(16, values["hyp_count"])
    values["segments"] = max(1, min(32, values["segments"] & 0x3F))
    values["max_iter"] = max(1, values["max_iter"] & 0xF)
    return values


def register_words(config):
    search = ((config["hyp_count"] & 0x1F)
              | (config["hyp_first"] & 0xFF) << 8
              | (config["segments"] & 0x3F) << 16
              | (config["max_iter"] & 0xF) << 24)
    detect = config["threshold"] & 0xFF
    loop = (config["kp"] & 0xF) | (config["ki"] & 0xF) << 4 | (config["lock_threshold"] & 0xFFFF) << 8
    return search, detect, loop


def symbol_word(soft, index, user, lock, lane):
    return ((soft[0] & 0xFFFF)
            | (soft[1] & 0xFFFF) << 16
            | (index & 0x1F) << 32
            | (user & 0x7F) << 37
            | (lock & 1) << 44
            | (lane & 0x7) << 45)


def always_ready(pass_number, cycle):
    return True


def unpack_sample(word):
    i = word & 0xFF
    q = (word >> 8) & 0xFF
    return (i - 256 if i & 0x80 else i, q - 256 if q & 0x80 else q)


class FrameResult:
    pass


def run_frame(samples, config, table_in=None, lanes=5, frame_count=0, tready=always_ready, check=True):
    # samples are s_axis_tdata words or (I, Q) pairs; tready(pass_number,
    # pass_cycle) is the decoder's ready
    config = clamp_config(config)
    frame = [tuple(value) if isinstance(value, (tuple, list)) else unpack_sample(value) for value in samples]
    assert len(frame) == 8192
    table = [entry.copy() for entry in table_in] if table_in is not None else empty_table()
    counters = {"peaks_dropped": 0, "table_full_events": 0, "symbols_dropped": 0}

    reports = []
    report_last = []
    symbols = []
    symbol_last = []
    passes = []
    iterations = []
    pass_number = 0

    for iteration in range(config["max_iter"]):
        record = {"iteration": iteration, "hypotheses": []}
        found = set()
        for n in range(config["hyp_count"]):
            hypothesis = wrap(config["hyp_first"] + n, 8)
            accumulator = search_model.search(frame, hypothesis, config["segments"])
            level = search_model.threshold_level(accumulator, config["threshold"])
            events = search_model.detect(accumulator, hypothesis, config["threshold"], table, found, counters)
            record["hypotheses"].append({"hypothesis": hypothesis, "sum": sum(accumulator),
                                         "threshold_level": level, "events": events,
                                         "accumulator": accumulator})
        users = sorted(index for index in found if table[index].state == DETECTED)
        record["users"] = users
        iterations.append(record)
        if not users:
            break

        for position, index in enumerate(users):
            reports.append(search_model.report_word(table[index], index, iteration, frame_count))
            report_last.append(1 if position == len(users) - 1 else 0)

        groups = [users[g:g + lanes] for g in range(0, len(users), lanes)]
        previous = [None] * lanes
        for g in range(len(groups) + 1):
            tasks = []
            for k in range(lanes):
                task = frame_model.LaneTask(k)
                if g < len(groups) and k < len(groups[g]):
                    index = groups[g][k]
                    task.despread_user = index
                    task.despread_phase = table[index].phase
                    task.despread_frequency = table[index].frequency
                if previous[k] is not None:
                    task.cancel_user, task.cancel_store = previous[k]
                tasks.append(task)

            outcome = frame_model.run_pass(frame, tasks, config["kp"], config["ki"], config["lock_threshold"],
                                           check=check)

            for task in tasks:
                if task.cancel_user is not None:
                    table[task.cancel_user].state = CANCELLED
            previous = [None] * lanes
            for k, result in outcome.despread.items():
                index = tasks[k].despread_user
                table[index].state = DESPREAD
                table[index].frequency = result.frequency
                table[index].amplitude = result.amplitude
                table[index].lock = result.lock
                previous[k] = (index, result.store)

            fifo = frame_model.SymbolFifo(outcome.despread.keys())
            this_pass = pass_number
            sent, dropped = fifo.run(outcome.finish, lambda cycle: tready(this_pass, cycle))
            for cycle, k, index, i in sent:
                result = outcome.despread[k]
                symbols.append(symbol_word(result.soft[i], i, index, result.lock_flags[i], k))
                symbol_last.append(1 if i == 31 else 0)
            counters["symbols_dropped"] = min(counters["symbols_dropped"] + len(dropped), 65535)

            reading = [start for start in outcome.starts if start is not None]
            pass_end = max(reading) + 8192 + frame_model.DRAIN_CYCLES if reading else 0
            passes.append({"pass": pass_number, "iteration": iteration, "group": g, "tasks": tasks,
                           "outcome": outcome, "sent": sent, "dropped": dropped,
                           "fifo_drained": fifo.drained, "pass_end": pass_end})
            pass_number += 1

    result = FrameResult()
    result.reports = reports
    result.report_last = report_last
    result.symbols = symbols
    result.symbol_last = symbol_last
    result.table = table
    result.counters = counters
    result.passes = passes
    result.iterations = iterations
    result.frame = frame
    result.config = config
    result.figures = {
        "reports": len(reports),
        "symbols": len(symbols),
        "passes": len(passes),
        "iterations": len(iterations),
        "symbols_dropped": counters["symbols_dropped"],
        "peaks_dropped": counters["peaks_dropped"],
    }
    return result
