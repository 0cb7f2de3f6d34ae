#!/usr/bin/env python3
"""Four-state reset check: no control output of the top is unknown after a reset of the minimum length."""

import argparse
import datetime
import hashlib
import os
import re
import shlex
import signal
import subprocess
import sys

record = None
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v")
TESTBENCH = os.path.join(ROOT, "tests", "xcheck_tb.sv")

# the specification's minimum reset length, in edges
RESET_EDGES = 4
ENGINES = 4

# trace columns after the edge index and rst_n, with the valid each data field belongs to
CONTROLS = ["fwd_valid", "rd_valid", "rd_last", "bist_done"] + [f"bist_pass[{bank}]" for bank in range(8)] \
    + [f"u_engine{engine}.dump_a_valid" for engine in range(ENGINES)] \
    + [f"u_engine{engine}.dump_b_valid" for engine in range(ENGINES)]
DATA = [("fwd_flag", "fwd_valid"), ("fwd_data", "fwd_valid"), ("rd_data", "rd_valid")] \
    + [(f"u_engine{engine}.dump_a_data", f"u_engine{engine}.dump_a_valid") for engine in range(ENGINES)] \
    + [(f"u_engine{engine}.dump_b_data", f"u_engine{engine}.dump_b_valid") for engine in range(ENGINES)]
TRACE_FIELDS = 20

# The readout sequencer holds its zero-slot count and the trailer's copy of it from release 1.3 on. Where the
# netlist has them, the testbench traces them through the macro named here, and they must be known after reset.
TRAILER_COUNT = "u_readout_sequencer.trailer_count_q"
REGISTERS = [("XCHECK_ZERO_COUNT", "u_readout_sequencer.zero_count_q", 6),
             ("XCHECK_TRAILER_COUNT", TRAILER_COUNT, 6)]
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df[a-z]*_\d+")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def repository_path(path):
    """path as the records give it, relative to the repository root"""
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    real = os.path.realpath(path)
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    return path


def unknown(value):
    return re.search(r"[xXzZ]", value) is not None


def cut_engine_reset(netlist, scratch):
    """Copy of the top netlist in which the reset input of u_engine0 is left open."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"^\s*corr_engine\s+u_engine0\s*\(", text, re.M)
    if not found:
        sys.exit("xcheck: no instance u_engine0 in the netlist")
    end = text.find(");", found.start())
    body, count = re.subn(r"\.rst_n\(\s*(\\\S+ |[^()]*?)\s*\)", ".rst_n()", text[found.start():end], count=1)
    if count != 1:
        sys.exit("xcheck: u_engine0 has no rst_n connection")
    os.makedirs(os.path.dirname(scratch), exist_ok=True)
    with open(scratch, "w") as handle:
        handle.write(text[:found.start()] + body + text[end:])
    return "the rst_n pin of u_engine0 is left open"


def find_registers(netlist):
    """{register: [instance of bit 0, bit 1, ...]} of the REGISTERS that the netlist holds"""
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for _, register, width in REGISTERS:
        pattern = re.compile(r"^\s*(\S+)\s+\\(" + re.escape(register) + r"\[(\d+)\]\S*)\s*\(", re.M)
        bits = {}
        for match in pattern.finditer(text):
            if not FLOP.fullmatch(match.group(1)):
                sys.exit(f"xcheck: {match.group(2)} is a {match.group(1)}, not a flop")
            bits.setdefault(int(match.group(3)), []).append(match.group(2))
        if not bits:
            continue
        if sorted(bits) != list(range(width)) or any(len(names) != 1 for names in bits.values()):
            sys.exit(f"xcheck: {repository_path(netlist)} holds bits {sorted(bits)} of {register}, "
                     f"one flop each of 0 to {width - 1} expected")
        found[register] = [bits[bit][0] for bit in range(width)]
    return found


def write_probes(registers, path):
    """the testbench's macros that read the registers' flops, most significant bit first"""
    lines = []
    for macro, register, _ in REGISTERS:
        if register in registers:
            pins = ", ".join(f"dut.\\{name} .Q" for name in reversed(registers[register]))
            lines.append(f"`define {macro} {{{pins}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tie_register_input(netlist, name, scratch):
    """Copy of the top netlist in which the D pin of one flop is tied to an unknown."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"^\s*\S+\s+\\" + re.escape(name) + r"\s", text, re.M)
    if not found:
        sys.exit(f"xcheck: no instance {name} in the netlist")
    end = text.find(");", found.start())
    body, count = re.subn(r"\.D\(\s*(\\\S+ |[^()]*?)\s*\)", ".D(1'bx)", text[found.start():end], count=1)
    if count != 1:
        sys.exit(f"xcheck: {name} has no D connection")
    os.makedirs(os.path.dirname(scratch), exist_ok=True)
    with open(scratch, "w") as handle:
        handle.write(text[:found.start()] + body + text[end:])
    return f"the D pin of {name} is tied to 1'bx"


def simulate(options, top_netlist, trace, probes):
    command = shlex.split(options.simulator)
    if not command:
        sys.exit("xcheck: no simulator command (--simulator or SIM_CMD)")
    models = options.cell_models
    command += ["xcheck_tb", "-DFUNCTIONAL", f"-DUNIT_DELAY={options.unit_delay}",
                os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
                SRAM_MODEL, top_netlist, options.engine_netlist] + probes + [TESTBENCH,
                f"+cycles={options.cycles}", f"+reset_edges={RESET_EDGES}", f"+trace={trace}"]
    log_path = os.path.join(options.build, "xcheck_sim.log")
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
            sys.exit(f"xcheck: the simulation ran past {options.timeout} s ({repository_path(log_path)})")
    if status != 0:
        sys.exit(f"xcheck: the simulation exited with {status} ({repository_path(log_path)})")


def read_trace(path, cycles, registers):
    """per edge: rst_n, {control: bit}, {data: text}, {register: bits}"""
    rows = []
    traced = [(register, width) for _, register, width in REGISTERS if register in registers]
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != TRACE_FIELDS + len(traced) or int(fields[0]) != number or len(fields[6]) != 8 \
                    or len(fields[7]) != ENGINES or len(fields[8]) != ENGINES:
                sys.exit(f"xcheck: {repository_path(path)}:{number + 1}: cannot parse '{line.strip()}'")
            bits = fields[2:6] + list(reversed(fields[6])) + list(reversed(fields[7])) + list(reversed(fields[8]))
            controls = dict(zip(CONTROLS, bits))
            data = dict(zip([name for name, _ in DATA], fields[9:20]))
            values = dict(zip([register for register, _ in traced], fields[TRACE_FIELDS:]))
            if any(len(values[register]) != width for register, width in traced):
                sys.exit(f"xcheck: {repository_path(path)}:{number + 1}: cannot parse '{line.strip()}'")
            rows.append((fields[1], controls, data, values))
    if len(rows) != cycles:
        sys.exit(f"xcheck: {repository_path(path)} holds {len(rows)} edges, {cycles} expected")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="synthesized or routed netlist of abingdon_corr")
    parser.add_argument("--engine-netlist", required=True, help="synthesized or routed netlist of corr_engine")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""),
                        help="four-state simulator command, followed by the top module and the files "
                             "(default $SIM_CMD)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog"))
    parser.add_argument("--unit-delay", default="", help="delay of the cell models' flops, e.g. '#1'")
    parser.add_argument("--cycles", type=int, default=3200,
                        help="edges simulated; the default covers the first frame at the default length")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--record", help="figure file (default runs/xcheck.txt, or xcheck_bad.txt)")
    parser.add_argument("--source", action="append", default=[],
                        help="a file the netlists were written from (a DEF), for the record; may repeat")
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    parser.add_argument("--bad", nargs="?", const="engine-reset", choices=["engine-reset", "trailer-count"],
                        help="in a scratch copy, leave the reset of engine 0 open (default), or tie the D pin of "
                             "trailer count bit 0 to an unknown; the check must find either")
    parser.add_argument("--require-registers", action="store_true",
                        help="fail unless the top netlist holds the zero-slot and trailer count registers")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    global record
    record = options.record or os.path.join(ROOT, "runs", "xcheck_bad.txt" if options.bad else "xcheck.txt")

    registers = find_registers(options.top_netlist)
    missing = [register for _, register, _ in REGISTERS if register not in registers]
    if options.require_registers and missing:
        sys.exit(f"xcheck: {repository_path(options.top_netlist)} has no {', '.join(missing)}")
    probes = []
    if registers:
        probes = [os.path.join(options.build, "xcheck_probes.sv")]
        write_probes(registers, probes[0])

    top_netlist = options.top_netlist
    change = ""
    if options.bad == "engine-reset":
        top_netlist = os.path.join(options.build, "xcheck_bad", "abingdon_corr.v")
        change = cut_engine_reset(options.top_netlist, top_netlist)
    elif options.bad == "trailer-count":
        if TRAILER_COUNT not in registers:
            sys.exit(f"xcheck: the damaged run needs {TRAILER_COUNT} in {repository_path(options.top_netlist)}")
        top_netlist = os.path.join(options.build, "xcheck_bad", "abingdon_corr.v")
        change = tie_register_input(options.top_netlist, registers[TRAILER_COUNT][0], top_netlist)

    trace = os.path.join(options.build, "xcheck_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    simulate(options, top_netlist, trace, probes)
    rows = read_trace(trace, options.cycles, registers)

    # known from the last reset edge on
    errors = []
    low = [edge for edge, (rst_n, _, _, _) in enumerate(rows) if rst_n != "1"]
    if low != list(range(RESET_EDGES)):
        errors.append(f"rst_n was sampled low at edges {low}, {list(range(RESET_EDGES))} expected")
    last_reset = RESET_EDGES - 1

    # A two-state simulator would pass any design, so the run must start unknown.
    if not any(value not in ("0", "1") for value in rows[0][1].values()):
        errors.append("no control output is unknown after the first edge, so the simulation is not four-state")
    # edge T = -2 is the first edge at which rst_n is sampled high
    offset = last_reset + 3
    after = rows[last_reset:]

    table = []
    for name in CONTROLS:
        values = [controls[name] for _, controls, _, _ in after]
        unknown_edges = [index for index, value in enumerate(values) if value not in ("0", "1")]
        known_from = unknown_edges[-1] + 1 if unknown_edges else 0
        first = "never" if known_from == len(values) else str(known_from + last_reset - offset)
        high = sum(1 for value in values if value == "1")
        if unknown_edges:
            errors.append(f"{name}: unknown at {len(unknown_edges)} of {len(values)} edges after the reset, "
                          f"first at T = {unknown_edges[0] + last_reset - offset}")
        table.append((name, first, len(unknown_edges), high))

    # data may be unknown only while its valid is low
    data_table = []
    for name, valid in DATA:
        offered = [data[name] for _, controls, data, _ in after if controls[valid] == "1"]
        bad = sum(1 for value in offered if unknown(value))
        if bad:
            errors.append(f"{name}: unknown at {bad} of {len(offered)} edges with {valid} high")
        data_table.append((name, valid, len(offered), bad))

    # zero-slot and trailer counts
    register_table = []
    for _, register, width in REGISTERS:
        if register not in registers:
            continue
        values = [traced[register] for _, _, _, traced in after]
        unknown_edges = [index for index, value in enumerate(values) if unknown(value)]
        known_from = unknown_edges[-1] + 1 if unknown_edges else 0
        first = "never" if known_from == len(values) else str(known_from + last_reset - offset)
        nonzero = sum(1 for value in values if not unknown(value) and int(value, 2) != 0)
        if unknown_edges:
            errors.append(f"{register}: unknown at {len(unknown_edges)} of {len(values)} edges after the reset, "
                          f"first at T = {unknown_edges[0] + last_reset - offset}")
        register_table.append((register, width, first, len(unknown_edges), nonzero))

    status = "PASS" if not errors else "FAIL"
    lines = [f"four-state reset check {status}",
             f"date           {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
             f"top netlist    {repository_path(top_netlist)}  sha256 {sha256(top_netlist)}",
             f"engine netlist {repository_path(options.engine_netlist)}  sha256 {sha256(options.engine_netlist)}"]
    lines += [f"written from   {repository_path(path)}  sha256 {sha256(path)}" for path in options.source]
    if change:
        lines.append(f"scratch change {change}")
    lines += [f"run            all flops and memories unknown at start, rst_n low for {RESET_EDGES} edges, "
              f"{options.cycles} edges in all, inputs held (rd_ready high, the rest low)",
              f"checked        edges T = {last_reset - offset} to {len(rows) - 1 - offset}, "
              "T = -2 being the first edge that samples rst_n high",
              "",
              "output,known_from_T,unknown_edges,high_edges"]
    lines += [",".join(str(field) for field in row) for row in table]
    lines += ["", "data,valid,edges_with_valid_high,unknown_edges_with_valid_high"]
    lines += [",".join(str(field) for field in row) for row in data_table]
    if register_table:
        lines += ["", "register,bits,known_from_T,unknown_edges,nonzero_edges"]
        lines += [",".join(str(field) for field in row) for row in register_table]
    if errors:
        lines += [""] + errors
    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("")] + errors))
    print(f"record in {repository_path(record)}")
    return 0 if not errors else 1


def stopped(reason):
    """A run that ends early leaves a failing record in place of the last one."""
    if record:
        with open(record, "w") as handle:
            handle.write(f"four-state reset check FAIL\ndate           "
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
