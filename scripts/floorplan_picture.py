#!/usr/bin/env python3
"""Draws the floorplan of a placed or routed cckrx DEF: bands, corridor fences, macros and cells."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# layers of the drawing, in drawing order
BANDS = ("south", "corridor", "north")
# a light tint for each band and a deeper one for the cells placed in it
BAND_COLOURS = {"north": 0xe4edf8, "corridor": 0xfdf1d6, "south": 0xe4f3e8}
CELL_COLOURS = {"north": 0xafc7e4, "corridor": 0xeccf8c, "south": 0xb0d8ba}
BAND_TITLES = {
    "north": "North band with ingress, lanes, tap store and chip buffers",
    "corridor": "Pass-through corridor",
    "south": "South band with decision engine, pattern banks and back end",
}

# Physical cells hold no logic and would only grey the picture.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")


def settings():
    names = ["cell_lefs", "macro_lefs", "row_height"]
    script = "source flow/settings.tcl\n" + "".join(f'puts "{name}\\t${name}"\n' for name in names)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if run.returncode:
        sys.exit(f"floorplan_picture: cannot read flow/settings.tcl: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


def read_sizes(paths):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    """Units, die, rows, regions and placed components of a DEF, skipping the wiring."""
    design = {"units": 1000, "die": None, "rows": [], "regions": {}, "components": []}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4])))
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
            elif words[:2] == ["END", section]:
                section = None
            elif section == "REGIONS" and words[0] == "-":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["regions"][words[1]] = numbers[:4]
            elif section == "COMPONENTS" and words[0] == "-":
                found = PLACEMENT.search(line)
                if found:
                    x, y, orient = found.groups()
                    design["components"].append((words[1].replace("\\", ""), words[2], int(x), int(y), orient))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    found = settings()
    sizes = read_sizes(found["cell_lefs"] + found["macro_lefs"])
    macro_masters = set(read_sizes(found["macro_lefs"]))
    design = read_def(args.def_path)
    if not design["die"] or not design["rows"] or not design["components"]:
        sys.exit(f"floorplan_picture: {args.def_path} lacks a die area, rows or placed components")
    fences = {name: box for name, box in design["regions"].items() if name.startswith("pt_")}
    if len(fences) != 2:
        sys.exit(f"floorplan_picture: expected the two pass-through fences, found {sorted(fences)}")

    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("cckrx")
    um = layout.dbu

    def layer(number):
        return layout.layer(number, 0)

    # core from the rows, bands from the fences' corridor edges
    row_height = float(found["row_height"][0])
    core_x0 = min(x for x, y in design["rows"])
    core_y0 = min(y for x, y in design["rows"])
    core_y1 = max(y for x, y in design["rows"]) + round(row_height / um)
    core_x1 = max(box[2] for box in fences.values())
    corridor_y0 = min(box[1] for box in fences.values())
    corridor_y1 = max(box[3] for box in fences.values())
    bands = {
        "south": db.Box(core_x0, core_y0, core_x1, corridor_y0),
        "corridor": db.Box(core_x0, corridor_y0, core_x1, corridor_y1),
        "north": db.Box(core_x0, corridor_y1, core_x1, core_y1),
    }

    die = db.Box(*design["die"])
    top.shapes(layer(1)).insert(die)
    for number, band in enumerate(BANDS):
        top.shapes(layer(10 + number)).insert(bands[band])

    # cells, fences and macros
    macros = []
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width / um), y + round(height / um))
        if master in macro_masters:
            macros.append((name, box))
        else:
            band = next((band for band in BANDS if bands[band].contains(box.center())), "south")
            top.shapes(layer(20 + BANDS.index(band))).insert(box)
    if len(macros) != 10:
        sys.exit(f"floorplan_picture: expected ten macros, found {len(macros)}")

    for name, box in fences.items():
        top.shapes(layer(30)).insert(db.Box(*box))
    for name, box in macros:
        top.shapes(layer(40)).insert(box)

    # Labels have a fixed size in um, and a character of the font is about
    # 0.84 of that wide. Names run along a macro's long side. Band titles sit
    # on a white tag so that they stay readable over the cells.
    def label(text, where, size, rotate=False, tag=False):
        item = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, where))
        item.size = round(size / um)
        item.halign = db.HAlign.HAlignCenter
        item.valign = db.VAlign.VAlignCenter
        top.shapes(layer(50)).insert(item)
        if tag:
            half_width = round(0.42 * size * len(text) / um) + round(1 / um)
            half_height = round(0.75 * size / um)
            top.shapes(layer(45)).insert(db.Box(where.x - half_width, where.y - half_height,
                                                where.x + half_width, where.y + half_height))

    for name, box in macros:
        label(name.replace(".u_ram.u_macro", "").replace(".u_macro", ""), box.center(), 2.8,
              rotate=box.height() > box.width())
    for name, box in fences.items():
        label(name.replace("pt_stage", "stage "), db.Box(*box).center(), 2.6, rotate=True)
    title_size = 3.1
    for band in BANDS:
        box = bands[band]
        half_width = round(0.42 * title_size * len(BAND_TITLES[band]) / um) + round(3 / um)
        offset = round(2.8 * title_size / um)
        if band == "north":
            where = db.Point(box.left + half_width, box.top - offset)
        elif band == "south":
            where = db.Point(box.left + half_width, box.bottom + offset)
        else:
            where = db.Point(box.center().x - round(30 / um), box.center().y)
        label(BAND_TITLES[band], where, title_size, tag=True)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.clear_layers()

    def show(number, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Layers later in the list are drawn over earlier ones.
    show(1, 0xffffff, 0x404040, 1, 1)
    for number, band in enumerate(BANDS):
        show(10 + number, BAND_COLOURS[band], BAND_COLOURS[band], 0, 0)
    for number, band in enumerate(BANDS):
        show(20 + number, CELL_COLOURS[band], CELL_COLOURS[band], 0, 0)
    show(30, 0xe0a020, 0x8a5a00, 5, 2)
    show(40, 0xc4c8d0, 0x30343c, 0, 2)
    show(45, 0xffffff, 0x606060, 0, 1)
    show(50, 0x000000, 0x000000, 1, 1)

    margin = round(3 / um)
    frame = die.enlarged(margin, margin)
    height = round(args.width * frame.height() / frame.width())
    view.zoom_box(db.DBox(frame.left * um, frame.bottom * um, frame.right * um, frame.top * um))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0,
                                 db.DBox(frame.left * um, frame.bottom * um, frame.right * um, frame.top * um), False)
    print(f"floorplan_picture: {len(macros)} macros, {sum(top.shapes(layer(20 + number)).size() for number in range(3))} cells, "
          f"corridor {corridor_y0 * um:.2f} to {corridor_y1 * um:.2f} um; wrote {args.out} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
