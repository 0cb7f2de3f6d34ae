#!/usr/bin/env python3
"""Power of a routed level by class and by unit, from the router's power report at the typical corner with the
activity of the testbench's workload run on the routed netlists, compared with sign-off's figure."""

import argparse
import csv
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
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_saif  # noqa: E402
from cell_classes import BUFFER, CLOCK_GATE, DECAP, FLOP, STAGE_NAMES, TIE  # noqa: E402
from engine_units import ENGINE_OWN, unit_of  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE = "corr_engine"
TOP = "abingdon_corr"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SESSION_SCRIPT = os.path.join(ROOT, "flow", "power.tcl")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", f"{SRAM}.v")
SRAM_LEF = os.path.join(KIT, "sky130_sram_macros", "lef", f"{SRAM}.lef")
SRAM_LIB = os.path.join(KIT, "sky130_sram_macros", "lib", f"{SRAM}_TT_1p8V_25C.lib")
CORNER = "tt_025C_1v80"
MIN_ANNOTATED_PCT = 95.0

CLASSES = ["flops", "clock gates", "clock tree", "repair", "hold buffers", "port buffers", "logic",
           "SRAM macros", "SRAM allowance", "engines", "physical"]
STAGE_CLASS = {"repair": "repair", "hold cells": "hold buffers", "port buffers": "port buffers",
               "clock tree": "clock tree"}
LATCH = re.compile(r"sky130_fd_sc_hd__dl[a-z]+_\d+")
PHYSICAL_KINDS = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
LAYOUT_CLASSES = {"clock tree", "repair", "hold buffers", "port buffers", "physical"}
POWER_ROW = re.compile(r"^\s*([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+(\S+)\s*$")


class Failure(Exception):
    pass


def shown(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    real = os.path.realpath(path)
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Failure(f"{what} {shown(path) if path else '(none given)'} is missing")
    return os.path.abspath(path)


def run(command, log_path, timeout, environment=None):
    """exit status and seconds of a command that logs to a file; a time-out ends its whole session"""
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{' '.join(command[:2])} ran past {timeout} s ({shown(log_path)})")
    return status, time.monotonic() - start


# workload simulation

def read_design(level):
    with open(need(os.path.join(ROOT, "designs", f"{level}.json"), "design file")) as handle:
        return json.load(handle)


def workload(options):
    """simulation command, SAIF scope of the top and of the engine, and the run's plusargs"""
    top = read_design(TOP)
    bench = top["bench"]
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(runs) != 1:
        raise Failure(f"designs/{TOP}.json names {len(runs)} workload runs, not one")
    period = top["clocks"][0]["period_ns"]
    plusargs = runs[0].split() + [f"+period_ns={period:g}"]
    engine_instance = read_design(ENGINE)["bench"].get("instance")
    if not engine_instance:
        raise Failure(f"designs/{ENGINE}.json names no instance of the engine in the top's testbench")

    simulator = shlex.split(options.simulator)
    if not simulator:
        raise Failure("no simulator command (--simulator)")
    if "{saif}" not in options.activity_arguments or "{scope}" not in options.activity_arguments:
        raise Failure("--activity-arguments must hold {saif} and {scope}")
    cells = os.path.join(options.cell_models, "primitives.v"), os.path.join(options.cell_models, "sky130_fd_sc_hd.v")
    packages = [os.path.join(ROOT, path) for path in top["files"] if path.endswith("_pkg.sv")]
    benches = [os.path.join(ROOT, path) for path in bench["files"]]
    sources = [need(path, "simulation source") for path in
               [*cells, SRAM_MODEL, options.top_netlist, options.engine_netlist, *packages, *benches]]
    scope = f"{bench['top']}.dut"
    arguments = options.activity_arguments.replace("{saif}", options.activity).replace("{scope}", scope)
    command = simulator + [bench["top"], "-DFUNCTIONAL", f"-DUNIT_DELAY={options.unit_delay}"] + sources \
        + shlex.split(arguments) + plusargs
    scopes = {TOP: scope.replace(".", "/"), ENGINE: f"{bench['top']}/{engine_instance.replace('.', '/')}"}
    return command, sources, scopes, " ".join(plusargs)


def simulate(options, command, sources):
    """run the workload once for a set of inputs; a later level with the same inputs takes its activity"""
    folder = os.path.dirname(options.activity)
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "simulation.log")
    stamp_path = os.path.join(folder, "inputs.txt")
    stamp = "\n".join([" ".join(shlex.quote(word) for word in command)]
                      + [f"{sha256(path)}  {shown(path)}" for path in sources]) + "\n"
    if os.path.isfile(stamp_path) and os.path.isfile(options.activity) and os.path.isfile(log_path):
        with open(stamp_path) as handle:
            if handle.read() == stamp:
                with open(log_path) as log:
                    seconds = re.findall(r"^simulation seconds (\S+)$", log.read(), re.M)
                return judge_simulation(log_path) + (f"taken from an earlier simulation of the same inputs, "
                                                     f"which took {' '.join(seconds) or 'an unknown time in'} s",)
    for path in (stamp_path, options.activity):
        if os.path.exists(path):
            os.remove(path)
    status, seconds = run(command, log_path, options.timeout)
    if status != 0:
        raise Failure(f"the workload simulation exited with {status} ({shown(log_path)})")
    result = judge_simulation(log_path)
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    with open(log_path, "a") as handle:
        handle.write(f"simulation seconds {seconds:.1f}\n")
    return result + (f"simulated in {seconds:.0f} s",)


def judge_simulation(log_path):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    verdicts = [line for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        raise Failure(f"the workload run ended with {verdicts or 'no verdict'} ({shown(log_path)})")
    if any(line.startswith("SIGNOFF") for line in lines):
        raise Failure(f"the workload run prints a window for sign-off, which this table does not apply "
                      f"({shown(log_path)})")
    cycles = [line.split()[2] for line in lines if line.startswith("FIGURE cycles ")]
    if len(cycles) != 1 or not cycles[0].isdigit():
        raise Failure(f"the workload run printed no cycle count ({shown(log_path)})")
    return log_path, int(cycles[0])


# activity of every pin

def read_def_nets(path):
    """{net: [(instance or PIN, pin)]} of the signal nets of a DEF"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{shown(path)} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")
        nets[head[1].replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in members]
    if not nets:
        raise Failure(f"{shown(path)} holds no nets")
    return nets


def spoil(options, path):
    """a scratch copy of the simulator's activity, damaged as --bad asks"""
    copy = os.path.join(options.out, "spoiled_activity.saif")
    with open(path) as handle:
        text = handle.read()
    if options.bad == "cut":
        text = text[:len(text) // 2]
        change = "the simulator's activity file is cut to its first half"
    else:
        lines = text.splitlines(keepends=True)
        nets = [index for index, line in enumerate(lines) if re.match(r"^\((\\.|[^\s()])+ \(T0 ", line)]
        for index in nets[::2]:
            lines[index] = ""
        text = "".join(lines)
        change = f"every second net of the simulator's activity file is taken out ({len(nets[::2])} of {len(nets)})"
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, change


def pin_activity(options, saif_path, scope):
    """the router's copy of the activity, each cell pin and port with the activity of its net"""
    try:
        saif = power_saif.read(saif_path, scope, shown(saif_path))
    except power_saif.SaifError as error:
        raise Failure(f"activity: {error}")
    nets = read_def_nets(options.def_file)
    ports = {}
    cells = {}
    missing = 0
    for net, members in nets.items():
        values = saif["nets"].get(net)
        for inst, pin in members:
            if inst == "PIN" and saif["nets"].get(pin, values):
                ports[pin] = saif["nets"].get(pin, values)
            elif values:
                cells.setdefault(inst, {})[pin] = values
        if values is None:
            missing += len(members)
    path = os.path.join(options.out, "activity.saif")
    power_saif.write(path, saif, scope, ports, cells)
    return path, saif, missing


# router session

def router_session(options, scope, saif_path):
    router = shlex.split(options.router)
    if not router:
        raise Failure("no router command (--router)")
    if options.level == TOP:
        lefs = [SRAM_LEF, os.path.join(options.engine_build, "views", f"{ENGINE}.lef")]
        libs = [SRAM_LIB, os.path.join(options.engine_build, "views", f"{ENGINE}_{CORNER}.lib")]
    else:
        lefs, libs = [], []
    for path in lefs + libs:
        need(path, "macro view")
    environment = dict(os.environ, POWER_OUT=options.out, THREADS=str(options.threads), POWER_DEF=options.def_file,
                       POWER_SPEF=options.spef, POWER_SDC=options.sdc, POWER_SCOPE=scope, POWER_SAIF=saif_path,
                       POWER_MACRO_LEFS=" ".join(lefs), POWER_MACRO_LIBS=" ".join(libs))
    reports = ["parasitics.rpt", "activity.rpt", "power.rpt", "instances.rpt", "cells.tsv", "pins.tsv"]
    for name in reports:
        if os.path.exists(os.path.join(options.out, name)):
            os.remove(os.path.join(options.out, name))
    log_path = os.path.join(options.out, "session.log")
    status, seconds = run(router + [SESSION_SCRIPT], log_path, options.timeout, environment)
    if status != 0:
        raise Failure(f"the router session exited with {status} ({shown(log_path)})")
    for name in reports:
        need(os.path.join(options.out, name), "router report")
    return seconds, libs


def read_lines(name, options):
    with open(os.path.join(options.out, name)) as handle:
        return handle.read().splitlines()


def read_annotation(options):
    """pins by source of their activity, and drivers without parasitics"""
    sources = {}
    for line in read_lines("activity.rpt", options):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise Failure(f"activity.rpt: cannot read '{line}'")
        sources[fields[0]] = int(fields[1])
    if not sources:
        raise Failure("activity.rpt counts no pins")
    drivers = {}
    for line in read_lines("parasitics.rpt", options):
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if match:
            drivers[match.group(2)] = int(match.group(1))
    if set(drivers) != {"unannotated", "partially unannotated"}:
        raise Failure("parasitics.rpt gives no count of drivers without parasitics")
    return sources, drivers


def read_groups(options):
    """the router's totals by group, in mW"""
    groups = {}
    for line in read_lines("power.rpt", options):
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = [float(value) * 1000 for value in match.groups()[1:]]
    if "Total" not in groups:
        raise Failure("power.rpt has no Total row")
    return groups


def read_instances(options):
    power = {}
    started = False
    for line in read_lines("instances.rpt", options):
        if line.startswith("---"):
            started = True
            continue
        if not started or not line.strip():
            continue
        match = POWER_ROW.match(line)
        if not match:
            raise Failure(f"instances.rpt: cannot read '{line}'")
        power[match.group(5).replace("\\", "")] = [float(value) * 1000 for value in match.groups()[:4]]
    if not power:
        raise Failure("instances.rpt lists no instance")
    return power


def read_design_tables(options):
    cells = {}
    for line in read_lines("cells.tsv", options)[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[3] not in ("0", "1"):
            raise Failure(f"cells.tsv: cannot read '{line}'")
        cells[fields[0].replace("\\", "")] = (fields[1], fields[2], fields[3] == "1")
    pins = []
    for line in read_lines("pins.tsv", options)[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"pins.tsv: cannot read '{line}'")
        pins.append([fields[0].replace("\\", ""), fields[1], fields[2], fields[3], fields[4]])
    return cells, pins


# classes and units

def layout_stage(name):
    for stage, pattern, _ in STAGE_NAMES:
        if re.fullmatch(pattern, name):
            return STAGE_CLASS[stage]
    if re.fullmatch(r"remap\d+", name):
        return "repair"
    return None


def cell_class(name, master, kind, clock_only, components):
    if kind == "BLOCK":
        return {SRAM: "SRAM macros", ENGINE: "engines"}.get(master)
    if kind in PHYSICAL_KINDS or DECAP.fullmatch(master):
        return "physical"
    if FLOP.fullmatch(master) or LATCH.fullmatch(master):
        return "flops"
    if CLOCK_GATE.fullmatch(master):
        return "clock gates"
    stage = layout_stage(name)
    if BUFFER.fullmatch(master) and (clock_only or stage == "clock tree"):
        return "clock tree"
    if stage and stage != "clock tree":
        return stage
    # Repair gives every load of a shared tie cell one of its own, named after the load.
    load = re.fullmatch(r"(.+)_\d+", name)
    if TIE.fullmatch(master) and load and load.group(1) in components:
        return "repair"
    return "logic"


def own_unit(level, name, kind):
    """unit of a cell by its module path, or None for a cell that the layout added"""
    if kind in ("SRAM macros", "engines"):
        return name.split(".")[0]
    if "." in name:
        if level == ENGINE:
            unit, _ = unit_of(name)
            if unit:
                return unit
        return name.split(".")[0]
    if level == ENGINE and kind not in LAYOUT_CLASSES:
        return ENGINE_OWN
    return None


def assign_units(level, classes, pins):
    """unit of every cell; a cell that the layout added goes with the driver of its first input, through other
    such cells, and a tie cell with its first load"""
    driver = {}
    inputs = {}
    loads = {}
    for inst, pin, direction, net, _ in pins:
        if direction == "OUTPUT" and inst != "PIN" or direction == "INPUT" and inst == "PIN":
            driver[net] = (inst, pin)
        elif inst != "PIN":
            inputs.setdefault(inst, []).append(net)
            loads.setdefault(net, []).append(inst)
    outputs = {}
    for net, (inst, _) in driver.items():
        outputs.setdefault(inst, []).append(net)

    units = {}
    for name, kind in classes.items():
        unit = own_unit(level, name, kind)
        if unit:
            units[name] = unit
    for name in classes:
        path = []
        current = name
        while current not in units:
            if current in path:
                unit = "unassigned"
                break
            path.append(current)
            if inputs.get(current):
                source = driver.get(inputs[current][0])
                if source is None:
                    unit = "undriven"
                    break
                if source[0] == "PIN":
                    unit = "port " + re.sub(r"\[\d+\]$", "", source[1])
                    break
                current = source[0]
            else:
                following = [load for net in outputs.get(current, []) for load in loads.get(net, [])
                             if load != current]
                if not following:
                    unit = "fill and taps" if classes[current] == "physical" else "unassigned"
                    break
                current = following[0]
        else:
            unit = units[current]
        for step in path:
            units[step] = unit
    return units


def power_settings(config_path):
    """the [power] table of a sign-off configuration and the files it includes"""
    settings = {}
    seen = set()
    pending = [config_path]
    while pending:
        path = need(pending.pop(), "sign-off configuration")
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        for key, value in data.get("power", {}).items():
            if isinstance(value, dict):
                settings.setdefault(key, {}).update(value)
            else:
                settings[key] = value
        included = data.get("include", [])
        pending += [os.path.join(ROOT, item) for item in ([included] if isinstance(included, str) else included)]
    return settings


def read_engine_table(path):
    """internal, switching, leakage and total mW of one engine, from the engine's own table"""
    sums = [0.0, 0.0, 0.0, 0.0]
    rows = 0
    with open(need(path, "engine table")) as handle:
        for row in csv.DictReader(handle):
            if row.get("level") != ENGINE:
                raise Failure(f"{shown(path)} holds a row of {row.get('level')}, not of {ENGINE}")
            for index, key in enumerate(("internal_mw", "switching_mw", "leakage_mw", "total_mw")):
                sums[index] += float(row[key]) if row[key] else 0.0
            rows += 1
    if not rows:
        raise Failure(f"{shown(path)} holds no rows")
    return sums


# tables

def fmt(value, digits=3):
    return "-" if value is None else f"{round(value, digits) + 0.0:.{digits}f}"


def tables(rows):
    """text of the class table and of the unit and class table"""
    by_class = {}
    by_unit = {}
    for (unit, kind), (count, internal, switching, leakage, total) in rows.items():
        entry = by_class.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += count
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value or 0.0
        by_unit.setdefault(unit, {}).setdefault(kind, 0.0)
        by_unit[unit][kind] += total
    grand = sum(entry[4] for entry in by_class.values())
    present = [kind for kind in CLASSES if kind in by_class]

    lines = [f"{'class':<20}{'cells':>9}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}",
             f"{'':<20}{'':>9}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}{'%':>8}"]
    for kind in present:
        count, internal, switching, leakage, total = by_class[kind]
        allowance = kind == "SRAM allowance"
        lines.append(f"{kind:<20}{count:>9,}{fmt(None if allowance else internal):>11}"
                     f"{fmt(None if allowance else switching):>11}{fmt(None if allowance else leakage, 5):>11}"
                     f"{total:>11.3f}{100 * total / grand:>8.1f}")
    lines.append(f"{'total':<20}{sum(by_class[k][0] for k in present):>9,}{'':>33}{grand:>11.3f}{100.0:>8.1f}")

    width = max(len(unit) for unit in by_unit) + 2
    columns = [max(10, len(kind) + 2) for kind in present]
    unit_lines = [f"{'unit':<{width}}" + "".join(f"{kind:>{column}}" for kind, column in zip(present, columns))
                  + f"{'total':>10}"]
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        cells = "".join(f"{fmt(by_unit[unit].get(kind)):>{column}}" for kind, column in zip(present, columns))
        unit_lines.append(f"{unit:<{width}}{cells}{sum(by_unit[unit].values()):>10.3f}")
    totals = "".join(f"{by_class[kind][4]:>{column}.3f}" for kind, column in zip(present, columns))
    unit_lines.append(f"{'total':<{width}}{totals}{grand:>10.3f}")
    return lines, unit_lines, grand


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=[ENGINE, TOP])
    parser.add_argument("--build", required=True, help="the level's build folder: final.def, final_typical.spef")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the same build, with report.json")
    parser.add_argument("--engine-build", required=True,
                        help="the engine's build folder: final.v for the simulation, views/ for the top")
    parser.add_argument("--top-netlist", required=True, help="routed netlist of the top for the simulation")
    parser.add_argument("--engine-table", help="CSV of the engine's own table, which the top takes four times")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw is added per macro "
                                         "(default signoff/LEVEL.toml)")
    parser.add_argument("--sdc", help="functional constraints (default constraints/LEVEL_func.sdc)")
    parser.add_argument("--simulator", required=True, help="simulator command, followed by the top module and files")
    parser.add_argument("--activity-arguments", required=True,
                        help="simulator arguments that write SAIF, with {saif} for the file and {scope} for the "
                             "instance")
    parser.add_argument("--router", required=True, help="router command that runs a Tcl script")
    parser.add_argument("--cell-models", default=os.path.join(KIT, "sky130_fd_sc_hd", "verilog"))
    parser.add_argument("--unit-delay", default="#1", help="delay of the cell models' flops")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--output", required=True, help="record file; the CSV goes beside it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation and for the router")
    parser.add_argument("--bad", choices=["cut", "thin"],
                        help="damage a scratch copy of the activity (cut it to half its length, or take out every "
                             "second net), which must fail")
    options = parser.parse_args()
    start = time.monotonic()
    record_path = os.path.abspath(options.output)
    csv_path = os.path.splitext(record_path)[0] + ".csv"
    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    if os.path.exists(csv_path):
        os.remove(csv_path)

    # A run that stops early leaves a failing record in place of the last one, and no CSV.
    try:
        lines, rows, passed = build_table(options, start)
    except Exception as error:
        reason = str(error) if isinstance(error, Failure) else f"{type(error).__name__}: {error}"
        with open(record_path, "w") as handle:
            handle.write(f"power table of {options.level} FAIL\ndate        {now()}\n{reason}\n")
        if not isinstance(error, Failure):
            raise
        print(f"power_table: {reason}\nrecord in {shown(record_path)}", file=sys.stderr)
        return 1

    with open(record_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if passed:
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "unit", "class", "cells", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw"])
            writer.writerows(rows)
    print("\n".join(lines))
    print(f"record in {shown(record_path)}" + (f", table in {shown(csv_path)}" if passed else ""))
    return 0 if passed else 1


def now():
    return datetime.datetime.now().astimezone().isoformat(timespec="seconds")


def build_table(options, start):
    level = options.level
    options.def_file = need(os.path.join(options.build, "final.def"), "layout")
    options.spef = need(os.path.join(options.build, "final_typical.spef"), "typical parasitics")
    options.sdc = need(options.sdc or os.path.join(ROOT, "constraints", f"{level}_func.sdc"), "constraints")
    options.top_netlist = need(options.top_netlist, "top netlist")
    options.engine_netlist = need(os.path.join(options.engine_build, "final.v"), "engine netlist")
    report_path = need(os.path.join(options.signoff, "report.json"), "sign-off report")
    config = options.config or os.path.join(ROOT, "signoff", f"{level}.toml")
    settings = power_settings(config)
    window = {key: settings[key] for key in ("from_ns", "to_ns") if key in settings}
    if window:
        raise Failure(f"{shown(config)} takes the power of a window ({window}), which this table does not apply")
    allowance = settings.get("macro_mw", {})
    engine_power = None
    if level == TOP:
        engine_power = read_engine_table(options.engine_table)
    options.out = os.path.join(os.path.abspath(options.work), level + ("_bad" if options.bad else ""))
    os.makedirs(options.out, exist_ok=True)
    options.activity = os.path.join(os.path.abspath(options.work), "activity", "workload.saif")

    # activity
    command, sources, scopes, plusargs = workload(options)
    log_path, cycles, how = simulate(options, command, sources)
    saif_path = options.activity
    change = ""
    if options.bad:
        saif_path, change = spoil(options, saif_path)
    pin_saif, saif, missing = pin_activity(options, saif_path, scopes[level])

    # power
    router_seconds, macro_libs = router_session(options, scopes[level], pin_saif)
    sources_count, drivers = read_annotation(options)
    groups = read_groups(options)
    power = read_instances(options)
    cells, pins = read_design_tables(options)

    errors = []
    counted = sum(sources_count.values())
    annotated = counted - sources_count.get("unannotated", 0)
    annotated_pct = 100.0 * annotated / counted
    if annotated_pct < MIN_ANNOTATED_PCT:
        errors.append(f"{annotated:,} of {counted:,} pins ({annotated_pct:.1f}%) take their activity from the "
                      f"workload, fewer than {MIN_ANNOTATED_PCT:.0f}%")

    # classes
    clock_nets = {net for _, _, _, net, use in pins if use == "CLOCK"}
    driven = {}
    for inst, _, direction, net, _ in pins:
        if direction == "OUTPUT" and inst != "PIN":
            driven.setdefault(inst, []).append(net)
    classes = {}
    for name, (master, kind, _) in cells.items():
        nets = driven.get(name, [])
        found = cell_class(name, master, kind, bool(nets) and all(net in clock_nets for net in nets), cells)
        if found is None:
            errors.append(f"{name} ({master}, {kind}) belongs to no class")
            continue
        classes[name] = found

    # Fill and taps have no Liberty cell and draw no power; every other instance needs a model and a row.
    no_power = [name for name, (master, kind, modelled) in cells.items()
                if kind not in ("CORE_SPACER", "CORE_WELLTAP") and (not modelled or name not in power)]
    if no_power:
        errors.append(f"{len(no_power)} instances have no power in the router's report: "
                      + ", ".join(f"{name} ({cells[name][0]})" for name in no_power[:5])
                      + (" and more" if len(no_power) > 5 else ""))
    strangers = sorted(set(power) - set(cells))
    if strangers:
        errors.append(f"the router's report names {len(strangers)} instances that the layout lacks: "
                      + ", ".join(strangers[:5]))
    units = assign_units(level, classes, pins)

    # rows by unit and class: cells, internal, switching, leakage, total
    rows = {}

    def add(unit, kind, count, values):
        entry = rows.setdefault((unit, kind), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += count
        for index, value in enumerate(values, 1):
            entry[index] += value

    # An engine's timing view draws the switching of the top's nets that the engine's outputs drive, which its
    # own table, loaded by the constraints alone, does not hold, so both count.
    view_power = 0.0
    for name, kind in classes.items():
        master = cells[name][0]
        values = power.get(name, [0.0, 0.0, 0.0, 0.0])
        if kind == "engines":
            view_power += values[3]
            values = [view + table for view, table in zip(values, engine_power)]
        add(units[name], kind, 1, values)
        if master in allowance:
            add(units[name], "SRAM allowance", 0, [0.0, 0.0, 0.0, float(allowance[master])])
    own = [sum(power.get(name, [0.0] * 4)[index] for name in classes) for index in range(4)]
    if abs(own[3] - groups["Total"][3]) > 1e-3 * max(1.0, groups["Total"][3]):
        errors.append(f"the instances add up to {own[3]:.3f} mW, the router's total is {groups['Total'][3]:.3f} mW")
    class_lines, unit_lines, grand = tables(rows)

    # sign-off
    with open(report_path) as handle:
        try:
            figures = json.load(handle)["checks"]["power"]["figures"]
            signoff = {key: float(figures[key]["value"]) for key in
                       ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")}
        except (KeyError, TypeError, ValueError) as error:
            raise Failure(f"{shown(report_path)} has no power figure {error}")
    scale = {"1 ps": 1e-3, "1 ns": 1.0, "1 fs": 1e-6}.get(saif["timescale"])
    if scale is None:
        raise Failure(f"activity: timescale {saif['timescale']} is not known")
    window_ns = saif["duration"] * scale

    csv_rows = []
    for (unit, kind), (count, internal, switching, leakage, total) in sorted(rows.items()):
        bare = kind == "SRAM allowance"
        csv_rows.append([level, unit, kind, count] + ["" if bare else f"{value:.6f}"
                                                      for value in (internal, switching, leakage)] + [f"{total:.6f}"])

    status = "PASS" if not errors else "FAIL"
    difference = grand - signoff["power_mw"]
    lines = [f"power table of {level} {status}",
             f"date        {now()}",
             f"layout      {shown(options.def_file)}  sha256 {sha256(options.def_file)}",
             f"parasitics  {shown(options.spef)}  sha256 {sha256(options.spef)}",
             f"constraints {shown(options.sdc)}, mode func, clocks propagated",
             f"libraries   sky130_fd_sc_hd__{CORNER}" + "".join(f", {shown(path)}" for path in macro_libs),
             f"workload    {plusargs} on the routed netlists {shown(options.top_netlist)} and "
             f"{shown(options.engine_netlist)}, {how}, log {shown(log_path)}",
             f"window      the whole run, {window_ns:,.0f} ns ({cycles:,} cycles), as sign-off takes it when neither "
             f"the run nor its configuration names a window",
             f"activity    scope {scopes[level]}; {annotated:,} of {counted:,} pins annotated "
             f"({annotated_pct:.1f}%, at least {MIN_ANNOTATED_PCT:.0f}% required); {missing:,} DEF pins on nets "
             f"that the activity lacks; {drivers['unannotated']} drivers without parasitics",
             f"router      {router_seconds:.0f} s, reports in {shown(options.out)}"]
    if change:
        lines.append(f"scratch     {change}")
    if level == TOP:
        lines.append(f"engines     each counts with the engine table's {engine_power[3]:.3f} mW "
                     f"({shown(options.engine_table)}  sha256 {sha256(options.engine_table)}), and the four with "
                     f"the {view_power:.3f} mW that their timing view draws at the top")
    if allowance:
        lines.append("allowance   " + ", ".join(f"{mw:g} mW a {macro}" for macro, mw in allowance.items())
                     + f", from {shown(config)} and its includes")
    lines += ["", "By class", ""] + class_lines + ["", "By unit and class (mW)", ""] + unit_lines
    lines += ["", "Against sign-off", "",
              f"{'figure':<26}{'this table':>12}{'sign-off':>12}{'difference':>12}",
              f"{'total mW':<26}{grand:>12.3f}{signoff['power_mw']:>12.3f}{difference:>+12.3f}",
              f"{'internal mW':<26}{own[0]:>12.3f}{signoff['internal_power_mw']:>12.3f}"
              f"{own[0] - signoff['internal_power_mw']:>+12.3f}",
              f"{'switching mW':<26}{own[1]:>12.3f}{signoff['switching_power_mw']:>12.3f}"
              f"{own[1] - signoff['switching_power_mw']:>+12.3f}",
              f"{'leakage mW':<26}{own[2]:>12.5f}{signoff['leakage_power_mw']:>12.5f}"
              f"{own[2] - signoff['leakage_power_mw']:>+12.5f}",
              f"{'window ns':<26}{window_ns:>12,.0f}{signoff['workload_ns']:>12,.0f}"
              f"{window_ns - signoff['workload_ns']:>+12,.0f}",
              ""]
    if level == TOP:
        lines.append("Internal, switching and leakage power are those of the level's own instances by their Liberty "
                     "models, the engines by their timing view, without the engine tables and the allowance.")
    lines += [f"The total differs from sign-off's by {difference:+.3f} mW "
              f"({100 * difference / signoff['power_mw']:+.2f}%), sign-off's figure from {shown(report_path)}.",
              f"Run time {time.monotonic() - start:.0f} s."]
    if errors:
        lines += [""] + errors
    return lines, csv_rows, not errors


if __name__ == "__main__":
    sys.exit(main())
