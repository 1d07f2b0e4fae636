# Writes the testbench cases, python3 -m model.make_cases --out tests/cases

import argparse
import json
import os
import re
import statistics
import sys

from . import evaluate
from . import stimulus
from . import top
from .table import table_words

LANES = 3
BIN = 1.0 / 1024


def user(phase, amplitude, bins, carrier, delay, seed, data=None):
    return stimulus.User(phase, amplitude, bins * BIN, carrier, delay, data=data, seed=seed)


def alternating():
    return [1 if i % 2 == 0 else -1 for i in range(32)]


CASES = [
    {
        "name": "workload",
        "purpose": ("Six users of different phases, amplitudes, hypotheses and delays in two groups, so three "
                    "passes, then a search of the residual; tready always high."),
        "users": [user(37, 34, -0.95, 0.11, 0.15, 101),
                  user(211, 28, 0.05, 0.47, 0.3, 102),
                  user(389, 36, 1.05, 0.83, 0.05, 103),
                  user(604, 30, 0.0, 0.29, 0.4, 104),
                  user(822, 32, -1.05, 0.62, 0.2, 105),
                  user(955, 28, 0.95, 0.05, 0.35, 106)],
        "noise": 8.0, "seed": 1001,
        "config": {"hyp_count": 3, "hyp_first": -1, "segments": 2, "max_iter": 2, "threshold": 0x40},
        "expect": [(37, -1), (211, 0), (389, 1), (604, 0), (822, -1), (955, 1)],
    },
    {
        "name": "phase_edges",
        "purpose": "Users at p = 0 and p = 1023 on different hypotheses, both detected with their phase and hypothesis.",
        "users": [user(0, 26, -0.8, 0.2, 0.2, 201),
                  user(1023, 26, 1.1, 0.6, 0.2, 202)],
        "noise": 8.0, "seed": 2001,
        "config": {"hyp_count": 3, "hyp_first": -1, "segments": 2, "max_iter": 1},
        "expect": [(0, -1), (1023, 1)],
    },
    {
        "name": "alternating_data",
        "purpose": "Alternating data with a residual frequency of 20 degrees per symbol, loop locked and symbols correct.",
        "users": [user(517, 24, 20.0 / 90.0, 0.37, 0.2, 301, data=alternating())],
        "noise": 8.0, "seed": 3001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(517, 0)],
    },
    {
        "name": "wrap_frequency",
        "purpose": "p near 1023 with a residual frequency of 1/16 bin, no symbol errors and the residual reduced as predicted.",
        "users": [user(1011, 26, 1.0 / 16, 0.71, 0.2, 401)],
        "noise": 8.0, "seed": 4001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 2},
        "expect": [(1011, 0)],
        "residual_below_db": -15.0,
    },
    {
        "name": "half_chip",
        "purpose": "A user half a chip late, residual power after cancellation against the prediction.",
        "users": [user(640, 28, -0.15, 0.19, 0.5, 501)],
        "noise": 8.0, "seed": 5001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 2},
        "expect": [(640, 0)],
        "residual_below_db": -15.0,
    },
    {
        "name": "hypothesis_replace",
        "purpose": "A user 0.3 bin above hypothesis 1 that first crosses the threshold at hypothesis 0 and must end on hypothesis 1.",
        "users": [user(450, 24, 1.3, 0.41, 0.2, 601)],
        "noise": 8.0, "seed": 6001,
        "config": {"hyp_count": 3, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(450, 1)],
    },
    {
        "name": "late_tap",
        "purpose": "A user 0.6 chip after phase 300, whose code phase must come out as 300, not 301.",
        "users": [user(300, 26, 0.1, 0.52, 0.6, 701)],
        "noise": 8.0, "seed": 7001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(300, 0)],
    },
    {
        "name": "slow_carrier",
        "purpose": "p = 300 with a carrier of 1/16384 cycle per chip, removed by the cancel replay across the wrap.",
        "users": [user(300, 26, 1.0 / 16, 0.88, 0.2, 801)],
        "noise": 8.0, "seed": 8001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 2},
        "expect": [(300, 0)],
        "residual_below_db": -15.0,
    },
    {
        "name": "wrap_loop_error",
        "purpose": "p = 128 and p = 900 with a slow loop that still carries a few degrees per symbol of error at the wrap.",
        "users": [user(128, 26, 0.45, 0.33, 0.2, 901),
                  user(900, 26, -0.45, 0.76, 0.2, 902)],
        "noise": 8.0, "seed": 9001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1, "kp": 0, "ki": 15},
        "expect": [(128, 0), (900, 0)],
        "miss_cause": ("The slow loop still turns the symbols by 30 to 50 degrees per symbol over the first "
                       "symbols, faster than the seven-symbol window of symbol_errors can follow, so it decides "
                       "symbols 1 and 2 of the user at p = 128 and symbol 1 of the user at p = 900 wrongly. The "
                       "differential decisions have no error, no symbol falls below half the median magnitude, "
                       "and the errors lie before the wrap symbols (31 and 28)."),
    },
    {
        "name": "tready_backpressure",
        "purpose": "Five users in two groups while the decoder holds tready low over the ends of the first group's packets.",
        "users": [user(90, 24, 0.1, 0.15, 0.2, 1001),
                  user(260, 24, -0.2, 0.35, 0.2, 1002),
                  user(480, 24, 0.25, 0.55, 0.2, 1003),
                  user(700, 24, -0.1, 0.75, 0.2, 1004),
                  user(930, 24, 0.0, 0.95, 0.2, 1005)],
        "noise": 8.0, "seed": 10001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(90, 0), (260, 0), (480, 0), (700, 0), (930, 0)],
        "tready": {"after_transfer": 70, "delay_cycles": 120, "low_cycles": 2000},
    },
    {
        "name": "wrap_offsets",
        "purpose": ("Three users whose reads reach sample 0 at chip 20, chip 0 and chip 23 of a symbol: the main "
                    "path's first chip after the early chips, a symbol's first chip, and the read index at which "
                    "theta of the symbol before it has just become ready."),
        "users": [user(236, 26, 0.2, 0.31, 0.2, 1201),
                  user(512, 26, -0.15, 0.64, 0.25, 1202),
                  user(745, 26, 0.1, 0.12, 0.15, 1203)],
        "noise": 8.0, "seed": 12001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(236, 0), (512, 0), (745, 0)],
    },
    {
        "name": "nine_users",
        "purpose": ("Nine users 100 chips apart in one iteration, one report more than the report FIFO holds, "
                    "searched over three segments so that every bin's sum ends on an odd count. Three groups make "
                    "four passes."),
        "users": [user(20 + 100 * k, 30, 0.05 * (k % 3 - 1), 0.07 * k, 0.1 + 0.03 * k, 1101 + k)
                  for k in range(9)],
        "noise": 8.0, "seed": 11001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 3, "max_iter": 1, "threshold": 0x3A},
        "expect": [(20 + 100 * k, 0) for k in range(9)],
    },
    {
        "name": "wrap_theta_chip23",
        "purpose": ("Four users a quarter bin off whose reads reach sample 0 at chip 23 of symbols 31, 30, 29 and "
                    "28, the read at which theta of the symbol before has just become ready. A theta that comes "
                    "one cycle later leaves the older theta in the wrap phase and turns every later chip."),
        "users": [user(233, 26, 0.25, 0.13, 0.2, 1301),
                  user(489, 26, -0.25, 0.34, 0.2, 1302),
                  user(745, 26, 0.25, 0.55, 0.2, 1303),
                  user(1001, 26, -0.25, 0.76, 0.2, 1304)],
        "noise": 8.0, "seed": 13001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(233, 0), (489, 0), (745, 0), (1001, 0)],
    },
    {
        "name": "wrap_theta_chip24",
        "purpose": ("Four users a quarter bin off whose reads reach sample 0 at chip 24 of symbols 31, 30, 29 and "
                    "28, one read after theta of the symbol before has become ready."),
        "users": [user(232, 26, 0.25, 0.13, 0.2, 1401),
                  user(488, 26, -0.25, 0.34, 0.2, 1402),
                  user(744, 26, 0.25, 0.55, 0.2, 1403),
                  user(1000, 26, -0.25, 0.76, 0.2, 1404)],
        "noise": 8.0, "seed": 14001,
        "config": {"hyp_count": 1, "hyp_first": 0, "segments": 2, "max_iter": 1},
        "expect": [(232, 0), (488, 0), (744, 0), (1000, 0)],
    },
    {
        "name": "handover_every_symbol",
        "purpose": ("Six users near hypotheses -1 and 1 with residuals of 0.2 to 0.25 bin, in two groups, so that "
                    "both despreading passes use all three lanes and every symbol of them starts with a frequency "
                    "word of at least half a bin. Their reads reach sample 0 at chips 194, 5, 112, 20, 0 and 14."),
        "users": [user(62, 30, -1.2, 0.09, 0.2, 1501),
                  user(251, 30, 1.25, 0.26, 0.2, 1502),
                  user(400, 30, -0.8, 0.43, 0.2, 1503),
                  user(492, 30, 0.8, 0.6, 0.2, 1504),
                  user(768, 30, -1.25, 0.77, 0.2, 1505),
                  user(1010, 30, 1.2, 0.94, 0.2, 1506)],
        "noise": 8.0, "seed": 15001,
        "config": {"hyp_count": 3, "hyp_first": -1, "segments": 2, "max_iter": 1, "threshold": 0x40},
        "expect": [(62, -1), (251, 1), (400, -1), (492, 1), (768, -1), (1010, 1)],
    },
]


def compact_json(value):
    # Indented, with lists of plain values kept on one line
    text = json.dumps(value, indent=1)
    return re.sub(r"\[[^\[\]{}]*\]", lambda match: re.sub(r"\s+", " ", match.group(0)).replace("[ ", "[").replace(" ]", "]"), text) + "\n"


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)) for value in values)


def tready_window(anchor, delay, low_cycles, first_run):
    # Pass and cycles of the low window, from the transfer of symbol number
    # anchor in the run with tready high
    count = 0
    for record in first_run.passes:
        for cycle, lane, user_index, index in record["sent"]:
            if count == anchor:
                return record["pass"], cycle + delay + 1, cycle + delay + low_cycles
            count += 1
    raise RuntimeError("the frame has fewer than %d symbols" % (anchor + 1))


def window_margins(result, pass_number, low_from, low_to):
    # Cycles between the edges of the window and the nearest symbol arrival, and
    # whether the queue is still draining when a later symbol arrives
    record = result.passes[pass_number]
    arrivals = [cycle + 7 for cycle, _, _, _ in record["outcome"].finish]
    before_fall = min([low_from - a for a in arrivals if a <= low_from] + [10 ** 6])
    after_fall = min([a - low_from for a in arrivals if a > low_from] + [10 ** 6])
    queued = sum(1 for a in arrivals if low_from <= a <= low_to)
    drained_at = low_to + 1 + queued
    after_drain = min([a - drained_at for a in arrivals if a > low_to] + [10 ** 6])
    # The next pass's first symbol can come no sooner than set-up plus one symbol after this pass ends
    next_arrival = record["pass_end"] + 256 + 255 + 7
    return {"arrival_before_fall": before_fall, "arrival_after_fall": after_fall,
            "arrival_after_drain": after_drain,
            "drained_before_next_pass": record["fifo_drained"] < next_arrival,
            "exact": (before_fall >= 3 and after_fall >= 3 and after_drain >= 3
                      and record["fifo_drained"] < next_arrival)}


def find_entry(table, phase):
    for index, entry in enumerate(table):
        if entry.state != 0 and abs(entry.phase - phase) <= 1:
            return index
    return None


def user_results(case, result):
    lane_of = {}
    for record in result.passes:
        for k, outcome in record["outcome"].despread.items():
            lane_of[record["tasks"][k].despread_user] = (record["pass"], k, outcome)
    rows = []
    for sent, (phase, hypothesis) in zip(case["users"], case["expect"]):
        index = find_entry(result.table, phase)
        row = {"sent_phase": phase, "expected_hypothesis": hypothesis, "table_index": index}
        if index is None or index not in lane_of:
            row["detected"] = False
            rows.append(row)
            continue
        entry = result.table[index]
        pass_number, k, outcome = lane_of[index]
        reported = [word for word in result.reports if (word >> 40) & 0x7F == index]
        last_report = reported[-1] if reported else None
        row.update({
            "detected": True,
            "reported_phase": last_report & 0x3FF if last_report is not None else None,
            "reported_hypothesis": ((last_report >> 32) & 0xFF) - (256 if (last_report >> 39) & 1 else 0)
            if last_report is not None else None,
            "reported_amplitude": (last_report >> 16) & 0xFFFF if last_report is not None else None,
            "pass": pass_number,
            "lane": k,
            "lock": outcome.lock,
            "first_locked_symbol": outcome.lock_flags.index(1) if 1 in outcome.lock_flags else None,
            "final_frequency_word": outcome.frequency,
            "sent_frequency_word": round(sent.frequency * (1 << 24)),
            "lane_amplitude": outcome.amplitude,
            "symbol_errors": evaluate.tracked_errors(outcome.soft, sent.data),
            "common_phase_errors": evaluate.symbol_errors(outcome.soft, sent.data),
            "differential_errors": evaluate.differential_errors(outcome.soft, sent.data),
            "weakest_symbol": min(range(32), key=lambda i: abs(complex(*outcome.soft[i]))),
            "weakest_to_median": round(min(abs(complex(*s)) for s in outcome.soft)
                                       / statistics.median(abs(complex(*s)) for s in outcome.soft), 3),
            "frequency_error_at_wrap_degrees_per_symbol": None if outcome.wrap_index is None else round(
                (round(sent.frequency * (1 << 24)) - outcome.store.symbol_frequency[outcome.wrap_index >> 8])
                * 256 * 360 / (1 << 24), 2),
            "wrap_read_index": outcome.wrap_index,
            "wrap_theta": outcome.wrap_theta,
            "wrap_theta_symbol": outcome.wrap_theta_source,
            "loop_errors": [error for _, error in outcome.errors],
            "symbol_magnitudes": [evaluate.evaluate_magnitude(s) for s in outcome.soft],
        })
        rows.append(row)
    return rows


def build_case(case):
    words, samples, clean = stimulus.make_frame(case["users"], case["noise"], case["seed"])
    config = dict(top.DEFAULTS)
    config.update(case["config"])
    config = top.clamp_config(config)

    result = top.run_frame(words, config, lanes=LANES)
    tready_rule = {"rule": "m_axis_sym_tready and m_axis_rpt_tready are high at every clock edge."}
    if "tready" in case:
        anchor = case["tready"]["after_transfer"]
        delay = case["tready"]["delay_cycles"]
        low_cycles = case["tready"]["low_cycles"]
        pass_number, low_from, low_to = tready_window(anchor, delay, low_cycles, result)

        def tready(number, cycle):
            return not (number == pass_number and low_from <= cycle <= low_to)

        result = top.run_frame(words, config, lanes=LANES, tready=tready)
        margins = window_margins(result, pass_number, low_from, low_to)
        tready_rule = {
            "rule": ("m_axis_rpt_tready is always high. m_axis_sym_tready is high except at the %d clock edges "
                     "that start %d edges after the edge at which symbol %d of the frame (counting from 0) "
                     "transfers, where it is low." % (low_cycles, delay + 1, anchor)),
            "after_transfer": anchor,
            "delay_cycles": delay,
            "low_cycles": low_cycles,
            "model_pass": pass_number,
            "model_pass_cycles": [low_from, low_to],
            "margins_cycles": margins,
            "dropped": [{"lane": lane, "user": user_index, "symbol": index}
                        for record in result.passes for _, lane, user_index, index in record["dropped"]],
        }

    rows = user_results(case, result)
    waveform = [sum(values) for values in zip(*[sent.waveform() for sent in case["users"]])]
    ratio = evaluate.residual_ratio(samples, result.frame, waveform)
    passes = [{"pass": record["pass"], "iteration": record["iteration"], "group": record["group"],
               "start_cycles": record["outcome"].starts, "read_phases": record["outcome"].read_phases,
               "despread_users": [task.despread_user for task in record["tasks"]],
               "cancel_users": [task.cancel_user for task in record["tasks"]],
               "store_peak_entries": max(record["outcome"].store_peak.values() or [0]),
               "symbols_sent": len(record["sent"]), "symbols_dropped": len(record["dropped"])}
              for record in result.passes]
    search, detect, loop = top.register_words(config)
    searched = sum(len(record["hypotheses"]) for record in result.iterations)
    cycles = 8192 + searched * (config["segments"] * 30608 + 2048) + len(result.passes) * 8456

    checks = []
    for row in rows:
        if not row["detected"]:
            checks.append({"check": "user at p = %d detected" % row["sent_phase"], "passed": False})
            continue
        checks.append({"check": "user at p = %d reported at p = %d" % (row["sent_phase"], row["sent_phase"]),
                       "passed": row["reported_phase"] == row["sent_phase"], "value": row["reported_phase"]})
        checks.append({"check": "user at p = %d on hypothesis %d" % (row["sent_phase"], row["expected_hypothesis"]),
                       "passed": row["reported_hypothesis"] == row["expected_hypothesis"],
                       "value": row["reported_hypothesis"]})
        checks.append({"check": "user at p = %d locked" % row["sent_phase"], "passed": row["lock"] == 1,
                       "value": row["lock"]})
        checks.append({"check": "user at p = %d has no symbol errors" % row["sent_phase"],
                       "passed": row["symbol_errors"] == 0, "value": row["symbol_errors"]})
        checks.append({"check": "no symbol of the user at p = %d below half the median magnitude" % row["sent_phase"],
                       "passed": row["weakest_to_median"] >= 0.5,
                       "value": [row["weakest_symbol"], row["weakest_to_median"]]})

    if "residual_below_db" in case:
        checks.append({"check": "residual energy ratio below %.0f dB" % case["residual_below_db"],
                       "passed": evaluate.ratio_db(ratio) < case["residual_below_db"],
                       "value": round(evaluate.ratio_db(ratio), 2)})
    if "tready" in case:
        lasts_dropped = sum(1 for item in tready_rule["dropped"] if item["symbol"] == 31)
        checks.append({"check": "no last symbol dropped", "passed": lasts_dropped == 0, "value": lasts_dropped})
        checks.append({"check": "drops predicted exactly (no arrival near the window edges)",
                       "passed": tready_rule["margins_cycles"]["exact"], "value": tready_rule["margins_cycles"]})

    description = {
        "generated": "Generated by model/make_cases.py; regenerate with python3 -m model.make_cases --out tests/cases.",
        "case": case["name"],
        "purpose": case["purpose"],
        "lanes": LANES,
        "frame_count": 0,
        "table_in": "every entry FREE",
        "noise_sigma_per_part": case["noise"],
        "noise_seed": case["seed"],
        "tap_model": "a user delayed by tau chips has amplitude sqrt(1 - tau) at p and sqrt(tau) at p + 1",
        "users": [sent.describe() for sent in case["users"]],
        "config": config,
        "registers": {"SEARCH": "%08x" % search, "DETECT": "%08x" % detect, "LOOP": "%08x" % loop},
        "tready": tready_rule,
        "predicted": {
            "reports": len(result.reports),
            "symbols": len(result.symbols),
            "passes": len(result.passes),
            "iterations_with_users": sum(1 for record in result.iterations if record["users"]),
            "symbols_dropped": result.counters["symbols_dropped"],
            "peaks_dropped": result.counters["peaks_dropped"],
            "users": rows,
            "residual_energy_ratio": float("%.6g" % ratio),
            "residual_energy_ratio_db": round(evaluate.ratio_db(ratio), 3),
            "frame_energy_before": evaluate.integer_energy(samples),
            "frame_energy_after": evaluate.integer_energy(result.frame),
            "estimated_core_cycles": cycles,
            "estimated_core_cycles_basis": ("8,192 ingest, then per hypothesis searched about 30,608 per segment "
                                            "and 2,048 for detect, and 8,456 per pass, as the plan estimates them"),
            "passes_detail": passes,
            "search": [{"iteration": record["iteration"], "hypothesis": h["hypothesis"],
                        "threshold_level": h["threshold_level"],
                        "events": [list(event) for event in h["events"]]}
                       for record in result.iterations for h in record["hypotheses"]],
        },
        "checks": checks,
        "misses": [item["check"] for item in checks if not item["passed"]],
        "miss_cause": case.get("miss_cause"),
        "symbol_errors_rule": ("symbol_errors: each soft symbol is rotated by half the angle of the sum of the "
                               "squares of the symbols within 3 of it, that angle taken on the branch nearest the "
                               "previous symbol's, decided on the sign of the real part, and compared with the sent "
                               "data under the global sign that gives fewer errors. common_phase_errors uses one "
                               "angle from all 32 symbols. differential_errors compares the sign of "
                               "Re(S_i conj(S_(i-1))) with d_i d_(i-1) over 31 pairs."),
        "residual_rule": ("residual_energy_ratio is the energy of frame_after - (frame_before - sent users) "
                          "over the energy of the sent users, before quantization and noise."),
    }

    files = {
        "frame.hex": hex_lines(words, 4),
        "regs.hex": hex_lines([search, detect, loop], 8),
        "counts.hex": hex_lines([len(result.reports), len(result.symbols), len(result.passes)], 8),
        "reports.hex": hex_lines(result.reports, 16),
        "symbols.hex": hex_lines(result.symbols, 12),
        "table.hex": hex_lines(table_words(result.table), 8),
        "case.json": compact_json(description),
    }
    return files, description


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args(argv)
    failed = 0
    for case in CASES:
        if arguments.only and case["name"] not in arguments.only:
            continue
        files, description = build_case(case)
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        missed = description["misses"]
        predicted = description["predicted"]
        print("%-20s reports %d symbols %d passes %d residual %.1f dB%s" % (
            case["name"], predicted["reports"], predicted["symbols"], predicted["passes"],
            predicted["residual_energy_ratio_db"], "" if not missed else "  MISS: " + "; ".join(missed)))
        if bool(missed) != bool(description["miss_cause"]):
            print("%-20s %s" % (case["name"], "miss without a recorded cause" if missed
                                else "recorded miss cause but no miss"))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
