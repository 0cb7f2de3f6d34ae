#!/usr/bin/env python3
"""Timing of scan_en at both levels: in each sign-off mode, at the slow corner, the paths from the scan_en port
to the scan enable pins (SCE of every scan flop and clock gate). The check fails unless, at each level, some
sign-off mode times a setup and a hold path from the port to every enable pin, and fails on negative slack in a
mode that times them. The engine is read alone with its own constraints; the top is read flat, with the four
engine netlists, so that the port's paths into the engines count too."""

import argparse
import datetime
import hashlib
import os
import shlex
import signal
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "scan_enable.tcl")
LEVELS = ["corr_engine", "abingdon_corr"]
CORNER = "ss_100C_1v60"
COLUMNS = ["scan_en_constant", "enable_pins", "setup_timed_pins", "hold_timed_pins", "setup_wns", "hold_wns",
           "setup_port_arrival_ns", "setup_longest_delay_ns", "setup_worst_pin"]


def fail(message):
    sys.exit(f"scan_enable: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def repository_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    real = os.path.realpath(path)
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    return path


def signoff_modes(level):
    """the mode names of the level's sign-off configuration"""
    path = os.path.join(ROOT, "signoff", f"{level}.toml")
    try:
        with open(path, "rb") as handle:
            modes = [mode["name"] for mode in tomllib.load(handle).get("mode", [])]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"{repository_path(path)} cannot be read for its modes ({error})")
    if not modes:
        fail(f"{repository_path(path)} names no mode")
    return modes


def run_session(options, level, mode, out):
    command = shlex.split(options.router)
    if not command:
        fail("no router command (--router or PNR)")
    os.makedirs(out, exist_ok=True)
    summary = os.path.join(out, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(os.environ, SCAN_LEVEL=level, SCAN_MODE=mode, SCAN_OUT=out,
                       SCAN_CONSTRAINTS=options.constraints, SCAN_HOLD="1" if options.bad else "0",
                       SCAN_NETLIST=options.engine_netlist, SCAN_SPEF=options.engine_spef,
                       FLAT_TOP_NETLIST=options.top_netlist, FLAT_ENGINE_NETLIST=options.engine_netlist,
                       FLAT_TOP_SPEF=options.top_spef, FLAT_ENGINE_SPEF=options.engine_spef,
                       THREADS=str(options.threads))
    log_path = os.path.join(out, "session.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command + [SESSION_SCRIPT]) + "\n")
        log.flush()
        process = subprocess.Popen(command + [SESSION_SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"{level} {mode}: the session ran past {options.timeout} s ({repository_path(log_path)})"
    if status != 0:
        return None, f"{level} {mode}: the session exited with {status} ({repository_path(log_path)})"
    figures = {}
    if os.path.exists(summary):
        with open(summary) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    return None, f"{repository_path(summary)}:{number}: cannot parse '{line.strip()}'"
                figures[fields[0]] = fields[1]
    if figures.get("complete") != "1":
        return None, f"{level} {mode}: the session ended before its last figure ({repository_path(log_path)})"
    return figures, None


def count(figures, key):
    try:
        return int(figures[key])
    except (KeyError, ValueError):
        return None


def slack(figures, key):
    """a slack figure in ns, None where no path was found, or an error"""
    value = figures.get(key)
    if value == "-":
        return None, None
    try:
        return float(value), None
    except (TypeError, ValueError):
        return None, f"figure {key} is '{value}', not a number"


def judge_level(level, sessions):
    """misses of one level from {mode: figures}"""
    misses = []
    timing_modes = []
    pins = set()
    for mode, figures in sessions.items():
        where = f"{level} {mode}"
        enable = count(figures, "enable_pins")
        setup = count(figures, "setup_timed_pins")
        hold = count(figures, "hold_timed_pins")
        if None in (enable, setup, hold):
            misses.append(f"{where}: a pin count is missing or not a number")
            continue
        pins.add(enable)
        if setup == enable and hold == enable:
            timing_modes.append(mode)
            for side in ("setup", "hold"):
                value, error = slack(figures, f"{side}_wns")
                if error or value is None:
                    misses.append(f"{where}: {error or f'no {side} slack'}")
                elif value < 0:
                    misses.append(f"{where}: {side} slack {value:.3f} ns from scan_en at "
                                  f"{figures.get(f'{side}_worst_pin', '-')}")
        elif setup or hold:
            misses.append(f"{where}: scan_en is timed to {setup} (setup) and {hold} (hold) of {enable} scan enable "
                          f"pins, not to all")
    if len(pins) > 1:
        misses.append(f"{level}: the modes count {sorted(pins)} scan enable pins, not one number")
    if sessions and not timing_modes:
        misses.append(f"{level}: scan_en has no timed path to any of its {max(pins) if pins else 0} scan enable "
                      f"pins in any sign-off mode ({', '.join(sessions)})")
    return misses, timing_modes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", required=True, help="routed netlist of corr_engine")
    parser.add_argument("--engine-spef", required=True, help="parasitics of the engine at the slow corner")
    parser.add_argument("--top-netlist", required=True, help="routed netlist of abingdon_corr")
    parser.add_argument("--top-spef", required=True, help="parasitics of the top at the slow corner")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of the SDC files of every mode (default: the repository's)")
    parser.add_argument("--router", default=os.environ.get("PNR", ""),
                        help="command that runs a Tcl script in the router or sta (default $PNR)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds that one session may take")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks2"))
    parser.add_argument("--record", help="record (default runs/scan_enable.txt, with --bad in the build folder)")
    parser.add_argument("--note", action="append", default=[], help="a line for the record")
    parser.add_argument("--bad", action="store_true", help="hold scan_en high after the constraints, in every mode")
    options = parser.parse_args()

    for name in ("engine_netlist", "engine_spef", "top_netlist", "top_spef", "constraints"):
        path = os.path.abspath(getattr(options, name))
        if not (os.path.isdir(path) if name == "constraints" else os.path.isfile(path)):
            fail(f"--{name.replace('_', '-')} {path}: not found")
        setattr(options, name, path)
    suffix = "_bad" if options.bad else ""
    build = os.path.abspath(os.path.join(options.build, f"scan_enable{suffix}"))
    os.makedirs(build, exist_ok=True)

    misses = []
    rows = []
    results = {}
    for level in LEVELS:
        results[level] = {}
        for mode in signoff_modes(level):
            print(f"scan_enable: {level} {mode}", flush=True)
            figures, error = run_session(options, level, mode, os.path.join(build, f"{level}_{mode}"))
            if error:
                misses.append(error)
                continue
            results[level][mode] = figures
            rows.append(",".join([level, mode, CORNER] + [figures.get(key, "-") for key in COLUMNS]))

    timed = {}
    for level in LEVELS:
        level_misses, timed[level] = judge_level(level, results[level])
        misses += level_misses

    verdict = "FAIL" if misses else "PASS"
    lines = [f"scan enable timing {verdict}",
             f"date           {datetime.datetime.now(datetime.timezone.utc).isoformat(timespec='seconds')}"]
    for label, path in (("engine netlist", options.engine_netlist), ("engine spef   ", options.engine_spef),
                        ("top netlist   ", options.top_netlist), ("top spef      ", options.top_spef)):
        lines.append(f"{label} {repository_path(path)}  sha256 {sha256(path)}")
    sdc_files = sorted(name for name in os.listdir(options.constraints) if name.endswith(".sdc"))
    for name in sdc_files:
        path = os.path.join(options.constraints, name)
        lines.append(f"constraints    {repository_path(path)}  sha256 {sha256(path)}")
    for note in options.note:
        lines.append(f"note           {note}")
    if options.bad:
        lines.append("damage         scan_en held high by case analysis after the constraints of every mode")
    lines += ["run            each level's sign-off modes at the slow corner, clocks propagated; the engine alone "
              "with its constraints, the top flat with four engine netlists and its constraints; enable pins are "
              "SCE of every scan flop and clock gate; the port's arrival is its input delay counted from the "
              "mean clock arrival at the registers",
              "", "level,mode,corner," + ",".join(COLUMNS)] + rows
    lines += ["", "modes that time scan_en to every scan enable pin: " +
              "; ".join(f"{level} {', '.join(timed[level]) or 'none'}" for level in LEVELS)]
    lines += [""] + [f"miss: {miss}" for miss in misses]
    record = options.record or os.path.join(build if options.bad else os.path.join(ROOT, "runs"),
                                            f"scan_enable{suffix}.txt")
    with open(record, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"scan enable timing {verdict} ({repository_path(record)})")
    for miss in misses:
        print(f"  {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
