#!/usr/bin/env python3
# ============================================================================
# clock_insertion.py
# Block clock insertion through the partitions' own trees
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from liberty_text import TREE_TYPES, clock_tree_paths, is_clock_pin, pins, timing_groups  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Put the partitions' clock trees into the block's timing view")
    parser.add_argument("--model", required=True, help="view as write_timing_model wrote it")
    parser.add_argument("--sinks", required=True, help="clock sinks listed by block_views.tcl")
    parser.add_argument("--partition-lib", required=True, help="the partition's view of the same corner and mode")
    parser.add_argument("--output", required=True, help="the block's view")
    parser.add_argument("--summary", required=True, help="insertion per clock port, for the manifest")
    return parser.parse_args()


class Fail(Exception):
    pass


# ---------------------------------------------------------------- session data
def read_sinks(path):
    data = {"clocks": {}, "partitions": set(), "srams": set(), "sinks": [], "sram_arcs": None, "partition_view": None}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "clock":
                data["clocks"][words[1]] = {"rise": float(words[2]), "fall": float(words[3]),
                                            "sources": words[4].split(",") if len(words) > 4 else []}
            elif words[0] == "partition":
                data["partitions"].add(words[1])
            elif words[0] == "sram":
                data["srams"].add(words[1])
            elif words[0] == "sram_arcs":
                data["sram_arcs"] = int(words[1])
            elif words[0] == "partition_view":
                data["partition_view"] = words[1]
            elif words[0] == "sink":
                min_rise, max_rise, min_fall, max_fall = (float(value) for value in words[3:7])
                data["sinks"].append((words[1], words[2].split(","), min_rise, max_rise, min_fall, max_fall))
            else:
                raise ValueError(f"unknown record {words[0]}")
        except (IndexError, ValueError) as error:
            raise Fail(f"{path}:{number}: cannot read '{line}' ({error})")
    if data["sram_arcs"] is None or not data["clocks"] or not data["sinks"]:
        raise Fail(f"{path} lacks the SRAM arc count, the clocks or the sinks")
    return data


# ---------------------------------------------------------------- insertion
def insertion(data, internal):
    """{clock: {(side, edge): (ps, sink)}} over every sink of the clock."""
    found = {}
    for pin, clocks, min_rise, max_rise, min_fall, max_fall in data["sinks"]:
        instance, _, port = pin.rpartition("/")
        inner = {key: 0.0 for key in ((side, edge) for side in ("min", "max") for edge in ("rise", "fall"))}
        if instance in data["partitions"]:
            # A partition pin without a tree of its own in the view drives no
            # register inside it, so it is no clock sink.
            if port not in internal:
                continue
            inner = internal[port]
        arrivals = {("min", "rise"): min_rise, ("max", "rise"): max_rise,
                    ("min", "fall"): min_fall, ("max", "fall"): max_fall}
        for clock in clocks:
            if clock not in data["clocks"]:
                raise Fail(f"sink {pin} names clock {clock}, which the session did not list")
            edges = data["clocks"][clock]
            for (side, edge), arrival in arrivals.items():
                latency = arrival - edges[edge] + inner[(side, edge)]
                if latency < 0:
                    raise Fail(f"{pin}: {edge} latency of {clock} is {latency:.1f} ps, so the pin sees an inverted clock")
                best = found.setdefault(clock, {}).get((side, edge))
                if best is None or (latency < best[0] if side == "min" else latency > best[0]):
                    found[clock][(side, edge)] = (latency, pin)
    return found


def port_of(clock, sources):
    ports = [source for source in sources if "/" not in source]
    if len(ports) == 1:
        return ports[0]
    if clock in ports:
        return clock
    raise Fail(f"clock {clock} has the sources {', '.join(sources) or 'none'}, so its port is not clear")


# ---------------------------------------------------------------- Liberty
def tree_groups(indent, values):
    lines = []
    for side in ("min", "max"):
        lines += [f"{indent}  timing() {{",
                  f"{indent}    timing_sense : positive_unate;",
                  f"{indent}    timing_type : {side}_clock_tree_path;"]
        for edge in ("rise", "fall"):
            lines += [f"{indent}    cell_{edge}(scalar) {{",
                      f'{indent}      values("{values[(side, edge)][0]:.5f}");',
                      f"{indent}    }}"]
        lines.append(f"{indent}  }}")
    return "\n".join(lines) + "\n"


def rewrite(text, by_port):
    """The model with each clock pin's tree paths replaced by the block's own."""
    pieces = []
    last = 0
    written = set()
    for name, start, end, indent in pins(text):
        body = text[start:end]
        if not is_clock_pin(body):
            continue
        kept = body
        for group_start, group_end, group in reversed(timing_groups(body)):
            if any(f"timing_type : {kind}" in group for kind in TREE_TYPES):
                line_start = kept.rfind("\n", 0, group_start) + 1
                line_end = group_end + 1 if kept[group_end:group_end + 1] == "\n" else group_end
                kept = kept[:line_start] + kept[line_end:]
        if name in by_port:
            close = kept.rstrip().rfind("}")
            line_start = kept.rfind("\n", 0, close) + 1
            kept = kept[:line_start] + tree_groups(indent, by_port[name]) + kept[line_start:]
            written.add(name)
        pieces += [text[last:start], kept]
        last = end
    pieces.append(text[last:])
    missing = set(by_port) - written
    if missing:
        raise Fail(f"the model has no clock pin {', '.join(sorted(missing))}")
    return "".join(pieces)


def main():
    options = arguments()
    try:
        data = read_sinks(options.sinks)
        internal = clock_tree_paths(pathlib.Path(options.partition_lib).read_text())
        if not internal:
            raise Fail(f"{options.partition_lib} gives no clock tree path")
        found = insertion(data, internal)
        by_port = {}
        for clock, values in found.items():
            if len(values) != 4:
                raise Fail(f"clock {clock} lacks a rise or fall latency")
            by_port[port_of(clock, data["clocks"][clock]["sources"])] = values
        model = pathlib.Path(options.model).read_text()
        view = rewrite(model, by_port)
    except (Fail, OSError, ValueError) as error:
        print(f"clock_insertion: FAIL, {error}")
        return 1

    # ---------------------------------------------------------------- summary
    rows = [f"partition_view {data['partition_view']}", f"sram_arcs {data['sram_arcs']}"]
    for port in sorted(by_port):
        values = by_port[port]
        for side in ("min", "max"):
            latency, sink = values[(side, "rise")]
            instance = sink.rpartition("/")[0]
            kind = "sram" if instance in data["srams"] else "partition" if instance in data["partitions"] else "register"
            rows.append(f"insertion {port} {side} {latency:.1f} {values[(side, 'fall')][0]:.1f} {kind} {sink}")
    pathlib.Path(options.output).write_text(view)
    pathlib.Path(options.summary).write_text("\n".join(rows) + "\n")
    core = by_port.get("core_clk")
    if core:
        print(f"clock_insertion: core_clk {core[('min', 'rise')][0]:.1f} to {core[('max', 'rise')][0]:.1f} ps (rise), "
              f"{len(by_port)} clock ports, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
