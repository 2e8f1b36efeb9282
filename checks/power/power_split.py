#!/usr/bin/env python3
# ---------------------------------------------------------------------
# power_split.py
# Per-instance power by kind, unit and clock sub-tree
# ---------------------------------------------------------------------

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_chains import Level, NetlistError, parse_models, parse_netlist
from enable_duty import form, natural, rst_table, spread

TOLERANCE_MW = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = [
    ("register", "Registers"),
    ("trunk", "Clock tree, trunk"),
    ("subtree", "Clock tree, gated sub-trees"),
    ("gate", "Clock gates"),
    ("sram", "SRAMs"),
    ("buffer", "Repair and port buffers"),
    ("hold", "Hold delay cells"),
    ("physical", "Antenna, tie, fill, decap"),
    ("logic", "Logic"),
    ("spare", "Spare cells"),
    ("block", "Blocks (own run)"),
]
KIND_NAMES = dict(KINDS)

FAMILIES = [
    ("register", re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)$")),
    ("gate", re.compile(r"sg13g2_s?lgcp_\d+$")),
    ("hold", re.compile(r"sg13g2_dlygate\w+$")),
    ("physical", re.compile(r"sg13g2_(antennanp|tiehi|tielo|fill_\d+|decap_\d+)$")),
    ("buffer", re.compile(r"sg13g2_(buf|inv)_\d+$")),
    ("logic", re.compile(r"sg13g2_(a\d+oi?|o\d+ai?|nand\d+b?|nor\d+b?|and\d+|or\d+|xor\d+|xnor\d+"
                         r"|mux\d+|ebufn|einvn)_\d+$")),
    ("sram", re.compile(r"RM_IHPSG13_\w+$")),
]

# Cells that the layout adds without a netlist connection
UNCONNECTED = re.compile(r"sg13g2_(antennanp|fill_\d+|decap_\d+)$")

# Spare clusters of the base layers, a kind of their own whatever the cell
SPARE = re.compile(r"spare_\w+$")


class SplitError(Exception):
    pass


# =====================================================================
# Inputs
# =====================================================================
class Row:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total", "kind", "unit", "owner")

    def __init__(self, name, cell, values):
        self.name = name
        self.cell = cell
        self.internal, self.switching, self.leakage, self.total = values
        self.kind = None
        self.unit = None
        self.owner = None


def read_power(path):
    rows = {}
    file_sum = 0.0
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SplitError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} wanted")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: a power figure is not a number")
            if abs(values[3] - sum(values[:3])) > 1e-6 * abs(values[3]) + 1e-15:
                raise SplitError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise SplitError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = Row(fields[0], fields[1], values)
            file_sum += values[3]
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows, file_sum


def read_level(netlist_path, model_paths, top):
    library = {}
    for path in model_paths:
        with open(path) as file:
            library.update(parse_models(file.read()))
    with open(netlist_path) as file:
        modules = parse_netlist(file.read())
    if top is None:
        if len(modules) != 1:
            raise SplitError(f"{netlist_path} holds {len(modules)} modules, name one with --top")
        top = next(iter(modules))
    if top not in modules:
        raise SplitError(f"{netlist_path} has no module {top}")
    for name, module in modules.items():
        library.setdefault(name, module)
    return Level(modules[top], library), modules[top]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def family(cell, blocks):
    for kind, pattern in FAMILIES:
        if pattern.match(cell):
            return kind
    if cell in blocks:
        return "block"
    return None


# =====================================================================
# Clock tree
# =====================================================================
class Clock:
    """Clock nets traced from the port through buffers, inverters and gates."""

    def __init__(self, level, cells, port):
        self.owner = {}
        self.sinks = {}
        self.fanout = {}
        self.driver_of = {}
        loads = {}
        outputs = {}
        for raw, pins in level.connections.items():
            model = level.library[level.cells[raw]]
            instance = plain(raw)
            for pin_bit, net in pins.items():
                pin = re.sub(r"\[\d+\]$", "", pin_bit)
                root = level.nets.find(net)
                if model.directions.get(pin) == "output":
                    outputs.setdefault(instance, {})[pin] = root
                else:
                    loads.setdefault(root, []).append((instance, pin))

        start = level.nets.find(port)
        if start not in loads:
            raise SplitError(f"clock port {port} drives nothing")
        queue = [(start, None, "port")]
        seen = set()
        while queue:
            net, gate, driver = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = loads.get(net, [])
            self.fanout[net] = len(sinks)
            for instance, pin in sinks:
                self.driver_of[(instance, pin)] = (driver, net)
                kind = cells[instance]
                if kind == "buffer" and pin == "A":
                    self.owner[instance] = gate
                    for out in outputs.get(instance, {}).values():
                        queue.append((out, gate, instance))
                elif kind == "gate" and pin == "CLK":
                    self.owner[instance] = instance
                    queue.append((outputs[instance]["GCLK"], instance, instance))
                else:
                    self.sinks[instance] = gate


# =====================================================================
# Classification
# =====================================================================
def unit_of(name, kind):
    """First level of the hierarchy as the instance name gives it."""
    if "." in name:
        return name.split(".")[0]
    if kind in ("register", "gate", "sram") and not name.startswith("_"):
        return "(own)"
    if kind == "block":
        return name
    if kind == "spare":
        return "(spares)"
    return None


def classify(rows, level, blocks, clock_port):
    cells = {}
    for instance, cell in level.cells.items():
        name = plain(instance)
        row = rows.get(name)
        if row is None:
            raise SplitError(f"netlist instance {name} is not in the power file")
        if row.cell != cell:
            raise SplitError(f"{name} is {cell} in the netlist and {row.cell} in the power file")
        kind = family(cell, blocks)
        if kind is None:
            raise SplitError(f"can't classify {name} of cell {cell}")
        cells[name] = kind

    clock = Clock(level, cells, clock_port)
    for row in rows.values():
        kind = cells.get(row.name)
        if kind is None:
            kind = family(row.cell, blocks)
            if kind is None or not UNCONNECTED.match(row.cell):
                raise SplitError(f"can't classify {row.name} of cell {row.cell}: not in the netlist")
        if SPARE.match(row.name):
            kind = "spare"
        elif kind == "buffer" and row.name in clock.owner:
            owner = clock.owner[row.name]
            kind = "subtree" if owner else "trunk"
            row.owner = owner
        row.kind = kind
        row.unit = unit_of(row.name, kind)
        if kind == "subtree":
            row.unit = unit_of(row.owner, "gate")
    return clock


# =====================================================================
# Tables
# =====================================================================
def mw(watts):
    return f"{watts * 1e3:.2f}"


def kind_table(rows, total):
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind, _ in KINDS}
    for row in rows.values():
        entry = sums[row.kind]
        entry[0] += 1
        entry[1] += row.internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += row.total
    table = []
    for kind, label in KINDS:
        count, internal, switching, leakage, power = sums[kind]
        if count:
            table.append((label, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(power),
                          f"{100.0 * power / total:.1f}"))
    summed = sum(entry[4] for entry in sums.values())
    footer = ("Total", f"{sum(entry[0] for entry in sums.values()):,}",
              mw(sum(entry[1] for entry in sums.values())), mw(sum(entry[2] for entry in sums.values())),
              mw(sum(entry[3] for entry in sums.values())), mw(summed), "100.0")
    header = ("Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %")
    return rst_table(header, table, footer), summed


def unit_table(rows):
    columns = [("register", "Registers"), ("clock", "Gates, sub-trees"), ("sram", "SRAMs"), ("other", "Other")]
    sums = {}
    for row in rows.values():
        unit = row.unit or "unassigned"
        entry = sums.setdefault(unit, {"cells": 0, "register": 0.0, "clock": 0.0, "sram": 0.0, "other": 0.0})
        entry["cells"] += 1
        column = "other"
        if row.kind in ("register", "sram"):
            column = row.kind
        elif row.kind in ("gate", "subtree"):
            column = "clock"
        entry[column] += row.total
    order = sorted((unit for unit in sums if unit != "unassigned"),
                   key=lambda unit: -sum(sums[unit][column] for column, _ in columns))
    if "unassigned" in sums:
        order.append("unassigned")
    table = []
    for unit in order:
        entry = sums[unit]
        table.append([unit, f"{entry['cells']:,}"] + [mw(entry[column]) for column, _ in columns]
                     + [mw(sum(entry[column] for column, _ in columns))])
    footer = ["Total", f"{sum(entry['cells'] for entry in sums.values()):,}"]
    footer += [mw(sum(entry[column] for entry in sums.values())) for column, _ in columns]
    footer.append(mw(sum(entry[column] for entry in sums.values() for column, _ in columns)))
    header = ["Unit", "Cells"] + [f"{label} mW" for _, label in columns] + ["Total mW"]
    return rst_table(header, table, footer)


def unassigned_table(rows):
    sums = {}
    for row in rows.values():
        if row.unit is None:
            entry = sums.setdefault(row.kind, [0, 0.0])
            entry[0] += 1
            entry[1] += row.total
    table = [(KIND_NAMES[kind], f"{sums[kind][0]:,}", mw(sums[kind][1])) for kind, _ in KINDS if kind in sums]
    return rst_table(("Kind, no unit in the name", "Cells", "Total mW"), table)


def buffer_table(rows):
    sums = {}
    for row in rows.values():
        if row.kind == "buffer":
            origin = "synthesis" if re.fullmatch(r"_\d+_", row.name) else re.sub(r"_?\d+$", "", row.name)
            entry = sums.setdefault(origin, [0, 0.0])
            entry[0] += 1
            entry[1] += row.total
    table = [(origin, f"{count:,}", mw(power)) for origin, (count, power) in
             sorted(sums.items(), key=lambda item: -item[1][1])]
    return rst_table(("Buffers off the clock, by name", "Cells", "Total mW"), table)


def spare_table(rows):
    sums = {}
    for row in rows.values():
        if row.kind == "spare":
            entry = sums.setdefault(row.cell, [0, 0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += row.switching > 0.0
            entry[2] += row.internal
            entry[3] += row.switching
            entry[4] += row.leakage
            entry[5] += row.total
    if not sums:
        return "No spare cells."

    def uw(watts):
        return f"{watts * 1e6:.2f}"

    table = [(cell, f"{entry[0]:,}", entry[1]) + tuple(uw(value) for value in entry[2:])
             for cell, entry in sorted(sums.items())]
    footer = ("Total", f"{sum(entry[0] for entry in sums.values()):,}", sum(entry[1] for entry in sums.values()))
    footer += tuple(uw(sum(entry[column] for entry in sums.values())) for column in range(2, 6))
    header = ("Spare cell", "Cells", "Switching", "Internal uW", "Switching uW", "Leakage uW", "Total uW")
    lines = [rst_table(header, table, footer)]
    switching = sorted(row.name for row in rows.values() if row.kind == "spare" and row.switching > 0.0)
    if switching:
        lines.append("")
        lines.append(f"Spare cells that switch: {len(switching)}, " + " ".join(switching[:10])
                     + (" ..." if len(switching) > 10 else ""))
    return "\n".join(lines)


def clock_table(rows, clock):
    parts = {}

    def part(key):
        return parts.setdefault(key, {"gates": 0, "cells": 0, "power": 0.0, "registers": 0,
                                      "register_power": 0.0, "other": 0})

    for row in rows.values():
        if row.kind == "trunk":
            entry = part("trunk")
            entry["cells"] += 1
            entry["power"] += row.total
        elif row.kind == "subtree":
            entry = part(form(row.owner))
            entry["cells"] += 1
            entry["power"] += row.total
        elif row.kind == "gate":
            part(form(row.name))["gates"] += 1
    for name, gate in clock.sinks.items():
        entry = part(form(gate) if gate else "trunk")
        if rows[name].kind == "register":
            entry["registers"] += 1
            entry["register_power"] += rows[name].total
        else:
            entry["other"] += 1
    table = []
    for key in ["trunk"] + sorted(key for key in parts if key != "trunk"):
        if key not in parts:
            continue
        entry = parts[key]
        mean = entry["register_power"] / entry["registers"] * 1e6 if entry["registers"] else 0.0
        table.append((key if key == "trunk" else f"below {key}", entry["gates"], entry["cells"], mw(entry["power"]),
                      entry["registers"], f"{mean:.2f}", entry["other"]))
    header = ("Part", "Gates", "Buffers", "Tree mW", "Registers", "Register uW", "Other sinks")
    return rst_table(header, table)


# =====================================================================
# Gating estimate
# =====================================================================
def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


def read_duty(path, instance):
    groups = []
    cycles = None
    with open(path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("level\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                raise SplitError(f"{path}: a line has {len(fields)} fields, 11 wanted")
            if fields[1] != instance:
                continue
            _, _, number, kind, unit, enable, clock, bits, run_cycles, counts, registers = fields
            cycles = int(run_cycles)
            groups.append({
                "kind": kind, "unit": unit, "enable": enable, "clock": clock, "bits": int(bits),
                "duty": int(counts.split(",")[0]) / cycles,
                "registers": [entry.split("|") for entry in registers.split()],
            })
    if not groups:
        raise SplitError(f"{path}: nothing for instance {instance}")
    return groups


def register_figures(rows, clock):
    """Clock power of each register alone, and its share of the tree leaf that drives it."""
    quiet = {}
    for instance, gate in clock.sinks.items():
        row = rows[instance]
        if row.kind == "register" and gate is None and row.switching == 0.0:
            quiet.setdefault(row.cell, []).append(row.internal)
    if not quiet:
        raise SplitError("no register on the trunk holds its value, so its clock power is unknown")
    ceiling = {cell: statistics.median(values) for cell, values in quiet.items()}
    fallback = statistics.median(value for values in quiet.values() for value in values)

    # A register's own internal power, at most that of one that never toggles
    clock_alone = {}
    leaf = {}
    for (instance, pin), (driver, net) in clock.driver_of.items():
        row = rows[instance]
        if pin != "CLK" or row.kind != "register":
            continue
        clock_alone[instance] = min(row.internal, ceiling.get(row.cell, fallback))
        share = 0.0
        if driver != "port" and rows[driver].kind in ("trunk", "subtree"):
            share = rows[driver].total / clock.fanout[net]
        leaf[instance] = share
    return ceiling, quiet, clock_alone, leaf


def estimate(rows, clock, groups):
    ceiling, quiet, clock_alone, leaf = register_figures(rows, clock)
    by_key = {}
    for row in rows.values():
        if row.kind == "register":
            by_key[register_key(row.name)] = row

    def matched(group):
        found = []
        for names in group["registers"]:
            for name in names:
                if name in by_key:
                    found.append(by_key[name])
                    break
        return found

    lines = []
    lines.append("Clock power of a register alone is its internal power, at most the median of trunk registers")
    lines.append("whose output never toggled: " + ", ".join(f"{cell} {value * 1e6:.2f} uW ({len(quiet[cell])})"
                                                         for cell, value in sorted(ceiling.items())) + ".")
    lines.append("")

    # Part of a register's internal power that stays with its clock stopped,
    # seen on the registers behind present gates that open in under 1% of cycles
    residual = []
    for group in groups:
        if group["kind"] == "gate" and group["duty"] < 0.01:
            for row in matched(group):
                residual.append(row.internal - ceiling.get(row.cell, 0.0) * group["duty"])
    stays = statistics.mean(residual) if residual else 0.0
    if residual:
        lines.append(f"With its clock stopped a register keeps {stays * 1e6:.2f} uW, the mean of {len(residual)} "
                     "registers behind present gates that open in under 1% of cycles.")
    else:
        lines.append("No present gate opens in under 1% of cycles, so no part of a register's power is taken to stay.")
    lines.append("")

    gate_rows = [row for row in rows.values() if row.kind == "gate"]
    gate_cost = statistics.median(row.total for row in gate_rows) if gate_rows else 0.0

    forms = {}
    for group in groups:
        if group["kind"] not in ("enable", "word") or group["clock"] != "main":
            continue
        found = matched(group)
        clock_power = sum(max(clock_alone[row.name] - stays, 0.0) for row in found)
        leaf_power = sum(leaf.get(row.name, 0.0) for row in found)
        key = (form(group["unit"]), form(group["enable"]))
        entry = forms.setdefault(key, {"groups": 0, "duty": [], "bits": 0, "found": 0,
                                       "power": 0.0, "clock": 0.0, "leaf": 0.0, "saving": 0.0})
        entry["groups"] += 1
        entry["duty"].append(100.0 * group["duty"])
        entry["bits"] += group["bits"]
        entry["found"] += len(found)
        entry["power"] += sum(row.total for row in found)
        entry["clock"] += clock_power
        entry["leaf"] += leaf_power
        entry["saving"] += (clock_power + leaf_power) * (1.0 - group["duty"])
    table = []
    for (unit, enable), entry in sorted(forms.items(), key=lambda item: (natural(item[0][0]), natural(item[0][1]))):
        table.append((unit, enable, entry["groups"], spread(entry["duty"]), entry["bits"], entry["found"],
                      mw(entry["power"]), mw(entry["clock"]), mw(entry["leaf"]), mw(entry["saving"])))
    count = sum(entry["groups"] for entry in forms.values())
    saving = sum(entry["saving"] for entry in forms.values())
    header = ("Unit", "Enable", "Groups", "Duty %", "Bits", "Matched", "Registers mW", "Clock alone mW",
              "Leaf share mW", "Saving mW")
    footer = ("Total", "", count, "", sum(entry["bits"] for entry in forms.values()),
              sum(entry["found"] for entry in forms.values()), mw(sum(entry["power"] for entry in forms.values())),
              mw(sum(entry["clock"] for entry in forms.values())), mw(sum(entry["leaf"] for entry in forms.values())),
              mw(saving))
    lines.append(rst_table(header, table, footer))
    lines.append("")
    cost = gate_cost * count
    lines.append(f"Estimate: {mw(saving)} mW saved on the registers and tree leaves, less {count} new gates "
                 f"at the median {gate_cost * 1e6:.2f} uW of the present ones ({mw(cost)} mW), "
                 f"net {mw(saving - cost)} mW.")
    lines.append("")

    # Registers behind present gates
    families = {}
    for group in groups:
        if group["kind"] != "gate":
            continue
        found = matched(group)
        entry = families.setdefault(form(group["enable"]), [0, [], 0, 0.0])
        entry[0] += 1
        entry[1].append(100.0 * group["duty"])
        entry[2] += len(found)
        entry[3] += sum(row.internal for row in found)
    table = [(name, gates, spread(duty), registers, f"{internal / registers * 1e6:.2f}")
             for name, (gates, duty, registers, internal) in sorted(families.items()) if registers]
    if table:
        header = ("Present gate", "Gates", "Duty %", "Registers", "Register internal uW")
        lines.append(rst_table(header, table))
    return "\n".join(lines)


# =====================================================================
# Command line
# =====================================================================
def main():
    arguments = argparse.ArgumentParser(description="Per-instance power by kind, unit and clock sub-tree")
    arguments.add_argument("--power", required=True, help="per-instance power (TSV)")
    arguments.add_argument("--netlist", required=True, help="final netlist of the same level")
    arguments.add_argument("--model", action="append", default=[], help="cell, macro or block models, repeated")
    arguments.add_argument("--top", help="module of the level, if the netlist holds more")
    arguments.add_argument("--clock", default="clk", help="clock port")
    arguments.add_argument("--duty", help="duty table of the same run, for the gating estimate")
    arguments.add_argument("--instance", help="instance of this level in the duty table")
    options = arguments.parse_args()

    try:
        for path in [options.power, options.netlist] + options.model:
            if not os.path.isfile(path):
                raise SplitError(f"missing input {path}")
        if options.duty and not options.instance:
            raise SplitError("--duty needs --instance")
        rows, file_sum = read_power(options.power)
        level, module = read_level(options.netlist, options.model, options.top)
        blocks = {cell for cell in level.cells.values()
                  if cell in level.library and not cell.startswith(("sg13g2_", "RM_IHPSG13_"))}
        clock = classify(rows, level, blocks, options.clock)
        kinds, summed = kind_table(rows, file_sum)
        if abs(summed - file_sum) * 1e3 > TOLERANCE_MW:
            raise SplitError(f"the kinds add up to {mw(summed)} mW, the file to {mw(file_sum)} mW")
        groups = read_duty(options.duty, options.instance) if options.duty else None
    except (OSError, NetlistError, SplitError) as error:
        print(f"power split: FAIL: {error}")
        return 1

    print(f"Power of {module.name} by checks/power/power_split.py, from {os.path.basename(options.power)}, by kind:")
    print()
    print(kinds)
    print()
    print("By unit:")
    print()
    print(unit_table(rows))
    print()
    print(unassigned_table(rows))
    print()
    print(buffer_table(rows))
    print()
    print("Clock tree:")
    print()
    print(clock_table(rows, clock))
    print()
    print("Spare cells:")
    print()
    print(spare_table(rows))
    print()
    if groups is not None:
        try:
            print(estimate(rows, clock, groups))
        except SplitError as error:
            print(f"power split: FAIL: {error}")
            return 1
        print()
    spares = [row for row in rows.values() if row.kind == "spare"]
    print(f"power split {module.name}: {len(rows):,} instances, {mw(summed)} mW against {mw(file_sum)} mW "
          f"in the file, {len(spares):,} spare cells {sum(row.total for row in spares) * 1e6:.2f} uW, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
