#!/usr/bin/env python3
"""Equivalence of a placed or routed netlist with its RTL, scan held off: gatesyn writes the reference without
scan_out, a copy of the netlist loses scan_out too, and eqcheck proves the pair with scan_en held at 0."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")

# physical cells without pins, which the layout adds and no Liberty describes
PHYSICAL = re.compile(r"^\s*sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_\d+|decap_\d+|fakediode_\d+)\s+\S+\s*\(\s*\)\s*;\s*$\n?",
                      re.M)


def fail(message):
    sys.exit(f"equiv_layout: {message}")


def scan_off_copy(netlist, level, target, spoil):
    """Copy of the netlist without the scan_out port and the pinless physical cells; returns notes."""
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"{netlist}: no module {level}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        fail(f"{netlist}: module {level} has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, declared = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1,
                             flags=re.M)
    if declared != 1:
        fail(f"{netlist}: no output declaration of scan_out")
    text, physical = PHYSICAL.subn("", text)
    notes = [f"scan_out taken off the ports, {physical} pinless physical cells left out"]
    if spoil:
        found = re.search(r"^(\s*)sky130_fd_sc_hd__nand2_1(\s+)(\S+)(\s*\()", text, re.M)
        if not found:
            fail(f"{netlist}: no nand2_1 to damage")
        text = text[:found.start()] + f"{found.group(1)}sky130_fd_sc_hd__nor2_1{found.group(2)}{found.group(3)}" \
            f"{found.group(4)}" + text[found.end():]
        notes.append(f"damaged: {found.group(3)} turned from nand2_1 into nor2_1")
    with open(target, "w") as handle:
        handle.write(text)
    return notes


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="placed or routed netlist, with the chains stitched")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a macro, after the cells'")
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins")
    parser.add_argument("--hints", help="stages folder of the level's synthesis")
    parser.add_argument("--work", required=True, help="work folder; the checker runs in its real path")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget of the checker in seconds")
    parser.add_argument("--spoil", action="store_true", help="damage one gate of the copy, which must fail")
    parser.add_argument("--reset", help="active-low reset: prove from its edges (mode reset) instead of any power-up")
    parser.add_argument("--reset-cycles", type=int, default=2, help="edges of the reset held low")
    parser.add_argument("--unset-registers", help="unset_registers of the reset mode, such as chosen_after_reset")
    options = parser.parse_args()

    netlist = os.path.abspath(options.netlist)
    if not os.path.isfile(netlist):
        fail(f"no such netlist: {netlist}")
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = [CELL_LIB] + [os.path.abspath(lib) for lib in options.lib]

    # reference without scan_out
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", options.level]
    for lib in libraries:
        command += ["--lib", lib]
    for box in options.blackbox:
        command += ["--blackbox", box]
    command += ["--remove-port", "scan_out", "-o", reference, "--findings", os.path.join(inputs, "reference.findings")]
    command += [os.path.abspath(path) for path in options.rtl]
    with open(os.path.join(work, "reference.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0 or not os.path.isfile(reference):
        fail(f"the reference was not written (exit {status}, {work}/reference.log)")

    # netlist copy without scan_out
    copy = os.path.join(inputs, f"{options.level}.v")
    notes = scan_off_copy(netlist, options.level, copy, options.spoil)

    hints = []
    if options.hints:
        if not os.path.isdir(options.hints):
            fail(f"no hints folder {options.hints}")
        shutil.copytree(options.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    mode = "mode: replace\n"
    if options.reset:
        mode = f"mode: reset\nreset: {{{options.reset}: 0}}\nreset_cycles: {options.reset_cycles}\n"
        if options.unset_registers:
            mode += f"unset_registers: {options.unset_registers}\n"

    job = os.path.join(work, "equiv.yaml")
    with open(job, "w") as handle:
        handle.write(f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/{options.level}.v', 'in/reference.v.boxes']
verilog_design1_top: '{options.level}'
verilog_design2_top: '{options.level}'
liberty_files: {quoted(libraries)}
{mode}golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: {quoted(hints)}
report_json: 'equiv.json'
log_file: 'equiv.log'
threads: {options.threads}
budget_wall_s: {options.budget}
""")
    with open(os.path.join(work, "notes.txt"), "w") as handle:
        handle.write(f"netlist {netlist}\n" + "".join(f"{note}\n" for note in notes))
    for note in notes:
        print(f"equiv_layout: {note}")

    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        status = subprocess.call(["eqcheck", "--config", "equiv.yaml"], stdout=out, stderr=subprocess.STDOUT, cwd=work)
    verdict = ""
    log_path = os.path.join(work, "equiv.log")
    if os.path.exists(log_path):
        with open(log_path) as handle:
            verdict = "".join(line for line in handle if "Verdict:" in line).strip()
    print(f"equiv_layout: {options.level}: exit {status}; {verdict or 'no verdict in ' + log_path}")
    sys.exit(status)


if __name__ == "__main__":
    main()
