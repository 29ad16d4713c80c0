#!/usr/bin/env python3
import argparse
import sys

try:
    import klayout.db as klayout
except ImportError:
    klayout = None


def main():
    parser = argparse.ArgumentParser(description="Generates a bad GDS for a comparison's test: a copy of a GDS with "
                                                 "one box added to one of its cells.")
    parser.add_argument("--gds", required=True, help="GDS to copy")
    parser.add_argument("--cell", required=True, help="cell that gets the box")
    parser.add_argument("--layer", required=True, help="layer and datatype of the box, such as 20/0")
    parser.add_argument("--box", required=True, help="corners of the box in um in the cell's coordinates: x1,y1,x2,y2")
    parser.add_argument("--output", required=True, help="GDS to write")
    args = parser.parse_args()
    try:
        layer, datatype = (int(part) for part in args.layer.split("/"))
        corners = [float(part) for part in args.box.split(",")]
    except ValueError:
        parser.error("--layer wants two numbers such as 20/0 and --box four such as 1,1,1.5,1.018")
    if len(corners) != 4:
        parser.error("--box wants four numbers")
    if klayout is None:
        print("gds box: needs KLayout's Python module klayout")
        return 2

    layout = klayout.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds box: cannot read {args.gds}: {error}")
        return 2
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"gds box: {args.gds} has no cell {args.cell}")
        return 2
    cell.shapes(layout.layer(layer, datatype)).insert(klayout.DBox(*corners))
    try:
        layout.write(args.output)
    except RuntimeError as error:
        print(f"gds box: cannot write {args.output}: {error}")
        return 2
    print(f"gds box: {args.output} is {args.gds} with a box ({' '.join(map(str, corners))}) on {layer}/{datatype} "
          f"in cell {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
