#!/usr/bin/env python3
"""IR share: each level's static drop from its sign-off report against its share of the supply, and their sum."""

import argparse
import datetime
import hashlib
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the specification's shares at the typical corner's supply
SUPPLY_MV = 1800.0
LEVEL_SHARE_PCT = 1.5
TOTAL_PCT = 3.0
LEVELS = ["corr_engine", "abingdon_corr"]

# a report's drop in mV and in percent must agree on the supply to this fraction
SUPPLY_AGREEMENT = 0.01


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


def read_level(level, path, name=None):
    """(figures, misses) of one level's report"""
    if not os.path.isfile(path):
        return None, [f"{level}: no sign-off report {repository_path(path)}"]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, [f"{level}: {repository_path(path)} cannot be read ({error})"]
    misses = []
    if report.get("top") != level:
        misses.append(f"{level}: {repository_path(path)} is the report of '{report.get('top')}'")
    if name and report.get("name") != name:
        misses.append(f"{level}: {repository_path(path)} is the report of configuration '{report.get('name')}', "
                      f"not '{name}'")
    figures = report.get("figures", {})
    values = {}
    for key in ("ir_drop_pct", "ir_drop_mv"):
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            misses.append(f"{level}: figure {key} is missing from {repository_path(path)}")
        else:
            values[key] = float(value)
    check = report.get("checks", {}).get("ir", {})
    info = {"path": repository_path(path), "sha256": sha256(path), "verdict": report.get("verdict", "-"),
            "name": report.get("name", "-"),
            "ir_check": check.get("status", "not run"),
            "rails": [f"{level} {item.get('name')}: {item.get('text')}" for item in check.get("items", [])]}
    info.update(values)
    if len(values) == 2:
        if values["ir_drop_pct"] <= 0:
            misses.append(f"{level}: ir_drop_pct is {values['ir_drop_pct']}, no drop measured")
        else:
            supply = values["ir_drop_mv"] / values["ir_drop_pct"] * 100
            info["supply_mv"] = supply
            if abs(supply - SUPPLY_MV) > SUPPLY_AGREEMENT * SUPPLY_MV:
                misses.append(f"{level}: the drop of {values['ir_drop_mv']:.3f} mV is {values['ir_drop_pct']:.4f}% "
                              f"of {supply:.0f} mV, not of the {SUPPLY_MV:.0f} mV supply")
        share_mv = LEVEL_SHARE_PCT / 100 * SUPPLY_MV
        if values["ir_drop_pct"] > LEVEL_SHARE_PCT or values["ir_drop_mv"] > share_mv:
            misses.append(f"{level}: drop {values['ir_drop_pct']:.4f}% ({values['ir_drop_mv']:.3f} mV), over its "
                          f"share of {LEVEL_SHARE_PCT}% ({share_mv:.1f} mV)")
    return info, misses


def spoil(path, kind, scratch):
    """Copy of a report with the drop raised over the share, or with the mV figure removed."""
    with open(path) as handle:
        report = json.load(handle)
    figures = report.setdefault("figures", {})
    if kind == "over":
        figures["ir_drop_pct"] = LEVEL_SHARE_PCT + 0.1
        figures["ir_drop_mv"] = (LEVEL_SHARE_PCT + 0.1) / 100 * SUPPLY_MV
        damage = f"ir_drop_pct set to {figures['ir_drop_pct']:.1f} and ir_drop_mv to {figures['ir_drop_mv']:.1f}"
    else:
        figures.pop("ir_drop_mv", None)
        damage = "ir_drop_mv removed"
    os.makedirs(os.path.dirname(scratch), exist_ok=True)
    with open(scratch, "w") as handle:
        json.dump(report, handle, indent=1)
    return damage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report of a level (default build/signoff/LEVEL/report.json for both levels)")
    parser.add_argument("--record", help="record file (default runs/ir_share.txt, with --bad in the build folder)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks2"))
    parser.add_argument("--name", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off configuration whose report a level's must be, such as an ECO's own")
    parser.add_argument("--bad", choices=["over", "missing"],
                        help="run on a scratch copy of one level's report with its drop over the share, or "
                             "without its mV figure, which the check must report")
    parser.add_argument("--bad-level", choices=LEVELS, default=LEVELS[0], help="level that --bad damages")
    options = parser.parse_args()

    reports = {level: os.path.join(ROOT, "build", "signoff", level, "report.json") for level in LEVELS}
    for value in options.report:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"ir_share: --report takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}, not '{value}'")
        reports[level] = os.path.abspath(path)
    names = {}
    for value in options.name:
        level, _, name = value.partition("=")
        if level not in LEVELS or not name:
            sys.exit(f"ir_share: --name takes LEVEL=NAME with LEVEL one of {', '.join(LEVELS)}, not '{value}'")
        names[level] = name

    damage = ""
    if options.bad:
        damaged = options.bad_level
        scratch = os.path.join(os.path.abspath(options.build), "ir_share_bad", f"{damaged}_report.json")
        if not os.path.isfile(reports[damaged]):
            sys.exit(f"ir_share: the damaged run needs {repository_path(reports[damaged])}")
        damage = f"{damaged} report copy with {spoil(reports[damaged], options.bad, scratch)}"
        reports[damaged] = scratch

    misses = []
    levels = {}
    for level in LEVELS:
        info, level_misses = read_level(level, reports[level], names.get(level))
        misses += level_misses
        if info:
            levels[level] = info
    measured = [levels[level] for level in LEVELS if level in levels and "ir_drop_pct" in levels[level]
                and "ir_drop_mv" in levels[level]]
    total_pct = sum(info["ir_drop_pct"] for info in measured)
    total_mv = sum(info["ir_drop_mv"] for info in measured)
    if len(measured) != len(LEVELS):
        misses.append(f"the sum needs the drop of both levels; {len(measured)} of {len(LEVELS)} are known")
    elif total_pct > TOTAL_PCT or total_mv > TOTAL_PCT / 100 * SUPPLY_MV:
        misses.append(f"the levels' drops add to {total_pct:.4f}% ({total_mv:.3f} mV), over {TOTAL_PCT}% of the supply")

    verdict = "FAIL" if misses else "PASS"
    lines = [f"IR share {verdict}",
             f"date           {datetime.datetime.now(datetime.timezone.utc).isoformat(timespec='seconds')}",
             f"limits         each level {LEVEL_SHARE_PCT}% ({LEVEL_SHARE_PCT / 100 * SUPPLY_MV:.1f} mV), both "
             f"together {TOTAL_PCT}% ({TOTAL_PCT / 100 * SUPPLY_MV:.1f} mV) of {SUPPLY_MV:.0f} mV"]
    if damage:
        lines.append(f"damage         {damage}")
    for level in LEVELS:
        info = levels.get(level)
        if info:
            configuration = f"configuration {info['name']}, " if level in names else ""
            lines.append(f"report         {level} {info['path']}  sha256 {info['sha256']}  {configuration}"
                         f"verdict {info['verdict']}, ir check {info['ir_check']}")
        else:
            lines.append(f"report         {level} {repository_path(reports[level])}  missing")
    lines += ["", "level,ir_drop_pct,ir_drop_mv,share_pct,supply_mv_from_figures"]
    for level in LEVELS:
        info = levels.get(level, {})
        pct = f"{info['ir_drop_pct']:.4f}" if "ir_drop_pct" in info else "-"
        mv = f"{info['ir_drop_mv']:.3f}" if "ir_drop_mv" in info else "-"
        supply = f"{info['supply_mv']:.0f}" if "supply_mv" in info else "-"
        lines.append(f"{level},{pct},{mv},{LEVEL_SHARE_PCT},{supply}")
    if len(measured) == len(LEVELS):
        lines.append(f"both,{total_pct:.4f},{total_mv:.3f},{TOTAL_PCT},-")
    rails = [rail for level in LEVELS for rail in levels.get(level, {}).get("rails", [])]
    if rails:
        lines += ["", "worst point of each rail, as the reports give it"] + rails
    lines += [""] + [f"miss: {miss}" for miss in misses]

    record = options.record or (os.path.join(os.path.abspath(options.build), "ir_share_bad.txt") if options.bad
                                else os.path.join(ROOT, "runs", "ir_share.txt"))
    with open(record, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"IR share {verdict} ({repository_path(record)})")
    for miss in misses:
        print(f"  {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
