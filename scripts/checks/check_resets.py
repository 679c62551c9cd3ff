#!/usr/bin/env python3
# ============================================================================
# check_resets.py
# Register sources of every crossing's core-side reset
# ============================================================================

import argparse
import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]

DESIGNS     = ["designs/ilb_link.json", "designs/kerikeri_ilb.json"]
MACRO       = "fakeregfile_128x64"
MACRO_MODEL = "tb/models/fakeregfile_128x64.sv"
RESET_NET   = "core_side_rst_n"

# ---------------------------------------------------------------- cell kinds
ASYNC_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr", "$adlatch", "$dlatchsr"}
LATCHES         = {"$dlatch"}
REGISTERS       = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2"}
STATIC_INPUTS   = {"scan_mode", "scan_en"}


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Checks that no asynchronously cleared register reaches a crossing's core-side reset")
    parser.add_argument("--design", nargs="+", default=DESIGNS, help="design descriptions naming the RTL")
    parser.add_argument("--work", default=None, help="folder for the netlists")
    parser.add_argument("--timeout", type=int, default=300)
    return parser.parse_args()


# ---------------------------------------------------------------- netlist
def elaborate(design_file, work, timeout):
    design = json.loads((ROOT / design_file).read_text())
    top = design["top"]
    files = [MACRO_MODEL] + design["files"]
    for name in files:
        if not (ROOT / name).is_file():
            raise CannotRun(f"{name} of {design_file} is missing")
    netlist = pathlib.Path(work) / f"{top}.resets.json"
    script = f"read_slang {' '.join(files)} --top {top} --blackboxed-module {MACRO}; proc; write_json {netlist}"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("yosys is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {timeout} s on {design_file}")
    if result.returncode != 0 or not netlist.is_file():
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        raise CannotRun(f"yosys failed on {design_file}: " + " | ".join(lines[:8]))
    return top, json.loads(netlist.read_text())["modules"][top]


# ---------------------------------------------------------------- fan-in cone
def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or len(label) < len(names[bit]):
                names[bit] = label
    return names


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    driven[bit] = name
    return driven


def input_ports(module):
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name
    return ports


def cell_inputs(cell):
    for port, direction in cell["port_directions"].items():
        if direction == "input":
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    yield bit


# Walks back from one reset net through logic and stops at registers. Each
# finding carries the named nets on its way, from the source to the reset.
def cone_findings(module, start, driven, ports, names):
    findings = []
    parent = {bit: None for bit in start}
    queue = list(start)
    while queue:
        bit = queue.pop(0)
        cell_name = driven.get(bit)
        kind = None
        if cell_name is None:
            port = ports.get(bit)
            if port is not None and port not in STATIC_INPUTS:
                kind = f"input port {port}"
        else:
            cell = module["cells"][cell_name]
            cell_type = cell["type"]
            if cell_type in ASYNC_REGISTERS:
                kind = f"{cell_type} with an asynchronous set or clear"
            elif cell_type in LATCHES:
                kind = "latch"
            elif not cell_type.startswith("$"):
                kind = f"instance of {cell_type}"
            elif cell_type not in REGISTERS:
                for source in cell_inputs(cell):
                    if source not in parent:
                        parent[source] = bit
                        queue.append(source)
        if kind is None:
            continue
        path = []
        step = bit
        while step is not None:
            if step in names:
                path.append(names[step])
            step = parent[step]
        findings.append((kind, path))
    return findings


def check(top, module):
    names = bit_names(module)
    driven = drivers(module)
    ports = input_ports(module)
    resets = sorted(name for name, net in module["netnames"].items() if name.split(".")[-1] == RESET_NET)
    if not resets:
        raise CannotRun(f"no {RESET_NET} found in {top}")
    misses = []
    for reset in resets:
        findings = cone_findings(module, module["netnames"][reset]["bits"], driven, ports, names)
        for kind, path in findings:
            misses.append(f"{top}: {kind} drives {reset}: " + " -> ".join(path))
    return resets, misses


# ---------------------------------------------------------------- main
def main():
    args = arguments()
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or scratch
        pathlib.Path(work).mkdir(parents=True, exist_ok=True)
        for design_file in args.design:
            try:
                top, module = elaborate(design_file, work, args.timeout)
                resets, misses = check(top, module)
            except CannotRun as problem:
                print(f"cannot run: {problem}")
                failed = True
                continue
            print(f"{top}: {len(resets)} crossing resets, {len(misses)} findings")
            for line in misses:
                print(f"  miss: {line}")
            failed = failed or bool(misses)
    print("CHECK-RESETS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
