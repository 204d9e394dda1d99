#!/usr/bin/env python3
"""Accept-to-write latency of the UPC engine, measured in every bench run."""

import argparse
import json
import os
import re
import sys

FAILURE = re.compile(r"assert\w* failed|ProcAssertFail|BENCH FAIL|\$error|^ERROR", re.I | re.M)
SUMMARY = re.compile(r"^LATENCY beats=(\d+) dropped=(\d+) min=(\d+) max=(\d+) exact=(\d+)\s*$", re.M)
REFUSED = re.compile(r"^REFUSED cycles=(\d+) word=(\d+) bank=(\d+) token=(\d+) late=(\d+)\s*$", re.M)

# Two tokens in each of two chunks give every relation that the refusal and hazard rules compare:
# the same word, the same bank with another token, and another bank.
KEYS = ((0, 0), (0, 1), (1, 0), (1, 1))

# Accept-to-write-back latency of the specification, for every accepted beat
SPECIFIED_CYCLES = 10

# Beats that may wait between acceptance and issue before the search gives up on a sequence
QUEUE_LIMIT = 4


def progress(text):
    print(f"check_latency: {text}", flush=True)


class LatencyError(Exception):
    pass


def package_constants(path):
    """Evaluate the package's integer localparams in order."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LatencyError(f"cannot read {path}: {error}")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        python = re.sub(r"(?<![/])/(?![/])", "//", expression)
        if not re.fullmatch(r"[\w\s+\-*/()]+", python):
            raise LatencyError(f"cannot evaluate {name} = {expression}")
        try:
            values[name] = int(eval(python, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, ZeroDivisionError) as error:
            raise LatencyError(f"cannot evaluate {name} = {expression}: {error}")
    for name in ("LANES", "BEAT_CYCLES", "WRITE_EDGE"):
        if name not in values:
            raise LatencyError(f"{name} is not in {path}")
    return values


def worst_wait(beat_cycles, write_edge, rules=("word", "bank")):
    """Most cycles an accepted beat waits before it issues, beyond the one edge to the issue register.

    Every sequence of offered beats, tile ends and idle cycles is explored. The row input refuses a
    beat of the same word as the beat accepted one edge earlier (an in_end beat moves the next beat
    to the other tile), a beat of the same bank as the beat accepted W - 2 edges earlier, and, in any
    cycle, a beat whose token is not released. At 8 lanes it takes no beat in the cycle after an
    acceptance. Accepted beats then meet the issue register's hazard table: held while a beat of the
    same word issued one edge ahead, a beat of the same bank W - 2 edges ahead, or at 8 lanes the
    second half of the beat ahead is in the multipliers.

    A history keeps the whole key one edge back and the bank alone further back, which is all the
    rules compare. The search stops at the first wait that breaks the specification's latency, and
    then gives that wait alone."""
    bank_distance = write_edge - 2
    empty = (None,) * bank_distance
    offers = [None] + [(token, chunk, end) for token, chunk in KEYS for end in (False, True)]

    def shifted(history, beat):
        return (beat,) + tuple(None if entry is None else entry[1] for entry in history[:1]) + history[1:-1]

    def same_word(beat, history):
        ahead = history[0]
        return ahead is not None and not ahead[2] and ahead[:2] == beat[:2]

    def same_bank(beat, history):
        return history[bank_distance - 1] == beat[1]

    start = (empty, (), empty)
    seen = {start}
    frontier = [start]
    worst = 0
    overflow = None
    while frontier:
        following = []
        for accepted, queue, issued in frontier:
            for offer in offers:
                for token_refused in ((False, True) if offer else (False,)):
                    ready = not (beat_cycles > 1 and accepted[0] is not None)
                    accept = (offer is not None and ready and not token_refused
                              and not ("word" in rules and same_word(offer, accepted))
                              and not ("bank" in rules and same_bank(offer, accepted)))

                    # The oldest waiting beat issues at this edge unless a hazard holds it
                    waiting = list(queue)
                    fired = None
                    if waiting:
                        beat, wait = waiting[0]
                        lanes_busy = beat_cycles > 1 and issued[0] is not None
                        if not (same_word(beat, issued) or same_bank(beat, issued) or lanes_busy):
                            fired = beat
                            worst = max(worst, wait)
                            waiting.pop(0)
                        elif write_edge + 2 + wait > SPECIFIED_CYCLES:
                            return wait + 1, len(seen)
                    waiting = [(beat, wait + 1) for beat, wait in waiting]
                    if accept:
                        waiting.append((offer, 0))
                    if len(waiting) > QUEUE_LIMIT:
                        overflow = overflow or "more than %d accepted beats wait to issue" % QUEUE_LIMIT
                        continue

                    state = (shifted(accepted, offer if accept else None), tuple(waiting), shifted(issued, fired))
                    if state not in seen:
                        seen.add(state)
                        following.append(state)
        frontier = following
    if overflow:
        raise LatencyError(f"the search found {overflow}")
    return worst, len(seen)


def run_names(design):
    """Log names of the bench runs, as the make target writes them."""
    try:
        plusargs = json.load(open(design))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise LatencyError(f"cannot read the bench runs of {design}: {error}")
    if not plusargs:
        raise LatencyError(f"{design} names no bench run")
    return [re.sub(r"[^A-Za-z0-9_]", "_", args.replace(" ", ",").removeprefix("+")) for args in plusargs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--design", required=True, help="design.json, whose bench runs must all be there")
    parser.add_argument("--runs", required=True, help="folder holding RUN.log and RUN.status of each run")
    options = parser.parse_args()

    try:
        # Bound from the pipeline and the worst wait before issue
        values = package_constants(options.package)
        lanes, beat_cycles, write_edge = values["LANES"], values["BEAT_CYCLES"], values["WRITE_EDGE"]
        progress(f"LANES {lanes}, BEAT_CYCLES {beat_cycles}, WRITE_EDGE {write_edge}")
        if lanes not in (8, 16) or beat_cycles != 16 // lanes or write_edge != 7 + beat_cycles:
            raise LatencyError("the package does not give W = 7 + 16 / LANES with BEAT_CYCLES = 16 / LANES")
        wait, states = worst_wait(beat_cycles, write_edge)
        bound = write_edge + 1 + wait
        progress(f"worst wait before issue {wait} cycles under the refusal rule ({states} states of the row input "
                 f"and issue register searched), so every beat is written WRITE_EDGE + 1 + {wait} = {bound} cycles "
                 f"after its acceptance")

        # Each bench run's measurement
        results = []
        for run in run_names(options.design):
            log_path = os.path.join(options.runs, f"{run}.log")
            status_path = os.path.join(options.runs, f"{run}.status")
            if not os.path.exists(log_path) or not os.path.exists(status_path):
                raise LatencyError(f"no log or exit status for run {run} in {options.runs}")
            log = open(log_path, errors="replace").read()
            status = open(status_path).read().strip()
            lines = [line for line in log.split("\n") if line.strip() and not line.startswith("- ")]
            passed = status == "0" and lines and lines[-1].strip() == "BENCH PASS" and not FAILURE.search(log)
            summaries = SUMMARY.findall(log)
            refusals = REFUSED.findall(log)
            if not passed:
                failure = FAILURE.search(log)
                progress(f"run {run:<16} exit {status}, FAIL" + (f": {failure.group(0)}" if failure else ""))
                for line in log.split("\n"):
                    if "BENCH FAIL" in line:
                        progress(f"  {line.strip()}")
                results.append((run, None, None))
                continue
            if len(summaries) != 1 or len(refusals) != 1:
                raise LatencyError(f"run {run} has {len(summaries)} LATENCY and {len(refusals)} REFUSED lines, "
                                   f"expected one each")
            beats, dropped, shortest, longest, exact = map(int, summaries[0])
            cycles, word, bank, token, late = map(int, refusals[0])
            if beats == 0:
                raise LatencyError(f"run {run} measured no beat")
            progress(f"run {run:<16} {beats:5} beats, {shortest} to {longest} cycles, {exact} exactly {bound}; "
                     f"{dropped} dropped by a reset; refused {cycles} cycles: word {word}, bank {bank}, "
                     f"token {token}")
            results.append((run, (beats, dropped, shortest, longest, exact), (cycles, word, bank, token, late)))
    except LatencyError as error:
        print(f"check_latency: FAIL {error}")
        return 2

    failed = [run for run, figures, _ in results if figures is None]
    if failed:
        print(f"check_latency: FAIL runs {' '.join(failed)} failed, so their latency is not measured")
        return 1
    if bound > SPECIFIED_CYCLES:
        print(f"check_latency: FAIL the refusal rule leaves {bound} cycles from acceptance to write, over the "
              f"specification's {SPECIFIED_CYCLES}")
        return 1

    # The specification's figure holds for every accepted beat, with no class of beat left out
    beats = sum(figures[0] for _, figures, _ in results)
    late = [(run, figures[3]) for run, figures, _ in results if figures[3] > SPECIFIED_CYCLES]
    if late:
        longest_run, longest = max(late, key=lambda item: item[1])
        print(f"check_latency: FAIL the specification's {SPECIFIED_CYCLES} cycles from acceptance to write is "
              f"exceeded in {len(late)} of {len(results)} runs, longest {longest} cycles in run {longest_run}: "
              + ", ".join(f"{run} {cycles}" for run, cycles in late))
        return 1
    inexact = [run for run, figures, _ in results if figures[4] != figures[0]]
    if inexact:
        print(f"check_latency: FAIL beats not written exactly {bound} cycles after acceptance in " + ", ".join(inexact))
        return 1
    refused = [sum(counts[index] for _, _, counts in results) for index in range(4)]
    print(f"check_latency: PASS all {beats} beats of {len(results)} runs written exactly {bound} cycles after "
          f"their acceptance, within the specification's {SPECIFIED_CYCLES}; refused {refused[0]} cycles: "
          f"word {refused[1]}, bank {refused[2]}, token {refused[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
