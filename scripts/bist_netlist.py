#!/usr/bin/env python3
"""Memory BIST on the top with its four engines, from netlist simulations: every bank passes on the project's
SRAM model, and every bank is reported failed where the fault model makes it faulty."""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

record = None
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "designs", "abingdon_corr.json")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v")
FAULT_MODEL = os.path.join(ROOT, "tests", "cases", "faulty_bank_sram.v")
FAULT_BENCH = os.path.join(ROOT, "tests", "bist_fault_tb.sv")
MONITOR = os.path.join(ROOT, "tests", "bist_monitor.sv")

BANKS = 8
ALL_PASS = 0xff
# March C- on 512 words with two backgrounds, from the entry edge to bist_done
MARCH_EDGES = 2 * 10 * 512


def faulty(banks):
    return ALL_PASS & ~banks


# name, bench ("fault" or "top"), plusargs, bist_pass expected at each bist_done in order
RUNS = [
    ("pass", "fault", "+fault=none", [ALL_PASS]),
    ("top_bist", "top", "+test=bist", [ALL_PASS, ALL_PASS]),
    ("stuck1", "fault", "+fault=stuck1 +fault_banks=08", [faulty(0x08)]),
    ("coupling", "fault", "+fault=coupling +fault_banks=08", [faulty(0x08)]),
    ("port0_a5", "fault", "+fault=port0 +fault_banks=a5", [faulty(0xa5)]),
    ("port0_5a", "fault", "+fault=port0 +fault_banks=5a", [faulty(0x5a)]),
    ("port1_a5", "fault", "+fault=port1 +fault_banks=a5", [faulty(0xa5)]),
    ("port1_5a", "fault", "+fault=port1 +fault_banks=5a", [faulty(0x5a)]),
    ("intermittent", "fault", "+fault=intermittent +fault_banks=08", [faulty(0x08), ALL_PASS]),
] + [(f"stuck0_bank{bank}", "fault", f"+fault=stuck0 +fault_banks={1 << bank:02x}", [faulty(1 << bank)])
     for bank in range(BANKS)]

# The spoiled run injects a fault into bank 4 and expects every bank to pass.
BAD_RUN = "stuck0_bank4"

MONITOR_DONE = re.compile(r"^BIST_MONITOR done edge (\d+) march_edges (\d+) bist_pass ([01xXzZ]{8})$")
MONITOR_END = re.compile(r"^BIST_MONITOR end edges (\d+) entries (\d+) exits (\d+) done (\d+) "
                         r"bist_done ([01xXzZ]) bist_pass ([01xXzZ]{8})$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    """path as the records give it, relative to the repository root"""
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    real = os.path.realpath(path)
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    return path


def mask_text(value):
    return f"{value:02x}" if isinstance(value, int) else value


def bench_sources(design_path):
    """packages that the top-level testbench and its model import, and the testbench files, as the design file
    names them"""
    with open(design_path) as handle:
        design = json.load(handle)
    packages = [os.path.join(ROOT, path) for path in design["files"] if path.endswith("_pkg.sv")]
    files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    missing = [path for path in packages + files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"bist_netlist: {relative(missing[0])}, which {relative(design_path)} names, is missing")
    return design["bench"]["top"], packages + files, files


def command_of(options, bench, plusargs):
    command = shlex.split(options.simulator)
    if not command:
        sys.exit("bist_netlist: no simulator command (--simulator or SIM_CMD)")
    models = options.cell_models
    cells = [os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")]
    netlists = [options.top_netlist, options.engine_netlist]
    if bench == "top":
        top, sources, _ = bench_sources(options.design)
        files = cells + [SRAM_MODEL] + netlists + sources
    else:
        top, files = "bist_fault_tb", cells + [FAULT_MODEL] + netlists + [FAULT_BENCH]
    return command + [top, "-DFUNCTIONAL", f"-DUNIT_DELAY={options.unit_delay}"] + files + [MONITOR] \
        + shlex.split(plusargs) + ["+period_ns=10"]


def simulate(options, name, bench, plusargs, expected):
    """one run: (plusargs, seconds, exit status, log lines, log path)"""
    arguments = plusargs
    if bench == "fault":
        arguments += f" +expect={expected[0]:02x}"
    command = command_of(options, bench, arguments)
    log_path = os.path.join(options.work, f"{name}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        # The simulator runs in a session of its own, so that a time-out ends its children too.
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    return arguments, seconds, status, lines, log_path


def judge(run, outcome, options):
    """(row, errors) of one run"""
    name, bench, _, expected = run
    arguments, seconds, status, lines, log_path = outcome
    errors = []
    where = relative(log_path)
    if status == "timeout":
        errors.append(f"{name}: the simulation ran past {options.timeout} s ({where})")
    elif status != 0:
        errors.append(f"{name}: the simulation exited with {status} ({where})")
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        errors.append(f"{name}: the testbench ended with {verdicts or 'no verdict'} ({where})")

    dones = [MONITOR_DONE.match(line) for line in lines if line.startswith("BIST_MONITOR done")]
    ends = [MONITOR_END.match(line) for line in lines if line.startswith("BIST_MONITOR end")]
    if not all(dones) or len(ends) != 1 or not ends[0]:
        errors.append(f"{name}: the monitor's lines are missing or cannot be parsed ({where})")
        return (name, arguments, "-", "-", "-", "-", "-", f"{seconds:.1f}", "FAIL"), errors

    seen = [done.group(3) for done in dones]
    seen_masks = [int(bits, 2) if re.fullmatch(r"[01]{8}", bits) else bits for bits in seen]
    march_edges = [int(done.group(2)) for done in dones]
    edges, entries, _, _, final_done, final_pass = ends[0].groups()
    if seen_masks != expected:
        errors.append(f"{name}: bist_pass {' '.join(mask_text(mask) for mask in seen_masks) or 'never done'} "
                      f"at bist_done, {' '.join(mask_text(mask) for mask in expected)} expected")
    short = [count for count in march_edges if count < MARCH_EDGES]
    if short:
        errors.append(f"{name}: bist_done {short[0]} edges after the entry, before a complete march of "
                      f"{MARCH_EDGES} operations")
    # The top testbench ends after marches that bist_en stopped, which clear the results.
    if bench == "fault" and (final_done != "1" or not re.fullmatch(r"[01]{8}", final_pass)
                             or int(final_pass, 2) != expected[-1]):
        errors.append(f"{name}: at the end bist_done {final_done} bist_pass {final_pass}, "
                      f"1 and {expected[-1]:08b} expected")
    row = (name, arguments, " ".join(mask_text(mask) for mask in expected), edges, entries,
           " ".join(map(str, march_edges)), " ".join(mask_text(mask) for mask in seen_masks),
           f"{seconds:.1f}", "FAIL" if errors else "PASS")
    return row, errors


def coverage_errors(runs):
    """every bank expected failed in some fault run and passing in some other, and an all-pass run"""
    errors = []
    for kind in ("fault", "top"):
        if not any(bench == kind and expected and set(expected) == {ALL_PASS} for _, bench, _, expected in runs):
            errors.append(f"no run of the {kind} testbench expects every bank to pass")
    fault_runs = [expected[0] for _, bench, plusargs, expected in runs
                  if bench == "fault" and "+fault=none" not in plusargs]
    for bank in range(BANKS):
        failed = sum(1 for mask in fault_runs if not mask >> bank & 1)
        passed = sum(1 for mask in fault_runs if mask >> bank & 1)
        if not failed or not passed:
            errors.append(f"bank {bank}: expected failed in {failed} and passing in {passed} fault runs")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="synthesized or routed netlist of abingdon_corr")
    parser.add_argument("--engine-netlist", required=True, help="synthesized or routed netlist of corr_engine")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""),
                        help="simulator command, followed by the top module and the files (default $SIM_CMD)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog"))
    parser.add_argument("--unit-delay", default="", help="delay of the cell models' flops, e.g. '#1'")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--cpus", type=int, default=4,
                        help="processors that all simulations share, since the simulator starts threads of its own")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--design", default=DESIGN,
                        help="design file that names the top-level testbench, its model and the packages, such as "
                             "an ECO's (default designs/abingdon_corr.json)")
    parser.add_argument("--record", help="record file (default runs/bist_netlist.txt, or bist_netlist_bad.txt)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a simulation may take")
    parser.add_argument("--bad", action="store_true",
                        help=f"expect every bank to pass in the run {BAD_RUN}, which injects a fault into bank 4, "
                             "so that the check must fail")
    options = parser.parse_args()
    global record
    record = options.record or os.path.join(ROOT, "runs", "bist_netlist_bad.txt" if options.bad
                                            else "bist_netlist.txt")
    options.work = os.path.join(options.build, "bist_netlist_bad" if options.bad else "bist_netlist")
    os.makedirs(options.work, exist_ok=True)

    runs = list(RUNS)
    change = ""
    if options.bad:
        runs = [(name, bench, plusargs, [ALL_PASS] if name == BAD_RUN else expected)
                for name, bench, plusargs, expected in runs]
        change = f"run {BAD_RUN} expects bist_pass ff, although its fault model makes bank 4 faulty"
    for path in (options.top_netlist, options.engine_netlist):
        if not os.path.isfile(path):
            sys.exit(f"bist_netlist: {path} is missing")

    errors = coverage_errors(runs)
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:max(1, options.cpus)])
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        outcomes = list(pool.map(lambda run: simulate(options, run[0], run[1], run[2], run[3]), runs))
    wall = time.monotonic() - start
    rows = []
    for run, outcome in zip(runs, outcomes):
        row, run_errors = judge(run, outcome, options)
        rows.append(row)
        errors += run_errors

    status = "PASS" if not errors else "FAIL"
    lines = [f"BIST netlist check {status}",
             f"generated by make {'check-bist-netlist-bad' if options.bad else 'check-bist-netlist'} "
             f"(scripts/bist_netlist.py{' --bad' if options.bad else ''}), not edited by hand",
             f"date           {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
             f"top netlist    {relative(options.top_netlist)}  sha256 {sha256(options.top_netlist)}",
             f"engine netlist {relative(options.engine_netlist)}  sha256 {sha256(options.engine_netlist)}",
             f"SRAM model     {relative(SRAM_MODEL)}  sha256 {sha256(SRAM_MODEL)} (top testbench)",
             f"fault model    {relative(FAULT_MODEL)}  sha256 {sha256(FAULT_MODEL)} (fault testbench)"]
    _, _, top_bench = bench_sources(options.design)
    lines += [f"testbench      {relative(path)}  sha256 {sha256(path)}" for path in top_bench + [FAULT_BENCH, MONITOR]]
    if change:
        lines.append(f"scratch change {change}")
    lines += [f"run            {len(runs)} simulations at 10 ns, the kit's cell models with FUNCTIONAL and "
              f"UNIT_DELAY={options.unit_delay or 'none'}, {options.jobs} side by side on {options.cpus} processors, "
              f"{wall:.1f} s in all",
              "testbenches    fault: tests/bist_fault_tb.sv (reset, 600 edges of samples, one march; intermittent "
              "adds a second march without the fault); top: the top-level testbench's bist test, checked against "
              "the reference model",
              "columns        edges simulated, marches entered, edges from each entry to bist_done, bist_pass at "
              "each rise of bist_done as the monitor saw it",
              "",
              "run,plusargs,expected,edges,entries,march_edges,bist_pass_seen,seconds,result"]
    lines += [",".join(str(field) for field in row) for row in rows]
    if errors:
        lines += [""] + errors
    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"record in {relative(record)}")
    return 0 if not errors else 1


def stopped(reason):
    """A run that ends early leaves a failing record in place of the last one."""
    if record:
        with open(record, "w") as handle:
            handle.write(f"BIST netlist check FAIL\ngenerated by make check-bist-netlist (scripts/bist_netlist.py)"
                         f", not edited by hand\ndate           "
                         f"{datetime.datetime.now().astimezone().isoformat(timespec='seconds')}\n{reason}\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            stopped(stop.code)
        raise
    except Exception as error:
        stopped(f"{type(error).__name__}: {error}")
        raise
