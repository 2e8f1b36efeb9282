# ---------------------------------------------------------------------
# handoff_gds.py
# Blocks and memories merged into the top's GDS
# ---------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff gds: FAIL: {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    return layout


def differences(layout, cell, path, threads):
    """Layers on which a cell, flattened, differs from the top of its own GDS."""
    own = load(path)
    if len(own.top_cells()) != 1:
        fail(f"{path} has {len(own.top_cells())} top cells")
    reference = layout.create_cell(f"{cell.name}_reference")
    reference.copy_tree(own.top_cells()[0])
    store = db.DeepShapeStore()
    store.threads = threads
    layers = []
    for layer in layout.layer_indexes():
        merged = db.Region(cell.begin_shapes_rec(layer), store)
        alone = db.Region(reference.begin_shapes_rec(layer), store)
        if not (merged ^ alone).is_empty():
            layers.append(str(layout.get_info(layer)))
    return layers


def netlist_counts(path, masters):
    counts = dict.fromkeys(masters, 0)
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
    try:
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    except OSError as error:
        fail(f"can't read {path}: {error}")
    return counts


arguments = argparse.ArgumentParser()
arguments.add_argument("--gds", required=True)
arguments.add_argument("--top", required=True)
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--macro", action="append", default=[], metavar="CELL=GDS")
arguments.add_argument("--threads", type=int, default=4)
options = arguments.parse_args()

# =====================================================================
# Cells of the top
# =====================================================================
layout = load(options.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [options.top]:
    fail(f"top cells {tops}, expected only {options.top}")
top = layout.cell(options.top)
cell_count = layout.cells()

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.cell_inst.size()

# Cells that share a name across the merged files are joined, so some
# hold their shapes twice. Only an empty cell placed in the top fails.
print(f"{'cell':44} {'in top':>8} {'shapes':>10}")
empty = []
for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{cell.name:44} {placed.get(cell.name, 0):8d} {shapes:10d}")
    if cell.name in placed and shapes == 0 and cell.child_cells() == 0:
        empty.append(cell.name)

# =====================================================================
# Merged blocks and memories
# =====================================================================
# Each block must be placed as often as the netlist instantiates it, and
# must hold, flattened, the geometry of its own GDS on every layer, so an
# abstract or a cell replaced in the merge fails.
macros = dict(entry.split("=", 1) for entry in options.macro)
expected = netlist_counts(options.netlist, macros)

print()
print(f"{'block':36} {'netlist':>7} {'placed':>7}  {'extent um':28} layers differing")
problems = []
for name, path in macros.items():
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"{name} is not in {options.gds}")
        continue
    count = placed.get(name, 0)
    extent = str(cell.dbbox())
    layers = differences(layout, cell, path, options.threads)
    print(f"{name:36} {expected[name]:7d} {count:7d}  {extent:28} {' '.join(layers) or 'none'}")
    if expected[name] == 0:
        problems.append(f"{name} is not instantiated in {options.netlist}")
    if count != expected[name]:
        problems.append(f"{name} placed {count} times, netlist has {expected[name]}")
    if layers:
        problems.append(f"{name} differs from {path} on layers {' '.join(layers)}")

if empty:
    problems.append(f"{len(empty)} empty cells placed in the top: {' '.join(empty[:10])}")

if problems:
    print("\n".join(problems))
    fail(problems[0])

summary = ", ".join(f"{placed[name]} {name}" for name in macros)
print(f"handoff gds: {options.top}, {cell_count} cells, {summary}, PASS")
