"""SAIF files of the power table: the simulator's, which gives the activity of each net, and the router's copy of
it, which gives each cell pin the activity of its net."""

import re

TOKEN = re.compile(r'\s*(\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+)')
STATES = ("T0", "T1", "TX", "TC")


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def tokens(text, path):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise SaifError(f"{path}: unreadable text at character {position}")
        yield match.group(1)
        position = match.end()


def parse(text, path):
    """the file as nested lists of words"""
    stack = [[]]
    for token in tokens(text, path):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise SaifError(f"{path}: a ')' closes nothing")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SaifError(f"{path}: the file ends inside {len(stack) - 1} open groups, so it was cut short")
    if len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise SaifError(f"{path}: not one SAIFILE group")
    return stack[0][0]


def net_values(entry, path):
    values = {}
    for state in entry[1:]:
        if not isinstance(state, list) or len(state) != 2 or state[0] not in STATES:
            raise SaifError(f"{path}: net {entry[0]} has an unreadable state {state}")
        values[state[0]] = int(state[1])
    if set(values) != set(STATES):
        raise SaifError(f"{path}: net {entry[0]} lacks {', '.join(sorted(set(STATES) - set(values)))}")
    return values


def read(path, scope, label=None):
    """timescale, duration and the nets of one instance, given as a path of names divided by '/'"""
    with open(path) as handle:
        text = handle.read()
    path = label or path
    tree = parse(text, path)
    header = {group[0]: group[1:] for group in tree[1:] if isinstance(group, list) and group[0] != "INSTANCE"}
    for key in ("TIMESCALE", "DURATION", "DIVIDER"):
        if key not in header:
            raise SaifError(f"{path}: no {key}")
    if header["DIVIDER"] != ["/"]:
        raise SaifError(f"{path}: the divider is {header['DIVIDER']}, not '/'")
    level = tree
    for name in scope.split("/"):
        found = [group for group in level[1:] if isinstance(group, list) and group[:1] == ["INSTANCE"]
                 and len(group) > 1 and unescape(group[1]) == name]
        if len(found) != 1:
            raise SaifError(f"{path}: no instance {name} of the scope {scope}")
        level = found[0]
    nets = {}
    for group in level[2:]:
        if isinstance(group, list) and group[:1] == ["NET"]:
            for entry in group[1:]:
                nets[unescape(entry[0])] = net_values(entry, path)
    if not nets:
        raise SaifError(f"{path}: the scope {scope} holds no nets")
    return {"timescale": " ".join(header["TIMESCALE"]), "duration": int(header["DURATION"][0]), "nets": nets}


def write(path, saif, scope, ports, cells):
    """ports {port: values} and cells {instance: {pin: values}} under the scope"""
    def states(values):
        return " ".join(f"({state} {values[state]})" for state in STATES)

    names = scope.split("/")
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {saif['timescale']})\n(DURATION {saif['duration']})\n")
        for name in names:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("(NET\n")
        for port, values in sorted(ports.items()):
            handle.write(f"({escape(port)} {states(values)})\n")
        handle.write(")\n")
        for instance, pins in sorted(cells.items()):
            handle.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, values in sorted(pins.items()):
                handle.write(f"({escape(pin)} {states(values)})\n")
            handle.write("))\n")
        handle.write(")" * len(names) + "\n)\n")
