#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Lane pin order along the block's south edge
# ============================================================================

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent))
from check_reserved_tracks import settings  # noqa: E402
from layout_text import LayoutError, instance_box, net_connections, read_def, read_macro  # noqa: E402
from report_common import CannotRun  # noqa: E402

LANE_PORT = re.compile(r"(rx_clk|rx_rst_n|tx_clk|tx_rst_n)_(\d+)|(rx_data|tx_data)_(\d+)\[(\d+)\]")
COLUMNS = ["order", "port", "bit", "partition", "partition_pin", "x_um", "y_um", "layer"]


def arguments():
    parser = argparse.ArgumentParser(description="Pin order of every lane port bit from the final DEF")
    parser.add_argument("--top", required=True, help="block name, as in flow/NAME/setup.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract, for its size")
    parser.add_argument("--output", required=True, help="table, tab-separated")
    return parser.parse_args()


def table(options):
    setup = settings(options.top)
    partition = setup.get("partition")
    if not partition:
        raise CannotRun(f"flow/{options.top}/setup.tcl does not name its partition")
    design = read_def(options.def_file)
    units = design["units"]
    size = read_macro(options.partition_lef, partition)["size"]
    instances = {entry["name"]: instance_box(entry, size, units)
                 for entry in design["components"] if entry["master"] == partition}
    if not instances:
        raise CannotRun(f"{options.def_file} places no instance of {partition}")
    connections = net_connections(options.def_file, lambda name: LANE_PORT.fullmatch(name) is not None)

    rows = []
    problems = []
    for entry in design["pins"]:
        match = LANE_PORT.fullmatch(entry["name"])
        if not match:
            continue
        port = match[1] or match[3]
        bit = match[5] if match[3] else "-"
        name = f"{port}_{match[2] or match[4]}"
        if entry["box"] is None:
            problems.append(f"{entry['name']} is not placed")
            continue
        x0, y0, x1, y1 = entry["box"]
        x = (x0 + x1) / 2
        if y0 != design["die"][1]:
            problems.append(f"{entry['name']} is not on the south edge (y {y0 / units:.3f} um)")

        # The partition under the pin, and the one that the net reaches.
        under = [instance for instance, box in instances.items() if box[0] <= x <= box[2]]
        reached = [(instance, pin) for instance, pin in connections.get(entry["name"], []) if instance in instances]
        if len(under) != 1 or len(reached) != 1 or under[0] != reached[0][0]:
            problems.append(f"{entry['name']} lies under {', '.join(under) or 'no partition'} and its net reaches "
                            f"{', '.join(instance for instance, _ in reached) or 'no partition'}")
            continue
        rows.append([name, bit, under[0], reached[0][1], x / units, (y0 + y1) / 2 / units, entry["layer"]])

    if not rows:
        raise CannotRun(f"{options.def_file} has no lane pin")
    rows.sort(key=lambda row: row[4])
    return rows, problems


def main():
    options = arguments()
    try:
        rows, problems = table(options)
    except (CannotRun, LayoutError, OSError) as error:
        print(f"pin_order: FAIL, {error}")
        return 1
    if problems:
        for problem in problems[:20]:
            print(f"pin_order: {problem}")
        print(f"pin_order: FAIL, {len(problems)} lane pins out of place")
        return 1

    lines = ["\t".join(COLUMNS)]
    for order, (name, bit, instance, pin, x, y, layer) in enumerate(rows):
        lines.append("\t".join([str(order), name, bit, instance, pin, f"{x:.3f}", f"{y:.3f}", layer]))
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"pin_order: {len(rows)} lane pins, west to east, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
