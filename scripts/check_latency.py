#!/usr/bin/env python3
"""Accept-to-write latency of the UPC engine, measured in every bench run."""

import argparse
import json
import os
import re
import sys

FAILURE = re.compile(r"assert\w* failed|ProcAssertFail|BENCH FAIL|\$error|^ERROR", re.I | re.M)
SUMMARY = re.compile(r"^LATENCY beats=(\d+) dropped=(\d+) max=(\d+) plain=(\d+) plain_max=(\d+) "
                     r"released=(\d+) released_max=(\d+)\s*$", re.M)
WORST = re.compile(r"^latency: longest without a release wait: (.*)$", re.M)

# Two tokens in each of two chunks give every relation that the hazard rules compare: the same
# word, the same bank with another token, and another bank.
KEYS = ((0, 0), (0, 1), (1, 0), (1, 1))

# Accept-to-write-back latency of the specification, for every accepted beat
SPECIFIED_CYCLES = 10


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
    for name in ("LANES", "BEAT_CYCLES", "WRITE_EDGE", "SAME_BANK_HOLD"):
        if name not in values:
            raise LatencyError(f"{name} is not in {path}")
    return values


def worst_wait(beat_cycles, same_bank_hold):
    """Most cycles from a beat's acceptance to the cycle in which it leaves the issue register.

    Every sequence of beats and idle cycles is explored, and the issue register may wait for a
    release in any cycle. Beats that were waiting in such a cycle are left out of the maximum."""
    chunk = {key: key[0] for key in KEYS}
    start = (True, (), None, (None,) * same_bank_hold)
    seen = {start}
    frontier = [start]
    worst = 0
    while frontier:
        following = []
        for ready, queue, held, stages in frontier:
            for release in (False, True):
                fire = False
                if held is not None:
                    key = held[0]
                    fire = not (release or stages[0] == key or stages[-1] == chunk[key]
                                or any(stage is not None for stage in stages[:beat_cycles - 1]))
                    if fire and not held[2]:
                        worst = max(worst, held[1])

                # Age the beats of this cycle; a release wait marks them all
                marked = release and held is not None
                rest = list(queue)
                issue = held if held is not None and not fire else None
                if rest and issue is None:
                    issue = rest.pop(0)
                waiting = [(beat[0], 0, True) if beat[2] or marked else (beat[0], beat[1] + 1, False)
                           for beat in ([issue] if issue else []) + rest]
                issue, rest = (waiting[0], tuple(waiting[1:])) if issue else (None, tuple(waiting))
                scoreboard = (held[0] if fire else None,) + (
                    (chunk[stages[0]] if stages[0] is not None else None),) + stages[1:-1]

                for push in ((None,) + KEYS) if ready else (None,):
                    entries = rest + (((push, 0, False),) if push is not None else ())
                    state = (len(entries) != 2, entries, issue, scoreboard)
                    if state not in seen:
                        seen.add(state)
                        following.append(state)
        frontier = following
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
        write_edge = values["WRITE_EDGE"]
        progress(f"LANES {values['LANES']}, BEAT_CYCLES {values['BEAT_CYCLES']}, WRITE_EDGE {write_edge}, "
                 f"SAME_BANK_HOLD {values['SAME_BANK_HOLD']}")
        if values["SAME_BANK_HOLD"] < 2 or values["BEAT_CYCLES"] < 1:
            raise LatencyError("SAME_BANK_HOLD below 2 or BEAT_CYCLES below 1 is not modelled")
        edges, states = worst_wait(values["BEAT_CYCLES"], values["SAME_BANK_HOLD"])
        bound = write_edge + edges
        progress(f"worst wait {edges - 1} cycles beyond a free pipeline ({states} states of the input and "
                 f"issue registers searched), so the bound is WRITE_EDGE + 1 + {edges - 1} = {bound} cycles")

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
            if passed and len(summaries) != 1:
                raise LatencyError(f"run {run} has {len(summaries)} LATENCY lines, expected one")
            if not passed:
                progress(f"run {run:<16} exit {status}, FAIL")
                results.append((run, None, None))
                continue
            beats, dropped, longest, plain, plain_max, released, released_max = map(int, summaries[0])
            if beats == 0 or beats != plain + released:
                raise LatencyError(f"run {run} measured {beats} beats, {plain} plain and {released} released")
            worst = WORST.search(log)
            progress(f"run {run:<16} {beats:5} beats, longest {longest:3} cycles; without a release wait "
                     f"{plain:5} beats, longest {plain_max:2}; {released:3} waited for a release, longest "
                     f"{released_max:3}; {dropped} dropped by a reset")
            results.append((run, (beats, dropped, longest, plain, plain_max, released, released_max),
                            worst.group(1) if worst else "not reported"))
    except LatencyError as error:
        print(f"check_latency: FAIL {error}")
        return 2

    failed = [run for run, figures, _ in results if figures is None]
    if failed:
        print(f"check_latency: FAIL runs {' '.join(failed)} failed, so their latency is not measured")
        return 1
    over = [(run, figures[4], worst) for run, figures, worst in results if figures[4] > bound]
    for run, longest, worst in over:
        print(f"check_latency: run {run}: {worst}")
    if over:
        print(f"check_latency: FAIL a beat that waited for no release was written more than {bound} cycles "
              f"after its acceptance, in " + ", ".join(f"{run} ({longest} cycles)" for run, longest, _ in over))
        return 1
    beats = sum(figures[0] for _, figures, _ in results)
    released = sum(figures[5] for _, figures, _ in results)
    plain_run, plain_figures, _ = max(results, key=lambda result: result[1][4])
    longest_run, longest_figures, _ = max(results, key=lambda result: result[1][2])
    progress(f"every beat that waited for no release was written within the interface specification's "
             f"{bound} cycles of its acceptance (longest {plain_figures[4]}, run {plain_run}); {beats} beats "
             f"in {len(results)} runs, of which {released} waited for a release")

    # The specification's figure holds for every accepted beat
    late = [(run, figures[2]) for run, figures, _ in results if figures[2] > SPECIFIED_CYCLES]
    if late:
        print(f"check_latency: FAIL the specification's {SPECIFIED_CYCLES} cycles from acceptance to write is "
              f"exceeded in {len(late)} of {len(results)} runs, longest {longest_figures[2]} cycles in run "
              f"{longest_run}: " + ", ".join(f"{run} {longest}" for run, longest in late))
        return 1
    print(f"check_latency: PASS every beat written within the specification's {SPECIFIED_CYCLES} cycles of "
          f"its acceptance (longest {longest_figures[2]}, run {longest_run})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
