"""Picture of the cells that an ECO added, each boxed and named."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def added_cells(def_path, pattern, sizes):
    scale = 1000.0
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        match = component.match(line)
        if match and re.fullmatch(pattern, match.group(1)):
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(x) / scale
            y0 = int(y) / scale
            cells.append((name, master, db.DBox(x0, y0, x0 + width, y0 + height)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", default=r"eco_\d+")
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    # Find the added cells
    cells = added_cells(arguments.def_file, arguments.cells, lef_sizes(arguments.lef))
    if not cells:
        print(f"FAIL no cell matches {arguments.cells} in {arguments.def_file}")
        return 1
    area = db.DBox()
    for name, master, box in cells:
        print(f"ECO cell {name} {master} at {box}")
        area += box
    area = area.enlarged(arguments.margin, arguments.margin)

    # Draw the layout with each added cell boxed and named
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("ruler-color", "#e00000")
    view.set_config("ruler-halo", "true")
    view.set_config("text-visible", "false")

    # Grey out the layout so that the marks stand out
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        node.dither_pattern = 1
        node.fill_color = 0xC8C8C8
        node.frame_color = 0xA0A0A0
        view.set_layer_properties(layer, node)
        layer.next()
    for name, master, box in cells:
        annotation = lay.Annotation()
        annotation.p1 = box.p1
        annotation.p2 = box.p2
        annotation.outline = lay.Annotation.OutlineBox
        annotation.style = lay.Annotation.StyleLine
        annotation.fmt = ""
        annotation.fmt_x = ""
        annotation.fmt_y = ""
        view.insert_annotation(annotation)
        label = lay.Annotation()
        label.p1 = db.DPoint(box.left, box.top + 0.3)
        label.p2 = db.DPoint(box.left, box.top + 0.3)
        label.fmt = f"{name} {master.split('_ASAP7')[0]}"
        label.fmt_x = ""
        label.fmt_y = ""
        label.style = lay.Annotation.StyleLine
        view.insert_annotation(label)
    height = int(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 0, 0, area, False)
    print(f"Wrote {arguments.output}, {len(cells)} cells marked in {area}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
