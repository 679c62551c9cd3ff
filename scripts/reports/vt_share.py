#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of cells per level and overall
# ============================================================================

import argparse
import re

from report_common import CannotRun, TCL_DIR, need_file, run_main, run_tool

SLVT_LIMIT_PCT = 25.0
PARTITION = "ilb_link"
TOP = "kerikeri_ilb"

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>SL|R|L)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def arguments():
    parser = argparse.ArgumentParser(description="SLVT share of cells")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FILE",
                        help="a level with its netlist (.v) or database (.odb)")
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def netlist_counts(path, module):
    counts = {}
    inside = False
    found = False
    with open(need_file(path, "netlist")) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(r"\\?([\w$]+)", words[1]).group(1) == module
                found = found or inside
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if not inside or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                counts[match["cell"]] = counts.get(match["cell"], 0) + 1
    if not found:
        raise CannotRun(f"{path} holds no module {module}")
    return counts


def database_counts(path, name):
    log = f"vt_share.{name}.log"
    output = run_tool("openroad", TCL_DIR / "db_cells.tcl", {"REPORT_DB": need_file(path, "database")}, log, timeout=900)
    counts = {}
    for line in output.splitlines():
        if line.startswith("MASTER "):
            fields = line.split()
            if len(fields) != 5:
                raise CannotRun(f"{path}: unparsed line: {line}")
            counts[fields[1]] = int(fields[3])
    return counts


def by_flavour(counts, path):
    flavours = {name: 0 for name in FLAVOURS.values()}
    partitions = 0
    for cell, count in counts.items():
        if cell == PARTITION:
            partitions += count
            continue
        if PHYSICAL_ONLY.match(cell):
            continue
        match = KIT_CELL.match(cell)
        if match:
            flavours[FLAVOURS[match["flavour"]]] += count
        elif not cell.startswith("fakeregfile"):
            raise CannotRun(f"{path}: cell {cell} is neither a kit cell, an SRAM nor a partition")
    return flavours, partitions


def body(report, options):
    levels = {}
    for entry in options.level:
        name, _, path = entry.partition("=")
        if name not in (PARTITION, TOP) or not path:
            raise CannotRun(f"--level {entry}: give NAME=FILE for {PARTITION} or {TOP}")
        counts = database_counts(path, name) if path.endswith(".odb") else netlist_counts(path, name)
        levels[name] = (path,) + by_flavour(counts, path)
    if not levels:
        raise CannotRun("no level given")

    rows = []

    def row(label, flavours, source):
        total = sum(flavours.values())
        if total == 0:
            raise CannotRun(f"{label}: no cells counted")
        share = 100.0 * flavours["SLVT"] / total
        status = "met"
        if share > SLVT_LIMIT_PCT:
            status = "MISS"
            report.miss(f"{label}: SLVT is {share:.1f}% of {total} cells, over {SLVT_LIMIT_PCT:.0f}%")
        rows.append([label, total, flavours["LVT"], flavours["RVT"], flavours["SLVT"], f"{share:.1f}", status, source])

    for name, (path, flavours, _) in levels.items():
        row(name, flavours, path)

    if TOP in levels:
        if PARTITION not in levels:
            raise CannotRun(f"the overall share needs the {PARTITION} level too")
        copies = levels[TOP][2]
        if copies == 0:
            raise CannotRun(f"{levels[TOP][0]} holds no {PARTITION} instance")
        overall = {flavour: levels[TOP][1][flavour] + copies * levels[PARTITION][1][flavour] for flavour in FLAVOURS.values()}
        row("overall", overall, f"top and {copies} partitions")

    report.title("Threshold voltage share")
    report.text("Every logic cell counts, taps and fill aside. SRAMs and partitions are not cells of the level.", "")
    report.table(["level", "cells", "LVT", "RVT", "SLVT", "SLVT %", "status", "source"], rows)


if __name__ == "__main__":
    options = arguments()
    run_main("vt_share", lambda report: body(report, options), options.output)
