#!/usr/bin/env python3
# ============================================================================
# open_reserved_tracks.py
# Reserved M6 tracks cut out of the block abstract
# ============================================================================

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent))
from check_reserved_tracks import Kit, db, die_box, m6_layers, platform_folder, read_layout, settings, top_cell  # noqa: E402
from layout_text import LayoutError, layer_rule, read_macro  # noqa: E402
from report_common import CannotRun  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Open the reserved tracks over each partition in the block's LEF")
    parser.add_argument("--top", required=True, help="block name, as in flow/NAME/setup.tcl")
    parser.add_argument("--lef", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--gds", required=True, help="the block's merged GDS")
    parser.add_argument("--platform", default=None, help="kit folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


# ---------------------------------------------------------------- openings
def openings(options, kit, setup):
    """Free cut-outs over each partition instance, and the tracks left closed."""
    layout = read_layout(options.gds)
    cell = top_cell(layout, options.top, options.gds)
    partition = layout.cell(setup["partition"])
    if partition is None:
        raise CannotRun(f"{options.gds} holds no cell {setup['partition']}")
    layer = setup["reserved_layer"]
    grid = kit.grid(setup, layout.dbu)
    spacing = layer_rule(kit.platform / "lef" / "asap7_tech_1x_201209.lef", layer, "SPACING")
    clearance = grid.half + round(spacing / layout.dbu)

    # Every M6 shape of the block, the partitions' own included.
    metal = db.Region()
    for index, _ in m6_layers(layout, kit.names, layer, kit.pins_suffix):
        metal.insert(cell.begin_shapes_rec(index))
    if metal.is_empty():
        raise CannotRun(f"{options.gds} has no {layer} shape")

    die = die_box(layout, cell, kit.outline, f"{options.gds} cell {options.top}")
    partition_die = die_box(layout, partition, kit.outline, f"{options.gds} cell {setup['partition']}")
    candidates = []
    for instance in cell.each_inst():
        if instance.cell_index != partition.cell_index():
            continue
        trans = instance.cplx_trans
        name = instance.property(1) or f"{partition.name} at {trans.disp.x * layout.dbu:.3f}"
        if not trans.is_ortho() or trans.angle % 180 != 0 or abs(trans.mag - 1.0) > 1e-9:
            raise CannotRun(f"{name} is rotated or scaled ({trans})")
        area = partition_die.transformed(trans)
        for y in grid.reserved(die, area.bottom, area.top):
            candidates.append((name, y, db.Box(area.left, y - clearance, area.right, y + clearance)))
    count = len(candidates)
    if count == 0:
        raise CannotRun(f"no reserved {layer} track lies over an instance of {partition.name}")

    # One boolean for all cut-outs. A cut-out that any metal overlaps (not
    # merely touches) stays closed.
    everything = db.Region([box for _, _, box in candidates])
    taken = everything.overlapping(metal & everything)
    taken_boxes = {(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in taken.each())}
    cutouts = db.Region()
    closed = []
    for name, y, box in candidates:
        if (box.left, box.bottom, box.right, box.top) in taken_boxes:
            closed.append((name, y * layout.dbu))
        else:
            cutouts.insert(box)
    return layout.dbu, cutouts, closed, count


# ---------------------------------------------------------------- LEF
def rewrite(text, layer, rectangles):
    """The LEF with the OBS rectangles of one layer replaced."""
    obs = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not obs:
        raise CannotRun("the LEF has no OBS")
    block = re.search(rf"^(\s*)LAYER {layer}\s*;\s*$\n((?:\s*RECT[^;]*;\s*\n)+)", obs[2], re.MULTILINE)
    if not block:
        raise CannotRun(f"the LEF's OBS has no {layer} rectangles")
    indent = block[1] + " "
    lines = "".join(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rectangles)
    start = obs.start(2) + block.start(2)
    end = obs.start(2) + block.end(2)
    return text[:start] + lines + text[end:]


def main():
    options = arguments()
    try:
        kit = Kit(platform_folder(options.platform))
        setup = settings(options.top)
        if not setup.get("partition"):
            raise CannotRun(f"flow/{options.top}/setup.tcl does not name its partition")
        layer = setup["reserved_layer"]
        dbu, cutouts, closed, count = openings(options, kit, setup)

        text = pathlib.Path(options.lef).read_text()
        blocked = db.Region()
        for shape_layer, (x0, y0, x1, y1) in read_macro(options.lef, options.top)["obs"]:
            if shape_layer == layer:
                blocked.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        if blocked.is_empty():
            raise CannotRun(f"{options.lef} has no {layer} obstruction to open")

        # Horizontal slices keep the count of rectangles near one per track.
        remaining = (blocked - cutouts).merged()
        rectangles = []
        for polygon in remaining.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = polygon.bbox()
            if polygon.area() != box.area():
                raise CannotRun(f"a slice of the {layer} obstruction is not a rectangle: {polygon}")
            rectangles.append(tuple(value * dbu for value in (box.left, box.bottom, box.right, box.top)))
        for value in (value for rectangle in rectangles for value in rectangle):
            if abs(value * 1000 - round(value * 1000)) > 1e-6:
                raise CannotRun(f"an edge at {value} um lies off the LEF's 1 nm grid")
        rectangles.sort(key=lambda box: (box[1], box[0]))
        pathlib.Path(options.output).write_text(rewrite(text, layer, rectangles))
    except (CannotRun, LayoutError, OSError) as error:
        print(f"open_reserved_tracks: FAIL, {error}")
        return 1

    print(f"open_reserved_tracks: {count - len(closed)} of {count} reserved {layer} tracks opened over the partitions, "
          f"{len(rectangles)} {layer} obstruction rectangles, written to {options.output}")
    for name, y in closed[:20]:
        print(f"open_reserved_tracks: {name} track at y {y:.3f} um kept closed, metal of the block lies in it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
