#!/usr/bin/env python3
"""Activity of the engine accumulators' bits in one testbench run, and the open rate of an upper-bit clock gate
at each split point, for a gate per word and a gate shared by the words of a row."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join("tests", "accumulator_activity.sv")
WIDTH = 14
LINE = re.compile(r"^activity (\S+) (.*)$")


def simulate(simulator, design, plusargs, log):
    with open(os.path.join(ROOT, design)) as handle:
        description = json.load(handle)
    bench = description["bench"]
    models = sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".v"))
    command = shlex.split(simulator) + [bench["top"]] + models + description["files"] + bench["files"] \
        + [MONITOR] + shlex.split(plusargs) + ["+period_ns=10"]
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if status != 0 or "BENCH PASS" not in lines:
        sys.exit(f"accumulator_activity: the run failed (exit {status}, {log})")


def read_counts(log, scope):
    totals = {}
    rows = 0
    edges = None
    with open(log) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if not match or scope not in match.group(1):
                continue
            fields = match.group(2).split()
            counts = {fields[index]: int(fields[index + 1]) for index in range(0, len(fields), 2)}
            if edges is None:
                edges = counts["edges"]
            elif counts["edges"] != edges:
                sys.exit(f"accumulator_activity: rows counted over different edges ({match.group(1)})")
            for key, value in counts.items():
                totals[key] = totals.get(key, 0) + value
            rows += 1
    if rows == 0:
        sys.exit(f"accumulator_activity: no row of {scope} in {log}")
    return totals, rows


def table(totals, rows):
    words = totals["words"]
    row_words = words // rows
    edges = totals["edges"]
    valid = totals["valid"]
    word_edges = edges * row_words

    lines = [f"{rows} rows, {words} words, {edges // rows} edges, {valid // rows} with a valid sample, "
             f"{totals['reset'] // rows} in reset",
             "",
             "Changes count the edges with a valid sample at which the bit changes. The other columns count",
             "every edge and take the bit as the split: a carry or borrow into it and above (below bit 5 the",
             "addend itself reaches the upper bits), the open rate of a gate per word (carry, borrow, restart",
             "or reset) and of one gate per row, and the flops clocked per word and edge with that gate (lower",
             "bits at every edge, upper bits when it opens).",
             "",
             f"{'bit':>3}  {'changes':>8}  {'carry':>8}  {'open/word':>9}  {'open/row':>9}  "
             f"{'flops/word':>10}  {'flops/row':>9}"]
    for position in range(WIDTH):
        changes = totals[f"bit{position}"] / (valid * row_words)
        if position == 0:
            lines.append(f"{position:>3}  {changes:8.4f}")
            continue
        carry = totals[f"carry{position}"] / word_edges
        word_open = totals[f"word{position}"] / word_edges
        row_open = totals[f"row{position}"] / edges
        upper = WIDTH - position
        lines.append(f"{position:>3}  {changes:8.4f}  {carry:8.4f}  {word_open:9.4f}  {row_open:9.4f}  "
                     f"{position + upper * word_open:10.2f}  {position + upper * row_open:9.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", help="simulator command, before the bench's top; without it --log is read")
    parser.add_argument("--design", default="designs/corr_engine.json")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--log", required=True, help="the run's log, written when --simulator is given")
    parser.add_argument("--scope", default="dut.u_engine0.", help="rows whose path contains this")
    parser.add_argument("--output", help="table file; default standard output")
    options = parser.parse_args()

    if options.simulator:
        os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
        simulate(options.simulator, options.design, options.plusargs, options.log)
    totals, rows = read_counts(options.log, options.scope)
    text = table(totals, rows)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
