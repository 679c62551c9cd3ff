#!/usr/bin/env python3
# ============================================================================
# check_gds.py
# Merged block GDS against the partition's own
# ============================================================================

import argparse
import collections
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "reports"))
from report_common import CannotRun, need_file, run_main  # noqa: E402

try:
    import klayout.db as db
except ImportError:
    db = None


def arguments():
    parser = argparse.ArgumentParser(description="Cells merged into the block's GDS")
    parser.add_argument("--top", required=True, metavar="NAME=GDS")
    parser.add_argument("--partition", required=True, metavar="NAME=GDS")
    parser.add_argument("--abstract-only", nargs="*", default=[],
                        help="cells that the kit ships as an abstract only, allowed to be empty")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read(entry, option):
    name, _, path = entry.partition("=")
    if not name or not path:
        raise CannotRun(f"{option} {entry}: give NAME=GDS")
    if db is None:
        raise CannotRun(f"{sys.executable} has no klayout module (run with $PYTHON_EXE)")
    layout = db.Layout()
    try:
        layout.read(str(need_file(path, f"{name} GDS")))
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if layout.cell(name) is None:
        raise CannotRun(f"{path} holds no cell {name}")
    return name, path, layout


def cell_shapes(layout, cell):
    """Count of each shape of the cell itself, keyed by layer and geometry."""
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            geometry = shape.text if shape.is_text() else shape.polygon
            counts[(info.layer, info.datatype, str(geometry))] += 1
    return counts


def compare(top, partition, name):
    """same, twice (every shape present exactly twice) or differs, for one cell."""
    inside = cell_shapes(top, top.cell(name))
    own = cell_shapes(partition, partition.cell(name))
    if inside == own:
        return "same"
    if set(inside) == set(own) and all(inside[key] == 2 * own[key] for key in own):
        return "twice"
    return "differs"


def instances_of(cell, child):
    return sum(1 for instance in cell.each_inst() if instance.cell_index == child.cell_index())


def body(report, options):
    top_name, top_path, top = read(options.top, "--top")
    partition_name, partition_path, partition = read(options.partition, "--partition")
    rows = []

    # ---------------------------------------------------------------- empty cells
    for name, layout in ((top_name, top), (partition_name, partition)):
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        allowed = [cell for cell in empty if cell in options.abstract_only]
        others = [cell for cell in empty if cell not in options.abstract_only]
        if others:
            report.miss(f"{name}: {len(others)} cells have no layout ({', '.join(others[:8])})")
        rows.append([name, layout.cells(), len(empty), ", ".join(allowed) or "-"])

    # ---------------------------------------------------------------- partition copies
    top_cell = top.cell(top_name)
    merged = top.cell(partition_name)
    if merged is None:
        raise CannotRun(f"{top_path} holds no cell {partition_name}")
    copies = instances_of(top_cell, merged)
    if copies == 0:
        report.miss(f"{top_name} places no {partition_name}")

    # Each cell of the partition's GDS, its standard cells included, must
    # come out of the merge as it went in.
    verdicts = collections.defaultdict(list)
    for cell in partition.each_cell():
        if top.cell(cell.name) is None:
            verdicts["missing"].append(cell.name)
        else:
            verdicts[compare(top, partition, cell.name)].append(cell.name)
    if merged.child_instances() != partition.cell(partition_name).child_instances():
        report.miss(f"{partition_name} in {top_name} places {merged.child_instances()} cells, "
                    f"{partition.cell(partition_name).child_instances()} in its own GDS")
    if verdicts["missing"] or verdicts["differs"]:
        names = verdicts["missing"] + verdicts["differs"]
        report.miss(f"{len(names)} cells of {partition_name} are missing or differ in {top_name} ({', '.join(names[:8])})")
    if verdicts["twice"]:
        report.miss(f"{len(verdicts['twice'])} cells hold every shape twice in {top_name} "
                    f"({', '.join(sorted(verdicts['twice'])[:6])}), so they were read into the merge twice")

    macros = []
    for name in options.abstract_only:
        cell = top.cell(name)
        if cell is not None:
            macros.append(f"{name} placed {instances_of(top_cell, cell)} times, "
                          f"{'empty' if cell.is_empty() else 'with layout'}")

    report.title("Cells merged into the block's GDS")
    report.text(f"{top_path} against {partition_path}. Every cell must hold layout, except the cells that the kit",
                "ships as an abstract only, which stay empty and must be filled at die level.", "")
    report.table(["GDS", "cells", "empty cells", "empty by kit abstract"], rows)
    report.text(f"{partition_name}: {copies} copies in {top_name}. Of the {sum(len(names) for names in verdicts.values())} "
                f"cells of its own GDS, {len(verdicts['same'])} are the same in {top_name}, {len(verdicts['twice'])} hold "
                f"every shape twice, {len(verdicts['differs'])} differ and {len(verdicts['missing'])} are missing.", *macros)


if __name__ == "__main__":
    options = arguments()
    run_main("gds_merge", lambda report: body(report, options), options.output)
