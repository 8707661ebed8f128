import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit: metal number to layer
METALS = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
# Supply straps are the wide shapes; the widest signal wire of M5 to M7 is well under this
STRAP_MIN_UM = 0.1

# PICTURE LAYERS
# (layer, fill, frame, dither, line width), drawn in this order
STYLE = {
    "cells": (210, 0xe4edf6, 0xe4edf6, 0, 1),
    "strap": (208, 0xf4dede, 0xf4dede, 0, 1),
    "wire": (209, 0xd6dce5, 0xd6dce5, 0, 1),
    "core": (207, 0x000000, 0x8a8a8a, 1, 1),
    "die": (206, 0x000000, 0x303030, 1, 2),
    "macro": (205, 0xf3e3c3, 0x8a4b08, 0, 2),
    "pin_west": (201, 0xc0392b, 0xc0392b, 0, 1),
    "pin_east": (202, 0x1e7f3c, 0x1e7f3c, 0, 1),
    "pin_north": (203, 0x2350a8, 0x2350a8, 0, 1),
    "pin_south": (204, 0x8e44ad, 0x8e44ad, 0, 1),
    "backing": (199, 0xfffdf7, 0xfffdf7, 0, 1),
    "label": (200, 0x1b1b1b, 0x1b1b1b, 0, 1),
}
# The view's own font at its screen resolution, so that names keep their case
CHAR_PX = 8
LINE_PX = 13
SIDE_NAMES = ("west", "east", "north", "south")


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        size = None
        block = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, size, block = words[1], None, False
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif name and words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if block and size:
                        sizes[name] = size
                    name = None
    return sizes


def read_def(path, sizes):
    # Rows and the placed macros; the rest of the DEF is skipped
    rows = []
    macros = []
    units = None
    row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    place_pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                match = row_pattern.match(line)
                if match:
                    rows.append(tuple(int(value) for value in match.group(1, 2, 4, 5, 6, 7)))
            elif line.lstrip().startswith("- ") and line.split()[2:3] and line.split()[2] in sizes:
                match = place_pattern.match(line)
                if match:
                    macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                   match.group(5)))
            elif line.startswith("END COMPONENTS"):
                break
    if units is None:
        fail(f"no UNITS in {path}")
    return units, rows, macros


def short_name(instance):
    # u_fft.u_delay64.u_macro: two lines, fft and delay64
    parts = [part[2:] if part.startswith("u_") else part for part in instance.split(".")]
    if parts and parts[-1] == "macro":
        parts = parts[:-1]
    return parts[0], ".".join(parts[1:]) if len(parts) > 1 else ""


def label(shapes, text, x, y, halign, valign):
    item = db.Text(text, db.Trans(db.Vector(x, y)))
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


def group_label(names):
    # Ports of one cluster, by first word: the common prefix and a star, or the name alone
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
    groups = {}
    for name in names:
        groups.setdefault(name.split("_")[0], []).append(name)
    labels = []
    for members in groups.values():
        if len(members) == 1:
            labels.append(members[0])
            continue
        prefix = os.path.commonprefix(members)
        labels.append(prefix.rstrip("_") + "_*" if prefix else "*")
    return ", ".join(labels)


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed layout for the documents")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database, for rows and macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--max-bytes", type=int, default=300000)
    parser.add_argument("--macros", type=int, default=12, help="macros expected in the DEF")
    arguments = parser.parse_args()
    start = time.time()

    # SOURCE LAYOUT
    for path in [arguments.gds, arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    source = db.Layout()
    source.read(arguments.gds)
    top = source.top_cell()
    die = top.bbox()
    if die.empty():
        fail(f"empty top cell in {arguments.gds}")
    sizes = read_macro_sizes(arguments.lef)
    units, rows, macros = read_def(arguments.def_file, sizes)
    if len(macros) != arguments.macros:
        fail(f"{len(macros)} macros in {arguments.def_file}, expected {arguments.macros}")
    if not rows:
        fail(f"no rows in {arguments.def_file}")

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = {key: picture.layer(style[0], 0) for key, style in STYLE.items()}
    scale = 1.0 / (units * source.dbu)

    def from_def(value):
        return int(round(value * scale))

    def um(value):
        return int(round(value / source.dbu))

    # OUTLINES
    cell.shapes(layers["die"]).insert(die)
    core = db.Region()
    cells = db.Region()
    for x, y, count_x, count_y, step_x, step_y in rows:
        height = 270 if step_y == 0 else step_y * count_y
        cells.insert(db.Box(from_def(x), from_def(y), from_def(x + count_x * step_x), from_def(y + height)))
    cells.merge()
    core_box = cells.bbox()
    cell.shapes(layers["core"]).insert(core_box)
    cell.shapes(layers["cells"]).insert(cells)

    # WIRING AND STRAPS
    # Top-level shapes only. Of the supply grid only the M8 and M9 straps are drawn, and of the signal wiring only the
    # narrow shapes of M5 to M7, since M2 to M4 and the lower straps would cover the cell rows.
    for metal in range(5, 10):
        index = source.find_layer(METALS[metal], 0)
        if index is None:
            fail(f"no M{metal} in {arguments.gds}")
        region = db.Region(top.shapes(index))
        if metal >= 8:
            cell.shapes(layers["strap"]).insert(region.with_bbox_min(um(STRAP_MIN_UM), None, False))
        else:
            cell.shapes(layers["wire"]).insert(region.with_bbox_min(um(STRAP_MIN_UM), None, True))

    # PICTURE FRAME
    # Margins outside the die for the pin labels and the legend
    frame = db.Box(die.left - um(34.0), die.bottom - um(30.0), die.right + um(34.0), die.top + um(12.0))
    height = int(round(arguments.width * frame.height() / frame.width()))
    pixel = frame.width() / arguments.width

    def backing(x, y, lines, halign, valign):
        width = max(len(line) for line in lines) * CHAR_PX * pixel
        depth = len(lines) * LINE_PX * pixel
        left = {0: x, 1: x - width / 2, 2: x - width}[halign]
        bottom = {0: y - depth, 1: y - depth / 2, 2: y}[valign]
        margin = 2 * pixel
        cell.shapes(layers["backing"]).insert(db.Box(int(left - margin), int(bottom - margin),
                                                     int(left + width + margin), int(bottom + depth + margin)))

    # MACROS
    placed = []
    # Labelled with the instance name less its u_ prefixes and u_macro, module above memory
    for name, master, x, y, orient in macros:
        width, height_um = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        box = db.Box(from_def(x), from_def(y), from_def(x) + um(width), from_def(y) + um(height_um))
        cell.shapes(layers["macro"]).insert(box)
        lines = [line for line in short_name(name) if line]
        # A label that would overlap an earlier one moves down by its own depth
        x_centre, y_centre = box.center().x, box.center().y
        width_label = max(len(line) for line in lines) * CHAR_PX * pixel
        depth_label = len(lines) * LINE_PX * pixel
        while any(abs(x_centre - other_x) < (width_label + other_width) / 2 and
                  abs(y_centre - other_y) < (depth_label + other_depth) / 2 for other_x, other_y, other_width, other_depth in placed):
            y_centre -= int(depth_label + 4 * pixel)
        placed.append((x_centre, y_centre, width_label, depth_label))
        backing(x_centre, y_centre, lines, 1, 1)
        label(cell.shapes(layers["label"]), "\n".join(lines), x_centre, y_centre, 1, 1)

    # PINS
    # Each label stands on a pin shape; the mark is drawn larger than the pin so that it can be seen
    pins = {side: [] for side in SIDE_NAMES}
    for metal in range(1, 10):
        index = source.find_layer(METALS[metal], LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            name = shape.text.string
            if name in ("VDD", "VSS"):
                continue
            point = shape.text.trans.disp
            distances = {"west": point.x - die.left, "east": die.right - point.x,
                         "south": point.y - die.bottom, "north": die.top - point.y}
            side = min(distances, key=distances.get)
            pins[side].append((point.y if side in ("west", "east") else point.x, name))
    if not any(pins.values()):
        fail(f"no pin labels in {arguments.gds}")
    mark_depth, mark_width = um(2.4), um(0.8)
    gap = um(30.0)
    for side, entries in pins.items():
        entries.sort()
        for position, name in entries:
            if side == "west":
                box = db.Box(die.left - mark_depth, position - mark_width // 2, die.left + mark_depth // 2,
                             position + mark_width // 2)
            elif side == "east":
                box = db.Box(die.right - mark_depth // 2, position - mark_width // 2, die.right + mark_depth,
                             position + mark_width // 2)
            elif side == "south":
                box = db.Box(position - mark_width // 2, die.bottom - mark_depth, position + mark_width // 2,
                             die.bottom + mark_depth // 2)
            else:
                box = db.Box(position - mark_width // 2, die.top - mark_depth // 2, position + mark_width // 2,
                             die.top + mark_depth)
            cell.shapes(layers[f"pin_{side}"]).insert(box)

        # One label per cluster of pins along the side
        clusters = []
        for position, name in entries:
            if clusters and position - clusters[-1][-1][0] < gap:
                clusters[-1].append((position, name))
            else:
                clusters.append([(position, name)])
        offset = mark_depth + um(1.5)
        for cluster in clusters:
            middle = (cluster[0][0] + cluster[-1][0]) // 2
            text = group_label(name for position, name in cluster)
            place = {"west": (die.left - offset, middle, 2, 1), "east": (die.right + offset, middle, 0, 1),
                     "south": (middle, die.bottom - offset, 1, 0), "north": (middle, die.top + offset, 1, 2)}[side]
            label(cell.shapes(layers[f"pin_{side}"]), text, *place)

    # LEGEND
    legend = [("cells", "standard-cell rows"), ("macro", "SRAM macros"), ("wire", "signal wiring M5-M7"),
              ("strap", "supply straps M8, M9"), ("pin_west", "pins")]
    x = die.left
    y = die.bottom - um(22.0)
    for key, text in legend:
        cell.shapes(layers[key]).insert(db.Box(x, y - int(4 * pixel), x + int(16 * pixel), y + int(4 * pixel)))
        label(cell.shapes(layers["label"]), text, x + int(22 * pixel), y, 0, 1)
        x += int((22 + len(text) * CHAR_PX + 18) * pixel)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-point-mode", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for key, (layer, fill, frame_color, dither, width) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame_color
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 1,
                                 db.DBox(frame.left * source.dbu, frame.bottom * source.dbu,
                                         frame.right * source.dbu, frame.top * source.dbu), False)

    size = os.path.getsize(arguments.out)
    counts = ", ".join(f"{side} {len(pins[side])}" for side in SIDE_NAMES)
    print(f"layout picture: {arguments.out}, {arguments.width} x {height} px, {size} bytes, {len(macros)} macros,"
          f" pins {counts}, {time.time() - start:.1f} s")
    if size >= arguments.max_bytes:
        fail(f"{arguments.out} is {size} bytes, limit {arguments.max_bytes}")


if __name__ == "__main__":
    main()
