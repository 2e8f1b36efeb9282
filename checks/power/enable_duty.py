#!/usr/bin/env python3
# ---------------------------------------------------------------------
# enable_duty.py
# Duty of register enables, clock gates and SRAM enables
# ---------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

MIN_BITS = 8
MODEL_MARK = "power_sense"
COUNT_LINE = re.compile(r"^POWER (\S+) (cycles|count) (\d+)(?: (\d+))?$")

ENABLE_TYPES = {"$dffe", "$adffe", "$sdffce", "$sdffe", "$aldffe", "$dffsre"}
REGISTER_TYPES = ENABLE_TYPES | {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
SRAM_CELL = re.compile(r"RM_IHPSG13_\w+$")
WORD_ENABLE = re.compile(r"^\$memory\\(.+)\$wren\[(\d+)\]")


class DutyError(Exception):
    pass


# =====================================================================
# Flattened design
# =====================================================================
def read_script(files, top, blackboxes, liberty, defines, json_path, rtlil_path):
    """Yosys script that flattens one level and finds its enables."""
    lines = [f"read_liberty -lib {path}" for path in liberty]
    options = " ".join(f"-D {name}" for name in defines)
    boxes = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    lines += [
        f"read_slang --keep-hierarchy {boxes} {options} --ignore-assertions --top {top} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "",
        "# Names that the registers drive, marked before the hierarchy goes",
        "select -set registers t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$aldff t:$dffsr "
        "%u %u %u %u %u %u %co:+[Q] w:* %i",
        "setattr -set power_register 1 @registers",
        "flatten",
        "opt_clean",
        "",
        "# Register arrays become one register per word",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "",
        "opt_dff -nodffe -nosdff",
        "opt_dff",
        "opt_clean",
        f"write_json {json_path}",
        f"write_rtlil {rtlil_path}",
    ]
    return "\n".join(lines) + "\n"


def run_yosys(script_path, log_path):
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise DutyError(f"yosys failed on {script_path} (exit {result.returncode}), see {log_path}")


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2)
    return value


class Names:
    """Every wire name of each bit, with the register's own name first."""

    def __init__(self, module):
        self.aliases = {}
        self.wires = {}
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            self.wires[name] = width
            driver = bool(net["attributes"].get("power_register"))
            for position, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                index = offset + (width - 1 - position if upto else position)
                label = name if width == 1 else f"{name}[{index}]"
                self.aliases.setdefault(bit, []).append((driver, net["hide_name"], label, name, index))

    def all(self, bit):
        return [entry[2] for entry in self.aliases.get(bit, []) if not entry[1]]

    def best(self, bit):
        entries = self.aliases.get(bit)
        if not entries:
            raise DutyError(f"bit {bit} has no name")
        entries = sorted(entries, key=lambda entry: (not entry[0], entry[1], -entry[2].count("."), entry[2]))
        return entries[0][2]

    def sigspec(self, bit):
        """A name for the bit that a Yosys command can parse."""
        for _, _, label, wire, index in sorted(self.aliases.get(bit, []), key=lambda entry: entry[1]):
            if re.search(r"[\s#;,]", wire):
                continue
            return wire if self.wires[wire] == 1 else f"{wire}[{index}]"
        raise DutyError(f"bit {bit} has no name that a command can take")


def unit_of(name):
    return name.split(".")[0] if "." in name else "(own)"


class Level:
    """Groups, gates and SRAMs of one flattened module, and their sense nets."""

    def __init__(self, design, top, clock, blackboxes=()):
        if top not in design["modules"]:
            raise DutyError(f"no module {top} in the flattened design")
        self.top = top
        module = design["modules"][top]
        self.names = Names(module)
        if clock not in module["ports"]:
            raise DutyError(f"{top} has no port {clock}")
        self.clock_bit = module["ports"][clock]["bits"][0]
        self.senses = []
        self.sense_of = {}
        self.counters = []
        self.groups = []

        self.block_parameters = {}
        for cell in module["cells"].values():
            if cell["type"] in blackboxes:
                self.block_parameters.setdefault(cell["type"], set()).update(cell["parameters"])

        gates = {}
        registers_of_clock = {}
        for name, cell in sorted(module["cells"].items()):
            kind = cell["type"]
            if kind in REGISTER_TYPES:
                clock_bit = cell["connections"]["CLK"][0]
                registers_of_clock.setdefault(clock_bit, []).append(cell)
            elif GATE_CELL.match(kind):
                gates[name] = cell
        self.find_enable_groups(module, registers_of_clock)
        self.find_gates(gates, registers_of_clock)
        self.find_srams(module)

    # -----------------------------------------------------------------
    def sense(self, bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise DutyError(f"{self.top}: enable bit is {bit!r}")
            return f"1'b{bit}"
        if bit not in self.sense_of:
            self.sense_of[bit] = len(self.senses)
            self.senses.append(bit)
        return f"{MODEL_MARK}_{self.sense_of[bit]}"

    def counter(self, condition):
        self.counters.append(condition)
        return len(self.counters) - 1

    def level_of(self, bit, active):
        return f"({self.sense(bit)} === 1'b{active})"

    def register_bits(self, cells):
        bits = []
        for cell in cells:
            for bit in cell["connections"]["Q"]:
                bits.append({"name": self.names.best(bit), "aliases": self.names.all(bit)})
        return bits

    # -----------------------------------------------------------------
    def find_enable_groups(self, module, registers_of_clock):
        keyed = {}
        gated_clocks = {cell["connections"]["GCLK"][0]: name for name, cell in module["cells"].items()
                        if GATE_CELL.match(cell["type"])}
        for clock_bit, cells in registers_of_clock.items():
            for cell in cells:
                if cell["type"] not in ENABLE_TYPES:
                    continue
                enable_bit = cell["connections"]["EN"][0]
                polarity = parameter(cell, "EN_POLARITY", 1)
                reset = None
                if cell["type"] == "$sdffe":
                    reset = (cell["connections"]["SRST"][0], parameter(cell, "SRST_POLARITY", 1))
                word = None
                if not isinstance(enable_bit, str):
                    for _, _, label, _, _ in self.names.aliases.get(enable_bit, []):
                        match = WORD_ENABLE.match(label)
                        if match:
                            word = (match.group(1), int(match.group(2)))
                key = ("word", clock_bit, word) if word else ("enable", clock_bit, enable_bit, polarity, reset)
                keyed.setdefault(key, []).append(cell)

        for key, cells in sorted(keyed.items(), key=lambda item: str(item[0])):
            bits = sum(len(cell["connections"]["Q"]) for cell in cells)
            if bits < MIN_BITS:
                continue
            registers = self.register_bits(cells)
            group = {
                "kind": key[0],
                "unit": unit_of(registers[0]["name"]),
                "bits": bits,
                "registers": registers,
                "clock": gated_clocks.get(key[1], "main") if key[1] != self.clock_bit else "main",
            }
            if key[0] == "word":
                group["enable"] = f"{key[2][0]}[{key[2][1]}] write"
                conditions = []
                for cell in cells:
                    enable = self.level_of(cell["connections"]["EN"][0], parameter(cell, "EN_POLARITY", 1))
                    conditions += [enable] * len(cell["connections"]["Q"])
                group["counters"] = [self.counter(condition) for condition in sorted(set(conditions))]
            else:
                _, _, enable_bit, polarity, reset = key
                condition = self.level_of(enable_bit, polarity)
                label = self.names.best(enable_bit) if not isinstance(enable_bit, str) else enable_bit
                if label.startswith("$"):
                    label = f"load of {registers[0]['name']}"
                if reset is not None:
                    condition = f"({condition} || {self.level_of(*reset)})"
                    label += " or reset"
                group["enable"] = label if polarity else f"not {label}"
                group["counters"] = [self.counter(condition)]
            self.groups.append(group)

    def find_gates(self, gates, registers_of_clock):
        for name, cell in sorted(gates.items()):
            gated = cell["connections"]["GCLK"][0]
            cells = registers_of_clock.get(gated, [])
            label = re.sub(r"^\$flatten\\", "", name)
            label = re.sub(r"\.u_cell$", "", label.replace("\\", ""))
            self.groups.append({
                "kind": "gate",
                "unit": unit_of(label),
                "enable": label,
                "bits": sum(len(entry["connections"]["Q"]) for entry in cells),
                "registers": self.register_bits(cells),
                "clock": "main",
                "counters": [self.counter(self.level_of(cell["connections"]["GATE"][0], 1))],
            })

    def find_srams(self, module):
        for name, cell in sorted(module["cells"].items()):
            if not SRAM_CELL.match(cell["type"]):
                continue
            pins = {}
            for pin in ("A_MEN", "A_WEN", "A_REN"):
                if pin not in cell["connections"]:
                    raise DutyError(f"{self.top}: {name} has no pin {pin}")
                pins[pin] = cell["connections"][pin][0]
            enable = self.level_of(pins["A_MEN"], 1)
            write = self.level_of(pins["A_WEN"], 1)
            read = self.level_of(pins["A_REN"], 1)
            label = re.sub(r"^\$flatten\\", "", name).replace("\\", "")
            self.groups.append({
                "kind": "sram",
                "unit": unit_of(label),
                "enable": label,
                "bits": 0,
                "registers": [],
                "clock": "main",
                "counters": [
                    self.counter(enable),
                    self.counter(f"({enable} && {write})"),
                    self.counter(f"({enable} && {read})"),
                    self.counter(f"({enable} && !{write} && !{read})"),
                    self.counter(f"(!{enable} && {write})"),
                    self.counter(f"(!{enable} && {read})"),
                    self.counter(f"(!{enable} && ({write} || {read}))"),
                ],
            })


# =====================================================================
# Model with counters
# =====================================================================
def naming_script(level, rtlil_path, model_path):
    lines = [f"read_rtlil {rtlil_path}", f"cd {level.top}"]

    # The block's own model is elaborated apart, with its defaults
    for block, names in sorted(level.block_parameters.items()):
        unset = " ".join(f"-unset {name}" for name in sorted(names))
        lines.append(f"setparam {unset} t:{block}")
    for index, bit in enumerate(level.senses):
        lines.append(f"add -wire {MODEL_MARK}_{index} 1")
        lines.append(f"connect -nomap -set {MODEL_MARK}_{index} {level.names.sigspec(bit)}")
    lines += ["cd ..", f"setattr -set keep 1 w:{MODEL_MARK}_*", "opt_clean"]

    # Bitwise multiplexers of the array words have no Verilog form
    lines += ["simplemap t:$bwmux", f"write_verilog -noattr {model_path}"]
    return "\n".join(lines) + "\n"


def monitor(level, clock):
    count = len(level.counters)
    lines = [
        "",
        "  // Enable counters of the power record",
        "  integer power_cycles;",
        f"  integer power_count [0:{max(count - 1, 0)}];",
        "  integer power_index;",
        "",
        "  initial begin",
        "    power_cycles = 0;",
        f"    for (power_index = 0; power_index < {count}; power_index = power_index + 1)",
        "      power_count[power_index] = 0;",
        "  end",
        "",
        f"  always @(posedge {clock}) begin",
        "    power_cycles = power_cycles + 1;",
    ]
    for index, condition in enumerate(level.counters):
        lines.append(f"    if {condition} power_count[{index}] = power_count[{index}] + 1;")
    lines += [
        "  end",
        "",
        "  final begin",
        '    $display("POWER %m cycles %0d", power_cycles);',
        f"    for (power_index = 0; power_index < {count}; power_index = power_index + 1)",
        '      $display("POWER %m count %0d %0d", power_index, power_count[power_index]);',
        "  end",
    ]
    return "\n".join(lines) + "\n"


def insert_monitor(model_path, level, clock):
    with open(model_path) as file:
        text = file.read()
    start = re.search(rf"^module {re.escape(level.top)}\s*\(", text, re.MULTILINE)
    if start is None:
        raise DutyError(f"{model_path} has no module {level.top}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise DutyError(f"{model_path}: module {level.top} has no end")
    for index in range(len(level.senses)):
        if not re.search(rf"\b{MODEL_MARK}_{index}\b", text[start.end():end]):
            raise DutyError(f"{model_path}: sense net {MODEL_MARK}_{index} was not kept")
    header = (f"// Generated by checks/power/enable_duty.py: {level.top} flattened, with counters\n"
              "// of its register enables, clock gate enables and SRAM enables.\n")
    text = header + text[:end] + monitor(level, clock) + text[end:]
    with open(model_path, "w") as file:
        file.write(text)


def prepare(options):
    with open(options.design) as file:
        description = json.load(file)
    files = [os.path.join(options.root, path) for path in description["files"]]
    for path in files + options.liberty:
        if not os.path.isfile(path):
            raise DutyError(f"missing input {path}")
    top = description["top"]
    os.makedirs(options.out, exist_ok=True)
    json_path = os.path.join(options.out, f"{top}_flat.json")
    rtlil_path = os.path.join(options.out, f"{top}_flat.il")
    script_path = os.path.join(options.out, f"{top}_flat.ys")
    with open(script_path, "w") as file:
        file.write(f"# Generated by checks/power/enable_duty.py from {options.design}\n")
        file.write(read_script(files, top, options.blackbox, options.liberty, options.define,
                               json_path, rtlil_path))
    run_yosys(script_path, os.path.join(options.out, f"{top}_flat.log"))

    with open(json_path) as file:
        level = Level(json.load(file), top, options.clock, options.blackbox)
    if not level.groups:
        raise DutyError(f"{top}: no group, gate or SRAM found")

    model_path = os.path.join(options.out, f"{top}.sv")
    naming_path = os.path.join(options.out, f"{top}_model.ys")
    with open(naming_path, "w") as file:
        file.write(f"# Generated by checks/power/enable_duty.py from {options.design}\n")
        file.write(naming_script(level, rtlil_path, model_path))
    run_yosys(naming_path, os.path.join(options.out, f"{top}_model.log"))
    insert_monitor(model_path, level, options.clock)

    groups_path = os.path.join(options.out, f"{top}_groups.json")
    with open(groups_path, "w") as file:
        json.dump({"generator": "checks/power/enable_duty.py", "level": top,
                   "counters": len(level.counters), "groups": level.groups}, file, indent=1)
    kinds = {}
    for group in level.groups:
        kinds[group["kind"]] = kinds.get(group["kind"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"enable duty model {top}: {summary}, {len(level.senses)} sense nets, {model_path}")


# =====================================================================
# Counts of a run
# =====================================================================
def read_log(path):
    counts = {}
    figures = {}
    passed = False
    with open(path, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            elif line == "BENCH FAIL":
                raise DutyError(f"{path}: the bench failed")
            match = re.match(r"^FIGURE (\w+) (\S+)$", line)
            if match:
                figures[match.group(1)] = match.group(2)
            match = COUNT_LINE.match(line)
            if match:
                instance, what, first, second = match.groups()
                entry = counts.setdefault(instance, {"cycles": None, "counts": {}})
                if what == "cycles":
                    entry["cycles"] = int(first)
                else:
                    entry["counts"][int(first)] = int(second)
    if not passed:
        raise DutyError(f"{path}: no BENCH PASS line")
    if "cycles" not in figures:
        raise DutyError(f"{path}: no FIGURE cycles line")
    return counts, figures


def duty_rows(groups, entry, instance):
    cycles = entry["cycles"]
    if not cycles:
        raise DutyError(f"{instance}: no cycle count")
    if len(entry["counts"]) != groups["counters"]:
        raise DutyError(f"{instance}: {len(entry['counts'])} counters in the log, {groups['counters']} in the model")
    rows = []
    for number, group in enumerate(groups["groups"]):
        values = [entry["counts"][index] for index in group["counters"]]
        if group["kind"] == "word" and len(set(values)) != 1:
            raise DutyError(f"{instance}: bits of {group['enable']} load {min(values)} to {max(values)} times")
        rows.append({"number": number, "group": group, "cycles": cycles, "values": values})
    return rows


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def form(text):
    """The name with its indices and unit numbers left out."""
    text = re.sub(r"\[\d+\]", "[*]", text)
    return re.sub(r"\b(u_[a-z_]*?[a-z])\d+\b", r"\1*", text)


def spread(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if f"{low:.1f}" == f"{high:.1f}" else f"{low:.1f} to {high:.1f}"


def times(count, bits):
    each = f"{min(bits)}" if min(bits) == max(bits) else f"{min(bits)} to {max(bits)}"
    return each if count == 1 else f"{count} x {each}"


def register_summary(registers, limit=3):
    words = []
    for register in registers:
        base = re.sub(r"\[\d+\]$", "", register["name"])
        if base not in words:
            words.append(base)
    shown = ", ".join(words[:limit])
    return shown + (f" and {len(words) - limit} more" if len(words) > limit else "")


def rst_table(header, rows, total=None):
    """Simple reStructuredText table, figures aligned right."""
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    numeric = [column > 0 and all(re.fullmatch(r"[-\d.,x %]*(to [\d.]+)?", str(row[column])) for row in rows)
               for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        return " ".join(cells).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += [" ".join("-" * width for width in widths), line(total)]
    lines.append(rule)
    return "\n".join(lines)


def count(options):
    counts, figures = read_log(options.log)
    reference_cycles = None
    if options.reference:
        _, reference = read_log(options.reference)
        reference_cycles = reference["cycles"]
        if reference_cycles != figures["cycles"]:
            raise DutyError(f"the model ran {figures['cycles']} cycles, the reference {reference_cycles}")

    table = []
    for pair in options.level:
        if "=" not in pair:
            raise DutyError(f"--level wants GROUPS=INSTANCE, not {pair}")
        groups_path, instance = pair.split("=", 1)
        with open(groups_path) as file:
            groups = json.load(file)
        if instance not in counts:
            raise DutyError(f"{options.log}: no counts of {instance}")
        for row in duty_rows(groups, counts[instance], instance):
            table.append((groups["level"], instance, row))

    with open(options.out, "w") as file:
        file.write(f"# Generated by checks/power/enable_duty.py from {os.path.basename(options.log)}: "
                   f"{figures['cycles']} bench cycles\n")
        file.write("level\tinstance\tgroup\tkind\tunit\tenable\tclock\tbits\tcycles\tcounts\tregisters\n")
        for level, instance, row in table:
            group = row["group"]
            registers = " ".join("|".join([register["name"]] + [alias for alias in register["aliases"]
                                                                 if alias != register["name"]])
                                 for register in group["registers"])
            file.write("\t".join([level, instance, str(row["number"]), group["kind"], group["unit"],
                                  group["enable"], group["clock"], str(group["bits"]), str(row["cycles"]),
                                  ",".join(str(value) for value in row["values"]), registers]) + "\n")

    print(f"Enable duty by checks/power/enable_duty.py, run {os.path.basename(options.log)}: "
          f"{figures['cycles']} bench cycles"
          + (", the same as the reference run" if reference_cycles else "")
          + f", {table[0][2]['cycles'] if table else 0} clock edges counted.")
    print("Groups of one form (banks, array words, slots) are taken together.")
    print()
    order = {pair.split("=", 1)[1]: position for position, pair in enumerate(options.level)}
    table.sort(key=lambda entry: (order[entry[1]], natural(entry[2]["group"]["unit"]),
                                  natural(entry[2]["group"]["enable"])))

    families = {}
    for level, instance, row in table:
        group = row["group"]
        if group["kind"] == "sram":
            key = (group["kind"], level, form(group["enable"]))
        elif group["kind"] == "gate":
            key = (group["kind"], level, form(register_summary(group["registers"], 2)))
        else:
            clock = "" if group["clock"] == "main" else " (gated)"
            key = (group["kind"], level, form(group["unit"]), form(group["enable"]) + clock,
                   form(register_summary(group["registers"])))
        entry = families.setdefault(key, {"count": 0, "bits": [], "duty": [], "values": None})
        entry["count"] += 1
        entry["bits"].append(group["bits"])
        entry["duty"].append(100.0 * row["values"][0] / row["cycles"])
        values = row["values"]
        entry["values"] = values if entry["values"] is None else [a + b for a, b in zip(entry["values"], values)]

    rows = []
    for key, entry in families.items():
        if key[0] in ("enable", "word"):
            _, level, unit, enable, registers = key
            rows.append((level, unit, enable, spread(entry["duty"]), times(entry["count"], entry["bits"]), registers))
    print(rst_table(("Level", "Unit", "Enable", "Duty %", "Bits", "Registers"), rows))
    print()
    rows = []
    for key, entry in families.items():
        if key[0] == "gate":
            _, level, registers = key
            rows.append((level, registers, entry["count"], spread(entry["duty"]), times(1, entry["bits"])))
    if rows:
        print(rst_table(("Level", "Registers behind the gate", "Gates", "Duty %", "Bits"), rows))
        print()
    rows = []
    for key, entry in families.items():
        if key[0] == "sram":
            enabled, writes, reads, idle, write_pin, read_pin, _ = entry["values"]
            rows.append((key[2], entry["count"], spread(entry["duty"]), writes, reads, idle, write_pin, read_pin))
    if rows:
        print("SRAM counts are summed over the macros of a row.")
        print()
        print(rst_table(("SRAM", "Macros", "Enabled %", "Writes", "Reads", "Enabled idle",
                         "Disabled, A_WEN high", "Disabled, A_REN high"), rows))

    # Pins of each macro while disabled
    rows = []
    for level, instance, row in table:
        group = row["group"]
        if group["kind"] == "sram":
            enabled, _, _, _, write_pin, read_pin, either = row["values"]
            rows.append([group["enable"], row["cycles"] - enabled, write_pin, read_pin, either])
    if rows:
        total = ["Total"] + [sum(row[column] for row in rows) for column in range(1, 5)]
        print()
        print("Cycles of each macro with A_MEN low, and with A_WEN or A_REN high in them.")
        print()
        print(rst_table(("SRAM", "A_MEN low", "A_WEN high", "A_REN high", "Either high"),
                        [[f"{value:,}" if isinstance(value, int) else value for value in row] for row in rows],
                        [f"{value:,}" if isinstance(value, int) else value for value in total]))
        print()

    # Power intent
    # A gate held open, an SRAM enabled without an access, or a read or
    # write pin high while the SRAM is disabled changes no output, so only
    # these counts can show it. The macro's Liberty charges a clock edge
    # with A_MEN low whenever A_REN or A_WEN is high.
    faults = []
    for level, instance, row in table:
        group = row["group"]
        if group["kind"] == "gate" and row["values"][0] >= row["cycles"]:
            faults.append(f"{instance}.{group['enable']} open in all {row['cycles']} cycles")
        if group["kind"] == "sram" and row["values"][3] > 0:
            faults.append(f"{instance}.{group['enable']} enabled in {row['values'][3]} cycles without an access")
        if group["kind"] == "sram" and row["values"][6] > 0:
            faults.append(f"{instance}.{group['enable']} has A_REN or A_WEN high in {row['values'][6]} cycles "
                          "with A_MEN low")
    if options.write_baseline:
        write_baseline(table, options.write_baseline)
    elif options.baseline:
        faults += baseline_faults(table, read_baseline(options.baseline))
    for fault in faults:
        print(f"enable duty: {fault}")

    # The total stands last, where the make target's tail shows it
    if rows:
        print(f"enable duty: {total[4]} macro-cycles with A_MEN low and A_REN or A_WEN high, "
              f"{sum(1 for row in rows if row[4])} of {len(rows)} macros")
    if faults:
        raise DutyError(f"{len(faults)} faults in the clock gate and SRAM enables, first {faults[0]}")
    print(f"enable duty: {len(table)} groups, gates and SRAMs counted in {options.log}, "
          f"no gate open in every cycle, no SRAM enabled without an access, "
          f"no SRAM with A_REN or A_WEN high while disabled"
          + (", none open or enabled longer than in the baseline"
             if options.baseline and not options.write_baseline else "") + ", PASS")


# =====================================================================
# Baseline
# =====================================================================
# The workload is one fixed run, so each gate's open cycles and each
# SRAM's enabled cycles repeat exactly. A count above the baseline is a
# gate or an SRAM enable that opens more often for the same work.
BASELINE_HEADER = "level\tinstance\tkind\tenable\tcycles\tenabled"


def baseline_key(level, instance, group):
    return (level, instance, group["kind"], group["enable"])


def write_baseline(table, path):
    rows = []
    for level, instance, row in table:
        group = row["group"]
        if group["kind"] in ("gate", "sram"):
            fields = baseline_key(level, instance, group) + (str(row["cycles"]), str(row["values"][0]))
            rows.append("\t".join(fields))
    if not rows:
        raise DutyError("no gate or SRAM to write a baseline of")
    with open(path, "w") as file:
        file.write("# Generated by checks/power/enable_duty.py count (make power-duty-baseline) "
                   f"from the enable duty of the workload run\n{BASELINE_HEADER}\n")
        file.write("\n".join(rows) + "\n")
    print(f"enable duty baseline: {len(rows)} gates and SRAMs written to {path}")


def read_baseline(path):
    baseline = {}
    with open(path) as file:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(file, start=1)
                 if not line.startswith("#")]
    if not lines or lines[0][1] != BASELINE_HEADER:
        raise DutyError(f"{path}: not a baseline table")
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or not fields[4].isdigit() or not fields[5].isdigit():
            raise DutyError(f"{path}: line {number} not understood: {line}")
        baseline[tuple(fields[:4])] = (int(fields[4]), int(fields[5]))
    return baseline


def baseline_faults(table, baseline):
    faults = []
    seen = set()
    for level, instance, row in table:
        group = row["group"]
        if group["kind"] not in ("gate", "sram"):
            continue
        key = baseline_key(level, instance, group)
        seen.add(key)
        if key not in baseline:
            faults.append(f"{instance}.{group['enable']} is not in the baseline")
            continue
        cycles, enabled = baseline[key]
        if row["cycles"] != cycles:
            faults.append(f"{instance}.{group['enable']} counted over {row['cycles']} cycles, "
                          f"the baseline over {cycles}")
        elif row["values"][0] > enabled:
            faults.append(f"{instance}.{group['enable']} enabled in {row['values'][0]} cycles, "
                          f"{row['values'][0] - enabled} more than the baseline's {enabled}")
        elif row["values"][0] < enabled:
            print(f"enable duty: {instance}.{group['enable']} enabled in {row['values'][0]} cycles, "
                  f"{enabled - row['values'][0]} fewer than the baseline's {enabled}")
    for key in sorted(set(baseline) - seen):
        faults.append(f"{key[1]}.{key[3]} of the baseline was not counted")
    return faults


# =====================================================================
# Command line
# =====================================================================
def main():
    arguments = argparse.ArgumentParser(description="Duty of register, clock gate and SRAM enables")
    commands = arguments.add_subparsers(dest="command", required=True)

    model = commands.add_parser("model", help="flatten a level and add enable counters")
    model.add_argument("--design", required=True, help="design description (JSON)")
    model.add_argument("--root", default=".", help="folder that the description's paths start from")
    model.add_argument("--blackbox", action="append", default=[], help="module kept as a black box")
    model.add_argument("--liberty", action="append", default=[], help="cell and macro Liberty files")
    model.add_argument("--define", action="append", default=["SYNTHESIS"])
    model.add_argument("--clock", default="clk")
    model.add_argument("--out", required=True, help="folder of the model")

    counting = commands.add_parser("count", help="duty of every group from a simulation log")
    counting.add_argument("--log", required=True)
    counting.add_argument("--reference", help="log of the same run on the RTL, for the cycle count")
    counting.add_argument("--level", action="append", required=True, help="GROUPS.json=INSTANCE")
    counting.add_argument("--out", required=True, help="duty table to write (TSV)")
    counting.add_argument("--baseline", help="table of gate and SRAM enabled cycles not to exceed")
    counting.add_argument("--write-baseline", help="table of gate and SRAM enabled cycles to write instead")
    options = arguments.parse_args()

    try:
        if options.command == "model":
            prepare(options)
        else:
            count(options)
    except (OSError, ValueError, KeyError, DutyError) as error:
        print(f"enable duty: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
