#!/usr/bin/env python3
# ---------------------------------------------------------------------
# pin_distance.py
# Slew and slack of a spare AND2 against distance
# ---------------------------------------------------------------------

import argparse
import bisect
import math
import re
import statistics
import sys

# =====================================================================
# Liberty
# =====================================================================
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or name in group.arguments)]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == '(':
            end = tokens.index(')', position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = arguments
                position = end + 1
            continue
        position += 1
    return root.groups[0]


def numbers(words):
    return [float(value) for word in words for value in word.replace(',', ' ').split()]


class Table:
    """A lookup table with slew on one axis and load or slew on the other"""

    def __init__(self, group, templates, first, second):
        template = templates[group.arguments[0]]
        index_1 = numbers(group.attributes.get('index_1', template.attributes['index_1']))
        index_2 = numbers(group.attributes.get('index_2', template.attributes['index_2']))
        values = numbers(group.attributes['values'])
        rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
        if template.attributes['variable_1'] == first:
            self.index_1, self.index_2, self.rows = index_1, index_2, rows
        elif template.attributes['variable_1'] == second:
            self.index_1, self.index_2 = index_2, index_1
            self.rows = [list(column) for column in zip(*rows)]
        else:
            raise ValueError(f'table {group.arguments[0]} has no axis {first}')

    @staticmethod
    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    def lookup(self, first, second):
        # Bilinear, and linear beyond the table's edges
        row_low, row_high, row_part = self.bracket(self.index_1, first)
        column_low, column_high, column_part = self.bracket(self.index_2, second)

        def along(row):
            values = self.rows[row]
            return values[column_low] + column_part * (values[column_high] - values[column_low])

        return along(row_low) + row_part * (along(row_high) - along(row_low))


class Library:
    def __init__(self, path):
        self.path = path
        self.root = read_liberty(path)
        self.templates = {group.arguments[0]: group for group in self.root.groups
                          if group.kind.endswith('template')}
        self.cells = {group.arguments[0]: group for group in self.root.find('cell')}
        self.arc_cache = {}
        self.setup_cache = {}

    def pin(self, cell, name):
        pins = self.cells[cell].find('pin', name)
        if not pins:
            raise KeyError(f'no pin {name} on {cell} in {self.path}')
        return pins[0]

    def capacitance(self, cell, name):
        return float(self.pin(cell, name).attributes['capacitance'])

    def arcs(self, cell):
        """Delay and transition tables of every arc into each output pin"""
        if cell in self.arc_cache:
            return self.arc_cache[cell]
        arcs = []
        for pin in self.cells[cell].find('pin'):
            if pin.attributes.get('direction') != 'output':
                continue
            for timing in pin.find('timing'):
                tables = {}
                for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
                    found = timing.find(kind)
                    if found:
                        tables[kind] = Table(found[0], self.templates,
                                             'input_net_transition', 'total_output_net_capacitance')
                if len(tables) == 4:
                    arcs.append(tables)
        if not arcs:
            raise KeyError(f'no timing arc in {cell}')
        self.arc_cache[cell] = arcs
        return arcs

    def drive(self, cell, slew, load):
        """Worst delay and output transition over the arcs and both edges"""
        delay = 0.0
        transition = 0.0
        for arc in self.arcs(cell):
            delay = max(delay, arc['cell_rise'].lookup(slew, load), arc['cell_fall'].lookup(slew, load))
            transition = max(transition, arc['rise_transition'].lookup(slew, load),
                             arc['fall_transition'].lookup(slew, load))
        return delay, transition

    def setup_tables(self, cell, name):
        if (cell, name) in self.setup_cache:
            return self.setup_cache[cell, name]
        tables = []
        for timing in self.pin(cell, name).find('timing'):
            if timing.attributes.get('timing_type') != 'setup_rising':
                continue
            for kind in ('rise_constraint', 'fall_constraint'):
                for group in timing.find(kind):
                    tables.append(Table(group, self.templates,
                                        'related_pin_transition', 'constrained_pin_transition'))
        self.setup_cache[cell, name] = tables
        return tables

    def max_transition(self, cell, name):
        return float(self.pin(cell, name).attributes['max_transition'])

    def ramp(self):
        """Fraction of a full linear ramp that one table slew stands for"""
        attributes = self.root.attributes
        lower = float(attributes['slew_lower_threshold_pct_rise'])
        upper = float(attributes['slew_upper_threshold_pct_rise'])
        derate = float(attributes.get('slew_derate_from_library', 1.0))
        return (upper - lower) / 100 / derate

    def wire_slew(self):
        """Slew of a single-pole step between the thresholds, per time constant"""
        attributes = self.root.attributes
        lower = float(attributes['slew_lower_threshold_pct_rise'])
        upper = float(attributes['slew_upper_threshold_pct_rise'])
        return math.log((100 - lower) / (100 - upper))


def setup_change(tables_after, tables_before, slew_after, slew_before):
    # Worst over every clock slew of the tables, since the table holds no clock slew
    worst = -math.inf
    for after, before in zip(tables_after, tables_before):
        for clock_slew in after.index_1:
            worst = max(worst, after.lookup(clock_slew, slew_after) - before.lookup(clock_slew, slew_before))
    return worst


# =====================================================================
# Wires of the extraction rules
# =====================================================================
def read_rules(path):
    tables = {}
    key = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == 'Metal' and words[2] in ('OVER', 'UNDER', 'RESOVER'):
                key = ' '.join(words[1:]) if len(words) > 3 else None
                continue
            if words[:1] == ['DIST'] or not words:
                continue
            if words[:2] == ['END', 'DIST']:
                key = None
                continue
            if key is not None:
                tables.setdefault(key, []).append([float(word) for word in words])
    return tables


def layer_wires(tables, layers, scale):
    """Capacitance in fF/um and resistance in ohm/um of each layer"""
    wires = {}
    for layer in layers:
        embedded = tables[f'{layer} OVER {layer - 1} UNDER {layer + 1}']
        # Columns: spacing, coupling to one neighbour, to ground, resistance
        dense = embedded[0][2] + 2 * embedded[0][1]
        sparse = embedded[-1][2] + 2 * embedded[-1][1]
        resistance = tables[f'{layer} RESOVER 0'][0][3]
        wires[layer] = {
            'dense': dense * 1000 * scale,
            'sparse': sparse * 1000 * scale,
            'spacing': embedded[0][0],
            'resistance': resistance * 1000,
        }
    return wires


def spef_scale(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                factor = {'FF': 1e-3, 'PF': 1.0}[unit.upper()]
                return float(value) * factor
            if line.startswith('*D_NET'):
                break
    raise ValueError(f'no C_UNIT in {path}')


# =====================================================================
# Measured pins
# =====================================================================
def read_table(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    header = lines[0]
    rows = [dict(zip(header, line)) for line in lines[1:]]
    for row in rows:
        for column in ('slack_ns', 'slew_ns', 'limit_ns', 'input_slew_ns', 'length_um', 'wire_pf', 'load_pf'):
            row[column] = float(row[column])
    return rows


# =====================================================================
# A branch of length d from a spare gate to a macro pin
# =====================================================================
def branch(setting, gate, distance, capacitance):
    """Worst figures over every macro for one gate, distance and wire"""
    cells, macros, pins = setting['cells'], setting['macros'], setting['pins']
    resistance = setting['resistance']
    via = setting['via_ohms']
    gate_input = cells.capacitance(gate, 'A')
    wire = capacitance * distance * 1e-3
    worst = {'slew': 0.0, 'slack': math.inf, 'enable_slew': 0.0, 'enable_slack': math.inf,
             'delay': 0.0, 'slew_at': '', 'slack_at': '', 'enable_at': ''}

    for macro, by_pin in pins.items():
        enable = by_pin['A_MEN']
        library = macros[enable['master']]
        # Slews at a macro pin are in the macro's thresholds, the cells' in their own
        scale = library.ramp() / cells.ramp()

        # Enable net: one branch to the cluster and two gate inputs
        enable_old = cells.drive(enable['driver_master'], enable['input_slew_ns'], enable['load_pf'])
        enable_new = cells.drive(enable['driver_master'], enable['input_slew_ns'],
                                 enable['load_pf'] + wire + 2 * gate_input)
        enable_delay = enable_new[0] - enable_old[0]
        enable_slew = enable['slew_ns'] + scale * (enable_new[1] - enable_old[1])
        enable_tables = library.setup_tables(enable['master'], 'A_MEN')
        enable_slack = enable['slack_ns'] - enable_delay - setup_change(
            enable_tables, enable_tables, enable_slew, enable['slew_ns'])
        if enable_slew > worst['enable_slew']:
            worst['enable_slew'] = enable_slew
            worst['enable_at'] = macro
        worst['enable_slack'] = min(worst['enable_slack'], enable_slack)

        for name in ('A_WEN', 'A_REN'):
            row = by_pin[name]
            pin_load = library.capacitance(row['master'], name)

            # Old net: the macro pin is replaced by the gate and up to d of wire
            old = cells.drive(row['driver_master'], row['input_slew_ns'], row['load_pf'])
            new = cells.drive(row['driver_master'], row['input_slew_ns'],
                              row['load_pf'] - pin_load + gate_input + wire)
            gate_slew = max(row['slew_ns'] / scale + new[1] - old[1], enable_slew / scale)

            # Gate and wire to the pin
            gate_delay, gate_transition = cells.drive(gate, gate_slew, wire + pin_load)
            elmore = (resistance * distance + via) * (wire / 2 + pin_load) * 1e-3
            slew = scale * math.hypot(gate_transition, cells.wire_slew() * elmore)
            tables = library.setup_tables(row['master'], name)
            added = (new[0] - old[0]) + gate_delay + elmore + setup_change(
                tables, tables, slew, row['slew_ns'])
            through_enable = (enable['slack_ns'] - enable_delay - gate_delay - elmore
                              - setup_change(tables, enable_tables, slew, enable['slew_ns']))
            slack = min(row['slack_ns'] - added, through_enable)

            if slew > worst['slew']:
                worst['slew'] = slew
                worst['slew_at'] = f'{macro}/{name}'
            if slack < worst['slack']:
                worst['slack'] = slack
                worst['slack_at'] = f'{macro}/{name}'
            worst['delay'] = max(worst['delay'], added)
    return worst


def farthest(setting, gate, capacitance, bound, figure):
    """Longest distance, in steps of 5 um, at which a figure keeps its bound"""
    distance = 0
    while distance < 5000:
        worst = branch(setting, gate, distance + 5, capacitance)
        if figure == 'slew' and worst['slew'] > bound:
            break
        if figure == 'slack' and worst['slack'] < bound:
            break
        if figure == 'enable_slew' and worst['enable_slew'] > bound:
            break
        distance += 5
    return distance


# =====================================================================
# Report
# =====================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--rules', required=True)
    parser.add_argument('--cell-lib', required=True)
    parser.add_argument('--macro-lib', action='append', required=True)
    parser.add_argument('--gates', nargs='+', default=['sg13g2_and2_1', 'sg13g2_and2_2'])
    parser.add_argument('--layers', nargs='+', type=int, default=[2, 3, 4, 5])
    # Six cuts of 20 ohm, the value that sign-off's extraction gives Via1 to Via4
    parser.add_argument('--via-ohms', type=float, default=120.0)
    parser.add_argument('--target', type=float, default=0.3)
    parser.add_argument('--distances', nargs='+', type=float,
                        default=[0, 50, 80, 100, 130, 150, 200, 250, 300, 400, 500, 600])
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    pins = {}
    for row in rows:
        pins.setdefault(row['macro'], {})[row['pin']] = row
    incomplete = [macro for macro, by_pin in pins.items() if set(by_pin) != {'A_MEN', 'A_WEN', 'A_REN'}]
    if incomplete:
        sys.exit(f'pin distance: FAIL: control pins missing on {incomplete[0]}')

    cells = Library(arguments.cell_lib)
    macros = {}
    for path in arguments.macro_lib:
        library = Library(path)
        for name in library.cells:
            macros[name] = library
    limit = min(macros[row['master']].max_transition(row['master'], row['pin']) for row in rows)

    # Wire per um
    scale = spef_scale(arguments.spef)
    wires = layer_wires(read_rules(arguments.rules), arguments.layers, scale)
    print(f'capacitance scale of the parasitics: {scale:.3f}')
    print(f'{"layer":<8} {"dense fF/um":>12} {"sparse fF/um":>13} {"spacing um":>11} {"ohm/um":>8}')
    for layer, wire in wires.items():
        print(f'Metal{layer:<3} {wire["dense"]:12.3f} {wire["sparse"]:13.3f} {wire["spacing"]:11.2f} '
              f'{wire["resistance"]:8.3f}')
    dense = max(wire['dense'] for wire in wires.values())
    resistance = max(wire['resistance'] for wire in wires.values())

    long_nets = [row['wire_pf'] * 1000 / row['length_um'] for row in rows if row['length_um'] >= 50]
    measured = max(long_nets)
    print(f'control nets of 50 um or more: {len(long_nets)}, wire capacitance '
          f'median {statistics.median(long_nets):.3f}, most {measured:.3f} fF/um')

    # Model against the timer
    ratios = []
    for row in rows:
        threshold_scale = macros[row['master']].ramp() / cells.ramp()
        _, transition = cells.drive(row['driver_master'], row['input_slew_ns'], row['load_pf'])
        ratios.append((row['slew_ns'] / (threshold_scale * transition), f'{row["macro"]}/{row["pin"]}',
                       threshold_scale * transition, row['slew_ns']))
    ratios.sort()
    spread = max(1.0, ratios[-1][0])
    print(f'slew thresholds: macro slew = {threshold_scale:.3f} x cell slew')
    print(f'pin slew, timer over model at the full load: {ratios[0][0]:.2f} to {ratios[-1][0]:.2f}, '
          f'median {statistics.median(ratio[0] for ratio in ratios):.2f}, most at {ratios[-1][1]} '
          f'({ratios[-1][2]:.3f} against {ratios[-1][3]:.3f} ns)')

    setting = {'cells': cells, 'macros': macros, 'pins': pins,
               'resistance': resistance, 'via_ohms': arguments.via_ohms}
    wire_cases = [('measured', measured), ('dense', dense)]

    for gate in arguments.gates:
        print(f'\n{gate}, input {cells.capacitance(gate, "A") * 1000:.2f} fF')
        print(f'{"um":>5} {"wire":<9} {"slew ns":>8} {"added ns":>9} {"slack ns":>9} '
              f'{"A_MEN slew":>11} {"A_MEN slack":>12}  worst slew at')
        for distance in arguments.distances:
            for label, capacitance in wire_cases:
                worst = branch(setting, gate, distance, capacitance)
                print(f'{distance:5.0f} {label:<9} {worst["slew"]:8.3f} {worst["delay"]:9.3f} '
                      f'{worst["slack"]:9.3f} {worst["enable_slew"]:11.3f} {worst["enable_slack"]:12.3f}  '
                      f'{worst["slew_at"]}, {worst["enable_at"]}')
        # Farthest place, also with the limit cut by the model's largest error
        guarded = limit / spread
        for label, capacitance in wire_cases:
            print(f'{gate} {label} wire {capacitance:.3f} fF/um, farthest in um: '
                  f'pin slew {arguments.target} ns {farthest(setting, gate, capacitance, arguments.target, "slew")}, '
                  f'{limit} ns {farthest(setting, gate, capacitance, limit, "slew")}, '
                  f'{guarded:.3f} ns {farthest(setting, gate, capacitance, guarded, "slew")}; '
                  f'A_MEN slew {limit} ns {farthest(setting, gate, capacitance, limit, "enable_slew")}, '
                  f'{guarded:.3f} ns {farthest(setting, gate, capacitance, guarded, "enable_slew")}; '
                  f'slack 0 {farthest(setting, gate, capacitance, 0.0, "slack")}')


if __name__ == '__main__':
    main()
