#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat setup and hold across the hierarchy
# ============================================================================

import argparse
import itertools
import math
import re

from report_common import CannotRun, TCL_DIR, design_session, jobs_count, need_file, ps, run_main, run_parallel, run_tool

HOLD_CORNER = "FF"


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, partition's after the top's")
    parser.add_argument("--top", default="kerikeri_ilb")
    parser.add_argument("--spef", default="", help="SPEF of the top module, {corner} replaced")
    parser.add_argument("--partition-spef", default="", help="SPEF of each partition instance, {corner} replaced")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def measure(options, mode, corner):
    tool, env = design_session(options, corner)
    env["REPORT_MODE"] = mode
    env["REPORT_SDC"] = need_file(f"constraints/{options.top}.{mode}.sdc", "SDC")
    env["REPORT_CLOCKS"] = options.clocks
    return run_tool(tool, TCL_DIR / "flat_timing.tcl", env, f"flat_timing.{mode}.{corner}.log", timeout=3600)


def number(text, corner):
    value = float(text)
    if math.isnan(value):
        raise CannotRun(f"{corner}: slack is not a number")
    return value


def parse(output, mode, corner):
    summary = {}
    inputs = {}
    instances = []
    parasitics = "unknown"
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("REPORT partition_instance "):
            instances.append(fields[2])
        elif line.startswith("REPORT parasitics "):
            parasitics = fields[2]
        elif line.startswith("SUMMARY "):
            if len(fields) != 4:
                raise CannotRun(f"{mode} {corner}: unparsed line: {line}")
            summary[fields[1]] = (number(fields[2], corner), number(fields[3], corner))
        elif line.startswith("RXHOLD "):
            if len(fields) != 3:
                raise CannotRun(f"{mode} {corner}: unparsed line: {line}")
            inputs[fields[1]] = None if fields[2] == "none" else number(fields[2], corner)
    if set(summary) != {"setup", "hold"}:
        raise CannotRun(f"{mode} {corner}: no setup or hold summary")
    if mode == "func" and not inputs:
        raise CannotRun(f"{mode} {corner}: no rx_data input was found")
    return summary, inputs, instances, parasitics


def slack_text(value):
    return "none" if value >= 1e20 else ps(value)


def body(report, options):
    runs = list(itertools.product(options.modes, options.corners))
    outputs = run_parallel(lambda run: measure(options, *run), runs, jobs_count(options.jobs))

    rows = []
    lanes = {}
    notes = set()
    partitions = set()
    for (mode, corner), output in zip(runs, outputs):
        summary, inputs, instances, parasitics = parse(output, mode, corner)
        notes.add(parasitics)
        partitions.add(len(instances))
        status = "met"
        for check in ("setup", "hold"):
            worst, total = summary[check]
            if worst < 0:
                status = "MISS"
                report.miss(f"{check} in {mode} at {corner}: worst slack {worst:.1f} ps, total {total:.1f} ps")
        rows.append([mode, corner, slack_text(summary["setup"][0]), ps(summary["setup"][1]),
                     slack_text(summary["hold"][0]), ps(summary["hold"][1]), status])
        if mode == "func" and corner == HOLD_CORNER:
            for port, slack in inputs.items():
                lane = re.sub(r"\[\d+\]$", "", port.replace("\\", ""))
                lanes.setdefault(lane, []).append((port, slack))

    if "func" in options.modes and HOLD_CORNER in options.corners and not lanes:
        raise CannotRun(f"no rx_data hold was measured at {HOLD_CORNER}")

    lane_rows = []
    for lane in sorted(lanes, key=lambda name: int(name.rsplit("_", 1)[1])):
        bits = lanes[lane]
        unconstrained = [port for port, slack in bits if slack is None or slack >= 1e20]
        if unconstrained:
            report.miss(f"{lane}: no hold check at {HOLD_CORNER} on {', '.join(unconstrained)}")
        timed = [(slack, port) for port, slack in bits if slack is not None and slack < 1e20]
        worst, worst_port = min(timed) if timed else (float("nan"), "-")
        status = "met"
        if unconstrained or (timed and worst < 0):
            status = "MISS"
        if timed and worst < 0:
            report.miss(f"{lane}: hold slack {worst:.1f} ps at {HOLD_CORNER} on {worst_port}")
        lane_rows.append([lane, len(bits), len(timed), ps(worst) if timed else "-", worst_port, status])

    report.title("Flat timing")
    report.text(f"Netlists: {' '.join(options.netlist)}.",
                f"Partition instances linked as modules: {', '.join(str(count) for count in sorted(partitions))}.",
                f"Parasitics: {', '.join(sorted(notes))}. Clocks: {options.clocks}. Slack in ps.", "")
    report.table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "status"], rows)
    if lane_rows:
        report.text(f"Hold on every rx_data input at {HOLD_CORNER}, func mode:", "")
        report.table(["input", "bits", "timed", "worst hold slack", "at", "status"], lane_rows)


if __name__ == "__main__":
    options = arguments()
    run_main("flat_timing", lambda report: body(report, options), options.output)
