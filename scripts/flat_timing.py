#!/usr/bin/env python3
"""Flat timing and clock skew across both levels: the top netlist with four copies of the engine netlist and
extracted parasitics, one session for each mode and corner."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shlex
import signal
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
MODES = ["func", "bist", "shift"]
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
ENGINES = [f"u_engine{engine}" for engine in range(4)]
BANK_CLOCK_PINS = 16
INSIDE_ENGINE = re.compile(r"^u_engine[0-3]/")

# engine ports of the functional boundary paths, without scan data and scan_en
FUNCTIONAL_INPUTS = ["rst_n", "smp_valid", "smp_data[*]", "dump_start"]
FUNCTIONAL_OUTPUTS = ["dump_a_valid", "dump_a_data[*]", "dump_b_valid", "dump_b_data[*]"]
FUNCTIONAL_HEADER = ["direction", "check", "slack_ns", "startpoint", "endpoint", "engine_pin", "report"]

# the specification's agreement of top flops, bank clock pins and engine flops at the slow corner
SKEW_LIMIT_NS = 0.300
SKEW_CORNER = "slow"
SKEW_MODE = "func"

# damaged inputs that each check must report
PORT_RC_FACTOR = 10000.0
CLOCK_RC_FACTOR = 2000.0
BAD_ENGINE = "u_engine3"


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


def fail(message):
    sys.exit(f"flat_timing: {message}")


def corner_files(values, name):
    """{corner: path} from CORNER=PATH arguments, one for each corner."""
    files = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            fail(f"{name} takes CORNER=PATH with CORNER one of {', '.join(CORNERS)}, not '{value}'")
        if not os.path.isfile(path):
            fail(f"{name} {value}: no such file")
        files[corner] = os.path.abspath(path)
    return files


def scale_resistance(source, target, nets, factor):
    """Copy of a SPEF in which the resistors of the named nets are multiplied by factor."""
    names = {}
    wanted = set()
    scaled = 0
    current = None
    in_resistors = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                if fields[1] in nets:
                    wanted.add(fields[0])
            elif fields[:1] == ["*D_NET"]:
                current = fields[1]
                in_resistors = False
            elif fields[:1] == ["*RES"]:
                in_resistors = current in wanted or current in nets
            elif fields[:1] == ["*END"]:
                current = None
                in_resistors = False
            elif in_resistors and len(fields) == 4:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}\n"
                scaled += 1
            writer.write(line)
    if not scaled:
        fail(f"{repository_path(source)}: no resistor of {', '.join(sorted(nets))} found to damage")
    return scaled


def run_session(options, corner, mode, engine_spefs, top_spef, out, skew):
    command = shlex.split(options.router)
    if not command:
        fail("no router command (--router or PNR)")
    os.makedirs(out, exist_ok=True)
    summary = os.path.join(out, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(os.environ, FLAT_TOP_NETLIST=options.top_netlist, FLAT_ENGINE_NETLIST=options.engine_netlist,
                       FLAT_TOP_SPEF=top_spef, FLAT_ENGINE_SPEF=" ".join(engine_spefs), FLAT_CORNER=corner,
                       FLAT_MODE=mode, FLAT_OUT=out, FLAT_SKEW="1" if skew else "0", THREADS=str(options.threads),
                       FLAT_FUNCTIONAL_INPUTS=" ".join(options.functional_inputs),
                       FLAT_FUNCTIONAL_OUTPUTS=" ".join(options.functional_outputs))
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
            return None, f"{mode} {corner}: the session ran past {options.timeout} s ({repository_path(log_path)})"
    if status != 0:
        return None, f"{mode} {corner}: the session exited with {status} ({repository_path(log_path)})"
    figures = {}
    if os.path.exists(summary):
        with open(summary) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    return None, f"{repository_path(summary)}:{number}: cannot parse '{line.strip()}'"
                figures[fields[0]] = fields[1]
    if figures.get("complete") != "1":
        return None, f"{mode} {corner}: the session ended before its last figure ({repository_path(log_path)})"
    return figures, None


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        return None


def judge_timing(figures, mode, corner):
    where = f"{mode} {corner}"
    misses = []
    crossings = tuple(f"{kind}_{direction}_{side}_paths" for kind in ("boundary", "functional")
                      for direction in ("into", "out_of") for side in ("setup", "hold"))
    for key in ("setup_wns", "setup_failing_endpoints", "hold_wns", "hold_failing_endpoints", "unannotated_drivers",
                "partial_drivers") + crossings:
        if number(figures, key) is None:
            misses.append(f"{where}: figure {key} is missing or not a number")
    if misses:
        return misses
    for side in ("setup", "hold"):
        wns = number(figures, f"{side}_wns")
        if wns < 0:
            misses.append(f"{where}: {side} WNS {wns:.3f} ns, "
                          f"{int(number(figures, f'{side}_failing_endpoints'))} failing endpoints")
        for direction in ("into", "out_of"):
            if number(figures, f"boundary_{direction}_{side}_paths") < 1:
                misses.append(f"{where}: no {side} path {direction.replace('_', ' ')} the engines")
    for kind in ("unannotated", "partial"):
        count = int(number(figures, f"{kind}_drivers"))
        if count:
            misses.append(f"{where}: {count} {kind} drivers without parasitics")
    for engine in ENGINES:
        value = figures.get(f"scan_en_{engine}")
        expected = figures.get(f"scan_en_{engine}_expected")
        if value is None or value != expected:
            misses.append(f"{where}: scan_en of {engine} is {value}, {expected} expected")
    # scan_en is timed in shift alone, and its slack counts in the WNS above
    for side in ("setup", "hold"):
        value = figures.get(f"scan_en_{side}_wns")
        if mode == "shift" and number(figures, f"scan_en_{side}_wns") is None:
            misses.append(f"{where}: no {side} path from scan_en")
        if mode != "shift" and value != "-":
            misses.append(f"{where}: a {side} path from scan_en, which is held low, has slack {value}")
    return misses


def boundary_split(path, direction, slack):
    """(outside, boundary wire, inside) in ns of the path in a JSON path report, or an error"""
    try:
        with open(path) as handle:
            checks = json.load(handle).get("checks", [])
    except (OSError, ValueError, AttributeError) as error:
        return None, f"{repository_path(path)} cannot be read ({error})"
    if len(checks) != 1:
        return None, f"{repository_path(path)} holds {len(checks)} paths, not one"
    check = checks[0]
    try:
        points = check.get("source_clock_path", [])[-1:] + check["source_path"]
        arrivals = [float(point["arrival"]) * 1e9 for point in points]
        inside = [bool(INSIDE_ENGINE.match(point["pin"])) for point in points]
        arrival = float(check["data_arrival_time"]) * 1e9
        reported = float(check["slack"]) * 1e9
    except (KeyError, TypeError, ValueError) as error:
        return None, f"{repository_path(path)} cannot be parsed ({error})"

    # A cell lies in one level, so the path changes sides only on a net, and exactly once.
    changes = [index for index in range(1, len(points)) if inside[index] != inside[index - 1]]
    if len(changes) != 1 or inside[0] != (direction == "out_of"):
        return None, (f"{repository_path(path)} crosses the engine boundary {len(changes)} times, "
                      f"once {direction.replace('_', ' ')} expected")
    # the JSON report gives four significant digits
    if abs(reported - slack) > max(0.002, abs(slack) * 1e-3):
        return None, f"{repository_path(path)} gives a slack of {reported:.3f} ns, the path found {slack:.3f} ns"
    leave = arrivals[changes[0] - 1]
    enter = arrivals[changes[0]]
    before = leave - arrivals[0]
    after = arrival - enter
    return ((before, enter - leave, after) if direction == "into" else (after, enter - leave, before)), None


def functional_rows(out, mode, corner):
    """record rows of the worst functional path of each direction and check, and the misses"""
    where = f"{mode} {CORNERS[corner]}"
    path = os.path.join(out, "functional.tsv")
    if not os.path.exists(path):
        return [], [f"{where}: {repository_path(path)} is missing"]
    found = {}
    misses = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FUNCTIONAL_HEADER:
            return [], [f"{where}: {repository_path(path)} has the header {header}"]
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FUNCTIONAL_HEADER):
                misses.append(f"{where}: {repository_path(path)}:{line_number}: cannot parse '{line.strip()}'")
                continue
            found[(fields[0], fields[1])] = fields

    rows = []
    for direction in ("into", "out_of"):
        for side in ("setup", "hold"):
            label = f"{where}: functional {side} path {direction.replace('_', ' ')} the engines"
            if (direction, side) not in found:
                misses.append(f"{label}: none found")
                continue
            _, _, slack, startpoint, endpoint, engine_pin, report = found[(direction, side)]
            if engine_pin == "-":
                misses.append(f"{label}: no engine pin found at its crossing")
                continue
            try:
                split, error = boundary_split(os.path.join(out, report), direction, float(slack))
            except ValueError:
                split, error = None, f"slack '{slack}' is not a number"
            if error:
                misses.append(f"{label}: {error}")
                continue
            rows.append(",".join(["functional", mode, CORNERS[corner], direction, side, slack, startpoint, endpoint,
                                  engine_pin] + [f"{value:.3f}" for value in split]))
    return rows, misses


def read_arrivals(path):
    groups = {}
    missing = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "pin", "early_ns", "late_ns", "arrival_ns"]:
            fail(f"{repository_path(path)}: unexpected header {header}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{repository_path(path)}:{number_}: cannot parse '{line.strip()}'")
            if fields[4] == "-":
                missing += 1
                continue
            try:
                arrival = float(fields[4])
            except ValueError:
                fail(f"{repository_path(path)}:{number_}: cannot parse '{line.strip()}'")
            groups.setdefault(fields[0], []).append((arrival, fields[1]))
            if fields[0] == "engine":
                groups.setdefault(fields[1].split("/")[0], []).append((arrival, fields[1]))
    return groups, missing


def statistics_row(corner, group, sinks):
    values = [value for value, _ in sinks]
    low = min(sinks)
    high = max(sinks)
    return {"corner": corner, "group": group, "sinks": len(values), "min": low[0], "max": high[0],
            "mean": statistics.fmean(values), "spread": high[0] - low[0], "earliest": low[1], "latest": high[1]}


def judge_skew(groups, missing, corner):
    misses = []
    if missing:
        misses.append(f"{corner}: {missing} clock sinks have no arrival")
    for group in ("top", "bank", "engine"):
        if not groups.get(group):
            misses.append(f"{corner}: no {group} sinks")
    if len(groups.get("bank", [])) != BANK_CLOCK_PINS:
        misses.append(f"{corner}: {len(groups.get('bank', []))} bank clock pins, {BANK_CLOCK_PINS} expected")
    counts = {len(groups.get(engine, [])) for engine in ENGINES}
    if len(counts) != 1 or 0 in counts:
        misses.append(f"{corner}: the engine copies have {sorted(counts)} registers, not one equal count")
    rows = []
    if misses:
        return rows, misses
    everything = groups["top"] + groups["bank"] + groups["engine"]
    for group in ["top", "bank", "engine"] + ENGINES:
        rows.append(statistics_row(corner, group, groups[group]))
    rows.append(statistics_row(corner, "all", everything))
    spread = rows[-1]["spread"]
    if corner == SKEW_CORNER and spread > SKEW_LIMIT_NS:
        misses.append(f"{corner}: top flops, bank clock pins and engine flops spread over {spread * 1000:.0f} ps, "
                      f"limit {SKEW_LIMIT_NS * 1000:.0f} ps (earliest {rows[-1]['earliest']}, latest "
                      f"{rows[-1]['latest']})")
    return rows, misses


def input_lines(options, top_spefs, engine_spefs, damage):
    lines = [f"date           {datetime.datetime.now(datetime.timezone.utc).isoformat(timespec='seconds')}",
             f"top netlist    {repository_path(options.top_netlist)}  sha256 {sha256(options.top_netlist)}",
             f"engine netlist {repository_path(options.engine_netlist)}  sha256 {sha256(options.engine_netlist)}"]
    for corner in sorted(top_spefs):
        lines.append(f"top spef       {corner} {repository_path(top_spefs[corner])}  "
                     f"sha256 {sha256(top_spefs[corner])}")
    for corner in sorted(engine_spefs):
        for path in sorted(set(engine_spefs[corner])):
            lines.append(f"engine spef    {corner} {repository_path(path)}  sha256 {sha256(path)}")
    for source in options.source:
        lines.append(f"source         {repository_path(source)}  sha256 {sha256(source)}")
    for note in options.note:
        lines.append(f"note           {note}")
    if damage:
        lines.append(f"damage         {damage}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="placed or routed netlist of abingdon_corr")
    parser.add_argument("--engine-netlist", required=True, help="placed or routed netlist of corr_engine")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=PATH",
                        help="parasitics of the top at slow (max RC) and fast (min RC)")
    parser.add_argument("--engine-spef", action="append", default=[], metavar="CORNER=PATH",
                        help="parasitics of the engine at slow and fast, read for every copy")
    parser.add_argument("--check", choices=["timing", "skew", "all"], default="all")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--router", default=os.environ.get("PNR", ""),
                        help="command that runs a Tcl script in the router or sta (default $PNR)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds that one session may take")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks2"))
    parser.add_argument("--record", help="timing record (default runs/flat_timing.txt, with --bad in the build folder)")
    parser.add_argument("--skew-record", help="skew record (default runs/clock_skew.txt, with --bad in the build folder)")
    parser.add_argument("--source", action="append", default=[], help="a file the inputs came from, for the record")
    parser.add_argument("--note", action="append", default=[], help="a line for the records, such as an estimate")
    parser.add_argument("--functional-inputs", nargs="+", default=FUNCTIONAL_INPUTS, metavar="PORT",
                        help="engine input ports, as patterns, of the functional paths into the engines")
    parser.add_argument("--functional-outputs", nargs="+", default=FUNCTIONAL_OUTPUTS, metavar="PORT",
                        help="engine output ports, as patterns, of the functional paths out of the engines")
    parser.add_argument("--bad", action="store_true",
                        help="run on scratch copies with one fault each, which the checks must report")
    options = parser.parse_args()

    options.top_netlist = os.path.abspath(options.top_netlist)
    options.engine_netlist = os.path.abspath(options.engine_netlist)
    for path in (options.top_netlist, options.engine_netlist):
        if not os.path.isfile(path):
            fail(f"no such netlist: {repository_path(path)}")
    top_spefs = corner_files(options.top_spef, "--top-spef")
    engine_spef_files = corner_files(options.engine_spef, "--engine-spef")
    for corner in CORNERS:
        if corner not in top_spefs or corner not in engine_spef_files:
            fail(f"both --top-spef and --engine-spef are needed at the {corner} corner")
    do_timing = options.check in ("timing", "all")
    do_skew = options.check in ("skew", "all")
    if options.bad and options.check == "all":
        fail("--bad damages the inputs of one check: give --check timing or --check skew")
    suffix = "_bad" if options.bad else ""
    build = os.path.abspath(os.path.join(options.build, f"flat_{options.check}{suffix}"))
    os.makedirs(build, exist_ok=True)

    # inputs, or their damaged copies
    engine_spefs = {corner: [path] * 4 for corner, path in engine_spef_files.items()}
    timing_damage = ""
    skew_damage = ""
    if options.bad and do_timing:
        bus = {f"dump_a_data[{bit}]" for bit in range(14)}
        for corner, path in engine_spef_files.items():
            damaged = os.path.join(build, f"engine_port_rc_{corner}.spef")
            scale_resistance(path, damaged, bus, PORT_RC_FACTOR)
            engine_spefs[corner] = [damaged] * 4
        timing_damage = (f"engine SPEF copy in which every resistor of the dump_a_data nets is "
                         f"{PORT_RC_FACTOR:g} times the extracted one")
    if options.bad and do_skew:
        for corner, path in engine_spef_files.items():
            damaged = os.path.join(build, f"engine_clock_rc_{corner}.spef")
            scale_resistance(path, damaged, {"clk"}, CLOCK_RC_FACTOR)
            engine_spefs[corner] = [path] * 3 + [damaged]
        skew_damage = (f"{BAD_ENGINE} reads an engine SPEF copy in which every resistor of the clk net is "
                       f"{CLOCK_RC_FACTOR:g} times the extracted one")

    sessions = [(corner, mode) for corner in CORNERS for mode in (options.modes if do_timing else [SKEW_MODE])]
    results = {}
    errors = {}
    for corner, mode in sessions:
        out = os.path.join(build, f"{mode}_{corner}")
        skew = do_skew and mode == SKEW_MODE
        print(f"flat_timing: {mode} {corner}", flush=True)
        figures, error = run_session(options, corner, mode, engine_spefs[corner], top_spefs[corner], out, skew)
        if error:
            errors[(corner, mode)] = error
            continue
        results[(corner, mode)] = (figures, out)

    status = 0
    if do_timing:
        misses = list(errors.values())
        rows = []
        crossings = []
        functional = []
        scan_enable = []
        for corner, mode in sessions:
            if (corner, mode) not in results:
                continue
            figures, out = results[(corner, mode)]
            misses += judge_timing(figures, mode, corner)
            scan_enable.append(",".join([mode, CORNERS[corner]] + [figures.get(key, "?") for key in (
                "scan_en_setup_wns", "scan_en_setup_endpoint", "scan_en_hold_wns", "scan_en_hold_endpoint")]))
            rows.append(",".join([mode, CORNERS[corner]] + [figures.get(key, "-") for key in (
                "setup_wns", "setup_tns", "setup_failing_endpoints", "hold_wns", "hold_tns", "hold_failing_endpoints",
                "boundary_into_setup_wns", "boundary_out_of_setup_wns", "boundary_into_hold_wns",
                "boundary_out_of_hold_wns", "unannotated_drivers", "partial_drivers")]))
            with open(os.path.join(out, "boundary.tsv")) as handle:
                handle.readline()
                shown = {}
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 5:
                        fail(f"{repository_path(out)}/boundary.tsv: cannot parse '{line.strip()}'")
                    key = (fields[0], fields[1])
                    if shown.get(key, 0) < 1:
                        shown[key] = shown.get(key, 0) + 1
                        crossings.append(",".join([mode, CORNERS[corner]] + fields))
            session_rows, session_misses = functional_rows(out, mode, corner)
            functional += session_rows
            misses += session_misses
        if len(rows) != len(sessions):
            misses.append(f"{len(sessions) - len(rows)} of {len(sessions)} sessions gave no figures")
        verdict = "FAIL" if misses else "PASS"
        lines = [f"flat timing {verdict}"] + input_lines(options, top_spefs, engine_spefs, timing_damage)
        lines += ["run            top SDC of each mode (scan_en held low in func and bist and free in shift; the bank "
                  "units' BIST mode held in func and bist), "
                  "clocks propagated, SRAM by its typical Liberty with the constraints' 10% derate",
                  "", "mode,corner,setup_wns_ns,setup_tns_ns,setup_failing_endpoints,hold_wns_ns,hold_tns_ns,"
                  "hold_failing_endpoints,into_engines_setup_ns,out_of_engines_setup_ns,into_engines_hold_ns,"
                  "out_of_engines_hold_ns,unannotated_drivers,partial_drivers"] + rows
        lines += ["", "worst path from scan_en, of each check; none where scan_en is held",
                  "mode,corner,setup_slack_ns,setup_endpoint,hold_slack_ns,hold_endpoint"] + scan_enable
        lines += ["", "worst path across the engine boundary, of each direction and check",
                  "mode,corner,direction,check,slack_ns,startpoint,endpoint"] + crossings
        lines += ["", "worst functional path across the engine boundary, of each direction and check, without scan "
                  "data and scan_en; the path's delay from its launching clock pin split at the engine pin",
                  "label,mode,corner,direction,check,slack_ns,startpoint,endpoint,engine_pin,outside_ns,"
                  "boundary_wire_ns,inside_ns"] + functional
        lines += [""] + [f"miss: {miss}" for miss in misses]
        record = options.record or os.path.join(build if options.bad else os.path.join(ROOT, "runs"),
                                                f"flat_timing{suffix}.txt")
        with open(record, "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        print(f"flat timing {verdict} ({repository_path(record)})")
        for miss in misses:
            print(f"  {miss}")
        status |= bool(misses)

    if do_skew:
        misses = []
        rows = []
        for corner in CORNERS:
            if (corner, SKEW_MODE) not in results:
                misses.append(errors.get((corner, SKEW_MODE), f"{corner}: no {SKEW_MODE} session"))
                continue
            _, out = results[(corner, SKEW_MODE)]
            path = os.path.join(out, "clock_arrivals.tsv")
            if not os.path.exists(path):
                misses.append(f"{corner}: {repository_path(path)} is missing")
                continue
            groups, missing = read_arrivals(path)
            corner_rows, corner_misses = judge_skew(groups, missing, corner)
            rows += corner_rows
            misses += corner_misses
        verdict = "FAIL" if misses else "PASS"
        lines = [f"clock skew {verdict}"] + input_lines(options, top_spefs, engine_spefs, skew_damage)
        lines += [f"run            mode {SKEW_MODE}; arrival of the rising edge of clk at each clock pin, midway "
                  f"between early and late; limit {SKEW_LIMIT_NS * 1000:.0f} ps spread of all sinks at the "
                  f"{SKEW_CORNER} corner",
                  "", "corner,group,sinks,min_ns,max_ns,mean_ns,spread_ns,earliest,latest"]
        for row in rows:
            lines.append(f"{CORNERS[row['corner']]},{row['group']},{row['sinks']},{row['min']:.4f},{row['max']:.4f},"
                         f"{row['mean']:.4f},{row['spread']:.4f},{row['earliest']},{row['latest']}")
        lines += [""] + [f"miss: {miss}" for miss in misses]
        record = options.skew_record or os.path.join(build if options.bad else os.path.join(ROOT, "runs"),
                                                     f"clock_skew{suffix}.txt")
        with open(record, "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        print(f"clock skew {verdict} ({repository_path(record)})")
        for miss in misses:
            print(f"  {miss}")
        status |= bool(misses)

    sys.exit(1 if status else 0)


if __name__ == "__main__":
    main()
