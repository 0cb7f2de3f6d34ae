#!/usr/bin/env python3
"""Cells of the routed levels by class, with sign-off's placed count taken apart."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE = "corr_engine"
TOP = "abingdon_corr"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# classes in table order; the last four are counted apart from the cells
CLASSES = [
    "functional logic",
    "flops",
    "clock gates",
    "clock tree",
    "port buffers",
    "repair",
    "hold cells",
    "antenna diodes",
    "taps",
    "fill",
    "decap",
    "SRAM macros",
    "engine instances",
]
APART = ("fill", "decap", "SRAM macros", "engine instances")

# The cells that a functional ECO adds to the routed top form a class of their own, which sign-off counts as
# placed cells. The class exists only in an ECO run, so that the release record keeps its rows.
ECO_CLASS = "ECO cells"
ECO_CLASSES = CLASSES[:CLASSES.index("taps")] + [ECO_CLASS] + CLASSES[CLASSES.index("taps"):]


def placed_classes(classes):
    """the classes that sign-off counts as placed cells: all but fill, decap, taps and macros"""
    return [name for name in classes if name not in APART + ("taps",)]


SIGNOFF_PLACED = placed_classes(CLASSES)

# Layout cells by the names that the flow's stages give them. Each is a buffer, inverter or delay cell, a clock
# tree cell drives clock nets alone, and a port buffer reaches a port through buffers that the layout added.
STAGE_NAMES = [
    ("clock tree", r"clkbuf_\d+_.+|clkbuf_leaf_\d+_.+", "clkbuf_N_*, clkbuf_leaf_N_*: tree builder, cts stage"),
    ("clock tree", r"clock_(root|west\d+(_feed)?|west_(north|south)|engine_(head|spine(_west|_east)?|pin\d+)|"
                   r"head_(north|south)|spine_(north|south)(_west|_east)?|(tap|riser|edge)_(north|south)\d+)(_delay\d+)?",
     "clock_root, clock_west*, clock_engine_*, clock_head_*, clock_spine_*, clock_tap_*, clock_riser_*, "
     "clock_edge_* and their delay cells "
     "*_delayN: clock trunk, cts and eco stages"),
    ("clock tree", r"clock_leaf_delay\d+", "clock_leaf_delayN: clock leaf balancing, eco stage"),
    ("clock tree", r"gate_buffer\d+", "gate_bufferN: buffer behind a clock gate or its copy, cts stage"),
    ("port buffers", r"(input|output)\d+", "inputN, outputN: port buffers, place stage"),
    ("hold cells", r"hold\d+", "holdN: hold repair, cts, global_route and eco stages"),
    ("repair", r"(rebuffer|load_slew|max_cap|wire|split)\d+",
     "rebufferN, load_slewN, max_capN, wireN, splitN: repair of timing, slew, load and fanout"),
    ("repair", r"(antbuf|antload)\d+", "antbufN, antloadN: antenna repair, global_route and route stages"),
]

FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df[a-z]*_\d+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+")
DECAP = re.compile(r"sky130_(fd|ef)_sc_hd__decap_\d+")
FILL = re.compile(r"sky130_(fd|ef)_sc_hd__fill_\d+")
# buffers, inverters and delay cells, the only cells that the stages above insert
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|clkdlybuf4s\d+|"
                    r"dlymetal6s\d+s)_\d+")


# the pending list's key of the design's size target
PENDING_KEY = "size:design_placed_cells"


class Miss(Exception):
    pass


def shown(path):
    """a path as the record gives it, relative to the repository root"""
    absolute = os.path.abspath(path)
    for base in (ROOT, os.path.realpath(ROOT)):
        if absolute.startswith(base + os.sep):
            return os.path.relpath(absolute, base)
    return path


def read_text(path):
    if not os.path.isfile(path):
        raise Miss(f"{shown(path)} is missing")
    with open(path) as handle:
        return handle.read()


def read_lefs(paths):
    """master -> (class, width, height, output pins)"""
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?: [A-Z]+)?)\s*;", body)
            outputs = {pin.group(1) for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1\s", body, re.S)
                       if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
            masters[match.group(1)] = (kind.group(1) if kind else "", float(size.group(1)),
                                       float(size.group(2)), outputs)
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Miss(f"{shown(path)} has no {name} section")
    return match.group(1)


def read_def(path):
    """components {name: master}, per instance its nets as {pin: (net, use, has a port)}, and per net its
    instances"""
    text = read_text(path)
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1].replace("\\", "")] = fields[2]
    pins = {}
    for statement in section(text, "NETS", path).split(";"):
        fields = statement.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            continue
        head = statement.split("+", 1)
        use = re.search(r"\+ USE (\w+)", statement)
        members = re.findall(r"\( (\S+) (\S+) \)", head[0])
        port = any(inst == "PIN" for inst, _ in members)
        for inst, pin in members:
            if inst != "PIN":
                pins.setdefault(inst.replace("\\", ""), {})[pin] = (fields[1], use.group(1) if use else "SIGNAL",
                                                                   port)
    by_net = {}
    for inst, nets in pins.items():
        for net, _, _ in nets.values():
            by_net.setdefault(net, set()).add(inst)
    return {"components": components, "pins": pins, "by_net": by_net}


def read_netlist_names(path):
    """instance name -> cell of a structural netlist"""
    names = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", read_text(path), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def reaches_port(name, synthesized, layout):
    """whether a port lies on a net of the cell, or behind buffers and inverters between them; repair can put
    a port buffer behind a synthesized inverter on the port (scan_en in the engine)"""
    seen = {name}
    front = [name]
    while front:
        cell = front.pop()
        for net, _, port in layout["pins"].get(cell, {}).values():
            if port:
                return True
            for other in layout["by_net"].get(net, ()):
                if (other not in seen and BUFFER.fullmatch(layout["components"].get(other, ""))):
                    seen.add(other)
                    front.append(other)
    return False


def read_registers(path):
    """instance names of the flops of a synthesized netlist"""
    return {name for name, cell in read_netlist_names(path).items() if FLOP.fullmatch(cell)}


def classify(name, master, masters, synthesized, layout, eco=None):
    """(class, rule) of one instance, or None"""
    if master not in masters:
        return None
    kind = masters[master][0]
    if kind == "BLOCK":
        if master == ENGINE:
            return "engine instances", "the engine's abstract"
        return "SRAM macros", "LEF class BLOCK"
    if FILL.fullmatch(master) and kind == "CORE SPACER":
        return "fill", "fill master, LEF class CORE SPACER"
    if DECAP.fullmatch(master):
        return "decap", "decap master"
    if kind == "CORE WELLTAP":
        return "taps", "LEF class CORE WELLTAP"
    if kind == "CORE ANTENNACELL" and name.startswith("ANTENNA_"):
        return "antenna diodes", "ANTENNA_*, LEF class CORE ANTENNACELL"
    if kind != "CORE":
        return None

    # ECO registers take their names from the patched synthesis, and its gates one prefix, because a flat
    # resynthesis numbers its gates afresh and those numbers are taken in the routed top.
    if eco and name in eco["registers"]:
        if FLOP.fullmatch(master):
            return ECO_CLASS, "register new in the patched synthesis, flop master"
        return None
    if eco and name.startswith(eco["prefix"]):
        if FLOP.fullmatch(master) or CLOCK_GATE.fullmatch(master):
            return None
        return ECO_CLASS, f"{eco['prefix']}*: gate of the ECO, any master but a flop or clock gate"

    if name in synthesized:
        if FLOP.fullmatch(master):
            return "flops", "in the synthesized netlist, flop master"
        if CLOCK_GATE.fullmatch(master):
            return "clock gates", "in the synthesized netlist, clock gate master"
        return "functional logic", "in the synthesized netlist, any other master"

    # The top's clock tree stage copies a synthesized clock gate for each further cluster of its registers.
    copy = re.fullmatch(r"(.+)_copy\d+", name)
    if CLOCK_GATE.fullmatch(master) and copy and copy.group(1) in synthesized:
        return "clock gates", "GATE_copyN: copy of a synthesized clock gate, cts stage"
    if FLOP.fullmatch(master) or CLOCK_GATE.fullmatch(master):
        return None
    # Timing repair after the clock tree rebuilds some logic cones, whose new gates it names remapN.
    if re.fullmatch(r"remap\d+", name) and not TIE.fullmatch(master):
        return "repair", "remapN: logic rebuilt by timing repair, cts stage"
    for kind_name, pattern, stage in STAGE_NAMES:
        if not re.fullmatch(pattern, name):
            continue
        if not BUFFER.fullmatch(master):
            return None
        nets = layout["pins"].get(name, {})
        outputs = [nets[pin] for pin in masters[master][3] if pin in nets]
        if kind_name == "clock tree" and not (outputs and all(use == "CLOCK" for _, use, _ in outputs)):
            return None
        if kind_name == "port buffers" and not reaches_port(name, synthesized, layout):
            return None
        return kind_name, stage

    # Repair gives every load of a shared tie cell one of its own, named after the load.
    load = re.fullmatch(r"(.+)_\d+", name)
    if TIE.fullmatch(master) and load and load.group(1) in layout["components"]:
        return "repair", "tie cell named LOAD_N after an instance: ties split per load, place stage"
    return None


def survey(level, build, masters, spoil, classes, eco=None, label=None):
    def_path = os.path.join(eco["build"] if eco else os.path.join(build, level), "final.def")
    netlist_path = os.path.join(build, level, "synth", f"{level}.v")
    layout = read_def(def_path)
    components = layout["components"]
    synthesized = read_netlist_names(netlist_path)
    if spoil:
        components["eco_patch1"] = "sky130_fd_sc_hd__buf_2"
    counts = {name: 0 for name in classes}
    areas = {name: 0.0 for name in classes}
    rules = {}
    unknown = []
    for name, master in components.items():
        found = classify(name, master, masters, synthesized, layout, eco)
        if found is None:
            unknown.append(f"{name} ({master})")
            continue
        kind, rule = found
        _, width, height, _ = masters[master]
        counts[kind] += 1
        areas[kind] += width * height
        rules.setdefault(kind, {}).setdefault(rule, 0)
        rules[kind][rule] += 1
    if unknown:
        raise Miss(f"{label or level}: no rule classifies {len(unknown)} cells: " + ", ".join(unknown[:10]) +
                   (" and more" if len(unknown) > 10 else ""))
    return {"def": shown(def_path), "netlist": shown(netlist_path), "counts": counts, "areas": areas,
            "rules": rules, "engines": sum(master == ENGINE for master in components.values()),
            "synthesized": sum(masters.get(cell, ("",))[0] != "BLOCK" for cell in synthesized.values()),
            "kept": sum(name in synthesized and masters[master][0] != "BLOCK"
                        for name, master in components.items()),
            "eco_registers": sum(name in eco["registers"] for name in components) if eco else 0}


def pending_row(path):
    """the reason of the design size row in the pending list, or None"""
    for line in read_text(path).splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == PENDING_KEY:
            if len(fields) < 2:
                raise Miss(f"{shown(path)}: {PENDING_KEY} gives no reason")
            return fields[1].strip()
    return None


def compare_signoff(level, result, path, placed_names=SIGNOFF_PLACED):
    """sign-off's placed count, cell area and utilization against the classes, as lines"""
    try:
        report = json.loads(read_text(path))
        figures = {key: float(report["figures"][key])
                   for key in ("placed_cells", "cell_area_um2", "core_area_um2", "utilisation_pct", "macro_area_um2")}
    except (KeyError, TypeError, ValueError) as error:
        raise Miss(f"{level}: {shown(path)} lacks a placement figure ({error})")
    counts, areas = result["counts"], result["areas"]
    placed = sum(counts[name] for name in placed_names)
    area = sum(areas[name] for name in placed_names)
    macros = areas["SRAM macros"] + areas["engine instances"]
    used = 100 * (area + areas["taps"] + macros) / figures["core_area_um2"]
    lines = [
        f"{level}: sign-off placed_cells {figures['placed_cells']:.0f}, classes {placed}",
        f"{level}: sign-off cell_area_um2 {figures['cell_area_um2']:.1f}, classes {area:.1f}",
        f"{level}: sign-off utilisation_pct {figures['utilisation_pct']:.2f}, classes with taps and macros {used:.2f}",
    ]
    if (placed != figures["placed_cells"] or abs(area - figures["cell_area_um2"]) > 0.5
            or abs(used - figures["utilisation_pct"]) > 0.01):
        raise Miss("the classes disagree with sign-off's figures:\n" + "\n".join(lines))
    return lines


def table(results, engines, classes=CLASSES):
    engine, top = results[ENGINE]["counts"], results[TOP]["counts"]
    engine_area, top_area = results[ENGINE]["areas"], results[TOP]["areas"]
    rows = []
    header = (f"{'class':<18} {'engine':>8} {'um2':>10} {'top':>8} {'um2':>10} {'design':>8} {'um2':>11}  "
              f"in sign-off's count")
    rows.append(header)
    rows.append("-" * len(header))

    def line(label, count_of, area_of, mark=""):
        # the design column holds the engines' contents in place of their instances
        design = f"{'-':>8} {'-':>11}"
        if label != "engine instances":
            design = (f"{engines * count_of(engine) + count_of(top):>8} "
                      f"{engines * area_of(engine_area) + area_of(top_area):>11.1f}")
        rows.append(f"{label:<18} {count_of(engine):>8} {area_of(engine_area):>10.1f} {count_of(top):>8} "
                    f"{area_of(top_area):>10.1f} {design}  {mark}".rstrip())

    placed = placed_classes(classes)
    for name in classes:
        line(name, lambda counts, name=name: counts[name], lambda areas, name=name: areas[name],
             "yes" if name in placed else "no")
        if name == "taps":
            rows.append("-" * len(header))
            line("placed (sign-off)", lambda counts: sum(counts[key] for key in placed),
                 lambda areas: sum(areas[key] for key in placed))
            line("with taps", lambda counts: sum(counts[key] for key in placed + ["taps"]),
                 lambda areas: sum(areas[key] for key in placed + ["taps"]))
            rows.append("-" * len(header))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--signoff", default=None, help="sign-off's folder (default: BUILD/signoff)")
    parser.add_argument("--output", help="record file (default: print)")
    parser.add_argument("--spoil", nargs="?", const=ENGINE, choices=[ENGINE, TOP],
                        help="add a cell that no rule knows to a level (default the engine)")
    parser.add_argument("--design-max", type=int, required=True,
                        help="most placed cells of the design, the top and its engines")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"),
                        help="open items; the row PENDING_KEY lists a design over its size")
    parser.add_argument("--eco", metavar="FOLDER",
                        help="build folder of the ECO'd top (final.def, synth/TOP.v), classified in place of the top")
    parser.add_argument("--eco-prefix", help="name prefix of the gates that the ECO adds")
    parser.add_argument("--eco-signoff", metavar="FOLDER",
                        help="sign-off's folder of the ECO'd top (default: SIGNOFF/NAME of the ECO folder)")
    options = parser.parse_args()
    build = options.build
    signoff = options.signoff or os.path.join(build, "signoff")
    if options.eco and not options.eco_prefix:
        parser.error("--eco needs --eco-prefix")

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(build, "sram", f"{SRAM}.lef"), os.path.join(build, ENGINE, "views", f"{ENGINE}.lef")]
    classes = ECO_CLASSES if options.eco else CLASSES
    placed = placed_classes(classes)
    reports = {ENGINE: os.path.join(signoff, ENGINE, "report.json"), TOP: os.path.join(signoff, TOP, "report.json")}
    labels = {ENGINE: ENGINE, TOP: TOP}
    eco = None
    try:
        if options.eco:
            name = os.path.basename(os.path.normpath(options.eco))
            labels[TOP] = name
            reports[TOP] = os.path.join(options.eco_signoff or os.path.join(signoff, name), "report.json")
            patched = os.path.join(options.eco, "synth", f"{TOP}.v")
            release = os.path.join(build, TOP, "synth", f"{TOP}.v")
            eco = {"build": options.eco, "prefix": options.eco_prefix, "netlist": shown(patched),
                   "registers": read_registers(patched) - read_registers(release)}
            if not eco["registers"]:
                raise Miss(f"{shown(patched)} has no register that {shown(release)} lacks")
        masters = read_lefs(lefs)
        results = {}
        checks = []
        for level in (ENGINE, TOP):
            results[level] = survey(level, build, masters, options.spoil == level, classes,
                                    eco if level == TOP else None, labels[level])
            checks += compare_signoff(labels[level], results[level], reports[level], placed)
        engines = results[TOP]["engines"]
        if not engines:
            raise Miss(f"{results[TOP]['def']} places no {ENGINE}")
    except Miss as miss:
        print(f"cell_classes: {miss}", file=sys.stderr)
        return 1

    lines = [
        "Cells of the routed levels by class",
        "",
        f"Generated by make cell-classes{'-eco' if eco else ''} (scripts/cell_classes.py); do not edit.",
        f"Inputs: {results[ENGINE]['def']}, {results[TOP]['def']}, the synthesized netlists "
        f"{results[ENGINE]['netlist']} and {results[TOP]['netlist']}, and sign-off's reports "
        f"{shown(reports[ENGINE])} and {shown(reports[TOP])}.",
    ]
    if eco:
        lines += [f"The top is the ECO'd top {labels[TOP]}. Its ECO cells are the registers of the patched synthesis "
                  f"{eco['netlist']} that {results[TOP]['netlist']} lacks, and the gates named {eco['prefix']}*."]
    lines += [
        f"Areas are LEF outlines in um2. The design column is the top plus the {engines} engines that it places.",
        "",
    ]
    lines += table(results, engines, classes)
    width = max(14, *(len(label) for label in labels.values()))
    lines += ["", "Rules, with the cells that each classified:", ""]
    for level in (ENGINE, TOP):
        for name in classes:
            for rule, count in sorted(results[level]["rules"].get(name, {}).items()):
                lines.append(f"{labels[level]:<{width}} {name:<16} {count:>7}  {rule}")
    lines += ["", "Synthesized cells, macros aside, and those of them that the routed level still holds:", ""]
    for level in (ENGINE, TOP):
        lines.append(f"{labels[level]:<{width}} synthesized {results[level]['synthesized']}, "
                     f"routed {results[level]['kept']}")
    if eco:
        lines.append(f"{labels[TOP]:<{width}} new registers of the patched synthesis {len(eco['registers'])}, "
                     f"routed {results[TOP]['eco_registers']}")
    lines += ["", "Sign-off's figures against the classes:", ""] + checks
    design = (engines * sum(results[ENGINE]["counts"][key] for key in placed)
              + sum(results[TOP]["counts"][key] for key in placed))
    lines += [f"design: placed cells as sign-off counts them, {engines} x engine + top = {design}"]

    # size target of the design, which stays open in the pending list while it is missed
    try:
        listed = pending_row(options.pending)
    except Miss as miss:
        print(f"cell_classes: {miss}", file=sys.stderr)
        return 1
    over = design - options.design_max
    verdict = f"design: {design} placed cells against at most {options.design_max}"
    if over > 0 and listed is None:
        print(f"cell_classes: {verdict}, {over} over, and {PENDING_KEY} is not in {shown(options.pending)}",
              file=sys.stderr)
        return 1
    if over <= 0 and listed is not None:
        print(f"cell_classes: {verdict}, met, so the row {PENDING_KEY} must leave {shown(options.pending)}",
              file=sys.stderr)
        return 1
    if over > 0:
        lines += [f"{verdict}: {over} over, open ({PENDING_KEY}: {listed})"]
    else:
        lines += [f"{verdict}: met, {-over} to spare"]
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
        print(f"cell_classes: wrote {shown(options.output)}")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
