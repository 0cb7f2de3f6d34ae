#!/usr/bin/env python3
"""Tables of a hardened block's abstract for the integration notes: signal pins by side and layer, supply pins and
obstructions, in reStructuredText."""

import argparse
import hashlib
import os
import re
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIDES = ["north", "south", "west", "east"]


def parse(text):
    """Macro name, size and its PIN and OBS blocks as {name: {'use', 'direction', 'shapes'}} and [(layer, rect)]."""
    macro = re.search(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not macro or not size:
        sys.exit("lef_pins: no MACRO with a SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        use = re.search(r"USE (\S+) ;", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        pins[match.group(1)] = {
            "use": use.group(1).lower() if use else "signal",
            "direction": direction.group(1).lower() if direction else "",
            "shapes": shapes(body),
        }
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", text, re.MULTILINE | re.DOTALL)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, \
        shapes(obstruction.group(1)) if obstruction else []


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            found.append((layer, tuple(float(value) for value in match.groups())))
    return found


def side_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    distances = {"north": abs(height - y2), "south": abs(y1), "west": abs(x1), "east": abs(width - x2)}
    return min(distances, key=distances.get)


def along(rect, side):
    """Centre of a pin along its edge, from the west or south corner."""
    x1, y1, x2, y2 = rect
    return (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2


def number(value):
    return f"{value:,.2f}"


def bit_range(name, bits):
    return f"``{name}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{name}[{bits[0]}]``"


def signal_rows(pins, size):
    """Runs of pins of one bus (or one scalar pin) on one side and layer, with no gap over twice their pitch."""
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        layer, rect = pin["shapes"][0]
        side = side_of(rect, size)
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        depth = max(rect[2] - rect[0], rect[3] - rect[1])
        groups.setdefault((base, side, layer), []).append((bit, along(rect, side), pin["direction"], width, depth))
    rows = []
    for (base, side, layer), members in groups.items():
        members.sort(key=lambda member: (member[0] is None, member[0]))
        gaps = [abs(b[1] - a[1]) for a, b in zip(members, members[1:])]
        limit = 2 * statistics.median(gaps) if gaps else 0
        run = [members[0]]
        for member, gap in zip(members[1:], gaps):
            if gap > limit:
                rows.append((base, side, layer, run))
                run = []
            run.append(member)
        rows.append((base, side, layer, run))
    table = []
    for base, side, layer, run in rows:
        centres = [member[1] for member in run]
        bits = [member[0] for member in run]
        steps = [abs(b - a) for a, b in zip(centres, centres[1:])]
        table.append({
            "pins": bit_range(base, bits) if bits[0] is not None else f"``{base}``",
            "direction": run[0][2],
            "side": side,
            "layer": layer,
            "count": len(run),
            "from": min(centres),
            "to": max(centres),
            "pitch": f"{number(min(steps))} to {number(max(steps))}" if steps and max(steps) - min(steps) > 0.005
            else (number(steps[0]) if steps else ""),
            "shape": f"{number(run[0][3])} x {number(run[0][4])}",
        })
    table.sort(key=lambda row: (SIDES.index(row["side"]), row["from"]))
    return table


def contained(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def supply_rows(pins, size):
    """Straps across the block and rail ends at its edges, of each supply pin by layer; a shape inside another shape of
    the pin is left out."""
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {}
        for layer, rect in pin["shapes"]:
            layers.setdefault(layer, []).append(rect)
        for layer, rects in layers.items():
            kept = [rect for index, rect in enumerate(rects)
                    if not any(contained(rect, other) and (rect != other or other_index < index)
                               for other_index, other in enumerate(rects) if other_index != index)]
            vertical = all(rect[3] - rect[1] > size[1] / 2 for rect in kept)
            horizontal = all(rect[2] - rect[0] > size[0] / 2 for rect in kept)
            if vertical or horizontal:
                axis = 0 if vertical else 1
                centres = sorted((rect[axis] + rect[axis + 2]) / 2 for rect in kept)
                width = kept[0][axis + 2] - kept[0][axis]
                low = min(rect[1 - axis] for rect in kept)
                high = max(rect[3 - axis] for rect in kept)
                extent = f"{'y' if vertical else 'x'} {number(low)} to {number(high)}"
                place = f"{'x' if vertical else 'y'} {number(centres[0])} to {number(centres[-1])}"
                kind = "straps"
            else:
                sides = sorted({side_of(rect, size) for rect in kept}, key=SIDES.index)
                centres = sorted({(rect[1] + rect[3]) / 2 for rect in kept})
                width = kept[0][3] - kept[0][1]
                extent = f"{number(kept[0][2] - kept[0][0])} deep at the {' and '.join(sides)} edges"
                place = f"y {number(centres[0])} to {number(centres[-1])}"
                kind = "rail ends"
            steps = [b - a for a, b in zip(centres, centres[1:])]
            pitch = ""
            if steps:
                pitch = number(min(steps)) if max(steps) - min(steps) < 0.005 else \
                    f"{number(min(steps))} to {number(max(steps))}"
            rows.append({
                "net": name, "use": pin["use"], "layer": layer, "kind": kind, "count": len(kept),
                "width": number(width), "place": place, "extent": extent,
                "pitch": pitch,
            })
    rows.sort(key=lambda row: (row["layer"], row["net"]))
    return rows


def union_area(rects):
    """Area of the union of rectangles, by strips between x coordinates."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def obstruction_rows(obstructions, size):
    layers = {}
    for layer, rect in obstructions:
        layers.setdefault(layer, []).append(rect)
    outline = size[0] * size[1]
    rows = []
    for layer, rects in layers.items():
        inside = [(max(r[0], 0.0), max(r[1], 0.0), min(r[2], size[0]), min(r[3], size[1])) for r in rects]
        inside = [r for r in inside if r[2] > r[0] and r[3] > r[1]]
        rows.append({
            "layer": layer,
            "count": len(rects),
            "extent": f"{number(min(r[0] for r in rects))}, {number(min(r[1] for r in rects))} to "
                      f"{number(max(r[2] for r in rects))}, {number(max(r[3] for r in rects))}",
            "open": number(outline - union_area(inside)),
        })
    return rows


def table(headers, rows):
    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--out", help="file to write (default: print)")
    options = parser.parse_args()
    with open(options.lef, "rb") as reader:
        data = reader.read()
    name, size, pins, obstructions = parse(data.decode())
    source = os.path.relpath(os.path.abspath(options.lef), ROOT)

    signals = signal_rows(pins, size)
    supplies = supply_rows(pins, size)
    blocked = obstruction_rows(obstructions, size)
    text = [
        f".. generated by scripts/lef_pins.py from {source} (sha256 {hashlib.sha256(data).hexdigest()[:16]}); "
        "do not edit",
        "",
        f"Abstract ``{name}``, {number(size[0])} x {number(size[1])} um, {len(signals)} signal pin groups of "
        f"{sum(row['count'] for row in signals)} pins. Positions are pin centres in um from the west end of a north "
        "or south edge (from the south end of a west or east edge).",
        "",
        table(["Pins", "Direction", "Side", "Layer", "From", "To", "Pitch", "Pin (um)"],
              [[row["pins"], row["direction"], row["side"], row["layer"], number(row["from"]), number(row["to"]),
                row["pitch"], row["shape"]] for row in signals]),
        "",
        table(["Supply", "Layer", "Shapes", "Width", "Pitch", "Centres", "Extent"],
              [[f"``{row['net']}``", row["layer"], f"{row['count']} {row['kind']}", row["width"], row["pitch"],
                row["place"], row["extent"]] for row in supplies]),
        "",
        table(["Obstruction", "Rectangles", "Extent (x, y to x, y)", "Open inside the outline (um2)"],
              [[row["layer"], str(row["count"]), row["extent"], row["open"]] for row in blocked]),
        "",
    ]
    output = "\n".join(text)
    if options.out:
        with open(options.out, "w") as writer:
            writer.write(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
