#!/usr/bin/env python3
# ============================================================================
# check_reserved_tracks.py
# Reserved M6 tracks against each level's final GDS
# ============================================================================

import argparse
import bisect
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "reports"))
from report_common import ROOT, CannotRun, need_file, run_main  # noqa: E402

# klayout.db is found in the Python that PYTHON_EXE names. Without it the
# report says that it cannot run, rather than stopping at the import.
try:
    import klayout.db as db
except ImportError:
    db = None

LISTED = 20


def arguments():
    parser = argparse.ArgumentParser(description="Reserved M6 tracks in the final GDS")
    parser.add_argument("--partition", metavar="NAME=GDS", help="the partition with its own GDS")
    parser.add_argument("--top", metavar="NAME=GDS", help="the top with its GDS, holding the partition instances")
    parser.add_argument("--platform", default=None, help="kit folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--listed", type=int, default=LISTED, help="offending shapes listed at most")
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def level_and_file(entry, option):
    name, _, path = (entry or "").partition("=")
    if not name or not path:
        raise CannotRun(f"{option} {entry}: give NAME=GDS")
    return name, need_file(path, f"{name} GDS")


# ---------------------------------------------------------------- flow settings
def settings(level):
    path = need_file(ROOT / "flow" / level / "setup.tcl", f"{level} settings")
    text = path.read_text()
    values = {}
    for key in ("reserved_layer", "reserved_every", "reserved_phase", "partition"):
        match = re.search(rf"^\s*set\s+{key}\s+(\S+)\s*$", text, re.MULTILINE)
        if match:
            values[key] = match[1]
    missing = [key for key in ("reserved_layer", "reserved_every", "reserved_phase") if key not in values]
    if missing:
        raise CannotRun(f"{path} does not set {', '.join(missing)}")
    values["reserved_every"] = int(values["reserved_every"])
    values["reserved_phase"] = int(values["reserved_phase"])
    return values


# ---------------------------------------------------------------- kit data
def platform_folder(option):
    if option:
        return pathlib.Path(option)
    if not os.environ.get("FLOW_HOME"):
        raise CannotRun("FLOW_HOME is not set, so the kit cannot be found")
    return pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def layer_map(platform):
    """GDS layer and datatype of each LEF/DEF layer name, as the stream writes them."""
    path = need_file(platform / "KLayout" / "asap7.lyt", "layer map")
    try:
        lefdef = ElementTree.parse(path).getroot().find("reader-options/lefdef")
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if lefdef is None or lefdef.findtext("layer-map") is None:
        raise CannotRun(f"{path} holds no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map")):
        names[name] = (int(layer), int(datatype))
    if not names:
        raise CannotRun(f"{path}: the LEF/DEF layer map names no layer")
    return names, lefdef.findtext("pins-suffix") or ".PIN", lefdef.findtext("cell-outline-layer") or "DIEAREA"


def layer_width(platform, layer):
    path = need_file(platform / "lef" / "asap7_tech_1x_201209.lef", "technology LEF")
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", path.read_text(), re.MULTILINE | re.DOTALL)
    width = match and re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match[1], re.MULTILINE)
    if not width:
        raise CannotRun(f"{path} gives no WIDTH for {layer}")
    return float(width[1])


def track_patterns(platform, layer):
    """(offset, pitch) in um of each horizontal track pattern of the layer."""
    path = need_file(platform / "openRoad" / "make_tracks.tcl", "track definition")
    patterns = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], words[3::2]))
            try:
                patterns.append((float(options["-y_offset"]), float(options["-y_pitch"])))
            except (KeyError, ValueError):
                raise CannotRun(f"{path}: '{line.strip()}' gives no y offset and pitch")
    if not patterns:
        raise CannotRun(f"{path} makes no tracks on {layer}")
    return patterns


# ---------------------------------------------------------------- track grid
class Grid:
    """A layer's track grid over one die, in the layout's database units."""

    def __init__(self, patterns, half_width, every, phase, dbu):
        self.patterns = [(round(offset / dbu), round(pitch / dbu)) for offset, pitch in patterns]
        self.half = round(half_width / dbu)
        self.every = every
        self.phase = phase

    def reserved(self, die, low, high):
        """Reserved tracks of a die whose whole band lies in [low, high], as {y: index}."""
        positions = set()
        for offset, pitch in self.patterns:
            y = die.bottom + offset
            while y <= die.top:
                positions.add(y)
                y += pitch
        tracks = {}
        for index, y in enumerate(sorted(positions)):
            if index % self.every == self.phase and y - self.half >= low and y + self.half <= high:
                tracks[y] = index
        return tracks


def die_box(layout, cell, outline, what):
    layer = layout.find_layer(*outline)
    box = db.Box()
    if layer is not None:
        for shape in cell.shapes(layer).each():
            box += shape.bbox()
    if box.empty():
        raise CannotRun(f"{what} has no die outline on {outline[0]}/{outline[1]}")
    return box


# ---------------------------------------------------------------- shape scan
def own_shapes(cell, layers, excluded, region=None):
    """Non-text shapes of the cell and of every cell below it but the excluded ones."""
    for layer_index, layer in layers:
        if region is None:
            shapes = cell.begin_shapes_rec(layer_index)
        else:
            shapes = cell.begin_shapes_rec_overlapping(layer_index, region)
        if excluded:
            shapes.unselect_cells(excluded)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                yield layer, shape, shape.polygon.transformed(shapes.trans())
            shapes.next()


def scan_area(layout, cell, layers, excluded, area, tracks, half, level, area_name, hits):
    """Counts the shapes over one area and keeps each one that enters a reserved band."""
    positions = sorted(tracks)
    count = 0
    before = len(hits)
    for layer, shape, polygon in own_shapes(cell, layers, excluded, area):
        box = polygon.bbox()
        if box.right <= area.left or box.left >= area.right:
            continue
        count += 1
        first = bisect.bisect_right(positions, box.bottom - half)
        last = bisect.bisect_left(positions, box.top + half)
        for y in positions[first:last]:
            band = db.Box(area.left, y - half, area.right, y + half)
            if not polygon.is_box() and (db.Region(polygon) & db.Region(band)).is_empty():
                continue
            net = shape.property(1)
            hits.append({
                "level": level, "area": area_name, "track": tracks[y], "y": y * layout.dbu,
                "layer": f"{layer[0]}/{layer[1]}", "box": box.to_dtype(layout.dbu), "net": net or "-",
            })
            break
    hits[before:] = sorted(hits[before:], key=lambda hit: (hit["y"], hit["box"].left))
    return count


def m6_layers(layout, names, reserved_layer, pins_suffix):
    layers = []
    for name in (reserved_layer, reserved_layer + pins_suffix):
        if name not in names:
            continue
        index = layout.find_layer(*names[name])
        if index is not None:
            layers.append((index, names[name]))
    return layers


def any_shape(cell, layers, excluded):
    return next(own_shapes(cell, layers, excluded), None) is not None


def read_layout(path):
    if db is None:
        raise CannotRun(f"{sys.executable} has no klayout module (run with $PYTHON_EXE)")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    return layout


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise CannotRun(f"{path} holds no cell {name}")
    return cell


# ---------------------------------------------------------------- levels
def check_partition(report, kit, name, path, rows, hits):
    setup = settings(name)
    layout = read_layout(path)
    cell = top_cell(layout, name, path)
    grid = kit.grid(setup, layout.dbu)
    layers = m6_layers(layout, kit.names, setup["reserved_layer"], kit.pins_suffix)
    if not layers or not any_shape(cell, layers, []):
        raise CannotRun(f"{path} has no {setup['reserved_layer']} shape at all")

    die = die_box(layout, cell, kit.outline, f"{path} cell {name}")
    tracks = grid.reserved(die, die.bottom, die.top)
    if not tracks:
        raise CannotRun(f"no reserved {setup['reserved_layer']} track lies inside the die of {name}")
    before = len(hits)
    shapes = scan_area(layout, cell, layers, [], die, tracks, grid.half, name, "die", hits)
    rows.append([name, "die", len(tracks), shapes, len(hits) - before])
    return len(tracks)


def check_top(report, kit, name, path, rows, hits):
    setup = settings(name)
    partition = setup.get("partition")
    if not partition:
        raise CannotRun(f"flow/{name}/setup.tcl does not name its partition")
    partition_setup = settings(partition)
    layout = read_layout(path)
    cell = top_cell(layout, name, path)
    grid = kit.grid(setup, layout.dbu)
    partition_grid = kit.grid(partition_setup, layout.dbu)
    layers = m6_layers(layout, kit.names, setup["reserved_layer"], kit.pins_suffix)

    if (setup["reserved_layer"], setup["reserved_every"]) != (partition_setup["reserved_layer"], partition_setup["reserved_every"]):
        report.miss(f"{name} reserves every {setup['reserved_every']} {setup['reserved_layer']} tracks, "
                    f"{partition} every {partition_setup['reserved_every']} {partition_setup['reserved_layer']} tracks")

    # partition instances
    partition_cell = layout.cell(partition)
    instances = []
    if partition_cell is not None:
        for instance in cell.each_inst():
            if instance.cell_index == partition_cell.cell_index():
                label = instance.property(1)
                for trans in instance.cell_inst.each_cplx_trans():
                    instances.append((label, trans))
    if not instances:
        raise CannotRun(f"{path} holds no instance of {partition} in {name}")
    excluded = [partition_cell.cell_index()]
    if not layers or not any_shape(cell, layers, excluded):
        raise CannotRun(f"{path} has no {setup['reserved_layer']} shape of {name} own")

    die = die_box(layout, cell, kit.outline, f"{path} cell {name}")
    partition_die = die_box(layout, partition_cell, kit.outline, f"{path} cell {partition}")
    partition_tracks = partition_grid.reserved(partition_die, partition_die.bottom, partition_die.top)

    # tracks over each instance
    total = 0
    for label, trans in sorted(instances, key=lambda item: (item[1].disp.x, item[1].disp.y)):
        area = partition_die.transformed(trans)
        area_name = label or f"{partition} at ({area.left * layout.dbu:.3f}, {area.bottom * layout.dbu:.3f})"
        if not trans.is_ortho() or trans.angle % 180 != 0 or abs(trans.mag - 1.0) > 1e-9:
            report.miss(f"{area_name} is rotated or scaled ({trans}), so its {setup['reserved_layer']} tracks do not run along the top's")
            continue
        top_tracks = grid.reserved(die, area.bottom, area.top)
        left = partition_die.left
        mapped = {(trans * db.Point(left, y)).y: f"{partition} {index}" for y, index in partition_tracks.items()}
        only_top = sorted(set(top_tracks) - set(mapped))
        only_partition = sorted(set(mapped) - set(top_tracks))
        if only_top or only_partition:
            example = (only_top or only_partition)[0] * layout.dbu
            report.miss(f"{area_name}: the top reserves {len(top_tracks)} tracks and the partition {len(mapped)}, "
                        f"{len(only_top) + len(only_partition)} differ (first at y {example:.3f} um)")
        tracks = dict(mapped)
        tracks.update(top_tracks)
        before = len(hits)
        shapes = scan_area(layout, cell, layers, excluded, area, tracks, grid.half, name, area_name, hits)
        rows.append([name, area_name, len(tracks), shapes, len(hits) - before])
        total += len(tracks)
    return total


class Kit:
    def __init__(self, platform):
        self.platform = platform
        self.names, self.pins_suffix, outline_name = layer_map(platform)
        if outline_name not in self.names:
            raise CannotRun(f"the layer map gives no layer for the die outline {outline_name}")
        self.outline = self.names[outline_name]

    def gds_layer(self, name):
        if name not in self.names:
            raise CannotRun(f"the layer map gives no GDS layer for {name}")
        return self.names[name]

    def grid(self, setup, dbu):
        layer = setup["reserved_layer"]
        self.gds_layer(layer)
        return Grid(track_patterns(self.platform, layer), layer_width(self.platform, layer) / 2,
                    setup["reserved_every"], setup["reserved_phase"], dbu)

    def describe(self, layer):
        drawing = self.gds_layer(layer)
        shapes = [f"{layer} {drawing[0]}/{drawing[1]}"]
        if layer + self.pins_suffix in self.names:
            pin = self.names[layer + self.pins_suffix]
            shapes.append(f"{layer}{self.pins_suffix} {pin[0]}/{pin[1]}")
        patterns = ", ".join(f"offset {offset:.3f} um, pitch {pitch:.3f} um" for offset, pitch in track_patterns(self.platform, layer))
        return f"tracks at {patterns} from the die's lower edge, half-width {layer_width(self.platform, layer) / 2:.3f} um; shapes on {' and '.join(shapes)}"


# ---------------------------------------------------------------- report
def body(report, options):
    if not options.partition and not options.top:
        raise CannotRun("give --partition NAME=GDS, --top NAME=GDS or both")
    kit = Kit(platform_folder(options.platform))
    levels = []
    if options.partition:
        levels.append((check_partition, *level_and_file(options.partition, "--partition")))
    if options.top:
        levels.append((check_top, *level_and_file(options.top, "--top")))

    rows = []
    hits = []
    counted = 0
    described = set()
    lines = []
    for check, name, path in levels:
        setup = settings(name)
        if setup["reserved_layer"] not in described:
            described.add(setup["reserved_layer"])
            lines.append(f"{setup['reserved_layer']}: {kit.describe(setup['reserved_layer'])}.")
        lines.append(f"{name}: track index modulo {setup['reserved_every']} equal to {setup['reserved_phase']} is reserved, "
                     f"read from {path}.")
        counted += check(report, kit, name, path, rows, hits)

    report.title("Reserved M6 tracks in the final GDS")
    report.text("A reserved track's band (its centre line plus and minus half the layer width) must hold no metal of the level.",
                "The partition is checked over its die. The top is checked over each partition instance, on its own",
                "shapes and vias only.", "", *lines, "")
    report.table(["level", "area", "reserved tracks", "shapes over area", "shapes on reserved tracks"], rows)

    if hits:
        listed = [[hit["level"], hit["area"], hit["track"], f"{hit['y']:.3f}", hit["layer"], hit["net"],
                   f"({hit['box'].left:.3f}, {hit['box'].bottom:.3f}) ({hit['box'].right:.3f}, {hit['box'].top:.3f})"]
                  for hit in hits[:options.listed]]
        report.text(f"First {len(listed)} of {len(hits)} shapes on reserved tracks:", "")
        report.table(["level", "area", "track", "y um", "layer", "net", "box um"], listed)
        nets = {}
        for hit in hits:
            nets[hit["net"]] = nets.get(hit["net"], 0) + 1
        summary = ", ".join(f"{net} {count}" for net, count in sorted(nets.items(), key=lambda item: -item[1]))
        report.miss(f"{len(hits)} {'shape lies' if len(hits) == 1 else 'shapes lie'} on reserved tracks (by net: {summary})")
    report.text(f"{counted} reserved track spans checked.")


if __name__ == "__main__":
    options = arguments()
    run_main("reserved_tracks", lambda report: body(report, options), options.output)
