#!/usr/bin/env python3
# Floorplan picture

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Port groups, matched in order on the port name
PORT_GROUPS = [
    ("in_band0", r"in_band0"),
    ("in_band1", r"in_band1"),
    ("out_band0", r"out_band0"),
    ("out_band1", r"out_band1"),
    ("dp_clk", r"dp_|in_frame"),
    ("obs_in", r"obs_in|obs_clk"),
    ("obs_out", r"obs_out"),
    ("csr", r"csr_|reg_"),
    ("scan", r"scan_|test_mode"),
]

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

# Layer, fill, frame, frame width in pixels, filled
STYLE = {
    "cells": (1, "#d6e4f3", "#d6e4f3", 0, True),
    "cells_dense": (2, "#9dbde0", "#9dbde0", 0, True),
    "core": (10, "#8a8a8a", "#8a8a8a", 1, False),
    "die": (11, "#202020", "#202020", 2, False),
    "macro": (20, "#f6dfae", "#8c6a2f", 1, True),
    "pin_edge": (21, "#d0312d", "#d0312d", 0, True),
    "port": (30, "#1d5c96", "#1d5c96", 0, True),
    "spare": (25, "#2e7d32", "#2e7d32", 2, False),
    "change": (26, "#e07b00", "#e07b00", 0, True),
    "taken": (27, "#c2185b", "#c2185b", 0, True),
    "text": (40, "#202020", "#202020", 0, True),
    "port_text": (41, "#1d5c96", "#1d5c96", 0, True),
}

# Cell density bins, in microns, and the share of a bin drawn as dense
DENSITY_BIN = 2.16
SPARSE = 0.1
DENSE = 0.7

# Text heights in microns
PORT_TEXT = 3.2
MACRO_TEXT = 2.6
TITLE_TEXT = 3.2
LEGEND_TEXT = 2.6


def fail(message):
    print(f"floorplan-picture: FAIL, {message}")
    sys.exit(1)


def read_lefs(paths):
    views = {}
    for path in paths:
        view = pin = None
        use = "SIGNAL"
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                # A SITE line inside a macro only names its site and ends with a semicolon.
                if words[0] == "MACRO" or (words[0] == "SITE" and words[-1] != ";"):
                    view = {"class": "", "size": (0.0, 0.0), "pins": []}
                    views[words[1]] = view
                elif view is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    view["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    view["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    view["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return views


def def_statements(path):
    """Yield the header lines, each statement of COMPONENTS and PINS, and the first routed net."""
    section = None
    words = []
    routed = False
    with open(path) as text:
        for line in text:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = tokens[0]
                elif tokens[0] in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
                    yield tokens[0], tokens
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue
            if section == "NETS":
                if "ROUTED" in tokens and not routed:
                    routed = True
                    yield "ROUTED", tokens
                continue
            words.extend(tokens)
            if words[-1] == ";":
                yield section, words
                words = []


def location(words):
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_def(path):
    design = {"name": "", "routed": False, "units": 1000, "die": None, "rows": [], "components": [], "pins": []}
    for kind, words in def_statements(path):
        if kind == "ROUTED":
            design["routed"] = True
        elif kind == "DESIGN":
            design["name"] = words[1]
        elif kind == "UNITS":
            design["units"] = int(words[3])
        elif kind == "DIEAREA":
            points = [int(value) for value in words if value.lstrip("-").isdigit()]
            design["die"] = db.Box(*points[:4])
        elif kind == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif kind == "COMPONENTS" and location(words):
            design["components"].append((words[1].replace("\\", ""), words[2], location(words)))
        elif kind == "PINS" and location(words) and "POWER" not in words and "GROUND" not in words:
            design["pins"].append((words[1], location(words)))
    return design


def macro_label(name):
    band = re.search(r"u_band(\d+)", name)
    kernel = re.search(r"g_kernel\[(\d+)\]", name)
    if kernel:
        role = f"table k{kernel.group(1)}"
    elif "align" in name:
        role = "align"
    else:
        role = name.split(".")[-1]
    return [f"band {band.group(1)}", role] if band else [role]


def nearest_edge(box, point):
    distances = {
        "west": point.x - box.left, "east": box.right - point.x,
        "south": point.y - box.bottom, "north": box.top - point.y,
    }
    return min(distances, key=distances.get)


def edge_strip(box, edge, width):
    return {
        "west": db.Box(box.left, box.bottom, box.left + width, box.top),
        "east": db.Box(box.right - width, box.bottom, box.right, box.top),
        "south": db.Box(box.left, box.bottom, box.right, box.bottom + width),
        "north": db.Box(box.left, box.top - width, box.right, box.top),
    }[edge]


def text(string, height, anchor, align, units, rotate=False):
    """Text of a cap height in microns, its box meeting anchor at align (-1, 0, 1 in x and y)."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 1.0 / units, height / 0.7, False, 0.04 * height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90, 0, 0))
    box = region.bbox()
    x = {-1: box.left, 0: box.center().x, 1: box.right}[align[0]]
    y = {-1: box.bottom, 0: box.center().y, 1: box.top}[align[1]]
    return region.moved(round(anchor[0] - x), round(anchor[1] - y))


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--spare-map", help="map of the spares that a metal-only change takes")
    args = parser.parse_args()

    # Read the views and the design
    print(f"floorplan-picture: reading {len(args.lef)} LEF files")
    views = read_lefs(args.lef)
    print(f"floorplan-picture: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    if die is None:
        fail(f"{args.def_file} has no DIEAREA")

    def um(value):
        return round(value * units)

    # Place every component and sort the macros from the cells
    macros = []
    cells = []
    spares = defaultdict(db.Box)
    taken = []
    taken_names = set()
    if args.spare_map:
        for line in open(args.spare_map):
            match = re.match(r"\s*\S+\s+c\d+\s+(spare_\S+)", line)
            if match:
                taken_names.add(match.group(1))
        print(f"floorplan-picture: {args.spare_map} takes {len(taken_names)} spares")
    for name, master, (x, y, orient) in design["components"]:
        view = views.get(master)
        if view is None:
            fail(f"no LEF gives the size of {master}")
        rotation = db.Trans(ORIENTATIONS[orient], 0, 0)
        outline = rotation * db.Box(0, 0, um(view["size"][0]), um(view["size"][1]))
        trans = db.Trans(x - outline.left, y - outline.bottom) * rotation
        box = trans * db.Box(0, 0, um(view["size"][0]), um(view["size"][1]))
        if view["class"].startswith("BLOCK"):
            pins = [trans * db.Point(um(px), um(py)) for px, py in view["pins"]]
            macros.append((name, box, pins))
        elif view["class"] != "CORE SPACER":
            cells.append(box)
            cluster = re.match(r"spare_(c\d+)_", name)
            if cluster:
                spares[cluster.group(1)] += box
                if name in taken_names:
                    taken.append(box)
    macros.sort()
    print(f"floorplan-picture: {len(macros)} macros, {len(cells)} cells, {len(design['pins'])} signal pins")
    if len(macros) < 8:
        fail(f"{len(macros)} macros found, 8 expected")
    if not design["pins"]:
        fail("no signal pins found")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design["name"] or "floorplan")
    shapes = {key: top.shapes(layout.layer(style[0], 0)) for key, style in STYLE.items()}

    # Shade the cell density
    # Fill cells are left out, since they would make every bin full.
    size = um(DENSITY_BIN)
    area = defaultdict(int)
    for box in cells:
        area[(box.center().x // size, box.center().y // size)] += box.area()
    for (column, row), cell_area in area.items():
        density = cell_area / size ** 2
        if density >= SPARSE:
            key = "cells_dense" if density >= DENSE else "cells"
            shapes[key].insert(db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))

    # Draw the die and the core, taking the core as the extent of the rows
    core = db.Box()
    for site, x, y, count, step in design["rows"]:
        site_width, site_height = (um(value) for value in views[site]["size"])
        core += db.Box(x, y, x + count * max(step, site_width), y + site_height)
    shapes["die"].insert(db.Polygon(die))
    shapes["core"].insert(db.Polygon(core))

    # Draw the macros, their pin edges and names
    for name, box, pins in macros:
        shapes["macro"].insert(box)
        edges = defaultdict(int)
        for pin in pins:
            edges[nearest_edge(box, pin)] += 1
        for edge in edges:
            shapes["pin_edge"].insert(edge_strip(box, edge, um(0.8)))

        # Fit the names across the macro, clear of its pin edges
        inside = db.Box(box.left + (um(0.8) if "west" in edges else 0), box.bottom,
                        box.right - (um(0.8) if "east" in edges else 0), box.top)
        lines = macro_label(name)
        height = min(MACRO_TEXT, 0.95 * inside.width() / units / (1.3 * len(lines) - 0.3))
        for index, line in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * um(1.3 * height)
            anchor = (inside.center().x + offset, inside.center().y)
            shapes["text"].insert(text(line, height, anchor, (0, 0), units, rotate=True))
        pin_counts = ", ".join(f"{count} pins {edge}" for edge, count in edges.items())
        print(f"floorplan-picture: {name} ({' '.join(lines)}) at "
              f"({box.left / units:.2f}, {box.bottom / units:.2f}), {pin_counts}")

    # Group the ports by interface and die edge
    groups = defaultdict(list)
    for name, (x, y, _) in design["pins"]:
        label = next((label for label, pattern in PORT_GROUPS if re.match(pattern, name)), re.sub(r"\[\d+\]$", "", name))
        edge = nearest_edge(die, db.Point(x, y))
        groups[(label, edge)].append(x if edge in ("north", "south") else y)

    # Draw each port group as a bar outside its edge
    gap = um(0.6)
    bar = um(1.4)
    names = defaultdict(list)
    for (label, edge), positions in groups.items():
        low = min(positions) - um(0.5)
        high = max(positions) + um(0.5)
        shapes["port"].insert({
            "west": db.Box(die.left - gap - bar, low, die.left - gap, high),
            "east": db.Box(die.right + gap, low, die.right + gap + bar, high),
            "south": db.Box(low, die.bottom - gap - bar, high, die.bottom - gap),
            "north": db.Box(low, die.top + gap, high, die.top + gap + bar),
        }[edge])
        names[edge].append(((low + high) / 2, label))
        print(f"floorplan-picture: {len(positions)} ports of {label} on the {edge} edge")

    # Name each group beside its bar, moving names apart where they would touch
    offset = 2 * gap + bar
    for edge, entries in names.items():
        last = None
        for position, label in sorted(entries):
            extent = text(label, PORT_TEXT, (0, 0), (0, 0), units).bbox()
            half = (extent.height() if edge in ("west", "east") else extent.width()) / 2 + um(0.8)
            if last is not None:
                position = max(position, last + half)
            last = position + half
            anchor, align = {
                "west": ((die.left - offset, position), (1, 0)),
                "east": ((die.right + offset, position), (-1, 0)),
                "south": ((position, die.bottom - offset), (0, 1)),
                "north": ((position, die.top + offset), (0, -1)),
            }[edge]
            shapes["port_text"].insert(text(label, PORT_TEXT, anchor, align, units))

    # Mark the spare clusters and the spares that a change takes
    for box in spares.values():
        shapes["spare"].insert(db.Polygon(box.enlarged(um(0.8), um(0.8))))
    for box in taken:
        shapes["taken"].insert(box.enlarged(um(0.5), um(0.5)))
    if len(taken) != len(taken_names):
        fail(f"{len(taken)} of the {len(taken_names)} spares of the map are in the layout")
    if spares:
        print(f"floorplan-picture: {len(spares)} spare clusters, {len(taken)} spares taken")

    # Write the title above the drawing
    content = top.bbox()
    state = "routed" if design["routed"] else "placed"
    title = (f"{design['name']}, {state}, die {die.width() / units:.2f} x {die.height() / units:.2f} um, "
             f"core {core.width() / units:.2f} x {core.height() / units:.2f} um")
    shapes["text"].insert(text(title, TITLE_TEXT, (content.left, content.top + um(2)), (-1, -1), units))

    # Write the legend below the south ports
    legend = [
        ("cells", "cells"),
        ("cells_dense", f"cell density over {DENSE:.0%}"),
        ("macro", "macro"),
        ("pin_edge", "pin edge"),
        ("port", "ports"),
        ("core", "core"),
    ]
    if spares:
        legend.append(("spare", "spare cells"))
    if taken:
        legend.append(("taken", "spares taken by a change"))
    x = content.left
    swatch = um(LEGEND_TEXT)
    y = content.bottom - um(2) - swatch
    for key, caption in legend:
        shapes[key].insert(db.Box(x, y, x + 2 * swatch, y + swatch))
        written = text(caption, LEGEND_TEXT, (x + 2 * swatch + um(1.2), y), (-1, -1), units)
        shapes["text"].insert(written)
        x = written.bbox().right + um(4)

    # Render with few colours and no anti-aliasing, to keep the file small
    frame = top.bbox().enlarged(um(1.5), um(1.5))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, outline, width, filled in STYLE.values():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(outline[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, target, False)
    print(f"floorplan-picture: wrote {args.output}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
