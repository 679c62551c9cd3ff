#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off views of both levels with their manifest
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import shutil
import sys

# Commands that a resolved SDC may hold. Anything else, a Tcl loop or a
# sourced file above all, means that it does not stand alone.
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units",
}


def arguments():
    parser = argparse.ArgumentParser(description="Collect the hand-off views")
    parser.add_argument("--build", default="build")
    parser.add_argument("--output", default="build/handoff")
    parser.add_argument("--checks", default=None, help="folder of the check reports (default BUILD/handoff_checks)")
    parser.add_argument("--partition", default="ilb_link")
    parser.add_argument("--top", default="kerikeri_ilb")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    return parser.parse_args()


def view_name(level, mode, corner):
    return f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib"


def views(options):
    """(folder, source, name in the hand-off, description) for every file."""
    build = pathlib.Path(options.build)
    entries = []
    for level in (options.partition, options.top):
        built = build / level
        if level == options.partition:
            entries.append((level, built / "6_final.gds", f"{level}.gds", "layout, kit cells merged in"))
            entries.append((level, built / f"{level}.lef", f"{level}.lef",
                            "abstract, every used layer blocked, reserved M6 tracks included"))
        else:
            entries.append((level, built / "6_final.gds", f"{level}.gds",
                            "layout, partitions and kit cells merged in, SRAM cells empty"))
            entries.append((level, built / f"{level}.lef", f"{level}.lef",
                            "abstract, every used layer blocked but the reserved M6 tracks over the partitions"))
        for mode in options.modes:
            for corner in options.corners:
                name = view_name(level, mode, corner)
                entries.append((level, built / name, name, f"timing view, {mode} mode, {corner} corner"))
        entries.append((level, built / "6_final.v", f"{level}.v", "final netlist"))
        entries.append((level, built / "6_final.pwr.v", f"{level}.pwr.v", "final netlist with supply pins"))
        for corner in options.corners:
            entries.append((level, built / f"6_final_{corner}.spef", f"{level}_{corner}.spef",
                            f"extracted parasitics for the {corner} corner"))
        for mode in options.modes:
            entries.append((level, built / f"6_final.{mode}.sdc", f"{level}.{mode}.sdc",
                            f"{mode} mode constraints resolved on the final layout"))

    top = build / options.top
    entries.append((options.top, top / f"{options.top}.pins.tsv", f"{options.top}.pins.tsv",
                    "lane pin order along the south edge"))
    entries.append(("phy", top / f"{options.top}_phy.v", f"{options.top}_phy.v", "PHY black box of each link"))
    entries.append(("phy", top / f"{options.top}_phy_late.lib", f"{options.top}_phy_late.lib",
                    "PHY interface timing, latest receive launch"))
    entries.append(("phy", top / f"{options.top}_phy_early.lib", f"{options.top}_phy_early.lib",
                    "PHY interface timing, earliest receive launch"))
    checks = pathlib.Path(options.checks or build / "handoff_checks")
    for name, description in (("block_lef", "reserved tracks open in the block abstract"),
                              ("block_lef_blocked", "the same check on the fully blocked abstract, which must fail"),
                              ("gds_merge", "cells merged into the block's GDS"),
                              ("phy_views", "PHY views timed against the block's view")):
        entries.append(("checks", checks / f"{name}.txt", f"{name}.txt", description))
    return entries


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ---------------------------------------------------------------- checks
def sdc_problems(path, written):
    """Reasons why a resolved SDC does not stand alone or lost a reference pin."""
    problems = []
    text = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            problems.append(f"{path.name}: '{words[0]}' is no SDC command (statement {number})")
        elif re.search(r"/opt/|\.tcl\b", line):
            problems.append(f"{path.name}: statement {number} names a tool file")
    # Budgets measured from the mean clock arrival keep their reference pin,
    # or they silently count from the clock port instead.
    if written.is_file() and "at_mean_arrival" in written.read_text() and "-reference_pin" not in text:
        problems.append(f"{path.name}: {written} counts budgets from the mean clock arrival, "
                        f"the resolved SDC has no -reference_pin")
    return problems[:5]


def netlist_problems(path, level, supplies):
    text = path.read_text()
    header = re.search(rf"module\s+{re.escape(level)}\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        return [f"{path.name}: no module {level}"]
    ports = set(re.findall(r"[\w\\\[\]]+", header[1]))
    has = {"VDD", "VSS"} <= ports
    if has != supplies:
        return [f"{path.name}: supply ports {'missing' if supplies else 'present'}"]
    return []


def verdict(path):
    lines = path.read_text().splitlines()
    return lines[-1] if lines else "empty"


# ---------------------------------------------------------------- figures
def figures(options, build):
    """Manifest lines on each block timing view, estimates marked."""
    lines = []
    top = build / options.top
    for mode in options.modes:
        for corner in options.corners:
            summary = top / view_name(options.top, mode, corner).replace(".lib", ".insertion")
            if not summary.is_file():
                lines.append(f"{view_name(options.top, mode, corner)}: no insertion summary {summary}")
                continue
            values = {}
            sram_arcs = None
            for line in summary.read_text().splitlines():
                words = line.split()
                if words[:1] == ["sram_arcs"]:
                    sram_arcs = int(words[1])
                elif words[:1] == ["insertion"]:
                    values[(words[1], words[2])] = (float(words[3]), float(words[4]), words[5], words[6])
            clock = "core_clk" if mode == "func" else "scan_clk"
            if (clock, "min") not in values or (clock, "max") not in values or sram_arcs is None:
                lines.append(f"{view_name(options.top, mode, corner)}: the summary lacks {clock} or the SRAM arc count")
                continue
            low, high = values[(clock, "min")], values[(clock, "max")]
            # The SRAM's view is typical, so a figure through it is exact at
            # TT only.
            resting = sram_arcs > 0 or "sram" in (low[2], high[2])
            basis = "estimate, rests on the SRAM's typical-only view" if resting and corner != "TT" else "measured"
            lines.append(f"{view_name(options.top, mode, corner):<28} {clock} insertion {low[0]:7.1f} to {high[0]:7.1f} ps "
                         f"rise, {low[1]:7.1f} to {high[1]:7.1f} ps fall; {sram_arcs} port arcs at an SRAM; {basis}")
    return lines


def main():
    options = arguments()
    build = pathlib.Path(options.build)
    entries = views(options)

    # Every view is checked before anything is copied, so a missing one
    # leaves no partial hand-off behind.
    missing = [f"{source}" for _, source, _, _ in entries if not source.is_file() or source.stat().st_size == 0]
    if missing:
        for source in missing:
            print(f"handoff: {source} is missing or empty")
        print(f"handoff: FAIL, {len(missing)} of {len(entries)} views missing")
        return 1

    # ---------------------------------------------------------------- own checks
    problems = []
    for level in (options.partition, options.top):
        for mode in options.modes:
            problems += sdc_problems(build / level / f"6_final.{mode}.sdc",
                                     pathlib.Path("constraints") / f"{level}.{mode}.sdc")
        problems += netlist_problems(build / level / "6_final.v", level, False)
        problems += netlist_problems(build / level / "6_final.pwr.v", level, True)
    check_lines = []
    for folder, source, name, _ in entries:
        if folder == "checks":
            result = verdict(source)
            check_lines.append(f"{name:<24} {result}")
            expected = "FAIL" if name == "block_lef_blocked.txt" else "PASS"
            if not result.endswith(f" {expected}"):
                problems.append(f"{name}: {result}, {expected} expected")

    # ---------------------------------------------------------------- copy
    output = pathlib.Path(options.output)
    manifest = output / "MANIFEST.txt"
    for folder in sorted({folder for folder, _, _, _ in entries}):
        shutil.rmtree(output / folder, ignore_errors=True)
        (output / folder).mkdir(parents=True)
    manifest.unlink(missing_ok=True)

    rows = []
    for folder, source, name, description in entries:
        target = output / folder / name
        shutil.copyfile(source, target)
        rows.append((digest(target), f"{folder}/{name}", description))

    # ---------------------------------------------------------------- manifest
    width = max(len(path) for _, path, _ in rows)
    lines = ["Kerikeri-ILB hand-off views", "", "Built from:"]
    for level in (options.partition, options.top):
        database = build / level / "6_final.odb"
        lines.append(f"  {database}  sha256 {digest(database) if database.is_file() else 'missing'}")
    lines += ["", f"{'sha256':<64}  {'file':<{width}}  contents"]
    lines += [f"{checksum}  {path:<{width}}  {description}" for checksum, path, description in rows]
    lines += ["", "Block timing views:"] + [f"  {line}" for line in figures(options, build)]
    lines += ["", "Checks:"] + [f"  {line}" for line in check_lines]
    lines += [f"  {text}" for text in problems] or ["  resolved SDC and netlists: pass"]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} views in {output}, listed in {manifest}")
    if problems:
        for text in problems:
            print(f"handoff: {text}")
        print(f"handoff: FAIL, {len(problems)} problems, listed in {manifest}")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
