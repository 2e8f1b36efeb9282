#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_gates.py
# Clock gate test enables and clocks in gate netlists
# ---------------------------------------------------------------------

import argparse
import sys

from scan_chains import NetlistError, Level, is_register, pass_through, read_design

GATE_CELL = "sg13g2_slgcp_1"
TRACE_LIMIT = 64


# =====================================================================
# Source of a net
# =====================================================================
def source(level, net):
    """Driver reached through buffers and inverters, and its inversion."""
    inverted = False
    for _ in range(TRACE_LIMIT):
        driver = level.driver(net)
        if driver is None:
            return ("undriven", net), inverted
        if driver[0] in ("constant", "port"):
            return driver, inverted
        instance, pin = driver
        through = pass_through(level.library[level.cells[instance]])
        if through is None:
            return driver, inverted
        inverted ^= through[1]
        net = level.input_net(instance, through[0])
    raise NetlistError(f"{level.module.name}: more than {TRACE_LIMIT} buffers before net {net}")


def describe(level, driver, inverted):
    kind, name = driver
    if kind == "undriven":
        text = f"undriven net {name}"
    elif kind == "constant":
        text = f"constant {name.lstrip(chr(39))}"
    elif kind == "port":
        text = f"port {name}"
    else:
        text = f"{level.cells[kind]} {kind}.{name}"
    return text + (", inverted" if inverted else "")


def from_port(level, net, port):
    driver, inverted = source(level, net)
    return driver == ("port", port) and not inverted, describe(level, driver, inverted)


# =====================================================================
# One level
# =====================================================================
def check_level(name, modules, library, options, problems, levels):
    module = modules[name]
    for cell_name, _, _ in module.instances:
        if cell_name in modules and cell_name not in levels:
            check_level(cell_name, modules, library, options, problems, levels)
    levels[name] = (0, 0)

    level = Level(module, library)
    for port in (options.clock, options.enable):
        if module.directions.get(port) != "input":
            problems.append(f"{name}: no input port {port}")
            return

    # test enable and clock of each gate
    gates = sorted(instance for instance, cell in level.cells.items() if cell == GATE_CELL)
    for gate in gates:
        good, text = from_port(level, level.input_net(gate, "SCE"), options.enable)
        if not good:
            problems.append(f"{name}: {gate} SCE from {text}, not {options.enable}")
        good, text = from_port(level, level.input_net(gate, "CLK"), options.clock)
        if not good:
            problems.append(f"{name}: {gate} CLK from {text}, not {options.clock}")

    # clock of each register, direct or through a gate
    gated = {gate: 0 for gate in gates}
    direct = 0
    for instance, cell_name in level.cells.items():
        if cell_name in modules or not is_register(library[cell_name]):
            continue
        driver, inverted = source(level, level.input_net(instance, "CLK"))
        if driver == ("port", options.clock) and not inverted:
            direct += 1
        elif driver[0] in gated and driver[1] == "GCLK" and not inverted:
            gated[driver[0]] += 1
        else:
            problems.append(f"{name}: register {instance} clocked from {describe(level, driver, inverted)}")

    # clock and test enable of each block
    blocks = sorted(instance for instance, cell in level.cells.items() if cell in modules)
    for block in blocks:
        for port in (options.clock, options.enable):
            good, text = from_port(level, level.input_net(block, port), port)
            if not good:
                problems.append(f"{name}: block {block} {port} from {text}")

    unused = [gate for gate, count in gated.items() if count == 0]
    if unused:
        problems.append(f"{name}: {len(unused)} gates clock no register, first {unused[0]}")

    print(f"{name}: {len(gates)} gates clock {sum(gated.values())} registers, "
          f"{direct} registers on {options.clock}, {len(blocks)} blocks")
    for gate in gates:
        print(f"  {gate.lstrip(chr(92)):<60} {gated[gate]:>5}")
    levels[name] = (len(gates), sum(gated.values()))


# =====================================================================
# Report
# =====================================================================
def main():
    arguments = argparse.ArgumentParser(description="Clock gate test enables and clocks of a gate netlist")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--clock", default="clk")
    arguments.add_argument("--enable", default="scan_en")
    arguments.add_argument("--model", action="append", required=True, help="cell or macro models, repeated")
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    problems = []
    try:
        library, modules = read_design(options.top, options.model, options.netlists)
        if GATE_CELL not in library:
            raise NetlistError(f"no model of {GATE_CELL}")
        levels = {}
        check_level(options.top, modules, library, options, problems, levels)
    except (OSError, NetlistError, ValueError, IndexError, KeyError) as error:
        print(f"scan gates: FAIL: {error}")
        return 1

    for problem in problems:
        print(f"scan gates: {problem}")
    if problems:
        print(f"scan gates: FAIL: {len(problems)} problems, first {problems[0]}")
        return 1
    counts = ", ".join(f"{name} {gates} gates on {registers} registers"
                       for name, (gates, registers) in reversed(list(levels.items())))
    print(f"scan gates: {counts}, SCE from {options.enable} and CLK from {options.clock}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
