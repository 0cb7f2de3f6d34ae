#!/usr/bin/env python3
"""Equivalence of a level's RTL with a frozen earlier release of it: gatesyn writes the reference of both and a
netlist of the present RTL, eqcheck first proves that netlist against its own RTL's reference, then against the
release's, with scan_en held at 0. Only exit 0 of both passes."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")

# what the release proof claims: registers paired one to one from any power-up (the checker's mode strict),
# registers free from any power-up, or both designs from a reset
CLAIMS = ("paired", "replace", "reset")


def fail(message):
    sys.exit(f"release_equiv: {message}")


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)


def reference(top, sources, target):
    command = ["gatesyn", "ref", "--top", top, "--lib", CELL_LIB, "--ignore-assertions", "-o", target,
               "--findings", target + ".findings"] + sources
    log = target + ".log"
    status = run(command, log, ROOT)
    if status != 0 or not os.path.isfile(target):
        fail(f"no reference {target} (exit {status}, {log})")


def job(name, golden, top, claim, reset, reset_cycles, threads, budget):
    lines = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/{golden}.boxes']",
        f"  - ['in/netlist.v', 'in/{golden}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: ['{CELL_LIB}']",
    ]
    if claim == "paired":
        lines += ["mode: replace", "registers: paired"]
    elif claim == "replace":
        lines += ["mode: replace"]
    else:
        lines += ["mode: reset", f"reset: {{{reset}: 0}}", f"reset_cycles: {reset_cycles}"]
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
        f"trace_vcd: '{name}.vcd'",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
    ]
    return "\n".join(lines) + "\n"


def prove(work, name, text):
    with open(os.path.join(work, f"{name}.yaml"), "w") as handle:
        handle.write(text)
    start = time.monotonic()
    status = run(["eqcheck", "--config", f"{name}.yaml"], os.path.join(work, f"{name}.out"), work)
    seconds = time.monotonic() - start
    verdict = ""
    log_path = os.path.join(work, f"{name}.log")
    if os.path.exists(log_path):
        with open(log_path) as handle:
            verdict = "".join(line[line.find("Verdict:"):] for line in handle if "Verdict:" in line).strip()
    print(f"release_equiv: {name}: exit {status}, {seconds:.1f} s; {verdict or 'no verdict in ' + log_path}")
    return status


def copy_tree(paths, target):
    """Copies the files below target at their paths relative to the repository; returns the copies in order."""
    copies = []
    for path in paths:
        relative = os.path.relpath(os.path.abspath(path), ROOT)
        if relative.startswith(".."):
            fail(f"{path} lies outside the repository")
        copy = os.path.join(target, relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="present RTL, packages first")
    parser.add_argument("--release", nargs="+", required=True, help="frozen RTL of the release, packages first")
    parser.add_argument("--patch", action="append", default=[],
                        help="patch for patch -p1 from the repository root, applied to a copy of the present RTL")
    parser.add_argument("--claim", choices=CLAIMS, default="paired")
    parser.add_argument("--reset", default="rst_n", help="active-low synchronous reset of the claim reset")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--work", required=True, help="work folder; the checker runs in its real path")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of each proof in seconds")
    options = parser.parse_args()

    for path in options.rtl + options.release + options.patch:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # The checker starts more threads than its key asks for, so it is held to that many cores.
    cores = sorted(os.sched_getaffinity(0))[:options.threads]
    os.sched_setaffinity(0, cores)

    # present RTL as a copy, changed by the patches with no fuzz
    present = os.path.join(inputs, "present")
    sources = copy_tree(options.rtl, present)
    for patch in options.patch:
        log = os.path.join(work, "patch_" + os.path.basename(patch) + ".log")
        with open(log, "w") as handle:
            status = subprocess.call(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d",
                                      present, "--input", os.path.abspath(patch)], stdin=subprocess.DEVNULL,
                                     stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"{patch} does not apply to the present RTL ({log})")
    release = [os.path.abspath(path) for path in options.release]

    # references of both and a netlist of the present RTL
    reference(options.top, sources, os.path.join(inputs, "present.v"))
    reference(options.top, release, os.path.join(inputs, "release.v"))
    command = ["gatesyn", "--top", options.top, "--lib", CELL_LIB, "--period", "10000", "--same-polarity",
               "--registers", "keep", "--reset", options.reset, "--provable", "--ignore-assertions",
               "--threads", str(options.threads), "--stages", os.path.join(inputs, "stages"),
               "-o", os.path.join(inputs, "netlist.v")]
    status = run(command + sources, os.path.join(work, "synthesis.log"), ROOT)
    if status != 0:
        fail(f"synthesis of the present RTL failed (exit {status}, {work}/synthesis.log)")

    # the netlist is the present RTL, from any power-up
    status = prove(work, "netlist", job("netlist", "present.v", options.top, "replace", None, 0, options.threads,
                                        options.budget))
    if status != 0:
        fail(f"the netlist is not proved equal to the present RTL (exit {status})")

    # the netlist against the release
    status = prove(work, "release", job("release", "release.v", options.top, options.claim, options.reset,
                                        options.reset_cycles, options.threads, options.budget))
    sys.exit(status)


if __name__ == "__main__":
    main()
