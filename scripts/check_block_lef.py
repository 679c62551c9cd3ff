#!/usr/bin/env python3
# ============================================================================
# check_block_lef.py
# Reserved M6 tracks open in the block abstract
# ============================================================================

import argparse
import bisect
import os
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "reports"))
sys.path.insert(0, str(HERE / "handoff"))
from check_reserved_tracks import settings  # noqa: E402
from layout_text import LayoutError, instance_box, layer_rule, read_def, read_macro, track_positions  # noqa: E402
from report_common import CannotRun, need_file, run_main  # noqa: E402

LISTED = 20


def arguments():
    parser = argparse.ArgumentParser(description="Reserved tracks over each partition, open in the block's LEF")
    parser.add_argument("--top", required=True, help="block name, as in flow/NAME/setup.tcl")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract, for its size")
    parser.add_argument("--tech-lef", default=None, help="technology LEF (default from $FLOW_HOME)")
    parser.add_argument("--listed", type=int, default=LISTED)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def tech_lef(option):
    if option:
        return need_file(option, "technology LEF")
    if not os.environ.get("FLOW_HOME"):
        raise CannotRun("FLOW_HOME is not set, so the technology LEF cannot be found")
    return need_file(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef/asap7_tech_1x_201209.lef",
                     "technology LEF")


class Blockers:
    """The LEF's rectangles on one layer, found by their vertical span."""

    def __init__(self, rectangles, bucket):
        self.bucket = bucket
        self.table = {}
        for rectangle in rectangles:
            for key in range(rectangle[1] // bucket, rectangle[3] // bucket + 1):
                self.table.setdefault(key, []).append(rectangle)

    def overlapping(self, x0, y0, x1, y1):
        found = set()
        for key in range(y0 // self.bucket, y1 // self.bucket + 1):
            for rectangle in self.table.get(key, []):
                if rectangle[0] < x1 and rectangle[2] > x0 and rectangle[1] < y1 and rectangle[3] > y0:
                    found.add(rectangle)
        return sorted(found)


def body(report, options):
    setup = settings(options.top)
    partition = setup.get("partition")
    if not partition:
        raise CannotRun(f"flow/{options.top}/setup.tcl does not name its partition")
    layer = setup["reserved_layer"]
    try:
        macro = read_macro(need_file(options.lef, "block LEF"), options.top)
        partition_size = read_macro(need_file(options.partition_lef, "partition LEF"), partition)["size"]
        design = read_def(need_file(options.def_file, "block DEF"))
        technology = tech_lef(options.tech_lef)
        half = layer_rule(technology, layer, "WIDTH") / 2
        spacing = layer_rule(technology, layer, "SPACING")
    except LayoutError as error:
        raise CannotRun(str(error))
    units = design["units"]

    # ---------------------------------------------------------------- outline and pins
    die = tuple(value / units for value in design["die"])
    if abs(macro["size"][0] - (die[2] - die[0])) > 1e-6 or abs(macro["size"][1] - (die[3] - die[1])) > 1e-6:
        report.miss(f"the LEF's SIZE {macro['size'][0]} by {macro['size'][1]} differs from the DEF's die "
                    f"{die[2] - die[0]} by {die[3] - die[1]}")
    def_pins = {entry["name"] for entry in design["pins"]}
    missing = sorted(def_pins - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - def_pins)
    if missing or extra:
        report.miss(f"pins differ from the DEF: {len(missing)} missing ({', '.join(missing[:5])}), "
                    f"{len(extra)} not in the DEF ({', '.join(extra[:5])})")

    # Every comparison is made in DEF units, so that edges that meet are
    # not taken for an overlap through rounding.
    def to_units(box):
        return tuple(round(value * units) for value in box)

    blockers = [to_units(box) for shape_layer, box in macro["obs"] if shape_layer == layer]
    if not blockers:
        report.miss(f"the LEF has no {layer} obstruction, so the block's own {layer} metal is open to the die")
    for name, pin_shapes in macro["pins"].items():
        blockers += [to_units(box) for shape_layer, box in pin_shapes if shape_layer == layer]
    index = Blockers(blockers, units)
    half = round(half * units)
    clearance = half + round(spacing * units)

    # ---------------------------------------------------------------- reserved tracks
    tracks = track_positions(design, layer, "Y")
    if not tracks:
        raise CannotRun(f"{options.def_file} has no horizontal {layer} tracks")
    instances = [entry for entry in design["components"] if entry["master"] == partition]
    if not instances:
        raise CannotRun(f"{options.def_file} places no instance of {partition}")

    rows = []
    blocked = []
    checked = 0
    for instance in sorted(instances, key=lambda entry: entry["location"] or (0, 0)):
        if instance["location"] is None:
            raise CannotRun(f"{instance['name']} is not placed")
        try:
            x0, y0, x1, y1 = instance_box(instance, partition_size, units)
        except LayoutError as error:
            raise CannotRun(str(error))
        first = bisect.bisect_left(tracks, y0 + half)
        last = bisect.bisect_right(tracks, y1 - half)
        reserved = [(number, tracks[number]) for number in range(first, last)
                    if number % setup["reserved_every"] == setup["reserved_phase"]]
        if not reserved:
            raise CannotRun(f"no reserved {layer} track lies over {instance['name']}")
        closed = 0
        for number, y in reserved:
            found = index.overlapping(x0, y - clearance, x1, y + clearance)
            if found:
                closed += 1
                blocked.append((instance["name"], number, y, found[0]))
        checked += len(reserved)
        rows.append([instance["name"], f"{x0 / units:.3f} to {x1 / units:.3f}", len(reserved), len(reserved) - closed, closed])

    report.title("Reserved M6 tracks in the block abstract")
    report.text(f"Every reserved {layer} track over a partition instance must be free of {layer} obstructions and pins",
                f"over the instance's width, across the wire and its spacing (centre line plus and minus "
                f"{clearance / units:.3f} um).",
                f"Track index modulo {setup['reserved_every']} equal to {setup['reserved_phase']} on the DEF's "
                f"{layer} grid is reserved.", "",
                f"{options.lef}: {len(macro['pins'])} pins, {len(blockers)} {layer} obstructions and pin shapes.",
                f"{options.def_file}: {len(instances)} instances of {partition}, {len(def_pins)} pins.", "")
    report.table(["instance", "x um", "reserved tracks", "open", "blocked"], rows)
    if blocked:
        listed = [[name, number, f"{y / units:.3f}", "({:.3f}, {:.3f}) ({:.3f}, {:.3f})".format(*(value / units for value in box))]
                  for name, number, y, box in blocked[:options.listed]]
        report.text(f"First {len(listed)} of {len(blocked)} blocked tracks:", "")
        report.table(["instance", "track", "y um", "blocking rectangle um"], listed)
        report.miss(f"{len(blocked)} of {checked} reserved {layer} tracks over the partitions are blocked in the LEF")
    report.text(f"{checked} reserved track spans checked.")


if __name__ == "__main__":
    options = arguments()
    run_main("block_lef", lambda report: body(report, options), options.output)
