#!/usr/bin/env python3
# ============================================================================
# clock_report.py
# Clock insertion and skew per domain and level
# ============================================================================

import argparse

from report_common import CannotRun, TCL_DIR, design_session, jobs_count, need_file, ps, run_main, run_parallel, run_tool

CORE_INSERTION_PS = 600.0
HIERARCHY_SKEW_PS = 100.0
PARTITION_SKEW_PS = 80.0
LANE_INSERTION_PS = 350.0
LANE_SKEW_PS = 80.0

# A built tree leaves at most a leaf cluster on one net. The stock cluster
# is 20 to 30 sinks, and the smallest domain (tx_clk) holds over 80 flops,
# so a bound of 64 refuses every unbuilt domain.
MAX_LEAF_SINKS = 64


def arguments():
    parser = argparse.ArgumentParser(description="Clock insertion and skew report")
    parser.add_argument("--db", help="database with a built clock tree (openroad)")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, partition's after the top's")
    parser.add_argument("--top", default="ilb_link")
    parser.add_argument("--spef", default="", help="SPEF of the top module, {corner} replaced")
    parser.add_argument("--partition-spef", default="", help="SPEF of each partition instance, {corner} replaced")
    parser.add_argument("--sdc", default=None)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def measure(options, corner):
    tool, env = design_session(options, corner)
    env["REPORT_SDC"] = need_file(options.sdc or f"constraints/{options.top}.func.sdc", "SDC")
    env["REPORT_CLOCKS"] = "propagated"
    return run_tool(tool, TCL_DIR / "clock_report.tcl", env, f"clock_report.{corner}.log", timeout=3600)


def parse(output, corner, level):
    sinks = {}
    instances = []
    parasitics = "unknown"
    tree = None
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("REPORT partition_instance "):
            instances.append(fields[2])
        elif line.startswith("REPORT parasitics "):
            parasitics = fields[2]
        elif line.startswith("TREE "):
            tree = (int(fields[1]), fields[2] if len(fields) > 2 else "")
        elif line.startswith("SINK "):
            if len(fields) != 5:
                raise CannotRun(f"{corner}: unparsed line: {line}")
            group = level if fields[1] == "top" and not instances else fields[1]
            if fields[2] == "-":
                raise CannotRun(f"{corner}: no clock reaches {fields[4]}")
            sinks.setdefault(fields[2], {}).setdefault(group, []).append((float(fields[3]), fields[4]))
    if tree is None or not sinks:
        raise CannotRun(f"{corner}: no flops were measured")
    if tree[0] > MAX_LEAF_SINKS:
        raise CannotRun(f"{corner}: the clock tree is not built ({tree[1]} drives {tree[0]} flops)")
    return sinks, instances, parasitics


def spread(entries):
    low = min(entries)
    high = max(entries)
    return low, high


def body(report, options):
    corners = options.corners
    outputs = run_parallel(lambda corner: measure(options, corner), corners, jobs_count(options.jobs))

    rows = []
    notes = set()

    def judge(corner, clock, group, entries, insertion_limit, skew_limit):
        (low, low_pin), (high, high_pin) = spread(entries)
        skew = high - low
        status = "met"
        if insertion_limit is not None and high > insertion_limit:
            status = "MISS"
            report.miss(f"{clock} {group} at {corner}: insertion {high:.1f} ps over {insertion_limit:.0f} ps at {high_pin}")
        if skew_limit is not None and skew > skew_limit:
            status = "MISS"
            report.miss(f"{clock} {group} at {corner}: skew {skew:.1f} ps over {skew_limit:.0f} ps ({low_pin} to {high_pin})")
        limits = [f"{insertion_limit:.0f}" if insertion_limit is not None else "-",
                  f"{skew_limit:.0f}" if skew_limit is not None else "-"]
        rows.append([corner, clock, group, len(entries), ps(low), ps(high), ps(skew)] + limits + [status])

    for corner, output in zip(corners, outputs):
        sinks, instances, parasitics = parse(output, corner, options.top)
        notes.add(parasitics)

        # ---------------------------------------------------------------- core clock
        if "core_clk" not in sinks:
            raise CannotRun(f"{corner}: no flop is clocked by core_clk")
        core = sinks["core_clk"]
        everything = [entry for entries in core.values() for entry in entries]
        if instances:
            missing = [instance for instance in instances if instance not in core]
            if missing:
                raise CannotRun(f"{corner}: no core_clk flops in {', '.join(missing)}")
            judge(corner, "core_clk", "hierarchy", everything, CORE_INSERTION_PS, HIERARCHY_SKEW_PS)
            if "top" in core:
                judge(corner, "core_clk", "top", core["top"], CORE_INSERTION_PS, None)
            for instance in instances:
                judge(corner, "core_clk", instance, core[instance], CORE_INSERTION_PS, PARTITION_SKEW_PS)
        else:
            judge(corner, "core_clk", options.top, everything, CORE_INSERTION_PS, PARTITION_SKEW_PS)

        # ---------------------------------------------------------------- lane and other clocks
        lane_clocks = [clock for clock in sinks if clock.startswith(("rx_clk", "tx_clk"))]
        if not any(clock.startswith("rx_clk") for clock in lane_clocks):
            raise CannotRun(f"{corner}: no flop is clocked by an rx_clk")
        if not any(clock.startswith("tx_clk") for clock in lane_clocks):
            raise CannotRun(f"{corner}: no flop is clocked by a tx_clk")
        for clock in sorted(lane_clocks, key=lambda name: (name[:6], int("0" + "".join(filter(str.isdigit, name))))):
            entries = [entry for group in sinks[clock].values() for entry in group]
            groups = "+".join(sorted(sinks[clock]))
            judge(corner, clock, groups, entries, LANE_INSERTION_PS, LANE_SKEW_PS)
        for clock in sorted(set(sinks) - set(lane_clocks) - {"core_clk"}):
            entries = [entry for group in sinks[clock].values() for entry in group]
            judge(corner, clock, "+".join(sorted(sinks[clock])), entries, None, None)

    report.title("Clock insertion and skew")
    report.text("Latencies are the late arrivals of the rising clock at each flop's clock pin, propagated,",
                "with the SDC's derates. Skew is the latest less the earliest of a group.",
                f"Parasitics: {', '.join(sorted(notes))}.", "")
    report.table(["corner", "clock", "flops of", "flops", "earliest ps", "latest ps", "skew ps",
                  "insertion limit", "skew limit", "status"], rows)


if __name__ == "__main__":
    options = arguments()
    run_main("clock_report", lambda report: body(report, options), options.output)
