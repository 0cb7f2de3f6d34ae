#!/usr/bin/env python3
"""Holds a placed and routed level and its flow settings to the floorplan, scan and read capture targets.

usage: check_floorplan.py [--level LEVEL] [--build-dir DIR] [--spoil KIND] [--placed-from DIR]

LEVEL and BUILD_DIR may also come from the environment. With --spoil the design is damaged in memory before
the checks, and the run passes only if the check that the damage concerns fails.
"""

import argparse
import os
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINE = "corr_engine"
TOP = "abingdon_corr"
MAX_CHAIN = 2000

TARGETS = {
    ENGINE: {
        "utilization": (0.56, 0.60),
        "chains": list(range(6)),
        "layers": ("met1", "met4"),
        "sides": {
            "north": ["clk", "rst_n", "smp_valid", "smp_data*", "dump_start", "dump_a_valid", "dump_a_data*"],
            "south": ["dump_b_valid", "dump_b_data*", "scan_en", "scan_in*", "scan_out*"],
        },
        "clock_edge": "north",
    },
    TOP: {
        "die": (3340.0, 2090.0),
        "area_mm2": 7.0,
        "aspect": (1.5, 1.7),
        "channel_um": 50.0,
        "chains": list(range(24, 28)),
        "layers": ("met1", "met5"),
        "sides": {
            "west": ["clk", "rst_n", "smp_in_*"],
            "east": ["fwd_*", "rd_*"],
            "south": ["bist_*", "scan_*"],
        },
        "clock_edge": "west",
    },
}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
SPOILS = {
    "bank-orientation": "orientation",
    "gap-cell": "keep-out",
    "chain-drop": "scan chains",
    "pin-side": "pin sides",
    "core-rows": "utilization",
    "die-height": "die size",
    "read-data-buffer": "read data",
    "read-data-diode": "read-data diodes",
}
TOP_SPOILS = ("bank-orientation", "gap-cell", "die-height", "read-data-buffer", "read-data-diode")
ROUTED_SPOILS = ("core-rows", "read-data-buffer", "read-data-diode")
ENGINE_SPOILS = ("core-rows",)


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: the DEF has no {section} section")
    tokens = match.group(1).split()
    current = []
    for token in tokens:
        current.append(token)
        if token == ";":
            yield current
            current = []


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text,
                                                     re.M).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "layers": set()}
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, count_x, count_y, step_x / units, step_y / units))
    for statement in statements(text, "COMPONENTS"):
        name, master = statement[1], statement[2]
        location, orient = None, None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                location = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
                orient = statement[index + 5]
        design["components"][name] = {"master": master, "location": location, "orient": orient}
    for statement in statements(text, "PINS"):
        name = statement[1]
        pin = {"layers": set(), "location": None, "use": "SIGNAL", "output": False}
        for index, token in enumerate(statement):
            if token == "DIRECTION":
                pin["output"] = statement[index + 1] == "OUTPUT"
            elif token == "LAYER":
                pin["layers"].add(statement[index + 1])
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
            elif token == "USE":
                pin["use"] = statement[index + 1]
        design["pins"][name] = pin
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(text, section):
            name = statement[1]
            members = []
            wiring = statement.index("+") if "+" in statement else len(statement)
            for index, token in enumerate(statement):
                if token == "(" and index + 3 < wiring and statement[index + 3] == ")":
                    members.append((statement[index + 1], statement[index + 2]))
                elif token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(statement):
                    design["layers"].add(statement[index + 1])
            if section == "NETS":
                design["nets"][name] = members
    return design


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            sizes[("SITE", match.group(1))] = (float(size.group(1)), float(size.group(2)), "SITE")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            kind = re.search(r"CLASS\s+(\w+(?: \w+)?)\s*;", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1\s", match.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    OUTPUTS.add((match.group(1), pin.group(1)))
    return sizes


# output pins of every master, as (master, pin)
OUTPUTS = set()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\{[^}]*\}|\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def box(design, sizes, name):
    component = design["components"][name]
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def edge_of(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


class Report:
    def __init__(self):
        self.results = {}

    def check(self, name, passed, detail):
        self.results.setdefault(name, []).append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self, name=None):
        if name is not None:
            return not all(self.results.get(name, [True]))
        return [key for key, values in self.results.items() if not all(values)]


# Fill and decap cells only close the rows, so they are left out of the cells.
def cell_area(design, sizes):
    cells = taps = 0.0
    for component in design["components"].values():
        width, height, kind = sizes[component["master"]]
        if kind == "CORE WELLTAP":
            taps += width * height
        elif kind != "CORE SPACER" and not re.search(r"__decap_\d+$", component["master"]):
            cells += width * height
    return cells, taps


# The specification holds the routed engine to the target with the taps counted as cells and fill left out, as
# sign-off measures it. The outline is sized on the synthesized cells with their scan twins, which the scan stage
# holds before any placement; placement, the clock tree and the repairs after it add the rest.
def check_utilization(report, routed, sizes, floorplanned, placed, settings, target, row_height):
    core = sum(count_x * step_x * count_y * row_height for x, y, count_x, count_y, step_x, step_y in routed["rows"])
    low, high = target
    setting = float(settings.get("utilization", "nan"))
    report.check("utilization", low <= setting <= high, f"the flow sizes the outline for {100 * setting:.0f}%")
    for stage, design in (("before placement", floorplanned), ("placed", placed)):
        cells, taps = cell_area(design, sizes)
        print(f"note: {stage} {100 * (cells + taps) / core:.1f}% of the core in cells and taps")
    cells, taps = cell_area(routed, sizes)
    report.check("utilization", low <= (cells + taps) / core <= high,
                 f"routed, {100 * (cells + taps) / core:.2f}% of the core in cells and taps, fill aside "
                 f"({100 * cells / core:.1f}% without taps), target {100 * low:.0f} to {100 * high:.0f}%")


def check_pins(report, design, target):
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in target["sides"].items() if matches(name, patterns)]
        if not expected:
            wrong.append(f"{name} has no side in the targets")
        elif pin["location"] is None:
            wrong.append(f"{name} is not placed")
        elif edge_of(design, pin["location"]) != expected[0]:
            wrong.append(f"{name} on the {edge_of(design, pin['location'])} edge, not the {expected[0]}")
    clock = design["pins"].get("clk")
    if clock and clock["location"]:
        x0, y0, x1, y1 = design["die"]
        along = clock["location"][0] if target["clock_edge"] in ("north", "south") else clock["location"][1]
        middle = (x0 + x1) / 2 if target["clock_edge"] in ("north", "south") else (y0 + y1) / 2
        if abs(along - middle) > 0.05 * (x1 - x0 if target["clock_edge"] in ("north", "south") else y1 - y0):
            wrong.append(f"clk at {along:.1f} um, not near the middle of its edge ({middle:.1f} um)")
    signal = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    report.check("pin sides", not wrong, "; ".join(wrong[:5]) or f"{len(signal)} ports on their edges")


def check_layers(report, design, settings, target):
    low, high = target
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
    flow = (settings.get("min_routing_layer"), settings.get("max_routing_layer"))
    report.check("routing layers", flow == target,
                 f"the flow routes {flow[0]} to {flow[1]}, target {low} to {high}")
    used = set(design["layers"])
    for pin in design["pins"].values():
        used |= pin["layers"]
    beyond = sorted(layer for layer in used if layer.startswith("met") and layer not in allowed)
    report.check("routing layers", not beyond,
                 f"pins and wires use {', '.join(sorted(used)) or 'no layer'}" +
                 (f"; {', '.join(beyond)} lie outside the target" if beyond else ""))


# The source of a net through the buffers and inverters that repair puts on it, with the number of inversions.
def source(design, pins_of, member):
    inversions = 0
    net = pins_of.get(member)
    for _ in range(1000):
        if net is None:
            return None, inversions
        drivers = [(inst, pin) for inst, pin in design["nets"][net] if inst == "PIN" and not
                   design["pins"].get(pin, {}).get("output") or inst != "PIN" and
                   (design["components"][inst]["master"], pin) in OUTPUTS]
        if len(drivers) != 1:
            return None, inversions
        inst, pin = drivers[0]
        master = "" if inst == "PIN" else design["components"][inst]["master"]
        if re.fullmatch(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+", master):
            net = pins_of.get((inst, "A"))
        elif re.fullmatch(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+", master):
            net = pins_of.get((inst, "A"))
            inversions += 1
        else:
            return drivers[0], inversions
    return None, inversions


def check_scan(report, design, chains, target, settings):
    configured = [int(value) for value in settings.get("scan_chains", "").split()]
    faults = []
    if configured != target:
        faults.append(f"the flow stitches chains {configured}, target {target}")
    pins_of = {}
    for net, members in design["nets"].items():
        for member in members:
            pins_of[member] = net

    def joined(load, driver):
        found, inversions = source(design, pins_of, load)
        return found == driver and inversions % 2 == 0
    flops = {name for name, component in design["components"].items()
             if re.fullmatch(r"sky130_fd_sc_hd__s(e?df[a-z]+)_\d+", component["master"])}
    plain = [name for name, component in design["components"].items()
             if re.fullmatch(r"sky130_fd_sc_hd__(e?df[a-z]+)_\d+", component["master"])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    seen = {}
    lengths = {}
    for chain in sorted(chains):
        order = [chains[chain][position] for position in sorted(chains[chain])]
        lengths[chain] = len(order)
        if sorted(chains[chain]) != list(range(len(order))):
            faults.append(f"chain {chain} has gaps in its positions")
        if len(order) > MAX_CHAIN:
            faults.append(f"chain {chain} has {len(order)} flops")
        previous = ("PIN", f"scan_in[{chain}]")
        for flop in order:
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {chain}")
            seen[flop] = chain
            if not joined((flop, "SCD"), previous):
                faults.append(f"chain {chain} is broken at {flop}")
                break
            previous = (flop, "Q")
        else:
            if not joined(("PIN", f"scan_out[{chain}]"), previous):
                faults.append(f"scan_out[{chain}] is not driven by the last flop of its chain")
    if sorted(chains) != target:
        faults.append(f"the chain file holds chains {sorted(chains)}, target {target}")
    missing = sorted(flops - set(seen))
    if missing:
        faults.append(f"{len(missing)} flops are on no chain, such as {missing[0]}")
    for name, component in design["components"].items():
        if component["master"] != ENGINE:
            continue
        index = int(re.search(r"u_engine([0-3])", name).group(1))
        for chain in range(6):
            if not joined((name, f"scan_in[{chain}]"), ("PIN", f"scan_in[{6 * index + chain}]")):
                faults.append(f"scan_in[{6 * index + chain}] does not reach {name}")
            if not joined(("PIN", f"scan_out[{6 * index + chain}]"), (name, f"scan_out[{chain}]")):
                faults.append(f"scan_out[{6 * index + chain}] does not come from {name}")
    detail = f"{len(chains)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} " \
             f"flops, {len(seen)} of {len(flops)} flops stitched"
    report.check("scan chains", not faults, "; ".join(faults[:5]) or detail)


def check_top(report, design, sizes, settings, target):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    limit_width, limit_height = target["die"]
    report.check("die size", width <= limit_width and height <= limit_height,
                 f"{width:.2f} x {height:.2f} um, at most {limit_width:.0f} x {limit_height:.0f}")
    area = width * height / 1e6
    report.check("die area", area < target["area_mm2"], f"{area:.3f} mm2, under {target['area_mm2']}")
    low, high = target["aspect"]
    report.check("die aspect", low <= width / height <= high, f"{width / height:.3f}, target {low} to {high}")

    engines, banks = macros_of(design, sizes)
    report.check("macros", len(engines) == 4 and sorted(banks) == list(range(8)),
                 f"{len(engines)} engines and banks {sorted(banks)}")
    if len(engines) != 4 or sorted(banks) != list(range(8)):
        return

    wrong = []
    engine_bottom = min(entry[0][1] for entry in engines)
    engine_top = max(entry[0][3] for entry in engines)
    for index, name in sorted(banks.items()):
        orient = design["components"][name]["orient"]
        x_low, y_low, x_high, y_high = box(design, sizes, name)
        if index % 2 == 0 and (orient != "FS" or y_low < engine_top):
            wrong.append(f"bank {index} is {orient} at y {y_low:.1f}, expected MX north of the engines")
        if index % 2 == 1 and (orient != "N" or y_high > engine_bottom):
            wrong.append(f"bank {index} is {orient} at y {y_low:.1f}, expected R0 south of the engines")
    for entry in engines:
        if design["components"][entry[1]]["orient"] != "N":
            wrong.append(f"{entry[1]} is {design['components'][entry[1]]['orient']}, expected R0")
    report.check("orientation", not wrong, "; ".join(wrong) or "north banks MX, south banks and engines R0")

    setting = float(settings.get("engine_channel", "nan"))
    report.check("channels", 0 < setting <= target["channel_um"], f"the flow sets {setting:.1f} um between engines")
    channels = [right[0][0] - left[0][2] for left, right in zip(engines, engines[1:])]
    report.check("channels", all(0 < channel <= target["channel_um"] for channel in channels),
                 "between engines " + ", ".join(f"{channel:.2f}" for channel in channels) +
                 f" um, at most {target['channel_um']:.0f}")

    check_keep_out(report, design, sizes, engines, banks)


def macros_of(design, sizes):
    """engines as sorted (box, name), and banks by index"""
    engines = sorted((box(design, sizes, name), name) for name, component in design["components"].items()
                     if component["master"] == ENGINE)
    banks = {}
    for name, component in design["components"].items():
        if component["master"] == SRAM:
            banks[int(re.search(r"u_bank([0-7])", name).group(1))] = name
    return engines, banks


def check_keep_out(report, design, sizes, engines, banks, where=""):
    gaps = []
    for row in ([0, 2, 4, 6], [1, 3, 5, 7]):
        for left, right in zip(row, row[1:]):
            left_box, right_box = box(design, sizes, banks[left]), box(design, sizes, banks[right])
            gaps.append((left_box[2], max(left_box[1], right_box[1]), right_box[0], min(left_box[3], right_box[3])))
    for left, right in zip(engines, engines[1:]):
        gaps.append((left[0][2], max(left[0][1], right[0][1]), right[0][0], min(left[0][3], right[0][3])))
    intruders = []
    for name, component in design["components"].items():
        if sizes[component["master"]][2].startswith("BLOCK") or component["location"] is None:
            continue
        cx0, cy0, cx1, cy1 = box(design, sizes, name)
        for gx0, gy0, gx1, gy1 in gaps:
            if cx1 > gx0 and cx0 < gx1 and cy1 > gy0 and cy0 < gy1:
                intruders.append(name)
    report.check("keep-out", not intruders,
                 f"{where}{len(intruders)} cells in the bank gaps and engine channels" +
                 (f", such as {intruders[0]}" if intruders else "") +
                 ", bank gaps " + ", ".join(f"{gap[2] - gap[0]:.2f}" for gap in gaps[:6]) + " um wide")


# read-data nets
# Each dout0 and dout1 pin of every bank drives its capture flop's D pin and nothing else. A buffer or any other
# cell between them fails the read data rule. An antenna diode is no gate, but it loads the pin beyond the flop
# that the pin's 27.6 fF budget counts, and a net beside its pin needs none, so a diode fails a rule of its own.
CAPTURE_FLOPS = {0: r"u_port0_capture{bank}\.capture_q\[{bit}\]", 1: r"u_bank{bank}\.read_data_q\[{bit}\]"}
FLOP = r"sky130_fd_sc_hd__s?e?df\w+_\d+"
DIODE = r"sky130_fd_sc_hd__diode_\d+"
PASS_THROUGH = r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|" \
    r"inv|clkinv|clkinvlp|bufinv)_\d+"


def unescaped(name):
    return name.replace("\\", "")


def check_read_data(report, design):
    pins_of, outputs_of = {}, {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins_of[(inst, unescaped(pin))] = net
            if inst != "PIN" and (design["components"][inst]["master"], unescaped(pin)) in OUTPUTS:
                outputs_of.setdefault(inst, []).append(net)
    banks = {int(re.search(r"u_bank([0-7])", name).group(1)): name
             for name, component in design["components"].items() if component["master"] == SRAM}
    faults, diodes, kinds, failing, diode_nets = [], [], {}, set(), set()
    for bank, macro in sorted(banks.items()):
        for port in (0, 1):
            for bit in range(32):
                pin = f"dout{port}[{bit}]"
                label = f"bank {bank} {pin}"
                net = pins_of.get((macro, pin))
                if net is None:
                    faults.append(f"{label} is not connected")
                    failing.add(label)
                    continue
                flop = re.compile(CAPTURE_FLOPS[port].format(bank=bank, bit=bit) + r"(\$\S*)?")
                direct = reached = False
                seen, nets = {net}, [net]
                while nets:
                    current = nets.pop()
                    for inst, load in design["nets"][current]:
                        if inst in ("PIN", macro) or current in outputs_of.get(inst, []):
                            continue
                        master = design["components"][inst]["master"]
                        if re.fullmatch(FLOP, master) and unescaped(load) == "D" and flop.fullmatch(unescaped(inst)):
                            reached = True
                            direct = direct or current == net
                        elif re.fullmatch(DIODE, master):
                            diodes.append(f"{label} {master.replace('sky130_fd_sc_hd__', '')} {unescaped(inst)}")
                            diode_nets.add(label)
                        else:
                            kinds[master] = kinds.get(master, 0) + 1
                            failing.add(label)
                            faults.append(f"{label} {master.replace('sky130_fd_sc_hd__', '')} {unescaped(inst)}")
                            if re.fullmatch(PASS_THROUGH, master):
                                nets += [output for output in outputs_of.get(inst, []) if output not in seen]
                                seen.update(outputs_of.get(inst, []))
                if not reached:
                    faults.append(f"{label} reaches no capture flop")
                    failing.add(label)
                elif not direct:
                    failing.add(label)
    checked = 2 * 32 * len(banks)
    if len(banks) != 8:
        faults.insert(0, f"{len(banks)} banks, expected 8")
    cells = sum(kinds.values())
    by_kind = ", ".join(f"{count} {master.replace('sky130_fd_sc_hd__', '')}" for master, count in
                        sorted(kinds.items(), key=lambda item: (-item[1], item[0])))
    per_port = ", ".join(f"{sum(label.split()[2].startswith(f'dout{port}[') for label in failing)} dout{port}"
                         for port in (0, 1))
    report.check("read data", not faults and not failing,
                 f"{len(failing)} of {checked} read-data nets fail ({per_port}), {cells} cells between pin and "
                 f"capture flop"
                 + (f" ({by_kind})" if by_kind else "")
                 + ("; " + "; ".join(faults[:5]) if faults else ", every pin drives only its capture flop's D pin"))
    report.check("read-data diodes", not diodes,
                 f"{len(diodes)} antenna diodes on {len(diode_nets)} read-data nets"
                 + ("; " + "; ".join(diodes[:5]) if diodes else ""))

def spoil(kind, design, chains, sizes):
    if kind == "bank-orientation":
        name = next(name for name, component in design["components"].items()
                    if component["master"] == SRAM and re.search(r"u_bank0\b", name))
        design["components"][name]["orient"] = "N"
    elif kind == "gap-cell":
        banks = {int(re.search(r"u_bank([0-7])", name).group(1)): name
                 for name, component in design["components"].items() if component["master"] == SRAM}
        left, right = box(design, sizes, banks[1]), box(design, sizes, banks[3])
        cell = next(name for name, component in design["components"].items()
                    if not sizes[component["master"]][2].startswith("BLOCK"))
        design["components"][cell]["location"] = ((left[2] + right[0]) / 2, (left[1] + left[3]) / 2)
    elif kind == "chain-drop":
        first = min(chains)
        del chains[first][max(chains[first])]
    elif kind == "pin-side":
        x0, y0, x1, y1 = design["die"]
        design["pins"]["clk"]["location"] = (x1, (y0 + y1) / 2)
    elif kind == "core-rows":
        del design["rows"][::10]
    elif kind == "die-height":
        x0, y0, x1, y1 = design["die"]
        design["die"] = [x0, y0, x1, y0 + 1.1 * (y1 - y0)]
    elif kind in ("read-data-buffer", "read-data-diode"):
        bank, port = (0, 1) if kind == "read-data-buffer" else (1, 0)
        macro = next(name for name, component in design["components"].items()
                     if component["master"] == SRAM and re.search(rf"u_bank{bank}\b", name))
        net = next(net for net, members in design["nets"].items() if (macro, f"dout{port}[0]") in
                   [(inst, unescaped(pin)) for inst, pin in members])
        location = design["components"][macro]["location"]
        if kind == "read-data-buffer":
            design["components"]["spoil_buffer"] = {"master": "sky130_fd_sc_hd__buf_2", "location": location,
                                                     "orient": "N"}
            flop = [member for member in design["nets"][net] if member[0] != macro]
            design["nets"][net] = [member for member in design["nets"][net] if member[0] == macro] + \
                [("spoil_buffer", "A")]
            design["nets"]["spoil_read_data"] = [("spoil_buffer", "X")] + flop
        else:
            design["components"]["spoil_diode"] = {"master": "sky130_fd_sc_hd__diode_2", "location": location,
                                                    "orient": "N"}
            design["nets"][net].append(("spoil_diode", "DIODE"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", default=os.environ.get("LEVEL"))
    parser.add_argument("--build-dir", default=os.environ.get("BUILD_DIR"))
    parser.add_argument("--spoil", choices=sorted(SPOILS))
    parser.add_argument("--placed-from", metavar="DIR",
                        help="build folder whose place.def and scan.def stand for the level's placement, for a "
                             "routed level that an ECO changed without placing it again")
    options = parser.parse_args()
    if options.level not in TARGETS or not options.build_dir:
        sys.exit(f"check_floorplan: give a level ({', '.join(TARGETS)}) and its build folder")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = options.build_dir
    target = TARGETS[options.level]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    if options.level == TOP:
        lefs.append(os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                                 f"{SRAM}.lef"))
        views = os.environ.get("ENGINE_VIEWS", os.path.join(os.path.dirname(os.path.abspath(build)), ENGINE, "views"))
        lefs.append(os.path.join(views, f"{ENGINE}.lef"))
    placed_build = options.placed_from or build
    inputs = [os.path.join(placed_build, name) for name in ("place.def", "scan.def")] + \
        [os.path.join(build, name) for name in ("scan_chains.tsv", "final.def")]
    for path in lefs + inputs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")
    routed = read_def(os.path.join(build, "final.def"))
    sizes = read_sizes(lefs)
    design = read_def(os.path.join(placed_build, "place.def"))
    settings = read_settings(os.path.join(root, "flow", f"{options.level}.tcl"))
    chains = {}
    with open(os.path.join(build, "scan_chains.tsv")) as handle:
        if handle.readline().split() != ["chain", "position", "flop"]:
            sys.exit("check_floorplan: the chain file has no header line")
        for line in handle:
            chain, position, flop = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), {})[int(position)] = flop
    if options.spoil:
        if options.spoil in TOP_SPOILS and options.level != TOP:
            sys.exit(f"check_floorplan: the spoil {options.spoil} needs the top level")
        if options.spoil in ENGINE_SPOILS and options.level != ENGINE:
            sys.exit(f"check_floorplan: the spoil {options.spoil} needs the engine")
        spoil(options.spoil, routed if options.spoil in ROUTED_SPOILS else design, chains, sizes)

    # An ECO adds cells, wires and chain links to the routed level alone, so the rules on what it may change read
    # the routed DEF, and the rules on what it keeps read the placement that it started from.
    changed = design
    if options.placed_from:
        changed = routed
        print(f"note: placement from {os.path.join(placed_build, 'place.def')}, cells, wires and scan chains from "
              f"{os.path.join(build, 'final.def')} and {os.path.join(build, 'scan_chains.tsv')}")

    report = Report()
    if options.level == ENGINE:
        check_utilization(report, routed, sizes, read_def(os.path.join(placed_build, "scan.def")), design,
                          settings, target["utilization"], sizes[("SITE", "unithd")][1])
    else:
        check_top(report, design, sizes, settings, target)
        if options.placed_from:
            engines, banks = macros_of(routed, sizes)
            if len(engines) == 4 and sorted(banks) == list(range(8)):
                check_keep_out(report, routed, sizes, engines, banks, "routed, ")
            else:
                report.check("keep-out", False, f"{len(engines)} engines and banks {sorted(banks)} in the routed DEF")
        check_read_data(report, routed)
    check_pins(report, design, target)
    check_layers(report, changed, settings, target["layers"])
    check_scan(report, changed, chains, target["chains"], settings)

    failed = report.failed()
    if options.spoil:
        expected = SPOILS[options.spoil]
        caught = report.failed(expected)
        print(f"spoil {options.spoil}: {'caught' if caught else 'missed'} by the {expected} check")
        return 0 if caught else 1
    print(f"{options.level}: {len(report.results) - len(failed)} of {len(report.results)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
