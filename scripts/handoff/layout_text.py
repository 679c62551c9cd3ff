# ============================================================================
# layout_text.py
# LEF macros and DEF headers, pins and components
# ============================================================================

import re


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_macro(path, name):
    """Size, pin shapes and obstructions of one LEF macro, in microns."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise LayoutError(f"{path} holds no MACRO {name}")
    body = match[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        raise LayoutError(f"{path}: MACRO {name} gives no SIZE")
    macro = {"size": (float(size[1]), float(size[2])), "pins": {}, "obs": []}

    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL):
        macro["pins"][pin[1]] = shapes(pin[2], f"{path} pin {pin[1]}")
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    if obs:
        macro["obs"] = shapes(obs[1], f"{path} OBS")
    return macro


def shapes(text, where):
    """(layer, (x0, y0, x1, y1)) of every RECT, under the LAYER before it."""
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if "LAYER" in words[:-1]:
            layer = words[words.index("LAYER") + 1]
        elif "RECT" in words:
            values = [word for word in words[words.index("RECT") + 1:] if word != "MASK"]
            try:
                x0, y0, x1, y1 = (float(value) for value in values[-4:])
            except ValueError:
                raise LayoutError(f"{where}: cannot read '{statement.strip()}'")
            if layer is None:
                raise LayoutError(f"{where}: RECT before any LAYER")
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif "POLYGON" in words:
            raise LayoutError(f"{where}: POLYGON shapes are not read")
    return found


def layer_rule(path, layer, keyword):
    """A plain numeric rule (WIDTH, SPACING, PITCH) of a layer in a technology LEF."""
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", open(path).read(), re.MULTILINE | re.DOTALL)
    rule = match and re.search(rf"^\s*{keyword}\s+([\d.]+)\s*;", match[1], re.MULTILINE)
    if not rule:
        raise LayoutError(f"{path} gives no {keyword} for {layer}")
    return float(rule[1])


# ---------------------------------------------------------------- DEF
# Each orientation as the images of (x, y) in the DEF standard's sense.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),   "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),   "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die, tracks, components and pins of a DEF, read up to its nets."""
    design = {"units": None, "die": None, "tracks": [], "components": [], "pins": []}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "TRACKS":
                    design["tracks"].append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                                             "step": int(words[6]), "layers": words[8:-1]})
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                design["components"].append(component(statement))
            else:
                design["pins"].append(pin(statement))
            statement = ""
    if design["units"] is None or design["die"] is None:
        raise LayoutError(f"{path} gives no UNITS or DIEAREA")
    return design


def component(statement):
    words = statement.split()
    match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    entry = {"name": words[1], "master": words[2], "location": None, "orient": None}
    if match:
        entry["location"] = (int(match[1]), int(match[2]))
        entry["orient"] = match[3]
    return entry


def pin(statement):
    words = statement.split()
    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    entry = {"name": words[1], "layer": None, "box": None,
             "direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL"}
    if layer and placed:
        x, y, orient = int(placed[1]), int(placed[2]), placed[3]
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        corners = [ORIENTATIONS[orient](x0, y0), ORIENTATIONS[orient](x1, y1)]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        entry["layer"] = layer[1]
        entry["box"] = (min(xs), min(ys), max(xs), max(ys))
    return entry


def instance_box(component, size, units):
    """The instance's box in DEF units from its master's size in microns."""
    if component["orient"] not in ("N", "S", "FN", "FS"):
        raise LayoutError(f"{component['name']} is placed {component['orient']}, across its tracks")
    x, y = component["location"]
    return (x, y, x + round(size[0] * units), y + round(size[1] * units))


def track_positions(design, layer, axis):
    """Sorted track coordinates of one layer and axis (Y gives horizontal tracks)."""
    positions = set()
    for track in design["tracks"]:
        if track["axis"] == axis and layer in track["layers"]:
            positions.update(track["start"] + index * track["step"] for index in range(track["count"]))
    return sorted(positions)


def net_connections(path, wanted):
    """{net: [(instance or PIN, pin)]} for the nets that wanted(name) accepts."""
    found = {}
    in_nets = False
    name = None
    head = ""
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                name = words[1] if wanted(words[1]) else None
                head = words[2] if len(words) > 2 else ""
            elif name is not None:
                head += " " + stripped
            else:
                continue
            if name is not None and ("+" in head or ";" in head):
                head = re.split(r"[+;]", head, maxsplit=1)[0]
                found[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                name = None
    if not in_nets:
        raise LayoutError(f"{path} has no NETS section")
    return found
