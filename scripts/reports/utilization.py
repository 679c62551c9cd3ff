#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Start and current utilization of each level
# ============================================================================

import argparse
import re

from report_common import CannotRun, TCL_DIR, jobs_count, need_file, run_main, run_parallel, run_tool

PLANNED_PCT = {"ilb_link": 54.0, "kerikeri_ilb": 52.0}
START_TOLERANCE_PCT = 1.0
PARTITION = "ilb_link"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def arguments():
    parser = argparse.ArgumentParser(description="Utilization by level")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=START.odb,CURRENT.odb",
                        help="a level with its floorplan database and its latest database")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def read_db(path):
    env = {"REPORT_DB": need_file(path, "database")}
    log = f"utilization.{path.replace('/', '_')}.log"
    output = run_tool("openroad", TCL_DIR / "db_cells.tcl", env, log, timeout=900)
    core = None
    growth = None
    masters = []
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("CORE "):
            x0, y0, x1, y1 = map(float, fields[1:5])
            core = (x1 - x0) * (y1 - y0)
        elif line.startswith("SCANGROWTH "):
            growth = float(fields[1])
        elif line.startswith("MASTER "):
            if len(fields) != 5:
                raise CannotRun(f"{path}: unparsed line: {line}")
            masters.append((fields[1], fields[2], int(fields[3]), float(fields[4])))
    if not core or not masters:
        raise CannotRun(f"{path}: no core area or no cells")
    return core, growth, masters


def cell_area(masters, growth, with_scan):
    """Logic cells, SRAMs and partitions, without taps and fill. With
    with_scan, every plain flop counts at the size of its scan twin, as the
    outline was sized."""
    area = 0.0
    plain_flops = 0
    for name, kind, count, each in masters:
        if PHYSICAL_ONLY.match(name) or kind in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if not (kind.startswith("CORE") or kind.startswith("BLOCK")):
            continue
        area += count * each
        if name.startswith("DFFHQN"):
            plain_flops += count
    if with_scan and plain_flops:
        if growth is None:
            raise CannotRun("the scan flop masters are missing from the database")
        area += plain_flops * growth
    return area, plain_flops


def body(report, options):
    levels = []
    for entry in options.level:
        name, _, paths = entry.partition("=")
        start, _, current = paths.partition(",")
        if name not in PLANNED_PCT or not start or not current:
            raise CannotRun(f"--level {entry}: give NAME=START.odb,CURRENT.odb for {' or '.join(PLANNED_PCT)}")
        levels.append((name, start, current))
    if not levels:
        raise CannotRun("no level given")

    paths = [path for _, start, current in levels for path in (start, current)]
    results = dict(zip(paths, run_parallel(read_db, paths, jobs_count(options.jobs))))

    rows = []
    for name, start, current in levels:
        for stage, path in (("start", start), ("current", current)):
            core, growth, masters = results[path]
            area, plain_flops = cell_area(masters, growth, stage == "start")
            if name != PARTITION and not any(master == PARTITION for master, *_ in masters):
                raise CannotRun(f"{path}: the top holds no {PARTITION} instance")
            percent = 100.0 * area / core
            planned = PLANNED_PCT[name]
            status = "-"
            if stage == "start":
                status = "met"
                if abs(percent - planned) > START_TOLERANCE_PCT:
                    status = "MISS"
                    report.miss(f"{name} starts at {percent:.1f}%, planned {planned:.0f}% "
                                f"within {START_TOLERANCE_PCT:.0f} point")
            scan_note = f"{plain_flops} flops at scan size" if stage == "start" and plain_flops else ""
            rows.append([name, stage, f"{area:.1f}", f"{core:.1f}", f"{percent:.1f}", f"{planned:.0f}", status,
                         path, scan_note])

    report.title("Utilization")
    report.text("A partition counts its own cells over its core. The top counts its own cells, the SRAMs",
                "and the partition instances over its core. Taps and fill are left out. The start figure",
                "counts every plain flop at the size of its scan twin, as the outline was sized.", "")
    report.table(["level", "stage", "cells um2", "core um2", "percent", "planned", "status", "database", "note"], rows)


if __name__ == "__main__":
    options = arguments()
    run_main("utilization", lambda report: body(report, options), options.output)
