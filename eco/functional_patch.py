#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one, as a list of cells to add, pins to reconnect
and cells to remove."""

import argparse
import hashlib
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# random vectors in groups of a bias each, so that wide equalities and rare enables are exercised too
BIASES = [0.5, 0.5, 0.5, 0.5, 0.2, 0.8, 0.05, 0.95, 0.01, 0.99]
GROUP_BITS = 1024
WIDTH = GROUP_BITS * len(BIASES)
MASK = (1 << WIDTH) - 1

# a signature with fewer ones or zeros than this is too close to a constant to be taken as a match
RARE = 16


def fail(message):
    sys.exit(f"functional_patch: {message}")


def repository_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    real = os.path.realpath(path)
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    return path


# liberty

def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)]
    if not starts:
        fail(f"{path}: no cell")
    starts.append((len(text), None))
    for (start, name), (end, _) in zip(starts, starts[1:]):
        body = text[start:end]
        cell = {"inputs": set(), "outputs": {}, "sequential": False}
        if re.search(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body, re.M):
            cell["sequential"] = True
        for kind, pin, pin_body in pin_groups(body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].add(pin)
            elif direction.group(1) in ("output", "inout"):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                cell["outputs"][pin] = (kind, function.group(1) if function else None)
        cells[name] = cell


def pin_groups(body):
    """(kind, name, text) of each pin and bus group of a cell"""
    for found in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body, re.M):
        depth = 0
        for index in range(found.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    yield found.group(1), found.group(2), body[found.end():index]
                    break


def compile_function(text):
    if text.strip() in ("0", "1"):
        return None, int(text.strip())
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    return names, eval(f"lambda {', '.join(names)}: ({expression})")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for found in TOKEN.finditer(text):
        token = found.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}       # bit name -> direction
        self.widths = {}      # bus name -> (msb, lsb)
        self.instances = {}   # name -> (master, {pin: [bit names]})
        self.aliases = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items, position):
        token = items[position]
        if token == "{":
            result = []
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                bits, position = self.expression(items, position)
                result += bits
            return result, position + 1
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        if position + 1 < len(items) and items[position + 1] == "[":
            if items[position + 3] == ":":
                msb, lsb = int(items[position + 2]), int(items[position + 4])
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
            return [f"{token}[{items[position + 2]}]"], position + 4
        return self.bits(token), position + 1

    def parse(self, items):
        position = items.index("module")
        position = items.index(";", position) + 1
        while position < len(items):
            token = items[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = items[position]
                        if width:
                            self.widths[name] = width
                        if token != "wire":
                            for bit in self.bits(name):
                                self.ports[bit] = token
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = self.expression(items, position + 1)
                position += 1
                right, position = self.expression(items, position)
                for a, b in zip(left, right):
                    self.aliases[a] = b
                position += 1
                continue
            master, name = token, items[position + 1]
            position += 2
            if items[position] != "(":
                fail(f"{self.path}: cannot read instance {name} of {master}")
            position += 1
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    fail(f"{self.path}: {name}: connection by position")
                pin = items[position + 1]
                position += 3
                if items[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = self.expression(items, position)
                position += 1
            self.instances[name] = (master, pins)
            position += 2

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def output_bits(cell, pins):
    """(pin key, net) of each output bit of an instance"""
    for pin, (kind, _) in cell["outputs"].items():
        nets = pins.get(pin, [])
        if kind == "bus" or len(nets) > 1:
            for index, net in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - index}]", net
        elif nets:
            yield pin, nets[0]


class Circuit:
    """Nets of a netlist with their drivers, loads and random signatures from named sources."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: no view of {master} ({name})")
            for pin_key, net in output_bits(cell, pins):
                net = netlist.resolve(net)
                if not net.startswith("1'b"):
                    self.driver[net] = (name, pin_key)
            for pin, nets in pins.items():
                if pin in cell["outputs"]:
                    continue
                for net in nets:
                    self.loads.setdefault(netlist.resolve(net), []).append((name, pin))
        self.held = held
        self.signature = {}

    def source(self, key):
        if key in self.held:
            return MASK if self.held[key] else 0
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        value = 0
        for group, bias in enumerate(BIASES):
            for bit in range(GROUP_BITS):
                if generator.random() < bias:
                    value |= 1 << (group * GROUP_BITS + bit)
        return value

    def is_source(self, name):
        master, _ = self.netlist.instances[name]
        cell = self.cells[master]
        return cell["sequential"] or any(function is None for _, function in cell["outputs"].values())

    def value(self, net):
        net = self.netlist.resolve(net)
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            if top not in self.driver:
                if self.netlist.ports.get(top) == "input":
                    self.signature[top] = self.source("port:" + top)
                else:
                    self.signature[top] = 0
                stack.pop()
                continue
            name, pin_key = self.driver[top]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if self.is_source(name):
                self.signature[top] = self.source(f"{name}/{pin_key}")
                stack.pop()
                continue
            names, function = compile_cached(cell["outputs"][pin_key][1])
            waiting = [self.netlist.resolve(pins[pin][0]) for pin in (names or []) if pins.get(pin)
                       and self.netlist.resolve(pins[pin][0]) not in self.signature
                       and not self.netlist.resolve(pins[pin][0]).startswith("1'b")]
            if waiting:
                stack.extend(waiting)
                continue
            if names is None:
                self.signature[top] = MASK if function else 0
            else:
                arguments = [self.value(pins[pin][0]) if pins.get(pin) else 0 for pin in names]
                self.signature[top] = function(*arguments) & MASK
            stack.pop()
        return self.signature[net]


FUNCTIONS = {}


def compile_cached(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = compile_function(text)
    return FUNCTIONS[text]


# exact comparison of two nets, one of each netlist, over every value of the sources that they read

# A cut point is taken only when the two nets agree for every value of their sources (registers, macro outputs
# and input ports, matched by name), enumerated in full; nets that read more sources than this are not cut.
EXACT_SOURCES = 20


def support(circuit, net, limit):
    """source keys in the cone of a net, or None when there are more than limit"""
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        top = circuit.netlist.resolve(stack.pop())
        if top in seen or top.startswith("1'b"):
            continue
        seen.add(top)
        if top not in circuit.driver:
            if circuit.netlist.ports.get(top) == "input" and "port:" + top not in circuit.held:
                keys.add("port:" + top)
            continue
        name, pin_key = circuit.driver[top]
        if circuit.is_source(name):
            keys.add(f"{name}/{pin_key}")
        else:
            master, pins = circuit.netlist.instances[name]
            names, _ = compile_cached(circuit.cells[master]["outputs"][pin_key][1])
            stack.extend(pins[pin][0] for pin in (names or []) if pins.get(pin))
        if len(keys) > limit:
            return None
    return keys


def evaluate(circuit, net, patterns, mask):
    """value of a net with each source key given a pattern (held ports at their value, undriven nets 0)"""
    memo = {}
    stack = [circuit.netlist.resolve(net)]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        if top == "1'b0" or top == "1'b1":
            memo[top] = mask if top == "1'b1" else 0
            stack.pop()
            continue
        if top not in circuit.driver:
            key = "port:" + top
            if key in circuit.held:
                memo[top] = mask if circuit.held[key] else 0
            elif circuit.netlist.ports.get(top) == "input":
                memo[top] = patterns[key]
            else:
                memo[top] = 0
            stack.pop()
            continue
        name, pin_key = circuit.driver[top]
        if circuit.is_source(name):
            memo[top] = patterns[f"{name}/{pin_key}"]
            stack.pop()
            continue
        master, pins = circuit.netlist.instances[name]
        names, function = compile_cached(circuit.cells[master]["outputs"][pin_key][1])
        inputs = [circuit.netlist.resolve(pins[pin][0]) if pins.get(pin) else "1'b0" for pin in (names or [])]
        waiting = [item for item in inputs if item not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        if names is None:
            memo[top] = mask if function else 0
        else:
            memo[top] = function(*[memo[item] for item in inputs]) & mask
        stack.pop()
    return memo[circuit.netlist.resolve(net)]


def equal_in_full(left, left_net, right, right_net, limit=EXACT_SOURCES):
    """'equal' when the nets agree for every value of their sources, 'differ' when they part for some value,
    'wide' when they read more than limit sources between them"""
    keys_left = support(left, left_net, limit)
    keys_right = support(right, right_net, limit) if keys_left is not None else None
    if keys_right is None:
        return "wide"
    keys = sorted(keys_left | keys_right)
    if len(keys) > limit:
        return "wide"
    size = 1 << len(keys)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(keys):
        # row r of the table gives source number index the value of bit index of r
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        width = 2 * half
        while width < size:
            pattern |= pattern << width
            width *= 2
        patterns[key] = pattern & mask
    return "equal" if evaluate(left, left_net, patterns, mask) == evaluate(right, right_net, patterns, mask) else "differ"


# layout places, for the choice between equal nets

def read_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    for found in re.finditer(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        places[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    return places


SELF_TEST = """
module pair (a, y_and, y_nor, y_wide);
  input [20:0] a;
  output y_and, y_nor, y_wide;
  wire [9:0] p;
  wire [4:0] q;
  sky130_fd_sc_hd__and2b_1 g0 (.A_N(a[1]), .B(a[0]), .X(p[0]));
  sky130_fd_sc_hd__and2b_1 g1 (.A_N(a[3]), .B(a[2]), .X(p[1]));
  sky130_fd_sc_hd__and2b_1 g2 (.A_N(a[5]), .B(a[4]), .X(p[2]));
  sky130_fd_sc_hd__and2b_1 g3 (.A_N(a[7]), .B(a[6]), .X(p[3]));
  sky130_fd_sc_hd__and2b_1 g4 (.A_N(a[9]), .B(a[8]), .X(p[4]));
  sky130_fd_sc_hd__and2b_1 g5 (.A_N(a[11]), .B(a[10]), .X(p[5]));
  sky130_fd_sc_hd__and2b_1 g6 (.A_N(a[13]), .B(a[12]), .X(p[6]));
  sky130_fd_sc_hd__and2b_1 g7 (.A_N(a[15]), .B(a[14]), .X(p[7]));
  sky130_fd_sc_hd__and2b_1 g8 (.A_N(a[17]), .B(a[16]), .X(p[8]));
  sky130_fd_sc_hd__and2b_1 g9 (.A_N(a[19]), .B(a[18]), .X(p[9]));
  sky130_fd_sc_hd__and4_1 h0 (.A(p[0]), .B(p[1]), .C(p[2]), .D(p[3]), .X(q[0]));
  sky130_fd_sc_hd__and4_1 h1 (.A(p[4]), .B(p[5]), .C(p[6]), .D(p[7]), .X(q[1]));
  sky130_fd_sc_hd__and3_1 h2 (.A(p[8]), .B(p[9]), .C(q[0]), .X(q[2]));
  sky130_fd_sc_hd__and2_1 h3 (.A(q[1]), .B(q[2]), .X(y_and));
  sky130_fd_sc_hd__nand2_1 h4 (.A(q[1]), .B(q[2]), .Y(q[3]));
  sky130_fd_sc_hd__inv_1 h5 (.A(q[3]), .Y(y_nor));
  sky130_fd_sc_hd__and2_1 h6 (.A(y_and), .B(a[20]), .X(y_wide));
endmodule
"""


def self_test(lib):
    """The exact comparison on nets whose random signatures agree: a product of 20 sources against 0 must
    differ, its rewritten form must be equal, and a product of 21 sources must be refused as too wide."""
    import tempfile
    cells = {}
    for path in lib:
        read_liberty(path, cells)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pair.v")
        with open(path, "w") as handle:
            handle.write(SELF_TEST)
        circuit = Circuit(Netlist(path), cells, {})
    results = {
        "y_and against 0": (circuit.value("y_and") == 0, equal_in_full(circuit, "y_and", circuit, "1'b0"), "differ"),
        "y_and against y_nor": (circuit.value("y_and") == circuit.value("y_nor"),
                                equal_in_full(circuit, "y_and", circuit, "y_nor"), "equal"),
        "y_wide against 0": (circuit.value("y_wide") == 0, equal_in_full(circuit, "y_wide", circuit, "1'b0"), "wide"),
    }
    failed = 0
    for name, (signatures_agree, verdict, expected) in results.items():
        print(f"functional_patch self-test: {name}: random signatures "
              f"{'agree' if signatures_agree else 'part'}, exact comparison: {verdict} (expected {expected})")
        failed += verdict != expected
    if failed:
        fail(f"self-test: {failed} of {len(results)} comparisons wrong")
    print(f"functional_patch self-test: {len(results)} of {len(results)} comparisons as expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="check the exact comparison on a small pair")
    parser.add_argument("--reference", help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", help="routed netlist of the frozen layout")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the frozen layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--keep-net", action="append", default=[], metavar="PATTERN",
                        help="nets of the routed layout that no new cell may load (regular expression)")
    parser.add_argument("--scan-output", action="append", default=[], metavar="PORT",
                        help="output ports that the layout's scan chains drive, left out of the comparison")
    parser.add_argument("--prefix", help="name prefix of the added gates and nets")
    parser.add_argument("--plan", help="Tcl plan for the layout stage")
    parser.add_argument("--cells", help="list of the cells to add and remove")
    options = parser.parse_args()
    if options.self_test:
        self_test(options.lib)
        return
    for name in ("reference", "routed", "def_file", "prefix", "plan", "cells"):
        if getattr(options, name) is None:
            fail(f"--{name.replace('_file', '')} is required")

    cells = {}
    for path in options.lib:
        read_liberty(path, cells)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held["port:" + port] = int(value)
    reference = Netlist(options.reference)
    routed = Netlist(options.routed)
    new_side = Circuit(reference, cells, held)
    old_side = Circuit(routed, cells, held)

    # registers and what each one samples
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if cells[master]["sequential"] and "D" in pins and "CLK" in pins:
                found[name] = master
        return found

    new_registers = registers(reference)
    old_registers = registers(routed)
    added = sorted(set(new_registers) - set(old_registers))
    lost = sorted(set(old_registers) - set(new_registers))
    if lost:
        fail(f"{len(lost)} registers of the layout are not in the reference, first {lost[0]}")
    changed = []
    for name in sorted(set(new_registers) & set(old_registers)):
        new_d = reference.resolve(reference.instances[name][1]["D"][0])
        old_d = routed.resolve(routed.instances[name][1]["D"][0])
        if new_side.value(new_d) != old_side.value(old_d):
            changed.append(name)

    # every other sink: macro inputs and output ports must be unchanged
    for name, (master, pins) in reference.instances.items():
        cell = cells[master]
        if name in new_registers or not new_side.is_source(name) or name not in routed.instances:
            continue
        old_pins = routed.instances[name][1]
        for pin in sorted(cell["inputs"]):
            if pin in ("CLK", "GATE", "clk", "clk0", "clk1") or pin not in pins or pin not in old_pins:
                continue
            for new_net, old_net in zip(pins[pin], old_pins[pin]):
                if new_side.value(new_net) != old_side.value(old_net):
                    fail(f"input {pin} of {name} changes, which a register patch does not cover")
    for port, direction in reference.ports.items():
        if re.sub(r"\[\d+\]$", "", port) in options.scan_output:
            continue
        if direction == "output" and new_side.value(port) != old_side.value(port):
            fail(f"output {port} changes combinationally")

    print(f"functional_patch: {len(added)} registers added, changed: {' '.join(changed) or 'none'}")

    # nets of the layout by signature, nearest to the changed registers first
    places = read_places(options.def_file)
    anchors = [places[name] for name in changed if name in places]
    if not anchors:
        fail("no changed register is placed in the DEF")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    keep = [re.compile(pattern) for pattern in options.keep_net]
    by_signature = {}
    for net, (name, pin_key) in old_side.driver.items():
        master = routed.instances[name][0]
        if "clk" in net.lower() or any(pattern.search(net) for pattern in keep):
            continue
        if master.startswith("sky130_fd_sc_hd__") and re.search(r"(clkbuf|clkinv|sdlclkp|dlclkp|conb)", master):
            continue
        if master.startswith("sky130_fd_sc_hd__"):
            if name not in places:
                continue
            x, y = places[name]
            distance = abs(x - centre[0]) + abs(y - centre[1])
            by_signature.setdefault(old_side.value(net), []).append((distance, net))
    for candidates in by_signature.values():
        candidates.sort()

    # cone of each net to add, cut where the layout already has the same signal
    new_cells = {}
    new_nets = {}
    taps = {}
    refused = []

    def plain(net):
        return net.replace("\\", "")

    def need(net):
        net = reference.resolve(net)
        if net.startswith("1'b"):
            return net
        if net in new_nets:
            return new_nets[net]
        driver = new_side.driver.get(net)
        if driver and driver[0] in added:
            new_nets[net] = net
            return net
        signature = new_side.value(net)
        ones = bin(signature).count("1")
        if RARE <= ones <= WIDTH - RARE and signature in by_signature:
            for _, candidate in by_signature[signature]:
                verdict = equal_in_full(new_side, net, old_side, candidate)
                if verdict == "equal":
                    taps[net] = candidate
                    new_nets[net] = candidate
                    return candidate
                refused.append((net, candidate, verdict))
        if driver is None:
            fail(f"reference net {net} has no driver and no match in the layout")
        name, pin_key = driver
        if new_side.is_source(name):
            fail(f"reference net {net} comes from {name}, which the layout lacks")
        new_nets[net] = f"{options.prefix}n{len(new_cells) + 1}"
        master, pins = reference.instances[name]
        gate = f"{options.prefix}{len(new_cells) + 1}"
        new_cells[gate] = None
        connections = {}
        cell = cells[master]
        for pin_name, (_, _) in cell["outputs"].items():
            bits = pins.get(pin_name, [])
            for bit in bits:
                bit = reference.resolve(bit)
                if bit == net:
                    connections[pin_name] = new_nets[net]
                elif bit in new_nets:
                    connections[pin_name] = new_nets[bit]
                else:
                    other = f"{options.prefix}n{len(new_cells)}_{pin_name}"
                    new_nets[bit] = other
                    connections[pin_name] = other
        for pin_name in sorted(cell["inputs"]):
            if pins.get(pin_name):
                connections[pin_name] = need(pins[pin_name][0])
        new_cells[gate] = (master, connections, name)
        return new_nets[net]

    flops = {}
    for name in added:
        master, pins = reference.instances[name]
        d = need(pins["D"][0])
        q = reference.resolve(pins["Q"][0])
        new_nets.setdefault(q, q)
        flops[name] = (master, d, q)
    reconnect = {}
    for name in changed:
        reconnect[name] = need(reference.instances[name][1]["D"][0])

    # gates of the layout that the reconnection leaves without a load
    removed = []
    loads = {net: list(items) for net, items in old_side.loads.items()}
    dead_nets = [routed.resolve(routed.instances[name][1]["D"][0]) for name in changed]
    for net in dead_nets:
        loads[net] = [item for item in loads.get(net, []) if item[0] not in changed]
    for net in taps.values():
        loads.setdefault(net, []).append(("new", "A"))
    while dead_nets:
        net = dead_nets.pop()
        if loads.get(net) or routed.ports.get(net) == "output" or net not in old_side.driver:
            continue
        name, _ = old_side.driver[net]
        master, pins = routed.instances[name]
        cell = cells[master]
        if old_side.is_source(name) or name in removed:
            continue
        outputs = [routed.resolve(bit) for _, bit in output_bits(cell, pins)]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(name)
        for pin_name in cell["inputs"]:
            for bit in pins.get(pin_name, []):
                bit = routed.resolve(bit)
                loads[bit] = [item for item in loads.get(bit, []) if item[0] != name]
                dead_nets.append(bit)

    # plan for the layout stage
    def tcl(text):
        return "{" + text + "}"

    with open(options.plan, "w") as handle:
        handle.write(f"# written by eco/functional_patch.py from {repository_path(options.reference)} and "
                     f"{repository_path(options.routed)}\n")
        handle.write("set eco_registers {\n")
        for name, (master, d, q) in flops.items():
            handle.write(f"    {{{tcl(name)} {master} {tcl(plain(d))} {tcl(q)}}}\n")
        handle.write("}\nset eco_gates {\n")
        for gate, (master, connections, origin) in new_cells.items():
            pins = " ".join(f"{pin} {tcl(plain(net))}" for pin, net in connections.items())
            handle.write(f"    {{{gate} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for name, net in reconnect.items():
            handle.write(f"    {{{tcl(name)} D {tcl(plain(net))}}}\n")
        handle.write("}\nset eco_removed {\n")
        for name in removed:
            handle.write(f"    {tcl(name)}\n")
        handle.write("}\n")

    with open(options.cells, "w") as handle:
        handle.write(f"# written by eco/functional_patch.py: cells of {repository_path(options.reference)} that "
                     f"{repository_path(options.routed)} lacks\n")
        handle.write(f"registers added     {len(flops)}\n")
        handle.write(f"gates added         {len(new_cells)}\n")
        handle.write(f"estimate            {len(flops) + len(new_cells)}\n")
        handle.write(f"registers changed   {len(changed)}\n")
        handle.write(f"nets tapped         {len(set(taps.values()))}\n")
        handle.write(f"cut points refused  {len(refused)}: "
                     f"{sum(verdict == 'differ' for _, _, verdict in refused)} differ, "
                     f"{sum(verdict == 'wide' for _, _, verdict in refused)} read over {EXACT_SOURCES} sources\n")
        handle.write(f"cells removed       {len(removed)}\n\n")
        handle.write("kind      name                                                  master                      from\n")
        for name, (master, d, q) in flops.items():
            handle.write(f"register  {name:52}  {master:26}  {name}\n")
        for gate, (master, connections, origin) in new_cells.items():
            handle.write(f"gate      {gate:52}  {master:26}  {origin}\n")
        for name in changed:
            handle.write(f"changed   {name:52}  {routed.instances[name][0]:26}  D pin\n")
        for name in removed:
            handle.write(f"removed   {name:52}  {routed.instances[name][0]:26}  cone of the changed D pins\n")
        for net, old in sorted(taps.items()):
            handle.write(f"tap       {plain(old):52}  {'':26}  {plain(net)}\n")
        for net, old, verdict in refused:
            handle.write(f"refused   {plain(old):52}  {verdict:26}  {plain(net)}\n")
    print(f"functional_patch: {len(flops)} registers and {len(new_cells)} gates to add, {len(changed)} registers "
          f"changed, {len(removed)} cells removed, {len(set(taps.values()))} nets of the layout tapped")


if __name__ == "__main__":
    main()
