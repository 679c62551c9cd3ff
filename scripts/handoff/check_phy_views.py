#!/usr/bin/env python3
# ============================================================================
# check_phy_views.py
# PHY views timed against the block's own view
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "reports"))
from phy_views import Fail, budgets  # noqa: E402
from report_common import CannotRun, need_file, run_main  # noqa: E402

MODULE = re.compile(r"module\s+(\w+)\s*\((.*?)\);", re.DOTALL)
PORT = re.compile(r"(input|output)\s+(\[15:0\]\s+)?(\w+)")
TOLERANCE = 0.01


def arguments():
    parser = argparse.ArgumentParser(description="Lane budgets seen through the PHY views at the block's pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--verilog", required=True, help="PHY black boxes")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--block-lib", required=True, help="one of the block's functional timing views")
    parser.add_argument("--sdc", required=True, help="the block's resolved functional SDC")
    parser.add_argument("--work", required=True, help="folder for the netlist, script and log")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


# ---------------------------------------------------------------- die netlist
def die_netlist(top, modules):
    """Every PHY black box wired by port name to one instance of the block."""
    wires = {}
    instances = []
    for module, ports in modules:
        connections = ", ".join(f".{name}({name})" for _, _, name in ports)
        instances.append(f"  {module} u_{module} ({connections});")
        for _, width, name in ports:
            wires[name] = width
    block = ", ".join(f".{name}({name})" for name in sorted(wires))
    lines = ["module die ();"]
    lines += [f"  wire {width or ''}{name};" for name, width in sorted(wires.items())]
    lines += instances + [f"  {top} u_block ({block});", "endmodule", ""]
    return "\n".join(lines), wires


def body(report, options):
    modules = []
    for match in MODULE.finditer(need_file(options.verilog, "PHY black boxes").read_text()):
        modules.append((match[1], PORT.findall(match[2])))
    if not modules:
        raise CannotRun(f"{options.verilog} holds no module")
    try:
        delays, clocks, _ = budgets(need_file(options.sdc, "resolved SDC"))
    except Fail as error:
        raise CannotRun(str(error))
    period = {}
    for line in pathlib.Path(options.sdc).read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            period[match[1]] = float(match[2])

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist, wires = die_netlist(options.top, modules)
    (work / "die.v").write_text(netlist)
    receive = [f"{name}[{bit}]" for name in sorted(wires) if name.startswith("rx_data_") for bit in range(16)]
    transmit = [f"{name}[{bit}]" for name in sorted(wires) if name.startswith("tx_data_") for bit in range(16)]
    owner = {name: module for module, ports in modules for _, _, name in ports}

    # ---------------------------------------------------------------- timing session
    script = [f"read_liberty -max {pathlib.Path(need_file(options.late, 'late PHY view')).resolve()}",
              f"read_liberty -min {pathlib.Path(need_file(options.early, 'early PHY view')).resolve()}",
              f"read_liberty {pathlib.Path(need_file(options.block_lib, 'block view')).resolve()}",
              f"read_verilog {(work / 'die.v').resolve()}", "link_design die"]
    for name in sorted(wires):
        if re.fullmatch(r"(rx|tx)_clk_\d+", name):
            if name not in period:
                raise CannotRun(f"the SDC creates no clock {name}")
            script.append(f"create_clock -name {name} -period {period[name]} [get_pins u_{owner[name]}/{name}]")
    # The arrival properties crash sta before the first timing update.
    script.append("report_wns")
    for pin in receive:
        script.append(f'puts "receive {pin} [get_property [get_pins {{u_block/{pin}}}] arrival_max_rise] '
                      f'[get_property [get_pins {{u_block/{pin}}}] arrival_min_rise]"')
    for pin in transmit:
        phy = f"u_{owner[pin.split('[')[0]]}/{pin}"
        script.append(f'puts "transmit {pin} [get_property [get_pins {{{phy}}}] arrival_max_rise] '
                      f'[get_property [get_pins {{{phy}}}] slack_max_rise] '
                      f'[get_property [get_pins {{{phy}}}] arrival_min_rise] '
                      f'[get_property [get_pins {{{phy}}}] slack_min_rise]"')
    (work / "check.tcl").write_text("\n".join(script) + "\n")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(work / "check.tcl")],
                                capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        raise CannotRun("sta is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun("sta ran past 300 s")
    (work / "check.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise CannotRun(f"sta stopped (exit {result.returncode}): {' | '.join(errors[:3])}, see {work / 'check.log'}")

    # ---------------------------------------------------------------- budgets at the pins
    seen = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("receive", "transmit"):
            try:
                seen[words[1]] = [float(value) for value in words[2:]]
            except ValueError:
                raise CannotRun(f"sta gave no timing for {words[1]}: '{line}'")
    rows = []
    wrong = []
    for pin in receive:
        if pin not in seen:
            raise CannotRun(f"sta printed nothing for {pin}")
        late, early = seen[pin]
        want_late, want_early = delays[pin][("input", "max")][0], delays[pin][("input", "min")][0]
        if abs(late - want_late) > TOLERANCE or abs(early - want_early) > TOLERANCE:
            wrong.append(f"{pin} arrives {early:g} to {late:g} ps after its clock, the SDC says {want_early:g} to {want_late:g}")
    for pin in transmit:
        if pin not in seen:
            raise CannotRun(f"sta printed nothing for {pin}")
        late_arrival, late_slack, early_arrival, early_slack = seen[pin]
        clock = delays[pin][("output", "max")][1]
        setup = period[clock] - (late_arrival + late_slack)
        hold = early_arrival - early_slack
        want_setup, want_hold = delays[pin][("output", "max")][0], -delays[pin][("output", "min")][0]
        if abs(setup - want_setup) > TOLERANCE or abs(hold - want_hold) > TOLERANCE:
            wrong.append(f"{pin} must arrive {setup:g} ps before and hold {hold:g} ps after {clock}, "
                         f"the SDC says {want_setup:g} and {want_hold:g}")
    first_receive, first_transmit = receive[0], transmit[0]
    rows.append([f"receive ({len(receive)} bits)", f"{seen[first_receive][1]:g} to {seen[first_receive][0]:g} ps after rx_clk",
                 "launch seen at the block's pins"])
    setup = period[delays[first_transmit][("output", "max")][1]] - sum(seen[first_transmit][0:2])
    rows.append([f"transmit ({len(transmit)} bits)", f"setup {setup:g} ps, hold {seen[first_transmit][2] - seen[first_transmit][3]:g} ps",
                 "check at the PHY's pins"])

    report.title("PHY views against the block's view")
    report.text(f"{len(modules)} PHY black boxes from {options.verilog}, wired by port name to {options.top}",
                f"({options.block_lib}), read by sta with {options.late} as the late and {options.early}",
                "as the early library. Every lane bit must see the delays of the block's resolved SDC.", "")
    report.table(["lanes", "seen", "where"], rows)
    for text in wrong[:20]:
        report.text(text)
    if wrong:
        report.miss(f"{len(wrong)} lane bits see other budgets than the SDC's")


if __name__ == "__main__":
    options = arguments()
    run_main("phy_views", lambda report: body(report, options), options.output)
