#!/usr/bin/env python3
"""Scan shift simulation through every chain of the top with its four engines."""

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
TESTBENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")

# the specification's scan limits
CHAINS = 28
ENGINE_CHAINS = 6
TOP_CHAINS = range(24, 28)
MAX_CHAIN_LENGTH = 2000
PATTERN_MARGIN = 64

FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf[a-z]+_[0-9]+$")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+|corr_engine)\s+(\\\S+|\w+)\s*\(", re.M)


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


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


def read_chains(path):
    """chain -> list of flop names in shift order, from a chain file of the layout"""
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "flop"]:
            sys.exit(f"scan_shift: {repository_path(path)} has no chain, position, flop header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"scan_shift: {repository_path(path)}:{number}: cannot parse '{line.strip()}'")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            members = chains.setdefault(chain, [])
            if position != len(members):
                sys.exit(f"scan_shift: {repository_path(path)}:{number}: chain {chain} skips to position {position}")
            members.append(flop)
    return chains


def netlist_flops(path):
    """(scan flops, plain flops) of a netlist, by instance name"""
    with open(path) as handle:
        text = handle.read()
    scan, plain = set(), set()
    for master, name in INSTANCE.findall(text):
        if FLOP.match(master):
            (scan if SCAN_FLOP.match(master) else plain).add(instance_name(name))
    return scan, plain


def structure_errors(level, chains, allowed, netlist):
    errors = []
    if sorted(chains) != sorted(allowed):
        errors.append(f"{level}: chains {sorted(chains)} in the chain file, {sorted(allowed)} expected")
    scan, plain = netlist_flops(netlist)
    if plain:
        errors.append(f"{level}: {len(plain)} flops without scan, e.g. {sorted(plain)[0]}")
    listed = [flop for members in chains.values() for flop in members]
    if len(listed) != len(set(listed)):
        errors.append(f"{level}: {len(listed) - len(set(listed))} flops are listed twice")
    missing = scan - set(listed)
    if missing:
        errors.append(f"{level}: {len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    unknown = set(listed) - scan
    if unknown:
        errors.append(f"{level}: {len(unknown)} chain members are not in the netlist, e.g. {sorted(unknown)[0]}")
    for chain, members in sorted(chains.items()):
        if len(members) > MAX_CHAIN_LENGTH:
            errors.append(f"{level}: chain {chain} has {len(members)} flops, more than {MAX_CHAIN_LENGTH}")
    return errors, len(scan)


def break_link(netlist, chains, scratch):
    """Copy of a netlist in which the middle flop of chain 2 takes its scan input from two flops back,
    so that the chain loses one flop."""
    members = chains[2]
    position = len(members) // 2
    with open(netlist) as handle:
        text = handle.read()
    q_net = connection(text, members[position - 2], "Q")
    start, end = instance_span(text, members[position])
    body = text[start:end]
    edited, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".SCD({q_net})", body, count=1)
    if count != 1:
        sys.exit(f"scan_shift: no SCD pin on {members[position]}")
    os.makedirs(os.path.dirname(scratch), exist_ok=True)
    with open(scratch, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    return f"chain 2 position {position} ({members[position]}) takes its scan input from position {position - 2}"


def instance_span(text, name):
    found = re.search(r"^\s*sky130_fd_sc_hd__\w+\s+(\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\(",
                      text, re.M)
    if not found:
        sys.exit(f"scan_shift: no instance {name} in the netlist")
    return found.start(), text.find(");", found.start()) + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(\s*(\\\S+ |[^()]*?)\s*\)", text[start:end])
    if not found:
        sys.exit(f"scan_shift: no {pin} pin on {name}")
    net = found.group(1).strip()
    return net + " " if net.startswith("\\") else net


def simulate(options, top_netlist, engine_netlist, cycles, pattern_length, trace):
    command = shlex.split(options.simulator)
    if not command:
        sys.exit("scan_shift: no simulator command (--simulator or SIM_CMD)")
    models = options.cell_models
    command += ["scan_shift_tb", "-DFUNCTIONAL", f"-DUNIT_DELAY={options.unit_delay}",
                os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
                SRAM_MODEL, top_netlist, engine_netlist, TESTBENCH,
                f"+cycles={cycles}", f"+pattern_length={pattern_length}", f"+trace={trace}"]
    log_path = os.path.join(options.build, "scan_shift_sim.log")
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
            sys.exit(f"scan_shift: the simulation ran past {options.timeout} s ({repository_path(log_path)})")
    if status != 0:
        sys.exit(f"scan_shift: the simulation exited with {status} ({repository_path(log_path)})")
    return log_path


def read_trace(path, cycles):
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != number or len(fields[1]) != CHAINS \
                    or len(fields[2]) != CHAINS:
                sys.exit(f"scan_shift: {repository_path(path)}:{number + 1}: cannot parse '{line.strip()}'")
            for chain in range(CHAINS):
                inputs[chain].append(fields[1][CHAINS - 1 - chain])
                outputs[chain].append(fields[2][CHAINS - 1 - chain].lower())
    if len(inputs[0]) != cycles:
        sys.exit(f"scan_shift: {repository_path(path)} holds {len(inputs[0])} cycles, {cycles} expected")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="placed or routed netlist of abingdon_corr")
    parser.add_argument("--engine-netlist", required=True, help="placed or routed netlist of corr_engine")
    parser.add_argument("--top-chains", required=True, help="scan_chains.tsv of abingdon_corr")
    parser.add_argument("--engine-chains", required=True, help="scan_chains.tsv of corr_engine")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""),
                        help="simulator command, followed by the top module and the files (default $SIM_CMD)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog"))
    parser.add_argument("--unit-delay", default="", help="delay of the cell models' flops, e.g. '#1'")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--record", help="figure file (default runs/scan_shift.txt, or scan_shift_bad.txt)")
    parser.add_argument("--source", action="append", default=[],
                        help="a file the netlists were written from (a DEF), for the record; may repeat")
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    parser.add_argument("--bad", action="store_true",
                        help="break one link of engine chain 2 in a scratch copy, which the check must find")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    global record
    record = options.record or os.path.join(ROOT, "runs", "scan_shift_bad.txt" if options.bad else "scan_shift.txt")

    # chain structure
    top_chains = read_chains(options.top_chains)
    engine_chains = read_chains(options.engine_chains)
    errors, top_flops = structure_errors("abingdon_corr", top_chains, TOP_CHAINS, options.top_netlist)
    engine_errors, engine_flops = structure_errors("corr_engine", engine_chains, range(ENGINE_CHAINS),
                                                   options.engine_netlist)
    errors += engine_errors
    expected = {}
    for chain in range(CHAINS):
        if chain in TOP_CHAINS:
            expected[chain] = ("top", len(top_chains.get(chain, [])))
        else:
            engine, local = divmod(chain, ENGINE_CHAINS)
            expected[chain] = (f"u_engine{engine} chain {local}", len(engine_chains.get(local, [])))

    engine_netlist = options.engine_netlist
    change = ""
    if options.bad:
        engine_netlist = os.path.join(options.build, "scan_bad", "corr_engine.v")
        change = break_link(options.engine_netlist, engine_chains, engine_netlist)

    chain_count = len(top_chains) + 4 * len(engine_chains)
    if chain_count != CHAINS:
        errors.append(f"{chain_count} chains, {CHAINS} expected")

    # shift
    longest = max(length for _, length in expected.values())
    pattern_length = longest + PATTERN_MARGIN
    cycles = pattern_length + longest + 8
    trace = os.path.join(options.build, "scan_shift_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    simulate(options, options.top_netlist, engine_netlist, cycles, pattern_length, trace)
    inputs, outputs = read_trace(trace, cycles)

    # own pattern at the listed length only
    rows = []
    for chain in range(CHAINS):
        source, length = expected[chain]
        pattern = inputs[chain][:pattern_length]
        shifted = outputs[chain][length:length + pattern_length]
        mismatches = sum(1 for want, seen in zip(pattern, shifted) if want != seen)
        mismatches += pattern_length - len(shifted)
        found = [delay for delay in range(1, cycles - pattern_length + 1)
                 if outputs[chain].startswith(pattern, delay)]
        measured = ",".join(str(delay) for delay in found) if found else "none"
        good = mismatches == 0 and found == [length]
        if not good:
            errors.append(f"chain {chain} ({source}): {length} flops in the chain file, shifts with a delay of "
                          f"{measured}, {mismatches} of {pattern_length} bits differ")
        rows.append((chain, source, length, measured, mismatches, "pass" if good else "FAIL"))

    status = "PASS" if not errors else "FAIL"
    lines = [f"scan shift {status}",
             f"date           {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
             f"top netlist    {repository_path(options.top_netlist)}  sha256 {sha256(options.top_netlist)}",
             f"engine netlist {repository_path(engine_netlist)}  sha256 {sha256(engine_netlist)}",
             f"top chains     {repository_path(options.top_chains)}  sha256 {sha256(options.top_chains)}",
             f"engine chains  {repository_path(options.engine_chains)}  sha256 {sha256(options.engine_chains)}"]
    lines += [f"written from   {repository_path(path)}  sha256 {sha256(path)}" for path in options.source]
    if change:
        lines.append(f"scratch change {change}")
    lines += [f"flops          top {top_flops}, engine {engine_flops}, all {top_flops + 4 * engine_flops}",
              f"chains         {chain_count} (limit {CHAINS}), longest {longest} flops (limit {MAX_CHAIN_LENGTH})",
              f"pattern        {pattern_length} bits a chain, {cycles} cycles of shift",
              "",
              "chain,source,flops,measured_delay,mismatches,result"]
    lines += [",".join(str(field) for field in row) for row in rows]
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
            handle.write(f"scan shift FAIL\ndate           "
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
