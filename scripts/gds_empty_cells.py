#!/usr/bin/env python3
# Empty cells of a GDS

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="List the cells that a GDS references but does not draw.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True, help="top cell of the layout")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL {arguments.gds} has no cell {arguments.top}")
        return 1

    # Count the placements of each cell that has no shape and no child
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            placements = sum(1 for instance in top.each_inst() if instance.cell_index == index)
            empty.append((cell.name, placements))
    lines = [f"# Cells of {arguments.top} that its GDS places but does not draw. The chip's GDS must supply them.",
             "# cell\tplacements"]
    lines += [f"{name}\t{count}" for name, count in sorted(empty)]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.output}: {len(empty)} empty cells, "
          + ", ".join(f"{name} ({count})" for name, count in sorted(empty)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
