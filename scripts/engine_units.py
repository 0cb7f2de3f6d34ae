#!/usr/bin/env python3
"""Cells of the engine by unit, from a netlist whose cells are named by the path of their module."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# units by the instance that holds the cell, first match; the dump selector is split below
UNITS = [
    ("clock gates", r"(.*\.)?u_\w*clock_gate\."),
    ("accumulators", r".*\.u_accumulator\."),
    ("lag products", r".*\.u_product\."),
    ("delay lines", r"(.*\.)?u_delay_line\."),
    ("dump selectors", r"(.*\.)?u_selector_[ab]\."),
    ("word selection", r"(.*\.)?u_row\."),
]
ENGINE_OWN = "input registers and control"

# Of a dump selector, the output word register and the one-hot row register are the row selection, with the
# logic that feeds only them; the slot sequence and the valid flag are the dump sequencing.
SELECTION_REGISTERS = re.compile(r".*\.(dump_data|taken_rows)(\[\d+\])?\$.*")

ORDER = ["lag products", "accumulators", "word selection", "row selection", "delay lines", "clock gates",
         "dump sequencing", ENGINE_OWN]


def shown(path):
    absolute = os.path.abspath(path)
    for base in (ROOT, os.path.realpath(ROOT)):
        if absolute.startswith(base + os.sep):
            return os.path.relpath(absolute, base)
    return path


def read_text(path):
    if not os.path.isfile(path):
        sys.exit(f"engine_units: {shown(path)} is missing")
    with open(path) as handle:
        return handle.read()


def read_liberty(path):
    """cell -> (area, output pins, storage: ff, latch or none)"""
    cells = {}
    text = read_text(path)
    starts = [match for match in re.finditer(r'^\s*cell \("?([\w]+)"?\) \{', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        outputs = set()
        for pin in re.finditer(r'^\s*pin \("?(\w+)"?\) \{(.*?)direction\s*:\s*"?(\w+)"?', body, re.M | re.S):
            if pin.group(3) == "output":
                outputs.add(pin.group(1))
        storage = re.search(r"^\s*(ff|latch) \(", body, re.M)
        cells[match.group(1)] = (float(area.group(1)) if area else None, outputs, storage.group(1) if storage else "")
    return cells


def read_netlist(path):
    """instances as (name, cell, {pin: net})"""
    text = read_text(path)
    if len(re.findall(r"^module ", text, re.M)) != 1:
        sys.exit(f"engine_units: {shown(path)} must hold one flat module")
    instances = []
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3)))
        instances.append((match.group(2).lstrip("\\"), match.group(1), {pin: net.strip() for pin, net in pins.items()}))
    if not instances:
        sys.exit(f"engine_units: {shown(path)} holds no cells")
    return instances


def unit_of(name):
    """(unit, instance of its module) of a cell"""
    for unit, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit, match.group(0)[:-1]
    # the engine's own cells carry no module path
    return (None, None) if "." in name else (ENGINE_OWN, "")


def split_selectors(instances, library, units):
    """row selection or dump sequencing for every cell of the dump selectors"""
    loads = {}
    for name, cell, pins in instances:
        outputs = library[cell][1]
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append(name)
    cells = {name: (cell, pins) for name, cell, pins in instances}

    def reached(name, seen):
        """registers that the output of a cell reaches through logic"""
        cell, pins = cells[name]
        found = set()
        for pin, net in pins.items():
            if pin not in library[cell][1]:
                continue
            for load in loads.get(net, ()):
                if load in seen:
                    continue
                seen.add(load)
                if library[cells[load][0]][2]:
                    found.add(load)
                else:
                    found |= reached(load, seen)
        return found

    for name, cell, _ in instances:
        if units[name] != "dump selectors":
            continue
        if library[cell][2]:
            selection = bool(SELECTION_REGISTERS.fullmatch(name))
        else:
            registers = reached(name, {name})
            selection = bool(registers) and all(SELECTION_REGISTERS.fullmatch(register) for register in registers)
        units[name] = "row selection" if selection else "dump sequencing"


def scan_cost(path, library):
    """cells and area that the layout's swap to scan flops adds"""
    area = 0.0
    count = 0
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+(\S+) -> (\S+)\s*", line)
        if not match:
            sys.exit(f"engine_units: {shown(path)} has a line that is no swap: {line!r}")
        number, plain, scan = int(match.group(1)), match.group(2), match.group(3)
        for cell in (plain, scan):
            if cell not in library:
                sys.exit(f"engine_units: {cell} of {shown(path)} is not in the library")
        count += number
        area += number * (library[scan][0] - library[plain][0])
    return count, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--report", help="the synthesis report, whose cell count and estimated slack must agree")
    parser.add_argument("--scan-swap", help="the scan stage's swap report")
    parser.add_argument("--output")
    options = parser.parse_args()

    library = read_liberty(options.lib)
    instances = read_netlist(options.netlist)
    units = {}
    holders = {}
    for name, cell, _ in instances:
        if cell not in library or library[cell][0] is None:
            sys.exit(f"engine_units: {cell} ({name}) has no area in the library")
        units[name], holders[name] = unit_of(name)
        if units[name] is None:
            sys.exit(f"engine_units: no unit holds {name}")
    split_selectors(instances, library, units)

    count = {unit: 0 for unit in ORDER}
    flops = {unit: 0 for unit in ORDER}
    area = {unit: 0.0 for unit in ORDER}
    places = {unit: set() for unit in ORDER}
    for name, cell, _ in instances:
        unit = units[name]
        count[unit] += 1
        area[unit] += library[cell][0]
        if library[cell][2] == "ff":
            flops[unit] += 1
        places[unit].add(holders[name])
    # a netlist without module paths leaves every unit's logic to the engine's own cells
    for unit in ORDER:
        if count[unit] == flops[unit] and unit != "clock gates":
            sys.exit(f"engine_units: the unit {unit} has no logic cell, so {shown(options.netlist)} does not "
                     f"name its cells by module")
    bits = flops["accumulators"]
    accumulators = len(places["accumulators"])
    if not bits or not accumulators:
        sys.exit("engine_units: the netlist holds no accumulator")
    total = sum(count.values())
    total_area = sum(area.values())

    lines = [
        f"Engine by unit, from {shown(options.netlist)} (modules kept apart, cells named by their module)",
        "Generated by make synth-engine-units (scripts/engine_units.py); do not edit.",
        "",
        f"{'unit':<28} {'copies':>6} {'cells':>7} {'flops':>6} {'um2':>10} {'cells/copy':>10} {'share':>6}",
    ]
    for unit in ORDER:
        copies = len(places[unit])
        lines.append(f"{unit:<28} {copies:>6} {count[unit]:>7} {flops[unit]:>6} {area[unit]:>10.1f} "
                     f"{count[unit] / copies:>10.1f} {100 * count[unit] / total:>5.1f}%")
    lines.append(f"{'engine':<28} {'':>6} {total:>7} {sum(flops.values()):>6} {total_area:>10.1f}")
    lines += [
        "",
        f"accumulators {accumulators}, accumulator bits {bits}",
        f"accumulator cells per accumulator bit {count['accumulators'] / bits:.2f}",
        f"engine cells per accumulator bit {total / bits:.2f}",
    ]
    if options.report:
        report = read_text(options.report)
        cells = re.search(r"^cells\s+(\d+)", report, re.M)
        slack = re.search(r"^estimated slack\s+(-?[\d.]+) ns", report, re.M)
        if not cells or not slack:
            sys.exit(f"engine_units: {shown(options.report)} gives no cell count or estimated slack")
        if int(cells.group(1)) != total:
            sys.exit(f"engine_units: {shown(options.report)} counts {cells.group(1)} cells, the units {total}")
        lines.append(f"synthesis at 10 ns: {total} cells, estimated setup slack at ss {slack.group(1)} ns "
                     f"({shown(options.report)})")
    if options.scan_swap and not os.path.isfile(options.scan_swap):
        lines.append(f"scan: not counted, since {shown(options.scan_swap)} is missing until the engine is placed")
    elif options.scan_swap:
        swapped, added = scan_cost(options.scan_swap, library)
        lines.append(f"scan, added in layout: {swapped} flops swapped for their scan twins, no cell added, "
                     f"{added:.1f} um2 more ({shown(options.scan_swap)})")
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
