#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state Icarus check of control outputs after reset
# ============================================================================

import argparse
import json
import subprocess

import report_common
from report_common import CannotRun, ROOT, TCL_DIR, need_file, run_main

BENCH = TCL_DIR / "xcheck_tb.sv"
SRAM_MODEL = "tb/models/fakeregfile_128x64.sv"
CONTROLS = ["in0_ready", "in1_ready", "out0_valid", "out1_valid", "reg_ack"]


def arguments():
    parser = argparse.ArgumentParser(description="Four-state check of control outputs after reset")
    parser.add_argument("--design", default="designs/kerikeri_ilb.json", help="design description naming the RTL")
    parser.add_argument("--files", nargs="+", default=None, help="sources in place of the design's RTL")
    parser.add_argument("--frontend", choices=["rtl", "yosys"], default="rtl",
                        help="rtl: Icarus reads the sources; yosys: Yosys elaborates them first")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--output", default=None)
    return parser.parse_args()


def run(command, what, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s")
    output = result.stdout + result.stderr
    if result.returncode != 0:
        lines = [line for line in output.splitlines() if line.strip()]
        raise CannotRun(f"{what} failed (exit {result.returncode}): " + " | ".join(lines[:8]))
    return output


def body(report, options):
    work = report_common.work_dir / "xcheck"
    work.mkdir(parents=True, exist_ok=True)

    # ---------------------------------------------------------------- sources
    if options.files:
        sources = [str(need_file(path, "source")) for path in options.files]
    else:
        design = json.loads(need_file(options.design, "design description").read_text())
        sources = [str(need_file(path, "RTL file")) for path in design["files"]]
        sources.append(str(need_file(SRAM_MODEL, "SRAM model")))

    # Icarus lacks variable indices into multi-dimensional packed arrays, so
    # the yosys front end elaborates the RTL into plain Verilog first. Its
    # muxes merge an unknown select, which is the more pessimistic reading.
    if options.frontend == "yosys":
        elaborated = work / "kerikeri_ilb.elaborated.v"
        script = (f"read_slang {' '.join(sources)} --top kerikeri_ilb; hierarchy -top kerikeri_ilb; "
                  f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
        run(["yosys", "-q", "-p", script], "yosys elaboration", options.timeout)
        sources = [str(elaborated)]

    # ---------------------------------------------------------------- simulation
    program = work / "xcheck.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "xcheck_tb"] + sources + [str(BENCH)],
        "iverilog", options.timeout)
    output = run(["vvp", "-n", str(program)], "vvp", options.timeout)
    (work / "xcheck.log").write_text(output)

    # ---------------------------------------------------------------- results
    found = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("XCHECK DONE"):
            done = True
        elif line.startswith("XCHECK "):
            if len(fields) != 5:
                raise CannotRun(f"unparsed line: {line}")
            found[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
    if not done or sorted(found) != sorted(CONTROLS):
        raise CannotRun(f"the bench ended early or checked {sorted(found)}")

    rows = []
    for name in CONTROLS:
        samples, unknown, first = found[name]
        status = "met"
        if unknown:
            status = "MISS"
            report.miss(f"{name} is X or Z in {unknown} of {samples} cycles, first at time {first}")
        rows.append([name, samples, unknown, first if unknown else "-", status])

    report.title("Control outputs after reset")
    report.text("All resets are asserted for 20 core cycles with every clock running, then released together.",
                "Each control output is sampled at every falling core clock edge from the release on.",
                "Lanes are looped back, fabric inputs are idle and the egress ports are ready.",
                f"Front end: {options.frontend}.", "")
    report.table(["output", "cycles", "unknown", "first unknown", "status"], rows)


if __name__ == "__main__":
    options = arguments()
    run_main("xcheck", lambda report: body(report, options), options.output)
