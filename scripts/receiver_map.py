#!/usr/bin/env python3
import argparse
import copy
import itertools
import pathlib
import random
import re
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "corr_map_pkg.sv"
DOCUMENT_PATH = ROOT / "doc" / "receiver_map.rst"
SIZING_PATH = ROOT / "rtl" / "corr_pkg.sv"
SCRIPT_NAME = "scripts/receiver_map.py"

RECEIVERS = 16
GROUPS = 4
GROUP_SIZE = 4
ENGINES = 4
BLOCKS = 3
PORTS = BLOCKS * GROUP_SIZE
BASELINES = 30
ROWS = 15
PORT_DEGREE = 5

# pair 0 of every matching is the pair holding member 0
MATCHINGS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))

KL_SEED = 1
KL_RANDOM_STARTS = 32

# frame layout of the interface specification, a header and then slots of 30 words of bank j mod 8
BANKS = 2 * ENGINES
SLOT_WORDS = 30

# the table check correlates random samples on a circular record, so that no lag runs off its ends
CHECK_SEED = 1
CHECK_SAMPLES = 64


class MapError(Exception):
    pass


def held_groups(engine):
    return [group for group in range(GROUPS) if group != engine]


def matching_index(pairs):
    normal = tuple(sorted(tuple(sorted(pair)) for pair in pairs))
    for index, matching in enumerate(MATCHINGS):
        if normal == matching:
            return index
    raise MapError(f"pairs {pairs} are not a perfect matching of a group")


def matching_text(index):
    return " ".join(f"{a}{b}" for a, b in MATCHINGS[index])


def baseline(first, second):
    return (min(first, second), max(first, second))


# port-pair pattern

def other_blocks(block):
    return [other for other in range(BLOCKS) if other != block]


def build_pattern(roles, crossed):
    pairs = []
    for block in range(BLOCKS):
        a, b = MATCHINGS[roles[block][0]][0]
        c, d = MATCHINGS[roles[block][0]][1]
        base = GROUP_SIZE * block
        pairs += [(base + a, base + b), (base + c, base + d)]
    for join, (block, other) in enumerate(itertools.combinations(range(BLOCKS), 2)):
        near = MATCHINGS[roles[block][1 + other_blocks(block).index(other)]]
        far = MATCHINGS[roles[other][1 + other_blocks(other).index(block)]]
        for index in range(2):
            partner = 1 - index if crossed[join] else index
            for a in near[index]:
                for b in far[partner]:
                    pairs.append((GROUP_SIZE * block + a, GROUP_SIZE * other + b))
    return sorted(pairs)


def candidate_patterns():
    for roles in itertools.product(itertools.permutations(range(3)), repeat=BLOCKS):
        for crossed in itertools.product((False, True), repeat=3):
            yield roles, crossed, build_pattern(roles, crossed)


# wiring search

def receiver_of(wiring, engine, port):
    group = held_groups(engine)[port // GROUP_SIZE]
    return GROUP_SIZE * group + wiring[engine][port // GROUP_SIZE][port % GROUP_SIZE]


def search_wiring(pattern):
    slots = [(engine, block) for engine in range(ENGINES) for block in range(BLOCKS)]
    closing = [[pair for pair in pattern if pair[1] // GROUP_SIZE == block] for block in range(BLOCKS)]
    permutations = list(itertools.permutations(range(GROUP_SIZE)))
    wiring = [[None] * BLOCKS for _ in range(ENGINES)]
    used = set()
    visited = 0

    def place(index):
        nonlocal visited
        if index == len(slots):
            return True
        engine, block = slots[index]
        for permutation in permutations:
            visited += 1
            wiring[engine][block] = permutation
            added = []
            for p, q in closing[block]:
                realized = baseline(receiver_of(wiring, engine, p), receiver_of(wiring, engine, q))
                if realized in used:
                    break
                used.add(realized)
                added.append(realized)
            else:
                if place(index + 1):
                    return True
            used.difference_update(added)
        wiring[engine][block] = None
        return False

    if not place(0):
        return None, visited
    port_receiver = [[receiver_of(wiring, engine, port) for port in range(PORTS)] for engine in range(ENGINES)]
    return port_receiver, visited


def find_map():
    for tried, (roles, crossed, pattern) in enumerate(candidate_patterns(), start=1):
        port_receiver, visited = search_wiring(pattern)
        if port_receiver is not None:
            return pattern, port_receiver, {"patterns": tried, "visited": visited, "roles": roles, "crossed": crossed}
    raise MapError("no port-pair pattern of the pair-to-pair family admits a wiring")


# map check

def check_map(engine_patterns, port_receiver):
    failures = []
    if len(engine_patterns) != ENGINES or len(port_receiver) != ENGINES:
        return [f"expected {ENGINES} engines"]
    for engine, pattern in enumerate(engine_patterns):
        if len(pattern) != BASELINES:
            failures.append(f"engine {engine} has {len(pattern)} port pairs, not {BASELINES}")
        if len(set(pattern)) != len(pattern):
            failures.append(f"engine {engine} repeats a port pair")
        for p, q in pattern:
            if not 0 <= p < q < PORTS:
                failures.append(f"engine {engine} pair ({p}, {q}) is not p < q within 0..{PORTS - 1}")
        for port in range(PORTS):
            degree = sum(port in pair for pair in pattern)
            if degree != PORT_DEGREE:
                failures.append(f"engine {engine} port {port} is in {degree} pairs, not {PORT_DEGREE}")
    for engine in range(1, ENGINES):
        if engine_patterns[engine] != engine_patterns[0]:
            failures.append(f"engine {engine} port-pair list differs from engine 0")
    for engine, wiring in enumerate(port_receiver):
        if len(wiring) != PORTS or len(set(wiring)) != PORTS or not all(0 <= r < RECEIVERS for r in wiring):
            failures.append(f"engine {engine} wiring {wiring} is not {PORTS} distinct receivers")
    if failures:
        return failures
    realized = {}
    for engine in range(ENGINES):
        for p, q in engine_patterns[engine]:
            key = baseline(port_receiver[engine][p], port_receiver[engine][q])
            realized.setdefault(key, []).append(engine)
    for key in itertools.combinations(range(RECEIVERS), 2):
        engines = realized.get(key, [])
        if len(engines) != 1:
            failures.append(f"baseline {key} is correlated {len(engines)} times (engines {engines})")
    extra = sorted(set(realized) - set(itertools.combinations(range(RECEIVERS), 2)))
    if extra:
        failures.append(f"realized pairs {extra} are not baselines")
    return failures


def require_map(pattern, port_receiver):
    failures = check_map([list(pattern) for _ in range(ENGINES)], port_receiver)
    if failures:
        raise MapError("map check failed:\n  " + "\n  ".join(failures))


def receiver_matchings(pattern, port_receiver):
    internal = {}
    cross = {}
    for engine in range(ENGINES):
        groups = held_groups(engine)
        pairs = [tuple(port_receiver[engine][port] for port in pair) for pair in pattern]
        for group in groups:
            inside = [(a % GROUP_SIZE, b % GROUP_SIZE) for a, b in pairs if a // GROUP_SIZE == group == b // GROUP_SIZE]
            internal[(group, engine)] = matching_index(inside)
        for group, other in itertools.combinations(groups, 2):
            links = {}
            for a, b in pairs:
                if {a // GROUP_SIZE, b // GROUP_SIZE} == {group, other}:
                    near, far = (a, b) if a // GROUP_SIZE == group else (b, a)
                    links.setdefault(near % GROUP_SIZE, set()).add(far % GROUP_SIZE)
            classes = {}
            for member, partners in links.items():
                classes.setdefault(frozenset(partners), []).append(member)
            if len(classes) != 2 or any(len(members) != 2 or len(key) != 2 for key, members in classes.items()):
                raise MapError(f"engine {engine} does not join groups {group} and {other} pair to pair")
            near_index = matching_index(list(classes.values()))
            far_index = matching_index(list(classes.keys()))
            near_pair = MATCHINGS[near_index][0]
            far_pair = tuple(sorted(next(key for key, members in classes.items() if near_pair[0] in members)))
            cross[(group, other, engine)] = (near_index, far_index, far_pair != MATCHINGS[far_index][0])
    table = {}
    joins = {}
    for group in range(GROUPS):
        for engine in range(ENGINES):
            if engine != group:
                table[(group, engine)] = internal[(group, engine)]
    for group, other in itertools.combinations(range(GROUPS), 2):
        holders = [engine for engine in range(ENGINES) if engine not in (group, other)]
        first, second = (cross[(group, other, engine)] for engine in holders)
        if first[:2] != second[:2]:
            raise MapError(f"engines {holders} use different matchings between groups {group} and {other}")
        if first[2] == second[2]:
            raise MapError(f"engines {holders} both join groups {group} and {other} {'crossed' if first[2] else 'straight'}")
        table[(group, other)] = first[0]
        table[(other, group)] = first[1]
        straight = holders[0] if not first[2] else holders[1]
        joins[(group, other)] = (straight, holders[1] if straight == holders[0] else holders[0])
    for group in range(GROUPS):
        used = sorted(table[(group, other)] for other in range(GROUPS) if other != group)
        if used != [0, 1, 2]:
            raise MapError(f"group {group} does not use the three matchings once each")
    return table, joins


# first planned per-engine pattern

def plan_baselines(engine):
    pairs = []
    groups = held_groups(engine)
    for group, other in itertools.combinations(groups, 2):
        holders = [k for k in range(ENGINES) if k not in (group, other)]
        lower = engine == holders[0]
        for a in range(GROUP_SIZE):
            for b in range(GROUP_SIZE):
                if (((b - a) % GROUP_SIZE) < 2) == lower:
                    pairs.append((GROUP_SIZE * group + a, GROUP_SIZE * other + b))
    for group in groups:
        holders = [k for k in range(ENGINES) if k != group]
        for a, b in MATCHINGS[holders.index(engine)]:
            pairs.append((GROUP_SIZE * group + a, GROUP_SIZE * group + b))
    return pairs


def triangles(pairs):
    edges = {baseline(*pair) for pair in pairs}
    vertices = sorted({v for pair in edges for v in pair})
    return sum(
        1
        for a, b, c in itertools.combinations(vertices, 3)
        if (a, b) in edges and (a, c) in edges and (b, c) in edges
    )


# stream bisection

def port_nets(pattern):
    return [[index for index, pair in enumerate(pattern) if port in pair] for port in range(PORTS)]


def cut_ports(pattern, side):
    return [
        port
        for port, net in enumerate(port_nets(pattern))
        if len({side[index] for index in net}) == 2
    ]


def is_balanced(side):
    ceiling = (len(side) + 1) // 2
    return side.count(0) <= ceiling and side.count(1) <= ceiling


def move_gain(nets_of, counts, side, vertex):
    gain = 0
    own = side[vertex]
    for port in nets_of[vertex]:
        if counts[port][own] == 1:
            gain += 1
        if counts[port][1 - own] == 0:
            gain -= 1
    return gain


def kernighan_lin(pattern, start):
    nets = port_nets(pattern)
    nets_of = [[port for port in range(PORTS) if index in nets[port]] for index in range(len(pattern))]
    total = len(pattern)
    ceiling = (total + 1) // 2
    limit = max(1, total // 4)
    side = list(start)
    best = len(cut_ports(pattern, side))
    passes = 0
    while True:
        passes += 1
        work = list(side)
        locked = [False] * total
        moves = []
        pass_best = best
        pass_length = 0
        new_steps = 0
        while new_steps < limit:
            free = [[v for v in range(total) if not locked[v] and work[v] == part] for part in (0, 1)]
            if not free[0] or not free[1]:
                break
            counts = [[sum(work[index] == part for index in nets[port]) for part in (0, 1)] for port in range(PORTS)]
            gains = {v: move_gain(nets_of, counts, work, v) for v in free[0] + free[1]}
            sizes = [work.count(0), work.count(1)]
            balanced_after = [max(sizes[part] - 1, sizes[1 - part] + 1) <= ceiling for part in (0, 1)]
            if balanced_after[0] != balanced_after[1]:
                part = 0 if balanced_after[0] else 1
            else:
                top = [max(gains[v] for v in free[part]) for part in (0, 1)]
                part = 0 if top[0] >= top[1] else 1
            vertex = max(free[part], key=lambda v: (gains[v], -v))
            work[vertex] = 1 - part
            locked[vertex] = True
            moves.append(vertex)
            cut = len(cut_ports(pattern, work))
            if is_balanced(work) and cut < pass_best:
                pass_best = cut
                pass_length = len(moves)
                new_steps = 0
            else:
                new_steps += 1
        if pass_best >= best:
            return side, best, passes
        for vertex in moves[:pass_length]:
            side[vertex] = 1 - side[vertex]
        best = pass_best


def kl_starts(total):
    yield "linear", [0 if index < total // 2 else 1 for index in range(total)]
    generator = random.Random(KL_SEED)
    for run in range(KL_RANDOM_STARTS):
        order = list(range(total))
        generator.shuffle(order)
        side = [1] * total
        for index in order[: total // 2]:
            side[index] = 0
        yield f"random {run}", side


def best_kernighan_lin(pattern):
    results = []
    for name, start in kl_starts(len(pattern)):
        side, cut, passes = kernighan_lin(pattern, start)
        results.append((cut, name, side, passes))
    best = min(results, key=lambda result: result[0])
    return best, results


def exact_bisection(pattern):
    total = len(pattern)
    half = total // 2
    examined = 0
    for size in range(PORTS + 1):
        for cut in itertools.combinations(range(PORTS), size):
            examined += 1
            side = balanced_side_for(pattern, set(cut), half)
            if side is not None:
                return size, side, examined
    raise MapError("no balanced bisection found")


def balanced_side_for(pattern, cut, half):
    parent = list(range(PORTS))

    def root(port):
        while parent[port] != port:
            parent[port] = parent[parent[port]]
            port = parent[port]
        return port

    for p, q in pattern:
        if p not in cut and q not in cut:
            parent[root(p)] = root(q)
    components = sorted({root(port) for port in range(PORTS) if port not in cut})
    members = {component: [] for component in components}
    free = []
    for index, (p, q) in enumerate(pattern):
        owner = root(p) if p not in cut else (root(q) if q not in cut else None)
        if owner is None:
            free.append(index)
        else:
            members[owner].append(index)
    for count in range(len(components) + 1):
        for chosen in itertools.combinations(components, count):
            weight = sum(len(members[component]) for component in chosen)
            if half - len(free) <= weight <= half:
                side = [1] * len(pattern)
                for component in chosen:
                    for index in members[component]:
                        side[index] = 0
                for index in free[: half - weight]:
                    side[index] = 0
                return side
    return None


def order_rows(pattern, members):
    def shared(a, b):
        return len(set(pattern[a]) & set(pattern[b]))

    def links(vertex):
        return sum(1 for other in members if other != vertex and shared(vertex, other))

    remaining = sorted(members)
    order = [min(remaining, key=lambda vertex: (links(vertex), vertex))]
    remaining.remove(order[0])
    while remaining:
        previous = order[-2] if len(order) > 1 else None
        chosen = max(
            remaining,
            key=lambda vertex: (
                shared(order[-1], vertex),
                shared(previous, vertex) if previous is not None else 0,
                -vertex,
            ),
        )
        order.append(chosen)
        remaining.remove(chosen)
    return order


def split_streams(pattern):
    (kl_cut, kl_name, kl_side, kl_passes), kl_results = best_kernighan_lin(pattern)
    optimum, exact_side, examined = exact_bisection(pattern)
    if kl_cut < optimum:
        raise MapError(f"Kernighan-Lin cut {kl_cut} is below the exhaustive optimum {optimum}")
    side = kl_side if kl_cut == optimum else exact_side
    if side[0] != 0:
        side = [1 - part for part in side]
    if side.count(0) != ROWS or side.count(1) != ROWS:
        raise MapError("stream split is not 15/15")
    rows_a = order_rows(pattern, [index for index in range(len(pattern)) if side[index] == 0])
    rows_b = order_rows(pattern, [index for index in range(len(pattern)) if side[index] == 1])
    ordered = [pattern[index] for index in rows_a + rows_b]
    cut = cut_ports(pattern, side)
    if len(cut) != optimum:
        raise MapError(f"chosen split cuts {len(cut)} ports, optimum is {optimum}")
    summary = {
        "kl_cut": kl_cut,
        "kl_start": kl_name,
        "kl_passes": kl_passes,
        "kl_starts": len(kl_results),
        "kl_at_optimum": sum(result[0] == optimum for result in kl_results),
        "kl_used": kl_cut == optimum,
        "optimum": optimum,
        "examined": examined,
        "cut": cut,
    }
    return ordered, summary


# outputs

def stream_ports(ordered):
    in_a = {port for pair in ordered[:ROWS] for port in pair}
    in_b = {port for pair in ordered[ROWS:] for port in pair}
    return in_a, in_b


def port_mask(ports):
    return "".join("1" if port in ports else "0" for port in reversed(range(PORTS)))


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def render_package(ordered, port_receiver):
    in_a, in_b = stream_ports(ordered)
    lines = [
        f"// Generated by {SCRIPT_NAME}. Do not edit by hand.",
        "package corr_map_pkg;",
        "",
        f"  localparam int PORTS = {PORTS};",
        f"  localparam int BASELINES = {BASELINES};",
        f"  localparam int ROWS = {ROWS};",
        "",
        "  // stream A rows, then stream B rows",
        f"  localparam int PAIR_FIRST [BASELINES] = {sv_list(pair[0] for pair in ordered)};",
        f"  localparam int PAIR_SECOND [BASELINES] = {sv_list(pair[1] for pair in ordered)};",
        "",
        "  // receiver on each port, one line per engine",
        "  localparam int PORT_RECEIVER [4][PORTS] = '{",
    ]
    for engine in range(ENGINES):
        comma = "," if engine < ENGINES - 1 else ""
        lines.append(f"    {sv_list(port_receiver[engine])}{comma}")
    lines += [
        "  };",
        "",
        f"  localparam int CUT_PORTS = {len(in_a & in_b)};",
        f"  localparam bit [PORTS-1:0] PORT_IN_A = {PORTS}'b{port_mask(in_a)};",
        f"  localparam bit [PORTS-1:0] PORT_IN_B = {PORTS}'b{port_mask(in_b)};",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def rst_table(header, rows):
    cells = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def stream_row(index):
    return ("A", index) if index < ROWS else ("B", index - ROWS)


def paragraph(*sentences):
    text = " ".join(sentences)
    return textwrap.wrap(text, width=100, break_on_hyphens=False, break_long_words=False) + [""]


def adjacent_sharing(rows):
    return sum(1 for a, b in zip(rows, rows[1:]) if set(a) & set(b))


def pattern_text(roles, crossed):
    internal = {roles[block][0] for block in range(BLOCKS)}
    lower = {roles[block][1] for block in range(BLOCKS)}
    higher = {roles[block][2] for block in range(BLOCKS)}
    if len(internal) == len(lower) == len(higher) == 1:
        text = (
            f"Every block uses {{{matching_text(roles[0][0]).replace(' ', ', ')}}} internally, "
            f"{{{matching_text(roles[0][1]).replace(' ', ', ')}}} towards the lower-numbered other block and "
            f"{{{matching_text(roles[0][2]).replace(' ', ', ')}}} towards the higher-numbered one."
        )
    else:
        text = "The blocks use " + ", ".join(
            f"block {block} {matching_text(roles[block][0])} internally, {matching_text(roles[block][1])} and "
            f"{matching_text(roles[block][2])} towards its lower and higher other block"
            for block in range(BLOCKS)
        ) + "."
    joins = ["crossed" if value else "straight" for value in crossed]
    if joins == ["straight"] * 3:
        return text + " Every join connects pair 0 to pair 0 and pair 1 to pair 1."
    return text + " The joins of blocks 0 and 1, 0 and 2, and 1 and 2 are " + ", ".join(joins) + "."


# integrator tables

def read_lags(text):
    found = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise MapError(f"{SIZING_PATH.relative_to(ROOT)} sets no LAGS")
    return int(found.group(1))


def read_package(text):
    def numbers(body):
        return [int(value) for value in re.findall(r"-?\d+", body)]

    lists = []
    for name in ("PAIR_FIRST", "PAIR_SECOND"):
        found = re.search(name + r"\s*\[BASELINES\]\s*=\s*'\{([^}]*)\}", text)
        if not found:
            raise MapError(f"the package has no {name}")
        lists.append(numbers(found.group(1)))
    found = re.search(r"PORT_RECEIVER\s*\[4\]\[PORTS\]\s*=\s*'\{(.*?)\};", text, re.S)
    if not found:
        raise MapError("the package has no PORT_RECEIVER")
    wiring = [numbers(row) for row in re.findall(r"'\{([^{}]*)\}", found.group(1))]
    return list(zip(*lists)), wiring


def row_words(index, lags):
    return [2 * lags * (index % ROWS) + word for word in range(2 * lags)]


def frame_word(bank, word):
    return 1 + SLOT_WORDS * (BANKS * (word // SLOT_WORDS) + bank) + word % SLOT_WORDS


def span_text(values):
    runs = []
    for value in values:
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{first}-{last}" if last > first else str(first) for first, last in runs)


def span_values(text):
    values = []
    for part in text.split(", "):
        first, _, last = part.partition("-")
        values += range(int(first), int(last or first) + 1)
    return values


def pair_values(text):
    first, second = text.split(", ")
    return int(first), int(second)


def port_streams(pairs, port):
    return sorted({stream_row(index)[0] for index, pair in enumerate(pairs) if port in pair})


ENGINE_HEADER = ["index", "stream", "row", "bank", "bank words", "frame words", "ports", "receivers", "baseline",
                 "conj"]
RECEIVER_HEADER = ["receiver", "smp_in_data"] + [f"engine {engine}" for engine in range(ENGINES)]


def engine_rows(engine, pairs, wiring, lags):
    rows = []
    for index, (p, q) in enumerate(pairs):
        stream, row = stream_row(index)
        bank = 2 * engine + (stream == "B")
        words = row_words(index, lags)
        first, second = wiring[engine][p], wiring[engine][q]
        rows.append([
            index, stream, row, bank, span_text(words), span_text([frame_word(bank, word) for word in words]),
            f"{p}, {q}", f"{first}, {second}", f"{min(first, second)}, {max(first, second)}",
            "yes" if first > second else "no",
        ])
    return rows


def receiver_rows(pairs, wiring):
    rows = []
    for receiver in range(RECEIVERS):
        cells = [receiver, f"{4 * receiver + 3}:{4 * receiver}"]
        for engine in range(ENGINES):
            ports = [port for port in range(PORTS) if wiring[engine][port] == receiver]
            if ports:
                cells.append(f"{ports[0]} ({', '.join(port_streams(pairs, ports[0]))})")
            else:
                cells.append("none")
        rows.append(cells)
    return rows


def read_tables(text):
    """section title -> tables in it, each a list of rows of cells with the header first"""
    lines = text.split("\n")
    tables = {}
    title = None
    number = 0
    while number < len(lines):
        line = lines[number]
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line and not set(line) <= set("= ") and following and set(following) <= set("=-~") \
                and len(following) == len(line):
            title = line
            number += 2
            continue
        if line and set(line) <= set("= ") and "=" in line:
            starts = [found.start() for found in re.finditer(r"=+", line)]
            body = []
            rules = 1
            number += 1
            while number < len(lines) and rules < 3:
                row = lines[number]
                if row and set(row) <= set("= "):
                    rules += 1
                elif row:
                    body.append([row[start:end].strip() for start, end in zip(starts, starts[1:] + [None])])
                number += 1
            tables.setdefault(title, []).append(body)
            continue
        number += 1
    return tables


def check_tables(pairs, wiring, lags, tables):
    """Reads the integrator tables back as an integrator would, against lag products that the engines' own
    arithmetic forms from the package's pairs and wiring on random samples."""
    if len(pairs) != BASELINES or any(not 0 <= port < PORTS for pair in pairs for port in pair):
        return [f"the package's pair lists are not {BASELINES} pairs of ports"]
    if len(wiring) != ENGINES or any(len(row) != PORTS for row in wiring) \
            or any(not 0 <= receiver < RECEIVERS for row in wiring for receiver in row):
        return [f"the package's PORT_RECEIVER is not {ENGINES} x {PORTS} receivers"]
    failures = []
    half = (lags - 1) // 2

    # samples (I, Q) of every receiver, repeating every CHECK_SAMPLES
    generator = random.Random(CHECK_SEED)
    levels = (-3, -1, 1, 3)
    samples = [[(generator.choice(levels), generator.choice(levels)) for _ in range(CHECK_SAMPLES)]
               for _ in range(RECEIVERS)]

    def sample(receiver, time):
        return samples[receiver][time % CHECK_SAMPLES]

    # bank and frame words as the engines form them: tap d of the second port, Re and Im halved
    bank_image = {}
    frame_image = {}
    for engine in range(ENGINES):
        for index, (p, q) in enumerate(pairs):
            bank = 2 * engine + (index >= ROWS)
            for tap in range(lags):
                real = 0
                imag = 0
                for time in range(CHECK_SAMPLES):
                    first_i, first_q = sample(wiring[engine][p], time - half)
                    second_i, second_q = sample(wiring[engine][q], time - tap)
                    real += (first_i * second_i + first_q * second_q) // 2
                    imag += (first_q * second_i - first_i * second_q) // 2
                word = 2 * lags * (index % ROWS) + 2 * tap
                for offset, value in enumerate((real, imag)):
                    bank_image[(bank, word + offset)] = value
                    frame_image[frame_word(bank, word + offset)] = value

    # the integrator's product: x_i(n) times the conjugate of x_j(n - lag), halved
    def reference(i, j, lag):
        total = 0
        for time in range(CHECK_SAMPLES):
            total += complex(*sample(i, time)) * complex(*sample(j, time - lag)).conjugate()
        return total / 2

    found = {}
    for engine in range(ENGINES):
        title = f"Engine {engine}"
        table = tables.get(title)
        if not table or table[0][0] != ENGINE_HEADER:
            failures.append(f"no table of {ENGINE_HEADER} under {title}")
            continue
        rows = table[0][1:]
        if len(rows) != BASELINES:
            failures.append(f"engine {engine} lists {len(rows)} baselines, not {BASELINES}")
        indices = set()
        for cells in rows:
            try:
                index, stream, row, bank = int(cells[0]), cells[1], int(cells[2]), int(cells[3])
                bank_words, frame_words = span_values(cells[4]), span_values(cells[5])
                ports, receivers, pair = pair_values(cells[6]), pair_values(cells[7]), pair_values(cells[8])
                conjugate = {"yes": True, "no": False}[cells[9]]
            except (ValueError, IndexError, KeyError):
                failures.append(f"engine {engine}: cannot read the row {cells}")
                continue
            name = f"engine {engine} index {index}"
            if not 0 <= index < BASELINES or index in indices:
                failures.append(f"{name}: not a new index of 0 to {BASELINES - 1}")
                continue
            indices.add(index)
            if (stream, row) != stream_row(index):
                failures.append(f"{name}: stream {stream} row {row}, the package has {stream_row(index)}")
            if bank != 2 * engine + (index >= ROWS):
                failures.append(f"{name}: bank {bank} does not take its stream")
            if ports != pairs[index]:
                failures.append(f"{name}: ports {ports}, the package has {pairs[index]}")
            if receivers != tuple(wiring[engine][port] for port in pairs[index]):
                failures.append(f"{name}: receivers {receivers} are not those that the package wires to its ports")
            i, j = pair
            if not 0 <= i < j < RECEIVERS:
                failures.append(f"{name}: baseline {pair} is not i < j")
                continue
            found.setdefault(pair, []).append(engine)
            if len(bank_words) != 2 * lags or len(frame_words) != 2 * lags:
                failures.append(f"{name}: {len(bank_words)} bank and {len(frame_words)} frame words, not {2 * lags}")
                continue

            # lag -H Re, lag -H Im, ... as listed; a conjugated row gives lag l from its word of lag -l
            for image, words, label in ((bank_image, [(bank, word) for word in bank_words], "bank words"),
                                        (frame_image, frame_words, "frame words")):
                for position, lag in enumerate(range(-half, half + 1)):
                    source = 2 * half - position if conjugate else position
                    real, imag = image.get(words[2 * source]), image.get(words[2 * source + 1])
                    if real is None or imag is None \
                            or complex(real, -imag if conjugate else imag) != reference(i, j, lag):
                        failures.append(f"{name}: its {label} with conj {cells[9]} do not give the lag {lag} "
                                        f"product of baseline {pair}")
                        break
    for pair in itertools.combinations(range(RECEIVERS), 2):
        if len(found.get(pair, [])) != 1:
            failures.append(f"baseline {pair} is listed {len(found.get(pair, []))} times (engines {found.get(pair, [])})")

    table = tables.get("Receivers")
    if not table or table[0][0] != RECEIVER_HEADER:
        failures.append(f"no table of {RECEIVER_HEADER} under Receivers")
    else:
        expected = {str(row[0]): [str(cell) for cell in row] for row in receiver_rows(pairs, wiring)}
        rows = table[0][1:]
        if sorted(row[0] for row in rows) != sorted(expected):
            failures.append(f"the receiver table does not list receivers 0 to {RECEIVERS - 1} once each")
        for cells in rows:
            want = expected.get(cells[0])
            if want is None:
                continue
            for column, (cell, wanted) in enumerate(zip(cells, want)):
                if cell != wanted:
                    failures.append(f"receiver {cells[0]} {RECEIVER_HEADER[column]}: '{cell}', the package gives "
                                    f"'{wanted}'")
    return failures


def table_failures(package_text, document_text, sizing_text):
    try:
        pairs, wiring = read_package(package_text)
        lags = read_lags(sizing_text)
    except MapError as error:
        return [str(error)]
    return check_tables(pairs, wiring, lags, read_tables(document_text))


def render_document(ordered, port_receiver, matchings, joins, search, streams, lags):
    in_a, in_b = stream_ports(ordered)
    half = (lags - 1) // 2
    conjugated = {
        engine: sum(row[-1] == "yes" for row in engine_rows(engine, ordered, port_receiver, lags))
        for engine in range(ENGINES)
    }
    conjugating = [str(engine) for engine, count in conjugated.items() if count]
    if len(conjugating) > 1:
        conjugating[-1] = "and " + conjugating[-1]
    cut = sorted(in_a & in_b)
    plan_triangles = [triangles(plan_baselines(engine)) for engine in range(ENGINES)]
    common_triangles = triangles(ordered)
    lines = ["Receiver-to-port map", "====================", ""]
    lines += paragraph(
        f"This document and the package ``corr_map_pkg`` are generated by ``{SCRIPT_NAME}`` and must not be",
        "edited by hand. Running the script rewrites both, and its ``--check`` option reports any difference",
        "from what it would write.",
    )
    lines += paragraph(
        "The four correlator engines are one hardened layout placed four times, so every engine computes the",
        f"same {BASELINES} port pairs on its {PORTS} sample ports. Only the wiring at the top level, which",
        "connects a receiver to each engine port, differs between engines. With this wiring the four engines",
        f"together correlate each of the {RECEIVERS * (RECEIVERS - 1) // 2} baselines exactly once.",
    )

    lines += ["Port pairs", "----------", ""]
    lines += paragraph(
        "For a port pair (p, q) with p < q the engine forms x_p(n-H) times conj(x_q(n-H-l)) for lags l from",
        "-H to H, where H = (LAGS-1)/2 and x = I + jQ. This gives Re = Ip Iq + Qp Qq and Im = Qp Iq - Ip Qq,",
        "and the engine accumulates half of each. The receiver on port p is therefore the unconjugated one",
        f"and the receiver on port q the conjugated one. Every port is in exactly {PORT_DEGREE} pairs.",
        "Baselines 0 to 14 are the rows of dump stream A (north of the delay-line spine) and baselines 15 to",
        "29 the rows of stream B (south), in the order in which the rows are placed along the spine. The",
        "package gives this order in ``PAIR_FIRST`` and ``PAIR_SECOND``. The word positions below are for",
        f"LAGS = {lags}, as ``corr_pkg`` sets it (H = {half}, lags -{half} to +{half}).",
    )
    lines += rst_table(
        ["baseline", "stream", "row", "port p", "port q"],
        [[index, *stream_row(index), p, q] for index, (p, q) in enumerate(ordered)],
    )

    lines += ["Receiver wiring", "---------------", ""]
    lines += paragraph(
        "Group g holds receivers 4g to 4g+3. Engine k takes the three groups other than group k, and ports",
        "4m to 4m+3 carry the m-th of these groups in ascending order, in the order that the table gives.",
        "The package holds the table as ``PORT_RECEIVER[k][p]``.",
    )
    lines += rst_table(
        ["port"] + [f"engine {engine}" for engine in range(ENGINES)],
        [[port] + [port_receiver[engine][port] for engine in range(ENGINES)] for port in range(PORTS)],
    )

    lines += ["Receivers", "---------", ""]
    lines += paragraph(
        "Each receiver reaches the three engines that hold its group, and in each of them its baselines go",
        "to the dump streams of the five rows of its port. Stream A of engine k is written to bank 2k and",
        "stream B to bank 2k+1. An entry gives the port and its streams, and none marks the engine that",
        "lacks the receiver's group.",
    )
    lines += rst_table(RECEIVER_HEADER, receiver_rows(ordered, port_receiver))

    lines += ["Baselines by engine", "-------------------", ""]
    lines += paragraph(
        f"The tables give the {BASELINES} baselines of each engine in the order of the package index, with",
        "the bank that integrates them and the positions of their words. A row's word of lag l and part",
        "(0 for Re, 1 for Im) is bank word w = 2 LAGS row + 2 (l + H) + part, so the bank and frame words",
        f"are listed from lag -{half} Re to lag +{half} Im. Frame words are numbered from the header",
        f"(f = 0), and bank word w of bank b is frame word 1 + {SLOT_WORDS} ({BANKS} (w div {SLOT_WORDS}) + b)",
        f"+ (w mod {SLOT_WORDS}), as the interface specification gives it. Every frame keeps these positions,",
        "zero-filled slots included.",
    )
    lines += paragraph(
        "The column receivers names the receivers on ports p and q in the order in which the engine forms",
        "the product, and baseline (i, j) the same pair with i < j. Where the two agree (conj no), the",
        "row's words of lag l hold half of the sum of x_i(n-H) conj(x_j(n-H-l)) over the sample times n of",
        "the integration. Where the engine forms the product as (j, i) (conj yes), the conjugate of its",
        "words of lag -l is half of the sum of x_i(n-H+l) conj(x_j(n-H)), which is the (i, j) product at lag",
        "l over sample times shifted by l. The integrator must then take lag l of (i, j) from the row's",
        f"words of lag -l and negate the imaginary part. Of the {RECEIVERS * (RECEIVERS - 1) // 2} baselines,",
        f"{sum(conjugated.values())} are formed as (j, i), in engine{'s' if len(conjugating) > 1 else ''}",
        f"{(', ' if len(conjugating) > 2 else ' ').join(conjugating)}.",
    )
    for engine in range(ENGINES):
        title = f"Engine {engine}"
        lines += [title, "~" * len(title), ""]
        lines += rst_table(ENGINE_HEADER, engine_rows(engine, ordered, port_receiver, lags))

    lines += ["Dump streams", "------------", ""]
    lines += paragraph(
        f"The {BASELINES} baselines are split {ROWS} and {ROWS} between the two dump streams by a balanced",
        f"min-cut bisection. The baselines are the vertices and the {PORTS} ports are the nets, each net",
        f"connecting the {PORT_DEGREE} baselines of its port. A port is cut when its baselines lie in both",
        "streams, and its delay line must then reach both halves of the pair array. Balance and cut size",
        "are as defined in The PARTY Partitioning Library User Guide, Section 5, so with 30 vertices a",
        "balanced bisection has exactly 15 in each part.",
    )
    if streams["kl_used"]:
        outcome = f"The split used is the one from the {streams['kl_start']} start."
    else:
        outcome = "No start reaches the optimum, so the split used is the one that the exhaustive search gives."
    lines += paragraph(
        "The split is found with the Kernighan-Lin heuristic in the single-move form of Fiduccia and",
        "Mattheyses, as the same guide describes it in Section 6.3.1, with the gain of a move taken over the",
        f"port nets. Of {streams['kl_starts']} starts (one linear, the others shuffled with a fixed seed),",
        f"{streams['kl_at_optimum']} reach the lowest cut found, {streams['kl_cut']} ports.",
        outcome,
    )
    lines += paragraph(
        "An exhaustive search over the set of cut ports, in order of increasing size, shows that no",
        f"balanced bisection cuts fewer than {streams['optimum']} ports ({streams['examined']} port sets",
        f"examined), so the cut of {streams['optimum']} is optimal. For each set the uncut ports fall into",
        "connected groups whose baselines must stay together, and a set is feasible only when these groups",
        "and the baselines between two cut ports can be divided 15 and 15.",
    )
    lines += paragraph(
        f"The cut ports are {', '.join(str(port) for port in cut)}. Within each stream the rows are ordered",
        "greedily so that neighbouring rows share a port, which they do in",
        f"{adjacent_sharing(ordered[:ROWS])} of the {ROWS - 1} places in stream A and in",
        f"{adjacent_sharing(ordered[ROWS:])} of {ROWS - 1} in stream B.",
    )
    lines += rst_table(
        ["port", "stream A rows", "stream B rows", "cut"],
        [
            [
                port,
                " ".join(str(index) for index in range(ROWS) if port in ordered[index]) or "none",
                " ".join(str(index - ROWS) for index in range(ROWS, BASELINES) if port in ordered[index]) or "none",
                "yes" if port in cut else "no",
            ]
            for port in range(PORTS)
        ],
    )

    lines += ["Choice of the pattern", "---------------------", ""]
    lines += paragraph(
        "A single hardened layout requires the baseline sets of the four engines to be images of one",
        "port-pair list under a relabelling of ports, so the four baseline graphs must be isomorphic. The",
        "per-engine pattern planned at first (member q of the m-th group on port 4m+q, each cross baseline",
        "assigned by its member difference modulo 4, and the internal matchings handed out in engine order)",
        "does not meet this. Its baseline graphs contain",
        ", ".join(str(count) for count in plan_triangles[:-1]),
        f"and {plan_triangles[-1]} triangles in engines 0 to 3, so no rewiring makes them equal. The",
        f"pattern used here contains {common_triangles} triangles in every engine.",
    )
    lines += paragraph(
        "The pattern is built from the three matchings {01, 23}, {02, 13} and {03, 12} of each block of",
        "four ports. A block uses one of them for its 2 internal pairs and the other two towards the two",
        "other blocks. Two blocks are joined pair to pair, each pair of one block's matching being joined",
        "to one pair of the other block's matching (4 + 4 pairs), so every port is in 1 internal and 2 + 2",
        "cross pairs. Pair 0 of a matching is the pair that holds the lowest member.",
        pattern_text(search["roles"], search["crossed"]),
    )
    lines += paragraph(
        "On the receiver side group g uses a matching M(g, x) towards every other group x, and the three",
        "matchings of a group are distinct. In the engine that lacks group x, M(g, x) gives the 2 internal",
        "baselines of group g, so the 6 internal baselines of the group are split over its three engines.",
        "The 16 cross baselines between groups g and h are split 8 and 8 between the two engines that hold",
        "both groups. One joins pair 0 of M(g, h) to pair 0 of M(h, g) and pair 1 to pair 1 (straight), and",
        "the other joins them crossed. The two tables below give the matchings and joins that the wiring",
        "realizes.",
    )
    lines += rst_table(
        ["group"] + [f"M(g, {other})" for other in range(GROUPS)],
        [
            [group] + [matching_text(matchings[(group, other)]) if other != group else "none" for other in range(GROUPS)]
            for group in range(GROUPS)
        ],
    )
    lines += rst_table(
        ["groups", "straight", "crossed"],
        [
            [f"{group} and {other}", f"engine {straight}", f"engine {crossed}"]
            for (group, other), (straight, crossed) in sorted(joins.items())
        ],
    )
    lines += paragraph(
        "The 12 block permutations (four engines, three blocks each) are found by a backtracking search",
        "that rejects any permutation realizing a baseline that is already taken. The first candidate",
        f"pattern gave a complete wiring ({search['patterns']} pattern tried, {search['visited']}",
        "permutations visited). The permutations that keep every matching of a block (the Klein",
        "four-group) exchange the two pairs of none or of two of its three matchings. This parity does",
        "not constrain the search, because the pair labels of the internal matching are free, so the pair",
        "labels towards the two other blocks can be set independently.",
    )
    lines += paragraph(
        f"The script rejects the map unless every engine has {BASELINES} port pairs, every port is in",
        f"exactly {PORT_DEGREE} of them, all four engines use the same list, and the",
        f"{ENGINES * BASELINES} realized receiver pairs cover every baseline exactly once.",
    )
    lines += paragraph(
        "It also reads the receiver and engine tables of this document back and holds them to the package.",
        "On random samples of every receiver it forms each row's words as the engine does, from",
        "``PAIR_FIRST``, ``PAIR_SECOND`` and ``PORT_RECEIVER``, and places them at their bank and frame",
        "words. Each listed baseline, read from its listed words with its listed conjugation, must then give",
        "x_i(n) conj(x_j(n-l)) at every lag, and every baseline must be listed exactly once. The frame",
        "position of a bank word is taken from the formula above in both the tables and the check, so the",
        "check holds the frame words to that formula and not to the readout's RTL. ``--check`` runs the",
        "table check on the committed files, and the ``--selftest`` option corrupts the map and the tables",
        "in several ways and confirms that the check fails for each.",
    )
    return "\n".join(lines).rstrip("\n") + "\n"


def generate():
    lags = read_lags(SIZING_PATH.read_text())
    pattern, port_receiver, search = find_map()
    require_map(pattern, port_receiver)
    matchings, joins = receiver_matchings(pattern, port_receiver)
    ordered, streams = split_streams(pattern)
    if sorted(ordered) != pattern:
        raise MapError("row order lost a port pair")
    require_map(ordered, port_receiver)
    in_a, in_b = stream_ports(ordered)
    if len(in_a & in_b) != streams["optimum"]:
        raise MapError("stream port masks disagree with the cut")
    package = render_package(ordered, port_receiver)
    document = render_document(ordered, port_receiver, matchings, joins, search, streams, lags)
    failures = table_failures(package, document, SIZING_PATH.read_text())
    if failures:
        raise MapError("table check failed:\n  " + "\n  ".join(failures))
    return package, document, search, streams


# self-test

def selftest():
    pattern, port_receiver, _ = find_map()
    cases = []

    def copies():
        return [list(pattern) for _ in range(ENGINES)]

    def expect(name, engine_patterns, wiring, phrase):
        failures = check_map(engine_patterns, wiring)
        cases.append((name, any(phrase in failure for failure in failures), failures))

    failures = check_map(copies(), port_receiver)
    cases.append(("intact map passes", not failures, failures))

    wiring = [list(row) for row in port_receiver]
    wiring[1][0], wiring[1][1] = wiring[1][1], wiring[1][0]
    expect("two ports swapped in one permutation of engine 1", copies(), wiring, "correlated")

    wiring = [list(row) for row in port_receiver]
    wiring[2][5], wiring[2][9] = wiring[2][9], wiring[2][5]
    expect("two ports of different blocks swapped in engine 2", copies(), wiring, "correlated")

    engine_patterns = copies()
    (p1, q1), (p2, q2) = next(
        (a, b)
        for a, b in itertools.combinations(pattern, 2)
        if len({*a, *b}) == 4 and baseline(a[0], b[1]) not in pattern and baseline(b[0], a[1]) not in pattern
    )
    changed = [pair for pair in pattern if pair not in ((p1, q1), (p2, q2))]
    changed += [baseline(p1, q2), baseline(p2, q1)]
    engine_patterns[3] = sorted(changed)
    expect("engine 3 with two pairs rewired, degrees kept", engine_patterns, port_receiver, "differs from engine 0")

    first = pattern[0]
    spare = next(port for port in range(PORTS) if port not in first and baseline(first[0], port) not in pattern)
    broken = sorted([baseline(first[0], spare)] + pattern[1:])
    expect("one pair moved in every engine", [list(broken) for _ in range(ENGINES)], port_receiver, "pairs, not 5")

    expect("one pair dropped in every engine", [pattern[1:] for _ in range(ENGINES)], port_receiver, "29 port pairs")

    cases += table_cases()

    for name, passed, failures in cases:
        detail = failures[0] if failures else "no failure reported"
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
    return all(passed for _, passed, _ in cases)


def table_cases():
    package, document, _, _ = generate()
    pairs, wiring = read_package(package)
    lags = read_lags(SIZING_PATH.read_text())
    intact = read_tables(document)
    cases = []

    def expect(name, phrase, tables, package_pairs=pairs):
        failures = check_tables(package_pairs, wiring, lags, tables)
        failures.sort(key=lambda failure: phrase not in failure)
        cases.append((name, any(phrase in failure for failure in failures), failures))

    def damaged(title, *changes):
        tables = copy.deepcopy(intact)
        rows = tables[title][0][1:]
        for row, column, value in changes:
            rows[row][column] = value
        return tables

    def cell(title, row, column):
        return intact[title][0][1 + row][column]

    failures = check_tables(pairs, wiring, lags, intact)
    cases.append(("intact tables pass", not failures, failures))

    conjugated = next(row for row in range(BASELINES) if cell("Engine 2", row, 9) == "yes")
    expect(f"engine 2 index {conjugated} not marked conjugated", "do not give the lag",
           damaged("Engine 2", (conjugated, 9, "no")))
    expect("engine 0 index 0 marked conjugated", "do not give the lag", damaged("Engine 0", (0, 9, "yes")))
    expect("frame words of engine 1 indices 3 and 4 exchanged", "frame words",
           damaged("Engine 1", (3, 5, cell("Engine 1", 4, 5)), (4, 5, cell("Engine 1", 3, 5))))
    shifted = span_text([word + 1 for word in span_values(cell("Engine 0", 7, 4))])
    expect("bank words of engine 0 index 7 shifted by one, Re and Im exchanged", "bank words",
           damaged("Engine 0", (7, 4, shifted)))
    expect("engine 3 index 0 relabelled as baseline (1, 7)", "listed 0 times", damaged("Engine 3", (0, 8, "1, 7")))

    first, second = pairs[5]
    expect("package forms index 5 as (q, p), tables unchanged", "do not give the lag", intact,
           pairs[:5] + [(second, first)] + pairs[6:])

    port_of_6 = cell("Receivers", 6, 4).split()[0]
    expect("receiver 5 given the port of receiver 6 in engine 2", "receiver 5 engine 2",
           damaged("Receivers", (5, 4, port_of_6 + " " + cell("Receivers", 5, 4).split(" ", 1)[1])))
    expect("receiver 1 given both streams in engine 1", "receiver 1 engine 1", damaged("Receivers", (1, 3, "1 (A, B)")))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Generate the receiver-to-port map of the correlator engines.")
    parser.add_argument("--check", action="store_true", help="compare the committed files with the generated ones")
    parser.add_argument("--selftest", action="store_true", help="confirm that the map check fails on corrupted maps")
    arguments = parser.parse_args()

    if arguments.selftest:
        if not selftest():
            print("self-test failed", file=sys.stderr)
            return 1
        print("self-test passed")
        return 0

    try:
        package, document, search, streams = generate()
    except MapError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    outputs = [(PACKAGE_PATH, package), (DOCUMENT_PATH, document)]
    if arguments.check:
        stale = [path for path, text in outputs if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"error: {path.relative_to(ROOT)} differs from the generated text", file=sys.stderr)
        if stale:
            return 1
        print("receiver map files are up to date")
        failures = table_failures(PACKAGE_PATH.read_text(), DOCUMENT_PATH.read_text(), SIZING_PATH.read_text())
        for failure in failures:
            print(f"error: {failure}", file=sys.stderr)
        if failures:
            return 1
        print("receiver and engine tables agree with the package")
        return 0

    for path, text in outputs:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(
        f"wrote {PACKAGE_PATH.relative_to(ROOT)} and {DOCUMENT_PATH.relative_to(ROOT)}: "
        f"cut {streams['optimum']} ports {streams['cut']}, Kernighan-Lin best {streams['kl_cut']}, "
        f"{search['visited']} permutations visited"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
