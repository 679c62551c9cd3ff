#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state Icarus check of control outputs after reset
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import tempfile
import tomllib

import report_common
from report_common import CannotRun, ROOT, TCL_DIR, need_file, run_main

SCAN_SHIFT_DIR = ROOT / "scripts" / "scan_shift"

# ---------------------------------------------------------------- levels
LEVELS = {
    "kerikeri_ilb": {
        "bench":    "xcheck_tb",
        "controls": ["in0_ready", "in1_ready", "out0_valid", "out1_valid", "reg_ack"],
        "inputs":   "Lanes are looped back, fabric inputs are idle and the egress ports are ready.",
    },
    "ilb_link": {
        "bench":    "xcheck_link_tb",
        "controls": ["sel_slot_free", "sel_ready", "sel_window_valid", "rsq_request[0]", "rsq_request[1]",
                     "rsq_valid", "rsq_last", "rsq_port", "csr_rx_trained", "csr_far_trained", "csr_fault"],
        "inputs":   "Lanes are looped back, selector and grant inputs are idle and scan_clk is held low.",
    },
}


def arguments():
    parser = argparse.ArgumentParser(description="Four-state check of control outputs after reset")
    parser.add_argument("--level", choices=sorted(LEVELS), default="kerikeri_ilb")
    parser.add_argument("--frontend", choices=["rtl", "yosys", "netlist"], default="rtl",
                        help="rtl: Icarus reads the sources; yosys: Yosys elaborates them first; "
                             "netlist: the level's layout netlist on cell models from the kit's Liberty")
    parser.add_argument("--files", nargs="+", default=None, help="sources in place of the design's RTL")
    parser.add_argument("--build", default="build", help="build folder of the layout databases")
    parser.add_argument("--stage", default="6_final", help="layout stage of the level")
    parser.add_argument("--partition-stage", default=None, help="layout stage of the partitions (default: --stage)")
    parser.add_argument("--netlist", default=None, help="netlist in place of the stage's")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def run(command, what, timeout, cwd=ROOT, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s")
    output = result.stdout + result.stderr
    if result.returncode != 0:
        lines = [line for line in output.splitlines() if line.strip()]
        raise CannotRun(f"{what} failed (exit {result.returncode}): " + " | ".join(lines[:8]))
    return output


# ============================================================================
# RTL sources
# ============================================================================
def rtl_sources(options, level, work):
    if options.files:
        sources = [str(need_file(path, "source")) for path in options.files]
    else:
        design = json.loads(need_file(f"designs/{level}.json", "design description").read_text())
        sources = [str(need_file(path, "RTL file")) for path in design["files"]]
        for macro in signoff_macros(level).values():
            sources += [str(need_file(path, "macro model")) for path in macro.get("model", [])]

    # Icarus lacks variable indices into multi-dimensional packed arrays, so
    # the yosys front end elaborates the RTL into plain Verilog first. Its
    # muxes merge an unknown select, which is the more pessimistic reading.
    if options.frontend == "yosys":
        elaborated = work / f"{level}.elaborated.v"
        script = (f"read_slang {' '.join(sources)} --top {level}; hierarchy -top {level}; "
                  f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
        run(["yosys", "-q", "-p", script], "yosys elaboration", options.timeout)
        sources = [str(elaborated)]
    return sources


# ============================================================================
# Netlist sources
# ============================================================================
def signoff_macros(level):
    config = need_file(f"signoff/{level}.toml", "sign-off configuration")
    try:
        data = tomllib.loads(config.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{config}: {error}")
    return {macro["name"]: macro for macro in data.get("macro", [])}


# The stage's own netlist when the flow wrote one (6_final.v), otherwise
# one written from its database.
def stage_netlist(options, level, stage, work):
    written = pathlib.Path(options.build) / level / f"{stage}.v"
    if written.is_file() and written.stat().st_size:
        return written, f"{written}"
    odb = need_file(pathlib.Path(options.build) / level / f"{stage}.odb", "database")
    netlist = work / f"{level}.{stage}.v"
    env = dict(os.environ, SCAN_SHIFT_ODB=str(odb), SCAN_SHIFT_NETLIST=str(netlist),
               SCAN_SHIFT_STUBS=str(work / f"{level}_physical.txt"))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(SCAN_SHIFT_DIR / "write_netlist.tcl")],
        f"netlist of {odb}", options.timeout, env=env)
    return need_file(netlist, "netlist"), f"{odb}, written to {netlist}"


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
MODULE = re.compile(r"^\s*(?:module\s+\\?|`SCAN_SHIFT_ICG\()([A-Za-z_][\w$]*)", re.MULTILINE)


# Cell name to instance count, and the cells of which some instance has
# a connection
def netlist_cells(netlist):
    counts = {}
    connected = set()
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell = match.group(1)
        counts[cell] = counts.get(cell, 0) + 1
        if match.group(3).strip() not in (");", ""):
            connected.add(cell)
    return counts, connected


# Behavioural models of the kit's cells, in a folder of their own outside
# the repository, since they are derived from the kit's Liberty.
def cell_models(options, work, models_dir):
    script = "source flow/lib/platform.tcl; puts [corner_libs TT]"
    try:
        result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True,
                                timeout=options.timeout)
    except FileNotFoundError:
        raise CannotRun("tclsh is not on the PATH")
    if result.returncode != 0 or not result.stdout.split():
        raise CannotRun(f"kit libraries: {result.stderr.strip() or 'none listed'}")
    libraries = result.stdout.split()
    for path in libraries:
        need_file(path, "kit Liberty")

    models = models_dir / "cell_models.v"
    env = dict(os.environ, SCAN_SHIFT_LIBS=" ".join(libraries), SCAN_SHIFT_MODELS=str(models))
    log = run(["yosys", "-c", str(SCAN_SHIFT_DIR / "cell_models.tcl")], "yosys cell models", options.timeout,
              env=env)
    (work / "cell_models.log").write_text(log)
    return [need_file(models, "cell models"), need_file(SCAN_SHIFT_DIR / "cells.v", "clock gate models")]


def netlist_sources(options, level, work, models_dir, report):
    partition_stage = options.partition_stage or options.stage
    if options.netlist:
        netlist = need_file(options.netlist, "netlist")
        origin = str(netlist)
    else:
        netlist, origin = stage_netlist(options, level, options.stage, work)
    sources = [netlist]
    origins = [[level, origin]]

    # ---------------------------------------------------------------- macros
    # A macro with a model in the sign-off configuration runs on it. Any
    # other stands for a partition, whose own layout netlist goes under it.
    counts, connected = netlist_cells(netlist)
    for name, macro in signoff_macros(level).items():
        if name not in counts:
            continue
        if macro.get("model"):
            models = [need_file(path, f"model of {name}") for path in macro["model"]]
            sources += models
            origins.append([name, ", ".join(str(path) for path in models)])
            continue
        partition_netlist, partition_origin = stage_netlist(options, name, partition_stage, work)
        sources.append(partition_netlist)
        origins.append([name, partition_origin])
        inner_counts, inner_connected = netlist_cells(partition_netlist)
        for cell, count in inner_counts.items():
            counts[cell] = counts.get(cell, 0) + count
        connected |= inner_connected

    # ---------------------------------------------------------------- cells
    sources += cell_models(options, work, models_dir)
    defined = set()
    for path in sources:
        defined.update(MODULE.findall(pathlib.Path(path).read_text()))

    # Taps have no pin and no Liberty function, so they get empty modules.
    # A cell with a connected instance and no model stops the check.
    missing = sorted(cell for cell in counts if cell not in defined and cell in connected)
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing)}")
    stubs = sorted(cell for cell in counts if cell not in defined)
    stub_file = work / "physical_cells.v"
    stub_file.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in stubs))
    sources.append(stub_file)

    report.text("Netlists and models:", "")
    report.table(["module", "source"], origins)
    if stubs:
        report.text(f"Cells without pins, simulated as empty modules: {', '.join(stubs)}.", "")
    return [str(path) for path in sources]


# ============================================================================
# Check
# ============================================================================
def stage_note(options):
    if options.frontend != "netlist":
        return ""
    if options.netlist:
        return f", netlist {options.netlist}"
    if options.level == "kerikeri_ilb":
        return f", stage {options.stage} ({options.partition_stage or options.stage} for partitions)"
    return f", stage {options.stage}"


def body(report, options):
    level = options.level
    bench_top = LEVELS[level]["bench"]
    controls = LEVELS[level]["controls"]
    bench = need_file(TCL_DIR / f"{bench_top}.sv", "bench")
    work = report_common.work_dir / f"xcheck.{level}.{options.frontend}"
    work.mkdir(parents=True, exist_ok=True)
    report.title(f"Control outputs of {level} after reset")

    # ---------------------------------------------------------------- sources
    program = work / "xcheck.vvp"
    with tempfile.TemporaryDirectory(prefix="xcheck_cells_", dir=os.environ.get("TMPDIR")) as models_dir:
        if options.frontend == "netlist":
            sources = netlist_sources(options, level, work, pathlib.Path(models_dir), report)
        else:
            sources = rtl_sources(options, level, work)
        run(["iverilog", "-g2012", "-o", str(program), "-s", bench_top] + sources + [str(bench)],
            "iverilog", options.timeout)

    # ---------------------------------------------------------------- simulation
    output = run(["vvp", "-n", str(program)], "vvp", options.timeout)
    program.unlink()
    (work / "xcheck.log").write_text(output)

    # ---------------------------------------------------------------- results
    found = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("XCHECK DONE"):
            done = True
        elif line.startswith("XCHECK "):
            if len(fields) != 6 or fields[5] not in ("0", "1", "x", "z"):
                raise CannotRun(f"unparsed line: {line}")
            found[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]), fields[5])
    if not done or sorted(found) != sorted(controls):
        raise CannotRun(f"the bench ended early or checked {sorted(found)}")

    rows = []
    for name in controls:
        samples, unknown, first, last = found[name]
        status = "met"
        if unknown:
            status = "MISS"
            report.miss(f"{name} is X or Z in {unknown} of {samples} cycles, first at time {first}")
        rows.append([name, samples, unknown, first if unknown else "-", last, status])

    report.text("All resets are asserted for 20 core cycles with every clock running, then released together.",
                "Each control output is sampled at every falling core clock edge from the release on.",
                LEVELS[level]["inputs"],
                f"Front end: {options.frontend}{stage_note(options)}.", "")
    report.table(["output", "cycles", "unknown", "first unknown", "last", "status"], rows)


if __name__ == "__main__":
    options = arguments()
    run_main("xcheck", lambda report: body(report, options), options.output)
