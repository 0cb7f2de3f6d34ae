#!/usr/bin/env python3
"""Forward latency and dump-to-write latency of the top with its four engines, from a netlist simulation."""

import argparse
import datetime
import hashlib
import os
import random
import re
import shlex
import signal
import subprocess
import sys

record = None
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v")
TESTBENCH = os.path.join(ROOT, "tests", "latency_tb.sv")
PACKAGE = os.path.join(ROOT, "rtl", "corr_pkg.sv")

ENGINES = 4
BANKS = 8

# the specification's figures
FORWARD_LATENCY = 3            # sampled at edge T, seen by the detector at edge T + 3
FANOUT_LATENCY = 3             # sample time T, engine input register at edge T + 3
DUMP_OUTPUT_EDGE = 3           # stream A word s leaves after edge d + 3 + s
STREAM_B_SLOT = 32
ENGINE_EDGES = 2               # final sum to the output pin: row register, output register
TOP_EDGES = 2                  # output pin to the write latch: bank unit capture, macro latch
DUMP_TO_WRITE = 4
DUMP_TO_WRITE_LIMIT = 5
RESET_EDGES = 4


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


def read_lags():
    with open(PACKAGE) as handle:
        found = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        sys.exit(f"latency: no LAGS in {repository_path(PACKAGE)}")
    return int(found.group(1))


def split_bits(expression):
    """the nets of a connection, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    return [part + " " if part.startswith("\\") else part for part in parts]


def delay_port0(netlist, scratch, bank):
    """Copy of the top netlist with a register in front of every port-0 input of one bank, as a write
    register in the die-edge strip would add."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"^\s*sky130_sram_2kbyte_1rw1r_32x512_8\s+\\u_bank" + str(bank) + r"\.\S*\s*\(", text, re.M)
    if not found:
        sys.exit(f"latency: no macro of bank {bank} in the netlist")
    start, end = found.start(), text.find(");", found.start())
    body = text[start:end]
    clock = re.search(r"\.clk0\(\s*(\\\S+ |[^()]*?)\s*\)", body)
    if not clock:
        sys.exit(f"latency: the macro of bank {bank} has no clk0 connection")
    clock_net = clock.group(1).strip() + (" " if clock.group(1).startswith("\\") else "")
    added = []
    for pin in ("csb0", "web0", "wmask0", "addr0", "din0"):
        connection = re.search(r"\." + pin + r"\(\s*(\{[^{}]*\}|\\\S+ |[^()]*?)\s*\)", body)
        if not connection:
            sys.exit(f"latency: the macro of bank {bank} has no {pin} connection")
        bits = split_bits(connection.group(1))
        delayed = []
        for index, bit in enumerate(bits):
            net = f"latency_bad_{pin}_{index}"
            added.append(f"  wire {net};\n"
                         f"  sky130_fd_sc_hd__dfxtp_1 {net}_reg (.CLK({clock_net}), .D({bit}), .Q({net}));\n")
            delayed.append(net)
        replacement = "{" + ", ".join(delayed) + "}" if len(delayed) > 1 else delayed[0]
        body = body[:connection.start()] + f".{pin}({replacement})" + body[connection.end():]
    os.makedirs(os.path.dirname(scratch), exist_ok=True)
    with open(scratch, "w") as handle:
        handle.write(text[:start] + "\n" + "".join(added) + body + text[end:])
    return f"a register in front of csb0, web0, wmask0, addr0 and din0 of bank {bank}"


def stimulus_rows(options, lags):
    """rows of (rst_n, valid, flag, data) by edge, and the edge at which T = -2 in the second part"""
    generator = random.Random(options.seed)
    rows = [(0, 0, 0, 0)] * RESET_EDGES

    # forward traffic of every kind
    for _ in range(options.forward_edges):
        valid = int(generator.random() < 0.75)
        flag = int(valid and generator.random() < 0.25)
        rows.append((1, valid, flag, generator.getrandbits(64)))
    rows += [(1, 0, 0, 0)] * 8

    # Words offered during the reset must not be forwarded.
    rows += [(0, 1, generator.getrandbits(1), generator.getrandbits(64)) for _ in range(RESET_EDGES)]
    base = len(rows)

    # Sample words of code 0 add 1 to every Re accumulator and 0 to every Im one, so each bank word counts
    # the impulses in its window. Of a bank's two impulses, one is the last sample of an even word's window
    # and the other the first sample after another's, so a window one edge early or late changes a word.
    words = 30 * lags
    first = 2 * (words // 6)
    second = 2 * (words // 3)
    impulses = []
    for bank in range(BANKS):
        impulses += [256 + 32 * bank + first - 1, 256 + 32 * bank + second]
    last_write = 256 + 32 * (BANKS - 1) + words + 8
    for time in range(-2, last_write + 16):
        if time in impulses:
            rows.append((1, 1, 0, 0))
        elif generator.random() < 0.4:
            # configuration packets with a length above 4,096, which the decoder rejects
            data = generator.getrandbits(64) | (1 << 12)
            if data & 0xfff == 0:
                data |= 1
            rows.append((1, 1, 1, data))
        else:
            rows.append((1, 0, 0, generator.getrandbits(64)))
    return rows, base, impulses


def simulate(options, top_netlist, stimulus, trace):
    command = shlex.split(options.simulator)
    if not command:
        sys.exit("latency: no simulator command (--simulator or SIM_CMD)")
    models = options.cell_models
    command += ["latency_tb", "-DFUNCTIONAL", f"-DUNIT_DELAY={options.unit_delay}",
                os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
                SRAM_MODEL, top_netlist, options.engine_netlist, TESTBENCH,
                f"+stimulus={stimulus}", f"+trace={trace}"]
    log_path = os.path.join(options.build, "latency_sim.log")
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
            sys.exit(f"latency: the simulation ran past {options.timeout} s ({repository_path(log_path)})")
    if status != 0:
        sys.exit(f"latency: the simulation exited with {status} ({repository_path(log_path)})")


def read_trace(path, count):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 20 + 5 * BANKS or int(fields[0]) != number:
                sys.exit(f"latency: {repository_path(path)}:{number + 1}: cannot parse '{line.strip()}'")
            row = {
                "rst_n": fields[1], "valid": fields[2], "flag": fields[3], "data": fields[4].lower(),
                "fwd_valid": fields[5], "fwd_flag": fields[6], "fwd_data": fields[7].lower(),
                "smp_valid": fields[8][::-1], "dump_start": fields[9][::-1],
                "a_valid": fields[10][::-1], "a_data": fields[11:15],
                "b_valid": fields[15][::-1], "b_data": fields[16:20],
                "banks": [fields[20 + 5 * bank:25 + 5 * bank] for bank in range(BANKS)],
            }
            rows.append(row)
    if len(rows) != count:
        sys.exit(f"latency: {repository_path(path)} holds {len(rows)} edges, {count} expected")
    return rows


def alignment(sent, seen, first, last):
    """delays D (1 to 8) at which seen[n + D - 1] equals sent[n] for every n from first to last"""
    found = []
    for delay in range(1, 9):
        if all(seen[n + delay - 1] == sent[n] for n in range(first, last + 1)):
            found.append(delay)
    return found


def signed14(text):
    value = int(text, 16)
    return value - (1 << 14) if value & (1 << 13) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="synthesized or routed netlist of abingdon_corr")
    parser.add_argument("--engine-netlist", required=True, help="synthesized or routed netlist of corr_engine")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""),
                        help="simulator command, followed by the top module and the files (default $SIM_CMD)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog"))
    parser.add_argument("--unit-delay", default="", help="delay of the cell models' flops, e.g. '#1'")
    parser.add_argument("--forward-edges", type=int, default=400, help="edges of mixed traffic before the impulses")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--record", help="figure file (default runs/latency.txt, or latency_bad.txt)")
    parser.add_argument("--source", action="append", default=[],
                        help="a file the netlists were written from (a DEF), for the record; may repeat")
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    parser.add_argument("--bad", action="store_true",
                        help="register the port-0 inputs of bank 3 once more in a scratch copy, which the check "
                             "must find")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    global record
    record = options.record or os.path.join(ROOT, "runs", "latency_bad.txt" if options.bad else "latency.txt")
    lags = read_lags()
    words = 30 * lags

    top_netlist = options.top_netlist
    change = ""
    if options.bad:
        top_netlist = os.path.join(options.build, "latency_bad", "abingdon_corr.v")
        change = delay_port0(options.top_netlist, top_netlist, 3)

    stimulus, base, impulses = stimulus_rows(options, lags)
    stimulus_path = os.path.join(options.build, "latency_stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for rst_n, valid, flag, data in stimulus:
            handle.write(f"{rst_n} {valid} {flag} {data:016x}\n")
    trace = os.path.join(options.build, "latency_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    simulate(options, top_netlist, stimulus_path, trace)
    rows = read_trace(trace, len(stimulus))
    errors = []

    def time_of(edge):
        return edge - base - 2

    def edge_of(time):
        return time + base + 2

    # forward path: every accepted word, once, and nothing else
    accepted = [row["rst_n"] == "1" and row["valid"] == "1" for row in rows]
    sent = [(row["flag"], row["data"]) if ok else None for row, ok in zip(rows, accepted)]
    seen = [(row["fwd_flag"], row["fwd_data"]) if row["fwd_valid"] == "1"
            else (None if row["fwd_valid"] == "0" else "unknown") for row in rows]
    first, last = RESET_EDGES, len(rows) - 9
    forward = alignment(sent, seen, first, last)
    # Words equal to a neighbour (the impulses) match at more than one delay; the others at exactly one.
    per_word = []
    for edge in range(first, last + 1):
        if accepted[edge]:
            per_word.append([delay for delay in range(1, 9) if seen[edge + delay - 1] == sent[edge]])
    forward_words = len(per_word)
    unique = [matches[0] for matches in per_word if len(matches) == 1]
    if forward != [FORWARD_LATENCY]:
        errors.append(f"forward path: every word and no other at delay {forward or 'none'}, "
                      f"{FORWARD_LATENCY} expected")
    if not unique or any(delay != FORWARD_LATENCY for delay in unique) \
            or any(FORWARD_LATENCY not in matches for matches in per_word):
        latencies = sorted(set(unique))
        errors.append(f"forward path: single matches at delays {latencies}, "
                      f"{sum(1 for matches in per_word if FORWARD_LATENCY not in matches)} words not at "
                      f"{FORWARD_LATENCY}")
    offered_in_reset = sum(1 for row in rows if row["rst_n"] == "0" and row["valid"] == "1")

    # sample fan-out: every engine's smp_valid pin against the sample words
    samples = [ok and row["flag"] == "0" for row, ok in zip(rows, accepted)]
    fanout = []
    for engine in range(ENGINES):
        pin = [row["smp_valid"][engine] == "1" if row["smp_valid"][engine] in "01" else "unknown" for row in rows]
        delays = alignment(samples, pin, first, last)
        fanout.append(delays)
        if delays != [FANOUT_LATENCY]:
            errors.append(f"u_engine{engine}: smp_valid follows the sample words at delay {delays or 'none'}, "
                          f"{FANOUT_LATENCY} expected")

    # dump starts after the second reset, as the edge d at which the engine's input register loads 1
    starts = []
    for engine in range(ENGINES):
        loads = [time_of(edge + 1) for edge in range(base, len(rows) - 1) if rows[edge]["dump_start"][engine] == "1"]
        if len(loads) < 2:
            errors.append(f"u_engine{engine}: {len(loads)} dump_start pulses after the reset, 2 expected")
            starts.append(None)
        else:
            starts.append(loads[1])
            if loads[1] != 256 + 64 * engine + 2:
                errors.append(f"u_engine{engine}: d of dump period 1 at T = {loads[1]}, "
                              f"{256 + 64 * engine + 2} expected")

    # words of the first integration's first dump period, at the engine pins and at the banks' port 0
    bank_rows = []
    for bank in range(BANKS):
        engine, stream = divmod(bank, 2)
        start = starts[engine]
        if start is None:
            bank_rows.append((bank, "-", "-", "-", "-", "-", "-", "-"))
            continue
        valid_key, data_key = ("b_valid", "b_data") if stream else ("a_valid", "a_data")
        offset = STREAM_B_SLOT if stream else 0
        outputs = [(time_of(edge), signed14(rows[edge][data_key][engine])) for edge in range(edge_of(start), len(rows))
                   if rows[edge][valid_key][engine] == "1"][:words]
        writes = []
        unknown_controls = 0
        for edge in range(edge_of(0), len(rows) - 1):
            csb0, web0, addr0, din0, wmask0 = rows[edge]["banks"][bank]
            if csb0 not in "01" or (csb0 == "0" and web0 not in "01"):
                unknown_controls += 1
            elif csb0 == "0" and web0 == "0":
                writes.append((time_of(edge + 1), addr0.lower(), din0.lower(), wmask0.lower()))
        writes = writes[:words]
        if unknown_controls:
            errors.append(f"bank {bank}: csb0 or web0 unknown at {unknown_controls} edges after the reset")
        if len(outputs) != words or len(writes) != words:
            errors.append(f"bank {bank}: {len(outputs)} dump words and {len(writes)} writes, {words} expected")
            bank_rows.append((bank, "-", "-", "-", "-", "-", "-", "-"))
            continue

        output_offsets = set()
        top_latency = set()
        sample_latency = set()
        value_errors = 0
        for word, ((output_time, value), (write_time, address, data, mask)) in enumerate(zip(outputs, writes)):
            output_offsets.add(output_time - start - word - offset)
            top_latency.add(write_time - output_time)
            if address != f"{word:03x}" or mask != "f":
                errors.append(f"bank {bank}: write {word} at address {address} with mask {mask}, "
                              f"address {word:03x} and mask f expected")
            if re.search(r"[xz]", data) or int(data, 16) != value & 0xffffffff:
                value_errors += 1
            low, high = 32 * bank + word, 255 + 32 * bank + word
            sample_latency.add(write_time - (high + FANOUT_LATENCY + 1))
            window = sum(1 for time in impulses if low <= time <= high) if word % 2 == 0 else 0
            if value != window:
                value_errors += 1
        if output_offsets != {DUMP_OUTPUT_EDGE}:
            errors.append(f"bank {bank}: words leave the engine {sorted(output_offsets)} edges after d + slot, "
                          f"{DUMP_OUTPUT_EDGE} expected")
        if top_latency != {TOP_EDGES}:
            errors.append(f"bank {bank}: write latch {sorted(top_latency)} edges after the engine's output "
                          f"register, {TOP_EDGES} expected")
        if value_errors:
            errors.append(f"bank {bank}: {value_errors} word values or written data differ from the windows")
        total = sorted(latency + ENGINE_EDGES for latency in top_latency)
        if total != [DUMP_TO_WRITE] or sample_latency != {DUMP_TO_WRITE}:
            errors.append(f"bank {bank}: final sum to write latch {total} edges by the engine's output, "
                          f"{sorted(sample_latency)} by the windows, {DUMP_TO_WRITE} expected "
                          f"(limit {DUMP_TO_WRITE_LIMIT})")
        bank_rows.append((bank, start, writes[0][0], "/".join(map(str, sorted(output_offsets))),
                          "/".join(map(str, sorted(top_latency))), "/".join(map(str, total)),
                          "/".join(map(str, sorted(sample_latency))), value_errors))

    status = "PASS" if not errors else "FAIL"
    lines = [f"latency check {status}",
             f"date           {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
             f"top netlist    {repository_path(top_netlist)}  sha256 {sha256(top_netlist)}",
             f"engine netlist {repository_path(options.engine_netlist)}  sha256 {sha256(options.engine_netlist)}"]
    lines += [f"written from   {repository_path(path)}  sha256 {sha256(path)}" for path in options.source]
    if change:
        lines.append(f"scratch change {change}")
    lines += [f"run            {len(rows)} edges, seed {options.seed}, LAGS {lags} ({words} words a bank)",
              f"forward        {forward_words} words, all words and no other at delay "
              f"{'/'.join(map(str, forward)) or 'none'} (at most {FORWARD_LATENCY}, constant), "
              f"{len(unique)} words matching at one delay only, from {min(unique, default='-')} to "
              f"{max(unique, default='-')}, {offered_in_reset} words offered in reset and not forwarded",
              "fan-out        sample time T to the input register of engines 0 to 3 at T + "
              + ", ".join("/".join(map(str, delays)) or "none" for delays in fanout),
              f"impulses       sample times {', '.join(map(str, impulses))}",
              "",
              "bank,dump_start_d,first_write_T,output_after_d_plus_slot,output_to_write_latch,"
              "final_sum_to_write_latch_by_engine,final_sum_to_write_latch_by_window,value_errors"]
    lines += [",".join(str(field) for field in row) for row in bank_rows]
    if errors:
        lines += [""] + errors
    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"record in {repository_path(record)}")
    return 0 if not errors else 1


def stopped(reason):
    """A run that ends early leaves a failing record in place of the last one."""
    if record:
        with open(record, "w") as handle:
            handle.write(f"latency check FAIL\ndate           "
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
