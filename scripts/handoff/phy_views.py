#!/usr/bin/env python3
# ============================================================================
# phy_views.py
# PHY black boxes and interface timing, one per link
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(min|max)\b.*"
                   r"\[get_ports\s+\{(\S+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+\{(\S+)\}\]\s*$")
LOAD = re.compile(r"^set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+\{(\S+)\}\]\s*$")


def arguments():
    parser = argparse.ArgumentParser(description="PHY side of each link as the block assumes it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", required=True, help="lane pin table of pin_order.py")
    parser.add_argument("--sdc", required=True, help="the block's resolved functional SDC")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--late", required=True, help="Liberty with the latest launch")
    parser.add_argument("--early", required=True, help="Liberty with the earliest launch")
    return parser.parse_args()


class Fail(Exception):
    pass


# ---------------------------------------------------------------- inputs
def links(path):
    """{link: {"lanes": [lane], "clock": port, "reset": port}} from the pin table."""
    found = {}
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise Fail(f"{path} lists no pin")
    by_partition = {}
    for row in rows:
        by_partition.setdefault(row["partition"], []).append(row)
    for partition, members in by_partition.items():
        ports = {row["port"] for row in members}
        clocks = sorted(port for port in ports if re.fullmatch(r"tx_clk_\d+", port))
        if len(clocks) != 1:
            raise Fail(f"{partition} has the transmit clocks {clocks or 'none'}, one expected")
        link = int(clocks[0].rsplit("_", 1)[1])
        lanes = sorted({int(port.rsplit("_", 1)[1]) for port in ports if port.startswith(("rx_", "tx_data_"))})
        for lane in lanes:
            for port in (f"rx_clk_{lane}", f"rx_rst_n_{lane}", f"rx_data_{lane}", f"tx_data_{lane}"):
                if port not in ports:
                    raise Fail(f"{partition} has lane {lane} without {port}")
            for port in (f"rx_data_{lane}", f"tx_data_{lane}"):
                bits = sorted(int(row["bit"]) for row in members if row["port"] == port)
                if bits != list(range(16)):
                    raise Fail(f"{port} has the bits {bits}, 0 to 15 expected")
        if f"tx_rst_n_{link}" not in ports:
            raise Fail(f"{partition} has no tx_rst_n_{link}")
        found[link] = {"lanes": lanes, "clock": f"tx_clk_{link}", "reset": f"tx_rst_n_{link}", "partition": partition}
    return found


def budgets(path):
    """Delays per port bit and side, clock of each, and the clock ports."""
    delays = {}
    clocks = {}
    loads = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = DELAY.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            delays.setdefault(port, {})[(kind, side)] = (float(value), clock)
            continue
        match = CLOCK.match(line)
        if match:
            clocks[match[1]] = match[2]
            continue
        match = LOAD.match(line)
        if match:
            loads[match[2]] = float(match[1])
    if not delays or not clocks:
        raise Fail(f"{path} sets no port delay or no clock")
    return delays, clocks, loads


def lane_budget(delays, clocks, loads, port, kind, clock_port):
    """One value per side for all 16 bits of a lane port, against the expected clock."""
    values = {}
    for bit in range(16):
        name = f"{port}[{bit}]"
        for side in ("max", "min"):
            if (kind, side) not in delays.get(name, {}):
                raise Fail(f"the SDC sets no {side} {kind} delay on {name}")
            value, clock = delays[name][(kind, side)]
            if clocks.get(clock) != clock_port:
                raise Fail(f"{name} is timed on {clock}, not on the clock of port {clock_port}")
            if values.setdefault(side, value) != value:
                raise Fail(f"{port} has {side} {kind} delays of {values[side]} and {value} ps")
    if kind == "output":
        lane_loads = {loads.get(f"{port}[{bit}]") for bit in range(16)}
        if len(lane_loads) != 1 or None in lane_loads:
            raise Fail(f"{port} has the loads {sorted(lane_loads, key=str)}, one for every bit expected")
        values["load"] = lane_loads.pop()
    return values


# ---------------------------------------------------------------- views
def verilog(top, link, lanes, header):
    ports = []
    for lane in lanes:
        ports += [("output", "", f"rx_clk_{lane}"), ("output", "", f"rx_rst_n_{lane}"),
                  ("output", "[15:0] ", f"rx_data_{lane}")]
    ports += [("output", "", link["clock"]), ("output", "", link["reset"])]
    ports += [("input", "[15:0] ", f"tx_data_{lane}") for lane in lanes]
    body = ",\n".join(f"  {direction:<6} {width:<7}{name}" for direction, width, name in ports)
    return f"{header}(* blackbox *)\nmodule {top}_phy_{link['number']} (\n{body}\n);\nendmodule\n"


def scalar(indent, table, value):
    return [f"{indent}{table} (scalar) {{", f'{indent}  values ("{value + 0.0:g}");', f"{indent}}}"]


def liberty_cell(top, link, lanes, lane_values, side):
    cell = [f"  cell ({top}_phy_{link['number']}) {{", "    interface_timing : true;", "    dont_touch : true;",
            "    dont_use : true;"]
    for lane in lanes:
        receive = lane_values[lane]["receive"]
        cell += [f"    pin (rx_clk_{lane}) {{", "      direction : output;", "    }",
                 f"    pin (rx_rst_n_{lane}) {{", "      direction : output;", "    }",
                 f"    bus (rx_data_{lane}) {{", "      bus_type : lane_bus;", "      direction : output;",
                 "      timing () {", f'        related_pin : "rx_clk_{lane}";', "        timing_type : rising_edge;"]
        for edge in ("rise", "fall"):
            cell += scalar("        ", f"cell_{edge}", receive[side])
            cell += scalar("        ", f"{edge}_transition", 0.0)
        cell += ["      }", "    }"]
    cell += [f"    pin ({link['clock']}) {{", "      direction : output;", "    }",
             f"    pin ({link['reset']}) {{", "      direction : output;", "    }"]
    for lane in lanes:
        transmit = lane_values[lane]["transmit"]
        cell += [f"    bus (tx_data_{lane}) {{", "      bus_type : lane_bus;", "      direction : input;",
                 f"      capacitance : {transmit['load']:g};"]
        for check, value in (("setup_rising", transmit["max"]), ("hold_rising", -transmit["min"])):
            cell += ["      timing () {", f'        related_pin : "{link["clock"]}";', f"        timing_type : {check};"]
            cell += scalar("        ", "rise_constraint", value)
            cell += scalar("        ", "fall_constraint", value)
            cell += ["      }"]
        cell += ["    }"]
    cell.append("  }")
    return cell


def liberty(top, name, cells, comment):
    lines = [f"library ({name}) {{", f'  comment : "{comment}";', "  delay_model : table_lookup;",
             '  time_unit : "1ps";', '  voltage_unit : "1V";', '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1pW";', "  capacitive_load_unit (1,ff);",
             "  type (lane_bus) {", "    base_type : array;", "    data_type : bit;", "    bit_width : 16;",
             "    bit_from : 15;", "    bit_to : 0;", "    downto : true;", "  }"]
    for cell in cells:
        lines += cell
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    options = arguments()
    try:
        found = links(options.pins)
        delays, clocks, loads = budgets(options.sdc)
        modules = []
        cells = {"late": [], "early": []}
        header = (f"// {options.top} PHY side, one black box per link. Written by scripts/handoff/phy_views.py\n"
                  f"// from the block's lane pins and functional constraints.\n\n")
        for number in sorted(found):
            link = dict(found[number], number=number)
            lane_values = {}
            for lane in link["lanes"]:
                lane_values[lane] = {
                    "receive": lane_budget(delays, clocks, loads, f"rx_data_{lane}", "input", f"rx_clk_{lane}"),
                    "transmit": lane_budget(delays, clocks, loads, f"tx_data_{lane}", "output", link["clock"]),
                }
            modules.append(verilog(options.top, link, link["lanes"], header if not modules else ""))
            for side, key in (("late", "max"), ("early", "min")):
                cells[side].append(liberty_cell(options.top, link, link["lanes"], lane_values, key))
    except (Fail, OSError, KeyError, ValueError) as error:
        print(f"phy_views: FAIL, {error}")
        return 1

    pathlib.Path(options.verilog).write_text("\n".join(modules))
    for side, path in (("late", options.late), ("early", options.early)):
        comment = (f"{options.top} PHY side, {side} launch, written by scripts/handoff/phy_views.py; "
                   f"output transitions are ideal")
        pathlib.Path(path).write_text(liberty(options.top, f"{options.top}_phy_{side}", cells[side], comment))
    first = lane_values[min(lane_values)]
    print(f"phy_views: {len(found)} links, receive launch {first['receive']['min']:g} to {first['receive']['max']:g} ps "
          f"after rx_clk, transmit setup {first['transmit']['max']:g} ps and hold {-first['transmit']['min'] + 0.0:g} ps "
          f"to tx_clk, written to {options.verilog}, {options.late} and {options.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
