#!/usr/bin/env python3
"""Repair cells of the routed top split by the nets that they serve."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import BUFFER, ENGINE, ROOT, SRAM, TOP, Miss, classify, read_lefs, read_netlist_names, read_text, \
    section, shown  # noqa: E402

CLASSES = ["sample bus", "dump streams", "bank units", "reset", "scan enable", "other"]

# units of the top by the leading part of a register's name
UNITS = [
    (r"u_input_stage|u_forward_mid|u_forward_east|g_fanout\[\d\]", "sample"),
    (r"u_reset_pipeline", "reset"),
    (r"u_bank\d|u_port0_capture\d", "bank"),
    (r"g_collect\[\d\]|u_readout_sequencer|u_readout_fifo|u_command_\w+_relay|u_ixq_send_\w+_relay|u_stop_\w+_relay",
     "readout"),
    (r"u_bist_controller|u_bist_\w+_relay|u_fail_\w+_relay", "bist"),
    (r"u_schedule|u_config_decoder|u_message_\w+_relay|g_period\[\d\]|u_dump_start_relay", "schedule"),
    (r"u_ixq_accumulator", "ixq"),
]

# ports of the top and pins of the engine by name
PORTS = [
    (r"smp_in_(valid|flag|data\[\d+\])|fwd_(valid|flag|data\[\d+\])", "sample"),
    (r"rst_n", "reset"),
    (r"scan_en", "scan enable"),
    (r"scan_(in|out)\[\d+\]", "scan chain"),
    (r"rd_(valid|last|ready|data\[\d+\])", "readout"),
    (r"bist_(en|done|pass\[\d+\])", "bist"),
    (r"clk", "clock"),
]
ENGINE_PINS = [
    (r"smp_(valid|data\[\d+\])", "sample"),
    (r"dump_[ab]_(valid|data\[\d+\])", "dump"),
    (r"dump_start", "schedule"),
    (r"rst_n", "reset"),
    (r"scan_en", "scan enable"),
    (r"scan_(in|out)\[\d+\]", "scan chain"),
    (r"clk", "clock"),
]

# Units that name a class of their own; the rest are counted under other with their unit.
# The dump streams run from the engines' dump pins through the banks' collection and the FIFO to the readout
# port, the bank units' own logic and pins aside.
CLASS_OF_UNIT = {"sample": "sample bus", "dump": "dump streams", "readout": "dump streams", "bank": "bank units",
                 "reset": "reset", "scan enable": "scan enable"}

# A combinational driver takes the units that its loads reach through logic, in this order of precedence.
PRECEDENCE = ["scan enable", "reset", "sample", "dump", "readout", "bank", "bist", "schedule", "ixq", "scan chain",
              "clock"]

KINDS = [("rebuffer", r"rebuffer\d+"), ("load_slew", r"load_slew\d+"), ("max_cap", r"max_cap\d+"),
         ("wire", r"wire\d+"), ("split", r"split\d+"), ("antenna", r"ant(buf|load)\d+"), ("tie", r".+_\d+")]


def lookup(table, name, what):
    for pattern, unit in table:
        if re.fullmatch(pattern, name):
            return unit
    raise Miss(f"no unit is known for {what} {name}")


def read_layout(path):
    """components {name: (master, x, y)}, nets {net: [(instance or None, pin or port)]}, port directions,
    and per instance its pins {pin: net}"""
    text = read_text(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                            int(match.group(4)) / units)
    directions = {}
    for statement in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            directions[match.group(1).replace("\\", "")] = match.group(2)
    nets = {}
    pins = {}
    for statement in section(text, "NETS", path).split(";"):
        fields = statement.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            continue
        net = fields[1].replace("\\", "")
        members = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]):
            inst = inst.replace("\\", "")
            pin = pin.replace("\\", "")
            if inst == "PIN":
                members.append((None, pin))
            else:
                members.append((inst, pin))
                pins.setdefault(inst, {})[pin] = net
        nets[net] = members
    return {"components": components, "directions": directions, "nets": nets, "pins": pins}


def classify_layout(layout):
    """the layout in the form that the cell classes read"""
    pins = {}
    by_net = {}
    for net, members in layout["nets"].items():
        port = any(inst is None for inst, _ in members)
        for inst, pin in members:
            if inst is not None:
                pins.setdefault(inst, {})[pin] = (net, "SIGNAL", port)
                by_net.setdefault(net, set()).add(inst)
    return {"components": {name: value[0] for name, value in layout["components"].items()}, "pins": pins,
            "by_net": by_net}


class Split:
    def __init__(self, layout, masters, synthesized):
        self.layout = layout
        self.masters = masters
        self.synthesized = synthesized
        self.cone = {}

    def master(self, inst):
        return self.layout["components"][inst][0]

    def ignored(self, inst):
        """antenna diodes, which load a net but serve none"""
        return inst is not None and self.masters[self.master(inst)][0] == "CORE ANTENNACELL"

    def is_output(self, inst, pin):
        if inst is None:
            return self.layout["directions"].get(pin) == "INPUT"
        return pin in self.masters[self.master(inst)][3]

    def added_buffer(self, inst):
        """a buffer or inverter that the layout put in, through which a net is followed"""
        return inst is not None and inst not in self.synthesized and BUFFER.fullmatch(self.master(inst))

    def output_net(self, inst):
        nets = [self.layout["pins"][inst][pin] for pin in self.masters[self.master(inst)][3]
                if pin in self.layout["pins"].get(inst, {})]
        return nets[0] if nets else None

    def input_net(self, inst):
        outputs = self.masters[self.master(inst)][3]
        nets = [net for pin, net in self.layout["pins"].get(inst, {}).items() if pin not in outputs]
        return nets[0] if nets else None

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.layout["nets"].get(net, []) if self.is_output(inst, pin)]
        if len(drivers) != 1:
            raise Miss(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def tree(self, inst):
        """the driver ahead of the layout's buffers in front of a cell, and every load behind them"""
        root = inst
        while True:
            net = self.input_net(root)
            if net is None:
                break
            source, pin = self.driver(net)
            if not self.added_buffer(source):
                break
            root = source
        if self.added_buffer(root):
            net = self.input_net(root)
            head = self.driver(net)
        else:
            # a cell without a buffer's input, such as a tie, drives the tree itself
            net = self.output_net(root)
            head = (root, None)
        loads = []
        front = [net]
        seen = {net}
        while front:
            current = front.pop()
            for member, pin in self.layout["nets"].get(current, []):
                if self.is_output(member, pin) or self.ignored(member):
                    continue
                if self.added_buffer(member):
                    following = self.output_net(member)
                    if following is not None and following not in seen:
                        seen.add(following)
                        front.append(following)
                else:
                    loads.append((member, pin))
        return net, head, loads

    def unit(self, inst, pin):
        """unit of one end of a tree: a port, a macro pin or a named register, or None for unnamed logic"""
        if inst is None:
            return lookup(PORTS, pin, "port")
        master = self.master(inst)
        if master == ENGINE:
            return lookup(ENGINE_PINS, pin, "engine pin")
        if master == SRAM:
            return "bank"
        if inst in self.synthesized and re.fullmatch(r"_\d+_", inst):
            return None
        if inst not in self.synthesized and not BUFFER.fullmatch(master):
            # a tie that repair split off, named after its load
            load = re.fullmatch(r"(.+)_\d+", inst)
            if load and load.group(1) in self.layout["components"]:
                return self.unit(load.group(1), None)
            # logic that setup repair wrote anew in place of synthesized cells
            if re.fullmatch(r"remap\d+", inst):
                return None
            raise Miss(f"cell {inst} ({master}) is neither synthesized nor a buffer")
        return lookup(UNITS, inst.split(".")[0], "cell")

    def reach(self, inst):
        """units that unnamed logic reaches forward through logic and the layout's buffers"""
        if inst in self.cone:
            return self.cone[inst]
        self.cone[inst] = set()
        found = set()
        net = self.output_net(inst)
        stack = [net] if net else []
        seen = set(stack)
        while stack:
            current = stack.pop()
            for member, pin in self.layout["nets"].get(current, []):
                if self.is_output(member, pin) or self.ignored(member):
                    continue
                if self.added_buffer(member):
                    following = self.output_net(member)
                    if following and following not in seen:
                        seen.add(following)
                        stack.append(following)
                    continue
                unit = self.unit(member, pin)
                if unit is None:
                    found |= self.reach(member)
                else:
                    found.add(unit)
        self.cone[inst] = found
        return found

    def serve(self, inst):
        """(class, unit, net) that a repair cell serves"""
        net, (source, pin), loads = self.tree(inst)
        driver = None if source is not None and pin is None else self.unit(source, pin)
        if driver in CLASS_OF_UNIT:
            return CLASS_OF_UNIT[driver], driver, net
        macros = {self.master(member) for member, _ in loads if member is not None}
        if ENGINE in macros and any(re.fullmatch(r"smp_(valid|data\[\d+\])", pin) for member, pin in loads
                                    if member is not None and self.master(member) == ENGINE):
            return "sample bus", "sample", net
        if SRAM in macros:
            return "bank units", "bank", net
        if driver is not None:
            return "other", driver, net
        reached = set()
        for member, pin in loads:
            unit = self.unit(member, pin)
            reached |= self.reach(member) if unit is None else {unit}
        for unit in PRECEDENCE:
            if unit in reached:
                return CLASS_OF_UNIT.get(unit, "other"), unit, net
        return "other", "unclassified", net


def places(layout, masters):
    """floorplan areas from the macros' places: strips, channels and the bank rows"""
    engines = []
    banks = []
    for name, (master, x, y) in layout["components"].items():
        if master == ENGINE:
            engines.append((x, y, masters[master][1], masters[master][2]))
        elif master == SRAM:
            banks.append((x, y, masters[master][1], masters[master][2]))
    if len(engines) != 4 or len(banks) != 8:
        raise Miss(f"the layout places {len(engines)} engines and {len(banks)} banks, expected 4 and 8")
    west = min(x for x, _, _, _ in engines)
    east = max(x + width for x, _, width, _ in engines)
    bottom = min(y for _, y, _, _ in engines)
    top = max(y + height for _, y, _, height in engines)
    south_banks = max(y + height for _, y, _, height in banks if y < bottom)
    north_banks = min(y for _, y, _, _ in banks if y > top)

    def where(x, y):
        if x < west:
            return "west strip"
        if x >= east:
            return "east strip"
        if y >= north_banks:
            return "north bank row"
        if y >= top:
            return "north inner channel"
        if y >= bottom:
            return "engine channels"
        if y >= south_banks:
            return "south inner channel"
        return "south bank row"
    return where


# areas in table order, with their column headings
PLACES = [("west strip", "west strip"), ("north bank row", "north banks"), ("north inner channel", "north"),
          ("engine channels", "engine gaps"), ("south inner channel", "south"), ("south bank row", "south banks"),
          ("east strip", "east strip")]


def classes_record(path):
    """the top's repair count in the record of the cell classes"""
    match = re.search(rf"^repair\s+\d+\s+\S+\s+(\d+)\s", read_text(path), re.M)
    if not match:
        raise Miss(f"{shown(path)} has no repair row")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build", TOP, "final.def"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", TOP, "synth", f"{TOP}.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--classes", help="record of the cell classes whose top repair count must match")
    parser.add_argument("--command", default="", help="command that made the record, as the record gives it")
    parser.add_argument("--output", help="record file (default: print)")
    parser.add_argument("--cells", help="file for each repair cell with its class, unit and net")
    parser.add_argument("--spoil", action="store_true", help="rename the registers of one sample fan-out unit")
    options = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(options.build, "sram", f"{SRAM}.lef"),
            os.path.join(options.build, ENGINE, "views", f"{ENGINE}.lef")]
    try:
        masters = read_lefs(lefs)
        layout = read_layout(options.def_path)
        synthesized = set(read_netlist_names(options.netlist))
        if options.spoil:
            # every register of engine 0's sample staging takes the name of a unit that no rule knows
            renamed = {name: "u_spoiled_fanout." + name.split(".", 1)[1] for name in layout["components"]
                       if name.startswith("g_fanout[0].")}
            layout["components"] = {renamed.get(name, name): value for name, value in layout["components"].items()}
            layout["pins"] = {renamed.get(name, name): value for name, value in layout["pins"].items()}
            for net, members in layout["nets"].items():
                layout["nets"][net] = [(renamed.get(inst, inst), pin) for inst, pin in members]
            synthesized = {renamed.get(name, name) for name in synthesized}
        flat = classify_layout(layout)
        repair = []
        for name, (master, _, _) in layout["components"].items():
            found = classify(name, master, masters, synthesized, flat)
            if found and found[0] == "repair":
                repair.append(name)
        if not repair:
            raise Miss(f"{shown(options.def_path)} holds no repair cell")
        split = Split(layout, masters, synthesized)
        where = places(layout, masters)
        counts = {}
        kinds = {}
        spots = {}
        units = {}
        trees = {}
        served = []
        for name in repair:
            kind, unit, net = split.serve(name)
            counts[kind] = counts.get(kind, 0) + 1
            label = next(label for label, pattern in KINDS if re.fullmatch(pattern, name))
            kinds.setdefault(kind, {}).setdefault(label, 0)
            kinds[kind][label] += 1
            _, x, y = layout["components"][name]
            spots.setdefault(kind, {}).setdefault(where(x, y), 0)
            spots[kind][where(x, y)] += 1
            units.setdefault(kind, {}).setdefault(unit, 0)
            units[kind][unit] += 1
            trees.setdefault(kind, set()).add(net)
            served.append((name, kind, unit, net))
        unclassified = units.get("other", {}).get("unclassified", 0)
        total = sum(counts.values())
        if total != len(repair):
            raise Miss(f"the split holds {total} cells of {len(repair)} repair cells")
        expected = None
        if options.classes:
            expected = classes_record(options.classes)
            if expected != total:
                raise Miss(f"{total} repair cells in {shown(options.def_path)}, {expected} in {shown(options.classes)}")
    except Miss as miss:
        print(f"repair_split: {miss}", file=sys.stderr)
        return 1

    arguments = " ".join(shown(argument) if os.path.exists(argument) else argument for argument in sys.argv[1:]
                         if argument not in ("--command", options.command))
    lines = [
        "Repair cells of the routed top by the nets that they serve",
        "",
        f"Generated by {options.command + ' (' if options.command else ''}scripts/repair_split.py {arguments}"
        f"{')' if options.command else ''}; do not edit.",
        f"Inputs: {shown(options.def_path)}, the synthesized netlist {shown(options.netlist)} and the LEF views of "
        "the cells, the bank and the engine" + (f", against the top's repair count in {shown(options.classes)}."
                                               if options.classes else "."),
        "",
        "Each repair cell is followed back through the buffers that the layout added to the driver ahead of them, "
        "and forward to every load behind them. A driver that is a port, a macro pin or a register of a class "
        "decides the class, and so does a load on an engine's sample pin or a bank's pin. A driver in unnamed "
        "logic takes the class of the registers, macro pins and ports that its loads reach through logic. The "
        "dump streams run from the engines' dump pins through the collection and the FIFO to the readout port. "
        "Cells of any other unit are counted under other by their unit.",
        "",
    ]
    heading = f"{'class':<14} {'cells':>6} {'nets':>6}  " + " ".join(f"{label:>9}" for label, _ in KINDS)
    lines += [heading, "-" * len(heading)]
    for kind in CLASSES:
        lines.append(f"{kind:<14} {counts.get(kind, 0):>6} {len(trees.get(kind, ())):>6}  "
                     + " ".join(f"{kinds.get(kind, {}).get(label, 0):>9}" for label, _ in KINDS))
    lines.append("-" * len(heading))
    lines.append(f"{'repair':<14} {total:>6} {sum(len(value) for value in trees.values()):>6}  "
                 + " ".join(f"{sum(kinds.get(kind, {}).get(label, 0) for kind in CLASSES):>9}"
                            for label, _ in KINDS))
    lines += ["", "Cells by their place in the floorplan, taken from the macros' places in the layout:", "",
              f"{'class':<14} " + " ".join(f"{heading:>11}" for _, heading in PLACES)]
    for kind in CLASSES:
        lines.append(f"{kind:<14} " + " ".join(f"{spots.get(kind, {}).get(place, 0):>11}" for place, _ in PLACES))
    lines += ["", "Cells by the unit that decided the class:", ""]
    for kind in CLASSES:
        for unit, count in sorted(units.get(kind, {}).items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"{kind:<14} {unit:<14} {count:>6}")
    lines += ["", f"unclassified cells (counted under other): {unclassified}"]
    if expected is not None:
        lines.append(f"total {total}, the top's repair count in {shown(options.classes)}: {expected}")
    else:
        lines.append(f"total {total}, the layout's repair cells by the rules of the cell classes: {len(repair)}")
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    if options.cells:
        with open(options.cells, "w") as handle:
            for row in served:
                handle.write("\t".join(row) + "\n")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
