#!/usr/bin/env python3
"""Equivalence of a level's RTL, or of one unit of it, with a frozen earlier release: gatesyn writes the reference
of both and a netlist of the present RTL, eqcheck first proves that netlist against its own RTL's reference, then
against the release's, with scan_en held at 0. Only exit 0 of both passes. Proof-only sources (a wrapper as the
top, a model of a macro) go into both designs, and the modules named by --blackbox stay boxes whose inputs are
compared and whose outputs both designs share."""

import argparse
import os
import re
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


def box_flags(boxes):
    return [word for box in boxes for word in ("--blackbox", box)]


def reference(top, sources, target, boxes):
    command = ["gatesyn", "ref", "--top", top, "--lib", CELL_LIB, "--ignore-assertions", "-o", target,
               "--findings", target + ".findings"] + box_flags(boxes) + sources
    log = target + ".log"
    status = run(command, log, ROOT)
    if status != 0 or not os.path.isfile(target):
        fail(f"no reference {target} (exit {status}, {log})")


def add_inputs(path, top, names):
    """Adds each named input that the reference's top lacks, unread, so that the checker can pair it with the
    present top's input of that name."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"^module {re.escape(top)}\((.*)\);$", text, re.MULTILINE)
    if not header:
        fail(f"no header of module {top} in {path}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if not missing:
        return []
    declarations = "".join(f"\n  input {name};\n  wire {name};" for name in missing)
    text = (text[:header.start()] + f"module {top}({', '.join(ports + missing)});" + declarations
            + text[header.end():])
    with open(path, "w") as handle:
        handle.write(text)
    return missing


def job(name, golden, top, claim, reset, reset_cycles, threads, budget, unset):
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
        if unset:
            lines += [f"unset_registers: {unset}"]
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
    verdict = verdict.splitlines()[-1][len("Verdict:"):].strip() if verdict else ""
    return status, verdict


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
    parser.add_argument("--source", action="append", default=[],
                        help="proof-only source, added after the RTL to both designs and never patched")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="module kept as a box in both designs, its inputs compared and its outputs shared")
    parser.add_argument("--release-input", action="append", default=[],
                        help="input of the present top that the release's top lacks, added to it unread")
    parser.add_argument("--unset-registers", choices=("fixed", "chosen_after_reset"),
                        help="claim reset: what registers that no reset sets may power up as")
    parser.add_argument("--claim", choices=CLAIMS, default="paired")
    parser.add_argument("--reset", default="rst_n", help="active-low synchronous reset of the claim reset")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--work", required=True, help="work folder; the checker runs in its real path")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of each proof in seconds")
    options = parser.parse_args()

    for path in options.rtl + options.release + options.patch + options.source:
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
    extra = [os.path.abspath(path) for path in options.source]
    sources += extra
    release = [os.path.abspath(path) for path in options.release] + extra

    # references of both and a netlist of the present RTL
    start = time.monotonic()
    reference(options.top, sources, os.path.join(inputs, "present.v"), options.blackbox)
    reference(options.top, release, os.path.join(inputs, "release.v"), options.blackbox)
    added = add_inputs(os.path.join(inputs, "release.v"), options.top, options.release_input)
    if added:
        print(f"release_equiv: added to the release's {options.top}, unread: {' '.join(added)}")
    command = ["gatesyn", "--top", options.top, "--lib", CELL_LIB, "--period", "10000", "--same-polarity",
               "--registers", "keep", "--reset", options.reset, "--provable", "--ignore-assertions",
               "--threads", str(options.threads), "--stages", os.path.join(inputs, "stages"),
               "-o", os.path.join(inputs, "netlist.v")] + box_flags(options.blackbox)
    status = run(command + sources, os.path.join(work, "synthesis.log"), ROOT)
    if status != 0:
        fail(f"synthesis of the present RTL failed (exit {status}, {work}/synthesis.log)")

    # the netlist is the present RTL, from any power-up
    status, _ = prove(work, "netlist", job("netlist", "present.v", options.top, "replace", None, 0,
                                           options.threads, options.budget, None))
    if status != 0:
        fail(f"the netlist is not proved equal to the present RTL (exit {status})")

    # the netlist against the release
    status, verdict = prove(work, "release", job("release", "release.v", options.top, options.claim, options.reset,
                                                 options.reset_cycles, options.threads, options.budget,
                                                 options.unset_registers))
    print(f"release_equiv: {options.top}: {verdict.split(':')[0] if verdict else 'no verdict'}, "
          f"{time.monotonic() - start:.1f} s in all")
    sys.exit(status)


if __name__ == "__main__":
    main()
