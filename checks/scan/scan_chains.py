#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths traced through gate netlists
# ---------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

BALANCE_LIMIT = 0.10


class NetlistError(Exception):
    pass


# =====================================================================
# Tokens and expressions
# =====================================================================
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        tokens.append(match.group())
    return tokens


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return ["'" + str((value >> bit) & 1) for bit in reversed(range(32))]
    width_text, rest = token.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xXzZ":
                bits += [digit.lower()] * 4
            else:
                bits += list(format(int(digit, 16), "04b"))
    else:
        bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["'" + bit for bit in bits[-width:]]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def declared_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A connection as a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek(1) == "{":
                    count = int(self.take())
                    inner = self.expression()
                    bits += inner * count
                else:
                    bits += self.expression()
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return [("whole", token)]


# =====================================================================
# Modules
# =====================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def resolve(self, bits):
        resolved = []
        for bit in bits:
            if isinstance(bit, tuple):
                resolved += self.bits(bit[1])
            else:
                resolved.append(bit)
        return resolved


def parse_netlist(text):
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                token = parser.take()
                if token != ",":
                    module.ports.append(token)
            parser.take(")")
        parser.take(";")
        while True:
            token = parser.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = parser.declared_range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if width is not None:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if parser.take() == ";":
                        break
            elif token == "assign":
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                module.assigns.append((left, right))
            elif parser.peek() == "#" or (parser.peek(1) == "(" and parser.peek() != "("):
                if parser.peek() == "#":
                    parser.take("#")
                    depth = 0
                    while True:
                        symbol = parser.take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                instance = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    if parser.peek() == ",":
                        parser.take(",")
                        continue
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression()
                    parser.take(")")
                parser.take(")")
                parser.take(";")
                module.instances.append((token, instance, pins))
            else:
                parser.position -= 1
                parser.skip_statement()
        modules[module.name] = module
    return modules


def parse_models(text):
    """Port directions and widths of cell and macro models."""
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", strip_comments(text), re.DOTALL):
        name, body = match.groups()
        cell = Module(name)
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
            direction, _, msb, lsb, names = declaration.groups()
            for port in re.split(r"[\s,]+", names.strip()):
                if not re.fullmatch(r"[A-Za-z_]\w*", port):
                    continue
                cell.directions[port] = direction
                if msb is not None:
                    cell.widths[port] = (int(msb), int(lsb))
        cells[name] = cell
    return cells


def read_design(top, models, netlists):
    """Cells and modules by name, the netlists' modules among the cells."""
    library = {}
    for path in models:
        with open(path) as file:
            library.update(parse_models(file.read()))
    modules = {}
    for path in netlists:
        with open(path) as file:
            modules.update(parse_netlist(file.read()))
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    library.update(modules)
    return library, modules


# =====================================================================
# Connectivity of one module
# =====================================================================
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


class Level:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.nets = Nets()
        self.drivers = {}
        self.connections = {}
        self.cells = {}

        for left, right in module.assigns:
            left, right = module.resolve(left), module.resolve(right)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                self.nets.join(source, target)

        for cell_name, instance, pins in module.instances:
            cell = library.get(cell_name)
            if cell is None:
                raise NetlistError(f"{module.name}: no model or netlist for cell {cell_name} ({instance})")
            self.cells[instance] = cell_name
            bits_of = {}
            for pin, expression in pins.items():
                bits = module.resolve(expression)
                if not bits:
                    continue
                expected = len(cell.bits(pin))
                if len(bits) != expected:
                    raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, {cell_name} has {expected}")
                for pin_bit, net in zip(cell.bits(pin), bits):
                    bits_of[pin_bit] = net
                    if cell.directions.get(pin) == "output":
                        self.add_driver(net, (instance, pin_bit))
            self.connections[instance] = bits_of

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.add_driver(bit, ("port", bit))

    def add_driver(self, net, driver):
        root = self.nets.find(net)
        if root in self.drivers and self.drivers[root] != driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[root] = driver

    def driver(self, net):
        root = self.nets.find(net)
        if root.startswith("'"):
            return ("constant", root)
        return self.drivers.get(root)

    def input_net(self, instance, pin):
        net = self.connections[instance].get(pin)
        if net is None:
            raise NetlistError(f"{self.module.name}: {instance}.{pin} is not connected")
        return net


def is_scan_flop(cell):
    return {"SCD", "SCE", "CLK"} <= set(cell.directions)


def is_register(cell):
    return "CLK" in cell.directions and cell.directions.get("GCLK") is None


def pass_through(cell):
    """Input pin and inversion of a one-input buffer or inverter."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.widths:
        return None
    if re.search(r"_(buf|dlygate\w*)_\d+$", cell.name):
        return inputs[0], False
    if re.search(r"_inv_\d+$", cell.name):
        return inputs[0], True
    return None


# =====================================================================
# Chain tracing
# =====================================================================
class Chain:
    def __init__(self, output_bit):
        self.output_bit = output_bit
        self.input_bit = None
        self.length = 0
        self.inverted = False
        self.elements = []
        self.segments = []


def trace(level, chains_of, start_net, label):
    """Follows a scan path backwards from a net to an input port."""
    chain = Chain(label)
    net = start_net
    seen = set()
    while True:
        driver = level.driver(net)
        if driver is None:
            raise NetlistError(f"{level.module.name}: {label}: net {net} has no driver")
        if driver[0] == "constant":
            raise NetlistError(f"{level.module.name}: {label}: reaches constant {driver[1]}")
        if driver[0] == "port":
            chain.input_bit = driver[1]
            chain.elements.reverse()
            chain.segments.reverse()
            return chain
        instance, pin = driver
        if driver in seen:
            raise NetlistError(f"{level.module.name}: {label}: loop at {instance}.{pin}")
        seen.add(driver)
        cell_name = level.cells[instance]
        cell = level.library[cell_name]
        if is_scan_flop(cell) and pin in ("Q", "Q_N"):
            chain.length += 1
            chain.inverted ^= pin == "Q_N"
            chain.elements.append(instance)
            net = level.input_net(instance, "SCD")
            continue
        through = pass_through(cell)
        if through is not None:
            chain.inverted ^= through[1]
            net = level.input_net(instance, through[0])
            continue
        if cell_name in chains_of:
            segment = chains_of[cell_name].get(pin)
            if segment is None:
                raise NetlistError(f"{level.module.name}: {label}: {instance}.{pin} ends no chain of {cell_name}")
            chain.segments.append((instance, pin, segment.length))
            chain.length += segment.length
            chain.inverted ^= segment.inverted
            chain.elements.append(f"{instance} ({cell_name} {segment.input_bit} to {pin}, {segment.length})")
            net = level.input_net(instance, segment.input_bit)
            continue
        raise NetlistError(f"{level.module.name}: {label}: scan path passes {cell_name} {instance}.{pin}")


def enable_reaches(level, net, port):
    inverted = False
    for _ in range(64):
        driver = level.driver(net)
        if driver is None or driver[0] == "constant":
            return False
        if driver[0] == "port":
            return driver[1] == port and not inverted
        instance, _ = driver
        through = pass_through(level.library[level.cells[instance]])
        if through is None:
            return False
        inverted ^= through[1]
        net = level.input_net(instance, through[0])
    return False


def analyse(name, modules, library, chains_of, problems):
    module = modules[name]
    for cell_name, _, _ in module.instances:
        if cell_name in modules and cell_name not in chains_of:
            analyse(cell_name, modules, library, chains_of, problems)
    level = Level(module, library)
    chains = {}
    for bit in module.bits("scan_out"):
        chain = trace(level, chains_of, bit, bit)
        chains[bit] = chain
    chains_of[name] = chains

    # Every chain of every block instance must lie on exactly one chain here.
    passes = {}
    for chain in chains.values():
        for instance, pin, _ in chain.segments:
            passes[(instance, pin)] = passes.get((instance, pin), 0) + 1
    block_chains = [(instance, pin) for cell_name, instance, _ in module.instances
                    if cell_name in chains_of for pin in chains_of[cell_name]]
    unused = [f"{instance}.{pin}" for instance, pin in block_chains if passes.get((instance, pin), 0) == 0]
    repeated = [f"{instance}.{pin}" for (instance, pin), count in passes.items() if count > 1]
    if unused:
        problems.append(f"{name}: {len(unused)} block chains on no chain, first {unused[0]}")
    if repeated:
        problems.append(f"{name}: {len(repeated)} block chains on more than one chain, first {repeated[0]}")
    level.block_chains = len(block_chains)

    on_chain = set()
    for chain in chains.values():
        on_chain.update(element for element in chain.elements if " " not in element)
    scan_flops = [instance for instance, cell in level.cells.items() if is_scan_flop(library[cell])]
    plain = [instance for instance, cell in level.cells.items()
             if is_register(library[cell]) and not is_scan_flop(library[cell]) and cell not in modules]
    off_chain = sorted(set(scan_flops) - on_chain)
    enable = "scan_en" if "scan_en" in module.directions else None
    no_enable = [instance for instance in on_chain
                 if enable is None or not enable_reaches(level, level.input_net(instance, "SCE"), enable)]
    for label, names in (("scan flops on no chain", off_chain),
                         ("registers without scan", plain),
                         ("chain flops whose SCE is not scan_en", sorted(no_enable))):
        if names:
            problems.append(f"{name}: {len(names)} {label}, first {names[0]}")
    return level


# =====================================================================
# Report
# =====================================================================
def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    arguments = argparse.ArgumentParser(description="Scan chains of a gate netlist")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--model", action="append", required=True, help="cell or macro models, repeated")
    arguments.add_argument("--plusargs", help="file of simulator plusargs to write")
    arguments.add_argument("--list", action="append", default=[],
                           help="pattern of flip-flops to list with their level, chain and place, repeated")
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    try:
        library, modules = read_design(options.top, options.model, options.netlists)
        problems = []
        chains_of = {}
        level = analyse(options.top, modules, library, chains_of, problems)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    chains = sorted(chains_of[options.top].values(), key=lambda chain: bit_index(chain.output_bit))
    if not chains:
        print(f"scan chains: FAIL: {options.top} has no scan_out")
        return 1

    print(f"{'chain':<14} {'from':<14} {'length':>7} {'inverted':>9}  first and last element")
    for chain in chains:
        print(f"{chain.output_bit:<14} {chain.input_bit:<14} {chain.length:>7} {str(chain.inverted).lower():>9}  "
              f"{chain.elements[0] if chain.elements else '-'} .. {chain.elements[-1] if chain.elements else '-'}")

    for chain in chains:
        if chain.segments:
            own = chain.length - sum(length for _, _, length in chain.segments)
            names = ", ".join(f"{instance}.{pin}" for instance, pin, _ in chain.segments)
            print(f"{chain.output_bit:<14} {own} flip-flops of the level and {names}")

    # Listed flip-flops, each with the chain of its own level and its place
    # counted from the chain's input; a pattern that lists none is a problem
    for pattern in options.list:
        found = 0
        for module_name in sorted(chains_of):
            for chain in sorted(chains_of[module_name].values(), key=lambda chain: bit_index(chain.output_bit)):
                for place, element in enumerate(chain.elements):
                    if " " not in element and fnmatch.fnmatchcase(element.lstrip("\\"), pattern):
                        found += 1
                        print(f"listed {module_name} {element} on {chain.output_bit}, place {place + 1} of {len(chain.elements)}")
        if not found:
            problems.append(f"no flip-flop on a chain matches {pattern}")

    lengths = [chain.length for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    print(f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% of the longest")

    for chain in chains:
        if chain.length == 0:
            problems.append(f"{chain.output_bit} holds no flop")
        if bit_index(chain.input_bit) != bit_index(chain.output_bit) or not chain.input_bit.startswith("scan_in"):
            problems.append(f"{chain.output_bit} starts at {chain.input_bit}, not at scan_in[{bit_index(chain.output_bit)}]")
    if spread > BALANCE_LIMIT:
        problems.append(f"chains differ by {100 * spread:.1f}%, over {100 * BALANCE_LIMIT:.0f}%")

    if options.plusargs:
        words = [f"+chains={len(chains)}"]
        for chain in chains:
            index = bit_index(chain.output_bit)
            words += [f"+length{index}={chain.length}", f"+inverted{index}={int(chain.inverted)}"]
        with open(options.plusargs, "w") as file:
            file.write("\n".join(words) + "\n")

    for problem in problems:
        print(f"scan chains: {problem}")
    if problems:
        print(f"scan chains: FAIL: {len(problems)} problems, first {problems[0]}")
        return 1
    blocks = f", through {level.block_chains} block chains" if level.block_chains else ""
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops{blocks}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
