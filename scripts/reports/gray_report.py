#!/usr/bin/env python3
# ============================================================================
# gray_report.py
# Gray pointer bus delay and bit spread per corner
# ============================================================================

import argparse
import re

from report_common import CannotRun, TCL_DIR, design_session, jobs_count, need_file, ps, run_main, run_parallel, run_tool

DELAY_LIMIT_PS = 500.0
SPREAD_LIMIT_PS = 100.0
BUSES_PER_PARTITION = 10
BITS_PER_BUS = 4

ENDPOINT = re.compile(r"^(?P<fifo>.*?)[./]?u_(?P<side>wr|rd)_gray_sync[./]stage1_q\[(?P<bit>\d+)\]")


def arguments():
    parser = argparse.ArgumentParser(description="Gray pointer bus report")
    parser.add_argument("--db", help="placed or routed database (openroad)")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, partition's after the top's")
    parser.add_argument("--top", default="ilb_link")
    parser.add_argument("--spef", default="", help="SPEF of the top module, {corner} replaced")
    parser.add_argument("--partition-spef", default="", help="SPEF of each partition instance, {corner} replaced")
    parser.add_argument("--sdc", default=None)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def measure(options, corner):
    tool, env = design_session(options, corner)
    env["REPORT_SDC"] = need_file(options.sdc or f"constraints/{options.top}.func.sdc", "SDC")
    env["REPORT_CLOCKS"] = options.clocks
    return run_tool(tool, TCL_DIR / "gray_report.tcl", env, f"gray_report.{corner}.log", timeout=3600)


def parse(output, corner):
    instances = []
    parasitics = "unknown"
    bits = {}
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("REPORT partition_instance "):
            instances.append(fields[2])
        elif line.startswith("REPORT parasitics "):
            parasitics = fields[2]
        elif line.startswith("GRAYERROR "):
            raise CannotRun(f"{corner}: {line[10:]}")
        elif line.startswith("GRAY "):
            if len(fields) != 5:
                raise CannotRun(f"{corner}: unparsed line: {line}")
            name = fields[1].replace("\\", "")
            instance = "ilb_link"
            for candidate in instances:
                if name.startswith(candidate + "/"):
                    instance = candidate
                    name = name[len(candidate) + 1:]
            match = ENDPOINT.match(name)
            if not match:
                raise CannotRun(f"{corner}: endpoint {name} names no Gray bus")
            bus = f"{match['fifo']}.{match['side']}_gray"
            key = (instance, bus)
            bits.setdefault(key, {})[int(match["bit"])] = (float(fields[2]), float(fields[3]))
    if instances and any(key[0] == "ilb_link" for key in bits):
        raise CannotRun(f"{corner}: Gray endpoints outside every partition instance")
    return bits, parasitics, instances


def body(report, options):
    corners = options.corners
    outputs = run_parallel(lambda corner: measure(options, corner), corners, jobs_count(options.jobs))

    results = {}
    notes = set()
    expected_instances = None
    for corner, output in zip(corners, outputs):
        bits, parasitics, instances = parse(output, corner)
        notes.add(parasitics)
        expected_instances = instances or ["ilb_link"]
        results[corner] = bits

    # ---------------------------------------------------------------- bus count
    for corner, bits in results.items():
        for instance in expected_instances:
            buses = sorted(bus for owner, bus in bits if owner == instance)
            if len(buses) != BUSES_PER_PARTITION:
                raise CannotRun(f"{corner}: {instance} has {len(buses)} Gray buses, {BUSES_PER_PARTITION} expected")
            for bus in buses:
                found = sorted(bits[(instance, bus)])
                if found != list(range(BITS_PER_BUS)):
                    raise CannotRun(f"{corner}: {instance} {bus} has bits {found}")

    # ---------------------------------------------------------------- table
    keys = sorted(results[corners[0]])
    header = ["instance", "bus"]
    for corner in corners:
        header += [f"{corner} delay ps", f"{corner} spread ps"]
    header.append("status")
    rows = []
    worst = {corner: [0.0, 0.0] for corner in corners}
    for key in keys:
        row = list(key)
        status = "met"
        for corner in corners:
            values = results[corner].get(key)
            if values is None:
                raise CannotRun(f"{corner}: {key[0]} {key[1]} not measured")
            delay = max(delay for delay, _ in values.values())
            arrivals = [arrival for _, arrival in values.values()]
            spread = max(arrivals) - min(arrivals)
            worst[corner] = [max(worst[corner][0], delay), max(worst[corner][1], spread)]
            row += [ps(delay), ps(spread)]
            if delay > DELAY_LIMIT_PS:
                status = "MISS"
                report.miss(f"{key[0]} {key[1]} at {corner}: delay {delay:.1f} ps over {DELAY_LIMIT_PS:.0f} ps")
            if spread > SPREAD_LIMIT_PS:
                status = "MISS"
                report.miss(f"{key[0]} {key[1]} at {corner}: spread {spread:.1f} ps over {SPREAD_LIMIT_PS:.0f} ps")
        rows.append(row + [status])

    report.title("Gray pointer buses")
    report.text(f"Limits: delay {DELAY_LIMIT_PS:.0f} ps from the source clock pin to the first synchronizer stage,",
                f"spread {SPREAD_LIMIT_PS:.0f} ps between the latest arrivals of a bus's bits.",
                f"Parasitics: {', '.join(sorted(notes))}. Clocks: {options.clocks}.", "")
    report.table(header, rows)
    summary = [[corner, ps(worst[corner][0]), ps(worst[corner][1])] for corner in corners]
    report.table(["corner", "worst delay ps", "worst spread ps"], summary)


if __name__ == "__main__":
    options = arguments()
    run_main("gray_report", lambda report: body(report, options), options.output)
