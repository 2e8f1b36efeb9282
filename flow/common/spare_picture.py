# ---------------------------------------------------------------------
# spare_picture.py
# Picture of the spare clusters over the macros
# ---------------------------------------------------------------------

import argparse
import collections

import klayout.db as db
import klayout.lay as lay

# Smallest marker of a cluster, as a share of the die's width: a cluster
# is about 26 x 11 um, too small to see at the scale of the top.
MARKER = 1.0 / 80


def read_table(path):
    die = None
    macros = []
    clusters = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            corner = (float(row["x_um"]), float(row["y_um"]))
            if row["kind"] == "die":
                die = corner + (float(row["state"]), float(row["nets"]))
            elif row["kind"] == "macro":
                macros.append(corner + (float(row["state"]), float(row["nets"])))
            elif row["kind"] == "spare":
                clusters[row["cluster"]].append((corner, row["state"]))
    if die is None or not clusters:
        raise SystemExit("spare picture: FAIL: no die or no spare cells in " + path)
    return die, macros, clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=800)
    args = parser.parse_args()
    die, macros, clusters = read_table(args.table)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "free", "used"])}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in macros:
        top.shapes(layers["macro"]).insert(db.DBox(*box))
    for name, cells in clusters.items():
        xs = [corner[0] for corner, state in cells]
        ys = [corner[1] for corner, state in cells]
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        half = max(max(xs) - min(xs), max(ys) - min(ys), MARKER * (die[2] - die[0])) / 2
        kind = "used" if any(state == "used" for corner, state in cells) else "free"
        marker = db.DBox(x - half, y - half, x + half, y + half)
        top.shapes(layers[kind]).insert(marker)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colors = {"die": 0xffffff, "macro": 0x9aa5b1, "free": 0x1f6fd1, "used": 0xd1261f}
    for name, layer in layers.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0@%d" % (list(layers).index(name), index + 1)
        properties.fill_color = colors[name]
        properties.frame_color = 0x000000 if name == "die" else colors[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.pixels * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.pixels, height)
    used = sum(1 for cells in clusters.values() if any(state == "used" for corner, state in cells))
    print("spare picture: %d clusters (%d with a used cell), %d macros, %s" % (len(clusters), used, len(macros), args.png))


if __name__ == "__main__":
    main()
