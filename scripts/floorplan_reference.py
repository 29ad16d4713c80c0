#!/usr/bin/env python3
import argparse
import json
import os
import sys

from check_floorplan import CannotRun, Def, level_view


def source_name(path):
    path = os.path.abspath(path)
    return os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))


def entries(mapping, indent):
    lines = []
    for name, items in mapping.items():
        key = json.dumps(name)
        if items and isinstance(items[0], list) and len(items) > 1:
            rows = ",\n".join(" " * (indent + 2) + json.dumps(item) for item in items)
            lines.append(f"{' ' * indent}{key}: [\n{rows}\n{' ' * indent}]")
        else:
            lines.append(f"{' ' * indent}{key}: {json.dumps(items)}")
    return ",\n".join(lines)


# one shape a line, so that a change to the reference reads as a short diff
def reference_text(reference):
    lines = ["{"]
    for field in ("generated_by", "release"):
        lines.append(f"  {json.dumps(field)}: {json.dumps(reference[field])},")
    levels = []
    for level in ("tile", "cluster"):
        view = reference[level]
        parts = [f"    \"design\": {json.dumps(view['design'])}", f"    \"source\": {json.dumps(view['source'])}",
                 f"    \"die_area\": {json.dumps(view['die_area'])}"]
        for part in ("tiles", "pins"):
            if part in view:
                parts.append(f"    {json.dumps(part)}: {{\n{entries(view[part], 6)}\n    }}")
        levels.append(f"  {json.dumps(level)}: {{\n" + ",\n".join(parts) + "\n  }")
    lines.append(",\n".join(levels))
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Outlines, pins and tile slots of a release, from its placed layouts.")
    parser.add_argument("--tile-def", required=True, help="placed tile DEF of the release")
    parser.add_argument("--cluster-def", required=True, help="placed cluster DEF of the release")
    parser.add_argument("--release", required=True, help="release name and commit, as the reference states them")
    parser.add_argument("--output", required=True, help="reference, JSON")
    args = parser.parse_args()

    try:
        tile = Def(args.tile_def)
        cluster = Def(args.cluster_def)
        if not tile.design or not cluster.design:
            raise CannotRun("a DEF without DESIGN")
        views = {"tile": level_view(tile), "cluster": level_view(cluster, tile.design)}
        for level, view in views.items():
            unplaced = [name for name, shapes in view["pins"].items() if shapes is None]
            unplaced += [name for name, slot in view.get("tiles", {}).items() if slot is None]
            if unplaced:
                raise CannotRun(f"{level}: {', '.join(unplaced[:5])} not placed")
            if not view["pins"]:
                raise CannotRun(f"{level}: no pins")
        if not views["cluster"]["tiles"]:
            raise CannotRun(f"{args.cluster_def}: no instance of {tile.design}")
    except CannotRun as error:
        print(f"floorplan reference cannot run: {error}")
        return 2

    sources = f"{source_name(args.tile_def)} and {source_name(args.cluster_def)}"
    reference = {"generated_by": f"scripts/floorplan_reference.py from the placed layouts of {args.release} "
                                 f"({sources})",
                 "release": args.release}
    for level, path in (("tile", args.tile_def), ("cluster", args.cluster_def)):
        reference[level] = {"source": source_name(path), **views[level]}
    with open(args.output, "w") as handle:
        handle.write(reference_text(reference))

    shapes = {level: sum(len(items) for items in views[level]["pins"].values()) for level in views}
    print(f"floorplan reference: tile {len(views['tile']['pins'])} pins ({shapes['tile']} shapes), cluster "
          f"{len(views['cluster']['pins'])} pins ({shapes['cluster']} shapes) and {len(views['cluster']['tiles'])} "
          f"tiles, from {args.release}, into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
