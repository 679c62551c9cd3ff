#!/usr/bin/env python3
# ============================================================================
# ir_trace.py
# Static IR drop per layer along the worst path
# ============================================================================

import argparse
import csv
import itertools
import math
import os
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "handoff"))
from layout_text import ORIENTATIONS, LayoutError, read_def, read_macro  # noqa: E402
from report_common import ROOT, CannotRun, need_file, run_main  # noqa: E402

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The files print four significant digits, so KCL at a node holds to this share of its current.
KCL_TOLERANCE = 1e-3
MAX_BRANCHES = 14
START_RADIUS_UM = 2.0
BUCKET_UM = 5.0
EDGE_SLACK_UM = 0.002
VIA_SLACK_UM = 0.05
MAX_STEPS = 50000


def arguments():
    parser = argparse.ArgumentParser(description="Per-layer static IR drop along the worst path of a sign-off run")
    parser.add_argument("--ir", default=str(ROOT / "build/signoff/kerikeri_ilb/ir"),
                        help="the sign-off run's ir folder (NET.tcl, NET.current.csv, NET.voltage.csv)")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/signoff/kerikeri_ilb/layout/final.def"),
                        help="the DEF of the database that sign-off analysed")
    parser.add_argument("--tech-lef", default=None, help="technology LEF (default from $FLOW_HOME)")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF of each macro with supply pins (default: the partition's and the SRAM's)")
    parser.add_argument("--net", action="append", default=None, help="supply net (default VDD and VSS)")
    parser.add_argument("--instance", default=None, help="trace this instance's terminal, not the worst one")
    parser.add_argument("--closure-pct", type=float, default=10.0,
                        help="largest gap between the path's sum and sign-off's drop")
    parser.add_argument("--output", default=None)
    options = parser.parse_args()
    options.net = options.net or ["VDD", "VSS"]
    return options


def kit_file(option, name, what):
    if option:
        return need_file(option, what)
    if not os.environ.get("FLOW_HOME"):
        raise CannotRun(f"FLOW_HOME is not set, so the {what} cannot be found")
    return need_file(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef" / name, what)


# ---------------------------------------------------------------- sign-off script
def tcl_list(text):
    return re.findall(r'"([^"]*)"', text)


def read_script(path):
    """Layer resistances, supply voltage and source boxes that the IR run set."""
    text = need_file(path, "IR script").read_text()
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.MULTILINE)
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.MULTILINE)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    if not (ohms and volts and sources):
        raise CannotRun(f"{path} sets no ::so::ohms, ::so::volts or ::so::sources")
    words = tcl_list(ohms[1])
    try:
        resistance = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
        boxes = [(layer, tuple(int(value) for value in numbers.split('" "')))
                 for layer, numbers in re.findall(r'\[list "(\w+)" \[list "([-\d" ]+)"\]\]', sources[1])]
        supply = float(volts[1])
    except ValueError as error:
        raise CannotRun(f"{path}: unreadable value ({error})")
    if not boxes or any(len(box) != 4 for _, box in boxes):
        raise CannotRun(f"{path}: no source box of four coordinates")
    return resistance, supply, boxes


# ---------------------------------------------------------------- sign-off results
class Grid:
    """The resistors of one net: node ids, both ends, current, adjacency."""

    def __init__(self):
        self.index = {}
        self.names = []
        self.ends = []
        self.current = []
        self.edges = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        number = self.index.get(key)
        if number is None:
            number = self.index[key] = len(self.names)
            self.names.append(key)
            self.edges.append([])
        return number


def read_currents(path):
    grid = Grid()
    with open(need_file(path, "current file"), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            raise CannotRun(f"{path}: header is {header}, not the resistor current table")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                a = grid.node(layer0, float(x0), float(y0))
                b = grid.node(layer1, float(x1), float(y1))
                amps = abs(float(current))
            except ValueError:
                raise CannotRun(f"{path} line {number}: cannot read {row}")
            edge = len(grid.ends)
            grid.ends.append((a, b))
            grid.current.append(amps)
            grid.edges[a].append(edge)
            grid.edges[b].append(edge)
    if not grid.ends:
        raise CannotRun(f"{path} lists no resistor")
    return grid


def read_terminal(path, supply, instance):
    """The worst instance terminal (or the named one) and its drop."""
    with open(need_file(path, "voltage file"), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise CannotRun(f"{path}: header is {header}, not the terminal voltage table")
        terminals = []
        for number, row in enumerate(rows, start=2):
            try:
                name, terminal, layer, x, y, voltage = row
                terminals.append((name.replace("\\", ""), terminal, float(x), float(y), float(voltage)))
            except ValueError:
                raise CannotRun(f"{path} line {number}: cannot read {row}")
    if not terminals:
        raise CannotRun(f"{path} lists no terminal")
    ground = sorted(entry[4] for entry in terminals)[len(terminals) // 2] < supply / 2
    if instance:
        matches = [entry for entry in terminals if entry[0] == instance]
        if not matches:
            raise CannotRun(f"{path} has no terminal of {instance}")
        chosen = matches[0]
    else:
        chosen = max(terminals, key=lambda entry: entry[4]) if ground else min(terminals, key=lambda entry: entry[4])
    drop = chosen[4] if ground else supply - chosen[4]
    return chosen, drop


# ---------------------------------------------------------------- layout
class Boxes:
    """Rectangles in microns, found by the 5 um buckets they touch."""

    def __init__(self):
        self.table = {}

    def add(self, box, value):
        for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.table.setdefault((i, j), []).append((box, value))

    def holding(self, x, y, slack):
        found = []
        for box, value in self.table.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                found.append((box, value))
        return found


def cut_classes(path):
    """{cut layer: [(width, length, cuts)]} from the LEF58_CUTCLASS properties."""
    classes = {}
    text = path.read_text()
    for layer, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
        for width, length, cuts in re.findall(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?", body):
            classes.setdefault(layer, []).append((float(width), float(length), int(cuts or 1)))
    return classes


def via_arrays(path, units, classes):
    """{via name: (cut layer, cut box width, height, cut count)} from the DEF's VIAS."""
    found = {}
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("VIAS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END VIAS"):
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            name = statement.split()[1]
            generated = re.search(r"CUTSIZE (\d+) (\d+)\s+\+ LAYERS \S+ (\S+) \S+\s+\+ CUTSPACING (\d+) (\d+)"
                                  r".*?\+ ROWCOL (\d+) (\d+)", statement)
            cuts = re.findall(r"\+ RECT (V\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if generated:
                width, height, layer, space_x, space_y, rows, columns = generated.groups()
                width, height, space_x, space_y, rows, columns = (int(value) for value in
                                                                 (width, height, space_x, space_y, rows, columns))
                size = (width / units, height / units)
                count = rows * columns
                box = ((columns * width + (columns - 1) * space_x) / units,
                       (rows * height + (rows - 1) * space_y) / units)
            elif cuts:
                layer = cuts[0][0]
                xs = [int(value) for cut in cuts for value in (cut[1], cut[3])]
                ys = [int(value) for cut in cuts for value in (cut[2], cut[4])]
                size = ((int(cuts[0][3]) - int(cuts[0][1])) / units, (int(cuts[0][4]) - int(cuts[0][2])) / units)
                count = len(cuts)
                box = ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
            else:
                raise CannotRun(f"{path}: via {name} gives neither a cut array nor cut rectangles")
            # A long cut of a listed cut class counts as that class's number of cuts.
            for width, length, weight in classes.get(layer, []):
                if {round(size[0], 4), round(size[1], 4)} == {round(width, 4), round(length, 4)}:
                    count *= weight
            found[name] = (layer, box[0], box[1], count)
            statement = ""
    return found


def special_wiring(path, net, units, vias):
    """Wires as {layer: Boxes of widths} and via arrays as {cut layer: Boxes of (name, cuts)}."""
    wires = {}
    arrays = {}
    inside = False
    current_net = None
    wire = re.compile(r"^(?:NEW|\+ ROUTED|\+ FIXED) (M\d+) (\d+) \+ SHAPE \w+ "
                      r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)(?: ;)?$")
    via = re.compile(r"^(?:NEW|\+ ROUTED|\+ FIXED) M\d+ 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)(?: ;)?$")
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current_net = stripped.split()[1]
            if current_net != net:
                continue
            match = wire.search(stripped)
            if match:
                layer, width, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = int(width) / 2
                box = ((min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                       (max(x0, x1) + half) / units, (max(y0, y1) + half) / units)
                wires.setdefault(layer, Boxes()).add(box, int(width) / units)
                continue
            match = via.search(stripped)
            if match:
                x, y, name = match.groups()
                if name not in vias:
                    raise CannotRun(f"{path}: {net} uses via {name}, which the DEF does not define")
                layer, width, height, count = vias[name]
                x, y = int(x) / units, int(y) / units
                arrays.setdefault(layer, Boxes()).add((x - width / 2, y - height / 2, x + width / 2, y + height / 2),
                                                      (name, count))
                continue
            if stripped.startswith(("NEW ", "+ ROUTED", "+ FIXED", "+ COVER", "+ SHIELD")):
                raise CannotRun(f"{path}: unread wiring of {net}: {stripped}")
    if not wires:
        raise CannotRun(f"{path} holds no special wiring of {net}")
    return wires, arrays


def macro_pins(design, lefs, net, wires):
    """Adds the net's pin shapes of every placed macro to the wires."""
    units = design["units"]
    macros = {}
    for path in lefs:
        text = need_file(path, "macro LEF").read_text()
        for name in re.findall(r"^MACRO (\S+)\s*$", text, re.MULTILINE):
            macros[name] = read_macro(path, name)
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None or component["location"] is None:
            continue
        orient = ORIENTATIONS[component["orient"]]
        width, height = macro["size"]
        corners = [orient(x, y) for x, y in ((0, 0), (width, height))]
        left = min(corner[0] for corner in corners)
        bottom = min(corner[1] for corner in corners)
        x, y = (value / units for value in component["location"])
        for layer, (x0, y0, x1, y1) in macro["pins"].get(net, []):
            ends = [orient(x0, y0), orient(x1, y1)]
            xs = [x + corner[0] - left for corner in ends]
            ys = [y + corner[1] - bottom for corner in ends]
            wires.setdefault(layer, Boxes()).add((min(xs), min(ys), max(xs), max(ys)), min(x1 - x0, y1 - y0))


# ---------------------------------------------------------------- resistors
def resistance(grid, edge, ohms, wires, arrays):
    """Ohms of one resistor of the solver's network, from layer resistance and drawn geometry."""
    a, b = grid.ends[edge]
    layer0, x0, y0 = grid.names[a]
    layer1, x1, y1 = grid.names[b]
    if layer0 == layer1:
        level = int(layer0[1:])
        for cut in (f"V{level - 1}", f"V{level}"):
            if cut in arrays:
                first = {id(box) for box, _ in arrays[cut].holding(x0, y0, EDGE_SLACK_UM)}
                if any(id(box) in first for box, _ in arrays[cut].holding(x1, y1, EDGE_SLACK_UM)):
                    # Metal inside one via array is taken as ideal. The solver's currents around
                    # the arrays fit that, not a drawn-width resistance.
                    return 0.0
        shapes = wires.get(layer0)
        widths = []
        if shapes:
            first = {id(box): width for box, width in shapes.holding(x0, y0, EDGE_SLACK_UM)}
            widths = [first[id(box)] for box, _ in shapes.holding(x1, y1, EDGE_SLACK_UM) if id(box) in first]
        if not widths:
            raise CannotRun(f"no {layer0} wire or pin holds the resistor ({x0}, {y0})-({x1}, {y1})")
        return ohms[layer0] * math.hypot(x1 - x0, y1 - y0) / max(widths)
    low = min(int(layer0[1:]), int(layer1[1:]))
    cut = f"V{low}"
    if cut == "V1":
        raise CannotRun(f"the path takes a follow-pin via at ({x0}, {y0}); "
                        "the split of those rows into resistors is not modelled")
    found = []
    for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
        found = arrays.get(cut, Boxes()).holding(x, y, VIA_SLACK_UM)
        if found:
            break
    if not found:
        raise CannotRun(f"no {cut} via array holds the resistor ({x0}, {y0})-({x1}, {y1})")
    _, (_, count) = found[0]
    return ohms[cut] / count


# ---------------------------------------------------------------- trace
def continuing(grid, node, arrival):
    """The node's resistors that carry the arrival's flow on, by KCL, and whether that was unique."""
    others = [edge for edge in grid.edges[node] if edge != arrival]
    if not others:
        return [], False
    if len(others) > MAX_BRANCHES:
        return others, False
    total = grid.current[arrival] + sum(grid.current[edge] for edge in others)
    solutions = []
    for signs in itertools.product((1, -1), repeat=len(others)):
        balance = grid.current[arrival] + sum(sign * grid.current[edge] for sign, edge in zip(signs, others))
        if abs(balance) <= KCL_TOLERANCE * total:
            solutions.append({edge for sign, edge in zip(signs, others) if sign < 0})
    if not solutions:
        return others, False
    common = set.intersection(*solutions)
    if common:
        return sorted(common), len(solutions) == 1
    return sorted(set.union(*solutions)), False


def trace(grid, start, is_source):
    """Resistors from the start node to a source, each the largest that carries the flow on."""
    path = []
    guessed = 0
    seen = {start}
    node = start
    arrival = None
    while not is_source(node):
        if len(path) > MAX_STEPS:
            raise CannotRun(f"no source within {MAX_STEPS} resistors of {grid.names[start]}")
        if arrival is None:
            candidates, unique = grid.edges[node], True
        else:
            candidates, unique = continuing(grid, node, arrival)
        candidates = [edge for edge in candidates if other_end(grid, edge, node) not in seen]
        if not candidates:
            raise CannotRun(f"the trace stops at {grid.names[node]} after {len(path)} resistors")
        guessed += not unique
        arrival = max(candidates, key=lambda edge: grid.current[edge])
        node = other_end(grid, arrival, node)
        seen.add(node)
        path.append(arrival)
    return path, node, guessed


def other_end(grid, edge, node):
    a, b = grid.ends[edge]
    return b if a == node else a


def start_node(grid, x, y):
    # A macro's terminal is reported at its box centre, which need not be a node.
    best = None
    for number, (layer, node_x, node_y) in enumerate(grid.names):
        distance = math.hypot(node_x - x, node_y - y)
        if best is None or distance < best[0]:
            best = (distance, number)
    if best[0] > START_RADIUS_UM:
        raise CannotRun(f"no node within {START_RADIUS_UM} um of the terminal at ({x}, {y})")
    return best[1]


# ---------------------------------------------------------------- report
def layer_of(grid, edge):
    (layer0, _, _), (layer1, _, _) = (grid.names[node] for node in grid.ends[edge])
    if layer0 == layer1:
        return layer0
    return f"V{min(int(layer0[1:]), int(layer1[1:]))}"


def runs(grid, path, values, start):
    """Consecutive resistors of one layer merged: layer, from, to, length, peak current, drop."""
    merged = []
    node = start
    for edge in path:
        following = other_end(grid, edge, node)
        layer = layer_of(grid, edge)
        length = math.dist(grid.names[node][1:], grid.names[following][1:]) if not layer.startswith("V") else 0.0
        if merged and merged[-1][0] == layer:
            entry = merged[-1]
            merged[-1] = (layer, entry[1], grid.names[following], entry[3] + length,
                          max(entry[4], grid.current[edge]), entry[5] + values[edge])
        else:
            merged.append((layer, grid.names[node], grid.names[following], length, grid.current[edge], values[edge]))
        node = following
    return merged


def point(name):
    return f"{name[0]} ({name[1]:.3f}, {name[2]:.3f})"


def body(report, options):
    folder = pathlib.Path(options.ir)
    def_file = need_file(options.def_file, "DEF")
    try:
        design = read_def(def_file)
    except LayoutError as error:
        raise CannotRun(str(error))
    classes = cut_classes(kit_file(options.tech_lef, "asap7_tech_1x_201209.lef", "technology LEF"))
    lefs = options.lef or [need_file(ROOT / "build/ilb_link/ilb_link.lef", "partition LEF"),
                           kit_file(None, "fakeregfile_128x64.lef", "SRAM LEF")]
    vias = via_arrays(def_file, design["units"], classes)

    report.title("Static IR drop along the worst path")
    report.text(f"Sign-off results: {folder}", f"Layout: {def_file}", "")
    for net in options.net:
        ohms, supply, sources = read_script(folder / f"{net}.tcl")
        terminal, drop = read_terminal(folder / f"{net}.voltage.csv", supply, options.instance)
        grid = read_currents(folder / f"{net}.current.csv")
        wires, arrays = special_wiring(def_file, net, design["units"], vias)
        try:
            macro_pins(design, lefs, net, wires)
        except LayoutError as error:
            raise CannotRun(str(error))

        # Source boxes
        units = design["units"]
        boxes = {}
        for layer, box in sources:
            boxes.setdefault(layer, []).append(tuple(value / units for value in box))

        def is_source(node):
            layer, x, y = grid.names[node]
            return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes.get(layer, []))

        start = start_node(grid, terminal[2], terminal[3])
        path, end, guessed = trace(grid, start, is_source)
        values = {}
        for edge in path:
            values[edge] = resistance(grid, edge, ohms, wires, arrays) * grid.current[edge]
        total = sum(values.values())

        # Per layer
        layers = {}
        for edge in path:
            layer = layer_of(grid, edge)
            entry = layers.setdefault(layer, [0.0, 0, 0.0])
            entry[0] += values[edge]
            entry[1] += 1
            entry[2] = max(entry[2], grid.current[edge])
        order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
        rows = [[layer, f"{layers[layer][0] * 1e3:.2f}", f"{100 * layers[layer][0] / total:.1f}",
                 f"{layers[layer][2] * 1e3:.3f}", layers[layer][1]] for layer in order]
        rows.append(["sum", f"{total * 1e3:.2f}", "100.0", "", len(path)])

        report.title(f"{net}: {terminal[0]} {terminal[1]}")
        report.text(f"Sign-off drop {drop * 1e3:.2f} mV ({100 * drop / supply:.2f}% of {supply} V), "
                    f"terminal at ({terminal[2]:.3f}, {terminal[3]:.3f}).",
                    f"Path of {len(path)} resistors from {point(grid.names[start])} to the source point "
                    f"{point(grid.names[end])}. At {guessed} nodes KCL left the way open and the larger current "
                    "was followed.", "")
        report.table(["layer", "drop mV", "share %", "peak mA", "resistors"], rows)
        segment_rows = [[layer, point(first), point(last), f"{length:.3f}" if length else "", f"{peak * 1e3:.3f}",
                         f"{value * 1e3:.3f}"]
                        for layer, first, last, length, peak, value in runs(grid, path, values, start)]
        report.table(["layer", "from", "to", "length um", "peak mA", "drop mV"], segment_rows)

        gap = total - drop
        report.text(f"Path sum {total * 1e3:.2f} mV against sign-off's {drop * 1e3:.2f} mV "
                    f"({gap * 1e3:+.2f} mV).", "")
        if abs(gap) > options.closure_pct / 100 * drop:
            report.error(f"{net}: the path sums to {total * 1e3:.2f} mV, {abs(gap) / drop * 100:.1f}% off "
                         f"sign-off's {drop * 1e3:.2f} mV (allowed {options.closure_pct}%)")


if __name__ == "__main__":
    options = arguments()
    run_main("ir_trace", lambda report: body(report, options), options.output)
