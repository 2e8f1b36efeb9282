#!/usr/bin/env python3
# ---------------------------------------------------------------------
# markers.py
# Antenna markers of a KLayout report by rule
# ---------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# Every rule that the deck writes, even with no marker, so a report that
# lacks one was cut short or comes from another deck
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

WORST_SHOWN = 20


class ReportError(Exception):
    pass


# =====================================================================
# Rule ratios
# =====================================================================
def summed_ratios(rule):
    """Ratio tags whose sum a cumulative rule compares with its limit"""
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", rule)
    if not match:
        return []
    kind, layer = match.groups()
    if kind in "be":
        return METAL_RATIOS[:METALS.index(layer) + 1]
    return VIA_RATIOS[:VIAS.index(layer) + 1]


def rule_limit(description):
    numbers = re.findall(r"[-+]?\d+(?:\.\d+)?", description.split(":", 1)[-1])
    return float(numbers[-1]) if numbers else None


# =====================================================================
# Placements
# =====================================================================
# KLayout writes a placement as "r90 *1 x,y" or "m45 *1 x,y": a rotation
# or a mirror at the given axis angle, a magnification and a shift.
ORIENTATIONS = {
    "r0": lambda x, y: (x, y),
    "r90": lambda x, y: (-y, x),
    "r180": lambda x, y: (-x, -y),
    "r270": lambda x, y: (y, -x),
    "m0": lambda x, y: (x, -y),
    "m45": lambda x, y: (y, x),
    "m90": lambda x, y: (-x, y),
    "m135": lambda x, y: (-y, -x),
}


def parse_placement(text):
    match = re.fullmatch(r"\s*(r0|r90|r180|r270|m0|m45|m90|m135)\s+\*([-+.\deE]+)\s+([-+.\deE]+),([-+.\deE]+)\s*",
                         text)
    if not match:
        raise ReportError(f"unparsed placement {text!r}")
    code, scale, dx, dy = match.groups()
    return ORIENTATIONS[code], float(scale), float(dx), float(dy)


def to_top(cells, cell, point, top, depth=0):
    """A point of a cell in the top's frame, through its first placement"""
    if cell == top:
        return point
    if depth > 32 or not cells.get(cell):
        raise ReportError(f"cell {cell} of the report has no placement under {top}")
    parent, placement = cells[cell][0]
    orient, scale, dx, dy = placement
    x, y = orient(*point)
    return to_top(cells, parent, (x * scale + dx, y * scale + dy), top, depth + 1)


def shape_centre(text):
    numbers = [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text.split(":", 1)[1])]
    if len(numbers) < 2 or len(numbers) % 2:
        raise ReportError(f"unparsed shape {text[:80]!r}")
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# =====================================================================
# Report
# =====================================================================
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"unreadable report {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a KLayout report")

    top = (root.findtext("top-cell") or "").strip()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            limits[name.strip()] = rule_limit(category.findtext("description") or "")

    cells = {}
    cell_list = root.find("cells")
    for cell in cell_list if cell_list is not None else []:
        name = cell.findtext("name").strip()
        variant = (cell.findtext("variant") or "").strip()
        key = f"{name}:{variant}" if variant else name
        placements = []
        for reference in cell.iter("ref"):
            parent = (reference.findtext("parent") or "").strip()
            placements.append((parent, parse_placement(reference.findtext("trans") or "")))
        cells[key] = placements

    markers = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        count = int(item.findtext("multiplicity") or 1)
        shape = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\]\s+\w+:\s*(\S+)", text)
            if tagged:
                ratios[tagged.group(1)] = float(tagged.group(2))
            elif shape is None and re.match(r"(polygon|box|path|edge-pair|edge):", text):
                shape = text
        if shape is None:
            raise ReportError(f"marker of {rule} in {cell} has no shape")
        if rule not in limits:
            raise ReportError(f"marker of unknown rule {rule}")
        markers.append({"rule": rule, "cell": cell, "count": count, "shape": shape, "ratios": ratios})
    return top, limits, cells, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--seconds", type=int, default=0)
    options = parser.parse_args()

    try:
        top, limits, cells, markers = read_report(options.report)
        if top != options.top:
            raise ReportError(f"report is of cell {top or 'none'}, not {options.top}")
        missing = [rule for rule in RULES if rule not in limits]
        if missing:
            raise ReportError(f"report lacks {len(missing)} rules, first {missing[0]}")

        counts = {rule: 0 for rule in limits}
        worst = {}
        for marker in markers:
            counts[marker["rule"]] += marker["count"]
            x, y = to_top(cells, marker["cell"], shape_centre(marker["shape"]), top)
            summed = summed_ratios(marker["rule"])
            limit = limits[marker["rule"]]
            ratio = sum(marker["ratios"].get(tag, 0.0) for tag in summed) if summed else None
            excess = ratio / limit if ratio is not None and limit else 0.0
            place = (round(x, 3), round(y, 3))
            if place not in worst or excess > worst[place][0]:
                worst[place] = (excess, marker["rule"], ratio, limit, marker["cell"])
    except ReportError as error:
        print(f"antenna strict: FAIL: {error}")
        return 1

    total = sum(counts.values())
    failing = sorted((rule for rule in counts if counts[rule]), key=lambda rule: -counts[rule])

    # Text report
    lines = [f"Stricter antenna reading of {options.top}", "",
             f"Report  {options.report}",
             f"Deck    {options.seconds} s",
             f"Markers {total} on {len(worst)} gate locations", "",
             f"{'Rule':<18} {'Limit':>10} {'Markers':>9}"]
    for rule in RULES + sorted(set(limits) - set(RULES)):
        limit = limits.get(rule)
        limit_text = f"{limit:g}" if limit is not None else "-"
        lines.append(f"{rule:<18} {limit_text:>10} {counts.get(rule, 0):>9}")
    lines += ["", f"Worst {min(WORST_SHOWN, len(worst))} locations (um, top frame), by ratio over limit", "",
              f"{'X':>10} {'Y':>10}  {'Rule':<18} {'Ratio':>10} {'Limit':>10}  Cell"]
    ranked = sorted(worst.items(), key=lambda entry: (-entry[1][0], entry[0]))
    for (x, y), (excess, rule, ratio, limit, cell) in ranked[:WORST_SHOWN]:
        ratio_text = f"{ratio:.1f}" if ratio is not None else "-"
        limit_text = f"{limit:g}" if limit is not None else "-"
        lines.append(f"{x:>10.3f} {y:>10.3f}  {rule:<18} {ratio_text:>10} {limit_text:>10}  {cell}")
    try:
        with open(options.text, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"antenna strict: FAIL: cannot write {options.text}: {error}")
        return 1
    print("\n".join(lines))
    print()

    if total:
        shown = ", ".join(f"{rule} {counts[rule]}" for rule in failing[:3])
        more = f", {len(failing) - 3} more rules" if len(failing) > 3 else ""
        print(f"antenna strict: FAIL: {total} markers on {len(worst)} gates ({shown}{more})")
        return 1
    print(f"antenna strict: 0 markers in {len(limits)} rules, deck {options.seconds} s, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
