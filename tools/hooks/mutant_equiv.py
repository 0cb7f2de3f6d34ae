#!/usr/bin/env python3
"""Sequential equivalence of one module with a mutated copy of it, from a reset: gatesyn writes the reference of
the module as it is and a netlist of the copy, eqcheck first proves that netlist against the copy's own reference,
then against the module's in mode reset. Only exit 0 of both passes."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")


def fail(message):
    sys.exit(f"mutant_equiv: {message}")


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)


def reference(module, sources, target, work):
    command = ["gatesyn", "ref", "--top", module, "--lib", CELL_LIB, "--ignore-assertions", "-o", target,
               "--findings", target + ".findings"] + sources
    log = target + ".log"
    status = run(command, log, ROOT)
    if status != 0 or not os.path.isfile(target):
        fail(f"no reference {target} (exit {status}, {log})")


def job(name, golden, candidate, module, mode, reset, hints, threads, budget):
    lines = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/{golden}.boxes']",
        f"  - ['in/{candidate}', 'in/{golden}.boxes']",
        f"verilog_design1_top: '{module}'",
        f"verilog_design2_top: '{module}'",
        f"liberty_files: ['{CELL_LIB}']",
        f"mode: {mode}",
    ]
    if reset:
        lines += [f"reset: {{{reset}: 0}}", "reset_cycles: 1"]
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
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
    print(f"mutant_equiv: {name}: exit {status}, {seconds:.1f} s; {verdict or 'no verdict in ' + log_path}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="packages first, the module's own file last")
    parser.add_argument("--mutation", required=True, help="patch of the module's own file")
    parser.add_argument("--reset", default="rst_n", help="active-low synchronous reset, held for one edge")
    parser.add_argument("--work", required=True, help="work folder; the checker runs in its real path")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of each proof in seconds")
    options = parser.parse_args()

    sources = [os.path.abspath(path) for path in options.rtl]
    mutation = os.path.abspath(options.mutation)
    for path in sources + [mutation]:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # The checker starts more threads than its key asks for, so it is held to that many cores.
    cores = sorted(os.sched_getaffinity(0))[:options.threads]
    os.sched_setaffinity(0, cores)

    # mutated copy, with no fuzz
    mutated = os.path.join(inputs, "mutated_" + os.path.basename(sources[-1]))
    with open(os.path.join(work, "patch.log"), "w") as log:
        status = subprocess.call(["patch", "--forward", "--fuzz=0", "--output", mutated, "--input", mutation,
                                  sources[-1]], stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"{options.mutation} does not apply to {sources[-1]} ({work}/patch.log)")
    mutated_sources = sources[:-1] + [mutated]

    # references of both and a netlist of the copy
    reference(options.module, sources, os.path.join(inputs, "reference.v"), work)
    reference(options.module, mutated_sources, os.path.join(inputs, "mutated_reference.v"), work)
    command = ["gatesyn", "--top", options.module, "--lib", CELL_LIB, "--period", "10000", "--same-polarity",
               "--registers", "keep", "--reset", options.reset, "--provable", "--ignore-assertions",
               "--stages", os.path.join(inputs, "stages"), "-o", os.path.join(inputs, "mutated.v")]
    status = run(command + mutated_sources, os.path.join(work, "synthesis.log"), ROOT)
    if status != 0:
        fail(f"synthesis of the mutated copy failed (exit {status}, {work}/synthesis.log)")

    # the netlist is the copy, from any power-up
    status = prove(work, "netlist", job("netlist", "mutated_reference.v", "mutated.v", options.module, "replace",
                                        None, ["in/stages"], options.threads, options.budget))
    if status != 0:
        fail(f"the netlist of the mutated copy is not proved equal to the copy (exit {status})")

    # the copy against the module, from one edge of reset on, with every other input free
    status = prove(work, "mutant", job("mutant", "reference.v", "mutated.v", options.module, "reset",
                                       options.reset, [], options.threads, options.budget))
    sys.exit(status)


if __name__ == "__main__":
    main()
