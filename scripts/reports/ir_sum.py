#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Summed static IR drop per rail across levels
# ============================================================================

import argparse
import json
import re

from report_common import CannotRun, need_file, run_main

TOTAL_LIMIT_PCT = 2.0
SHARE_PCT = {"ilb_link": 0.6, "kerikeri_ilb": 1.4}
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*(?P<value>[-+0-9.eE]+)\s*%")


def arguments():
    parser = argparse.ArgumentParser(description="Summed IR drop per rail")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=report.json",
                        help="a level with its sign-off report")
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def rail_drops(path):
    """The drop of each rail in percent, read from the ir check's items."""
    try:
        data = json.loads(need_file(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    if data.get("early"):
        raise CannotRun(f"{path} comes from an early run, which has no IR drop")
    check = data.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} holds no ir check (was it left out of the run?)")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise CannotRun(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
        drops[net] = float(match["value"])
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{path}: no drop for {', '.join(missing)} (nets found: {', '.join(sorted(drops)) or 'none'})")
    return drops


def body(report, options):
    levels = {}
    for entry in options.level:
        name, _, path = entry.partition("=")
        if name not in SHARE_PCT or not path:
            raise CannotRun(f"--level {entry}: give NAME=report.json for {' and '.join(SHARE_PCT)}")
        levels[name] = (path, rail_drops(path))
    missing = [name for name in SHARE_PCT if name not in levels]
    if missing:
        raise CannotRun(f"the sum needs every level: {', '.join(missing)} not given")

    rows = []
    for rail in RAILS:
        total = 0.0
        row = [rail]
        for name in SHARE_PCT:
            drop = levels[name][1][rail]
            total += drop
            row += [f"{drop:.3f}", f"{SHARE_PCT[name]:.1f}"]
        status = "met"
        if total > TOTAL_LIMIT_PCT:
            status = "MISS"
            report.miss(f"{rail}: partition and top drop {total:.3f}% together, over {TOTAL_LIMIT_PCT:.1f}%")
        rows.append(row + [f"{total:.3f}", f"{TOTAL_LIMIT_PCT:.1f}", status])

    header = ["rail"]
    for name in SHARE_PCT:
        header += [f"{name} %", "share %"]
    report.title("Static IR drop, partition and top")
    report.text("Each level's worst static drop on the rail, as sign-off measured it, as a share of the supply.",
                "A partition's drop adds to the top's at its supply pins.", "")
    report.table(header + ["sum %", "limit %", "status"], rows)
    report.text(*[f"{name}: {path}" for name, (path, _) in levels.items()])


if __name__ == "__main__":
    options = arguments()
    run_main("ir_sum", lambda report: body(report, options), options.output)
