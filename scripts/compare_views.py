#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from check_floorplan import CannotRun, absolute_shapes, compare_items, outline_key, read_pin, unescape

BUMP_COLUMNS = ["bump", "net", "x_um", "y_um", "pad_llx_um", "pad_lly_um", "pad_urx_um", "pad_ury_um"]
HANDOFF_BUMP_COLUMNS = ["site"] + BUMP_COLUMNS[1:] + ["feed_layer", "feeds", "feed_points_um"]
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS")
DEF_STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "ROW", "TRACKS", "GCELLGRID")
LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")
MACRO_SKIPPED = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "EEQ", "LEQ", "PROPERTY", "SOURCE", "FIXEDMASK",
                 "POWER")
PIN_SKIPPED = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")
PORT_SKIPPED = ("CLASS", "WIDTH")


def open_lines(path):
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# lef: size, pins with their direction, use and port shapes, and a count of obstruction shapes

class Lef:
    def __init__(self, path):
        self.path = path
        self.lines = {}
        self.tokens = []
        for number, line in open_lines(path):
            self.lines[number] = line.rstrip("\n")
            line = line.split("#", 1)[0].replace(";", " ; ")
            self.tokens += [(token, number) for token in line.split()]
        self.position = 0
        self.macros = {}
        self.read()

    def unparsed(self, number):
        raise CannotRun(f"{self.path}:{number}: unparsed line: {self.lines[number].strip()}")

    def next(self):
        if self.position >= len(self.tokens):
            raise CannotRun(f"{self.path}: ends inside a statement or block")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        if self.position >= len(self.tokens):
            raise CannotRun(f"{self.path}: ends inside a statement or block")
        return self.tokens[self.position][0]

    def statement(self):
        words = []
        while True:
            token, number = self.next()
            if token == ";":
                return words, number
            words.append(token)

    def block_end(self, name):
        while True:
            token, number = self.next()
            if token == "END" and self.peek() == name:
                self.position += 1
                return

    def numbers(self, words, number, count=None):
        while words and words[0] == "MASK":
            words = words[2:]
        try:
            values = [float(word) for word in words]
        except ValueError:
            self.unparsed(number)
        if count is not None and len(values) != count:
            self.unparsed(number)
        return values

    def read(self):
        while self.position < len(self.tokens):
            token, number = self.next()
            if token in LEF_SKIPPED:
                self.statement()
            elif token == "UNITS":
                self.block_end("UNITS")
            elif token == "PROPERTYDEFINITIONS":
                self.block_end("PROPERTYDEFINITIONS")
            elif token == "SITE":
                self.block_end(self.next()[0])
            elif token == "MACRO":
                self.read_macro(self.next()[0])
            elif token == "END" and self.next()[0] == "LIBRARY":
                return
            else:
                self.unparsed(number)

    def read_macro(self, name):
        macro = {"size": None, "pins": {}, "obstructions": 0}
        while True:
            token, number = self.next()
            if token in MACRO_SKIPPED:
                self.statement()
            elif token == "SIZE":
                words, number = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.unparsed(number)
                macro["size"] = self.numbers([words[0], words[2]], number, 2)
            elif token == "PIN":
                pin_name, _ = self.next()
                macro["pins"][pin_name] = self.read_pin(pin_name)
            elif token == "OBS":
                while self.peek() != "END":
                    words, number = self.statement()
                    macro["obstructions"] += words[:1] in (["RECT"], ["POLYGON"], ["VIA"])
                self.position += 1
            elif token == "END":
                if self.next()[0] != name:
                    self.unparsed(number)
                if macro["size"] is None:
                    raise CannotRun(f"{self.path}: macro {name} has no SIZE")
                self.macros[name] = macro
                return
            else:
                self.unparsed(number)

    def read_pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        while True:
            token, number = self.next()
            if token in ("DIRECTION", "USE"):
                words, number = self.statement()
                pin[token.lower()] = " ".join(words)
            elif token in PIN_SKIPPED or token.startswith("ANTENNA"):
                self.statement()
            elif token == "PORT":
                pin["shapes"] += self.read_port(name)
            elif token == "END":
                if self.next()[0] != name:
                    self.unparsed(number)
                return pin
            else:
                self.unparsed(number)

    def read_port(self, name):
        shapes = []
        layer = None
        while True:
            token, number = self.next()
            if token in PORT_SKIPPED:
                self.statement()
            elif token == "LAYER":
                words, number = self.statement()
                if not words:
                    self.unparsed(number)
                layer = words[0]
            elif token in ("RECT", "POLYGON"):
                words, number = self.statement()
                values = self.numbers(words, number, 4 if token == "RECT" else None)
                if layer is None or len(values) < 4 or len(values) % 2:
                    self.unparsed(number)
                if token == "RECT":
                    values = [min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])]
                shapes.append((layer, *values))
            elif token == "VIA":
                words, number = self.statement()
                values = self.numbers(words[:-1], number, 2)
                shapes.append((f"VIA {words[-1]}", *values))
            elif token == "END":
                return shapes
            else:
                self.unparsed(number)


# def: units, die area, pins and the instances of one master; other sections are passed over unread

class Layout:
    def __init__(self, path, master):
        self.path = path
        self.units = None
        self.die_area = None
        self.pins = {}
        self.placements = {}
        self.instances = {}
        section = None
        bodies = {"PINS": [], "COMPONENTS": []}
        ended = False
        pending = ""
        for number, line in open_lines(path):
            words = line.split()
            if section:
                if words[:2] == ["END", section]:
                    section = None
                elif section in bodies:
                    bodies[section].append(line)
                continue
            if pending or words[:1] == ["DIEAREA"]:
                pending += line
                if ";" in line:
                    self.read_die_area(pending, number)
                    pending = ""
            elif not words or words[0].startswith("#"):
                continue
            elif words[0] in DEF_SECTIONS:
                section = words[0]
            elif words[0] == "UNITS" and re.fullmatch(r"UNITS DISTANCE MICRONS \d+ ;", " ".join(words)):
                self.units = int(words[3])
            elif words[0] in DEF_STATEMENTS and words[-1] == ";":
                continue
            elif words == ["END", "DESIGN"]:
                ended = True
                break
            else:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
        if not ended or section:
            raise CannotRun(f"{path}: ends before END {section or 'DESIGN'}")
        if self.units is None or self.die_area is None:
            raise CannotRun(f"{path}: no UNITS or DIEAREA")

        for statement in "".join(bodies["PINS"]).split(";"):
            if statement.strip():
                try:
                    name, _, ports = read_pin(statement.strip(), self.units)
                except CannotRun as error:
                    raise CannotRun(f"{path}: {error}")
                self.pins[name] = absolute_shapes(ports)
                self.placements[name] = [placement for placement, _ in ports]
        for statement in "".join(bodies["COMPONENTS"]).split(";"):
            words = statement.split()
            if len(words) < 3 or words[2] != master:
                continue
            placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if not placed:
                raise CannotRun(f"{path}: instance {unescape(words[1])} of {master} is not placed")
            self.instances[unescape(words[1])] = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units,
                                                  placed.group(4))

    def read_die_area(self, text, number):
        if self.units is None:
            raise CannotRun(f"{self.path}:{number}: DIEAREA before UNITS")
        body = re.fullmatch(r"\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;\s*", text)
        if not body:
            raise CannotRun(f"{self.path}:{number}: unparsed line: {text.strip()}")
        self.die_area = [(int(x) / self.units, int(y) / self.units)
                         for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body.group(1))]


# bump tables, by bump or site name

def read_bumps(path, columns):
    rows = {}
    header = None
    for number, line in open_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = next(csv.reader([line]))
        if header is None:
            header = fields
            if header != columns:
                raise CannotRun(f"{path}:{number}: columns {','.join(header)}, wanted {','.join(columns)}")
            continue
        if len(fields) != len(columns) or fields[0] in rows:
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            values = [float(field) for field in fields[2:8]]
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
        rows[fields[0]] = (fields[1], *values, *fields[8:])
    if not rows:
        raise CannotRun(f"{path}: no bump")
    return rows


# comparison

def value_key(value):
    if isinstance(value, float):
        return round(value, 4)
    if isinstance(value, (list, tuple)):
        return tuple(value_key(part) for part in value)
    return value


def value_text(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    if isinstance(value, (list, tuple)):
        return "(" + " ".join(value_text(part) for part in value) + ")"
    return str(value)


def placement_text(placement):
    if placement is None:
        return "not placed"
    status, x, y, orient = placement
    return f"{status} ({x:.3f} {y:.3f}) {orient}"


class Comparison:
    def __init__(self):
        self.rows = []
        self.faults = []

    def names(self, view, kind, then, now):
        for name in sorted(set(then) - set(now)):
            self.faults.append(f"{view}: {kind} {name} of the release is missing")
        for name in sorted(set(now) - set(then)):
            self.faults.append(f"{view}: {kind} {name} is not in the release")
        return sorted(set(now) & set(then))

    def values(self, view, item, kind, then, now, text=value_text):
        before = len(self.faults)
        for name in self.names(view, kind, then, now):
            if value_key(then[name]) != value_key(now[name]):
                self.faults.append(f"{view}: {kind} {name} is {text(now[name])}, the release has {text(then[name])}")
        self.row(view, item, len(then), len(now), len(self.faults) - before)

    def shapes(self, view, item, kind, then, now):
        before = len(self.faults)
        for name in self.names(view, kind, then, now):
            compare_items(kind, name, now[name], then[name], view, "the release", self.faults)
        count = (lambda pins: f"{sum(len(shapes or []) for shapes in pins.values())} of {len(pins)} pins")
        self.row(view, item, count(then), count(now), len(self.faults) - before)

    def row(self, view, item, then, now, differences):
        self.rows.append((view, item, str(then), str(now), str(differences)))

    def print(self):
        header = ("view", "compared", "release", "build", "differences")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(len(header))]
        for row in [header] + self.rows:
            print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())


def compare_lef(comparison, then_path, now_path):
    then, now = Lef(then_path), Lef(now_path)
    view = "tile LEF"
    shared = comparison.names(view, "macro", then.macros, now.macros)
    for name in shared:
        old, new = then.macros[name], now.macros[name]
        comparison.values(view, f"{name} size", "size of", {name: old["size"]}, {name: new["size"]})
        comparison.values(view, f"{name} pins (direction, use)", "pin",
                          {pin: (old["pins"][pin]["direction"], old["pins"][pin]["use"]) for pin in old["pins"]},
                          {pin: (new["pins"][pin]["direction"], new["pins"][pin]["use"]) for pin in new["pins"]})
        comparison.shapes(view, f"{name} pin shapes (layer, rectangle)", "pin",
                          {pin: old["pins"][pin]["shapes"] for pin in old["pins"]},
                          {pin: new["pins"][pin]["shapes"] for pin in new["pins"]})
        comparison.row(view, f"{name} OBS shapes, not compared", old["obstructions"], new["obstructions"], "-")
    return shared


def compare_def(comparison, then_path, now_path, master):
    then, now = Layout(then_path, master), Layout(now_path, master)
    view = "cluster DEF"
    before = len(comparison.faults)
    if outline_key(then.die_area) != outline_key(now.die_area):
        comparison.faults.append(f"{view}: die area {' '.join(map(value_text, now.die_area))}, the release has "
                                 f"{' '.join(map(value_text, then.die_area))}")
    comparison.row(view, "die area points", len(then.die_area), len(now.die_area), len(comparison.faults) - before)
    comparison.shapes(view, "pin shapes (layer, rectangle)", "pin", then.pins, now.pins)
    comparison.values(view, "pin placements", "placement of pin", then.placements, now.placements,
                      lambda ports: ", ".join(placement_text(port) for port in ports))
    comparison.values(view, f"{master} instances", "instance", then.instances, now.instances)


def compare_text(comparison, view, then_path, now_path):
    """A view that must stay the same file: line by line, the first differing line named."""
    then = [line for _, line in open_lines(then_path)]
    now = [line for _, line in open_lines(now_path)]
    before = len(comparison.faults)
    for number, (old, new) in enumerate(zip(then, now), 1):
        if old != new:
            comparison.faults.append(f"{view}: line {number} is {new.strip()[:80]!r}, the release has "
                                     f"{old.strip()[:80]!r}")
            break
    if len(then) != len(now):
        comparison.faults.append(f"{view}: {len(now)} lines, the release has {len(then)}")
    comparison.row(view, "every line", f"{len(then)} lines", f"{len(now)} lines", len(comparison.faults) - before)


def main():
    parser = argparse.ArgumentParser(description="Views of a build against the same views of a release.")
    parser.add_argument("--release-lef", required=True, help="tile LEF view of the release")
    parser.add_argument("--lef", required=True, help="tile LEF view of the build")
    parser.add_argument("--release-def", required=True, help="final cluster DEF of the release")
    parser.add_argument("--def", dest="layout", required=True, help="final cluster DEF of the build")
    parser.add_argument("--release-bumps", required=True, help="bump table of the release, CSV")
    parser.add_argument("--bumps", required=True, help="bump table of the build, CSV")
    parser.add_argument("--release-handoff-bumps", help="bump assignment in the release's hand-off, CSV")
    parser.add_argument("--handoff-bumps", help="bump assignment in the build's hand-off, CSV")
    parser.add_argument("--release-tile-netlist", help="final tile netlist of the release, held line by line")
    parser.add_argument("--tile-netlist", help="final tile netlist of the build")
    parser.add_argument("--release-tile-def", help="final tile DEF of the release, held line by line")
    parser.add_argument("--tile-def", help="final tile DEF of the build")
    args = parser.parse_args()
    for release, build, name in ((args.release_tile_netlist, args.tile_netlist, "tile netlist"),
                                 (args.release_tile_def, args.tile_def, "tile DEF")):
        if bool(release) != bool(build):
            parser.error(f"the {name} needs both the release's and the build's file")

    comparison = Comparison()
    try:
        masters = compare_lef(comparison, args.release_lef, args.lef)
        if len(masters) != 1:
            raise CannotRun(f"{args.release_lef} and {args.lef} share {len(masters)} macros, wanted one")
        compare_def(comparison, args.release_def, args.layout, masters.pop())
        for release, build, view in ((args.release_tile_netlist, args.tile_netlist, "tile netlist"),
                                     (args.release_tile_def, args.tile_def, "tile DEF")):
            if release:
                compare_text(comparison, view, release, build)
            else:
                comparison.row(view, "not given, not compared", "-", "-", "-")
        release_bumps = read_bumps(args.release_bumps, BUMP_COLUMNS)
        comparison.values("bump table", "bumps (net, centre, pad)", "bump", release_bumps,
                          read_bumps(args.bumps, BUMP_COLUMNS))
        if args.handoff_bumps and args.release_handoff_bumps:
            comparison.values("hand-off bumps", "sites (net, centre, pad, feeds)", "site",
                              read_bumps(args.release_handoff_bumps, HANDOFF_BUMP_COLUMNS),
                              read_bumps(args.handoff_bumps, HANDOFF_BUMP_COLUMNS))
        elif args.handoff_bumps:
            # without a hand-off of the release, the sites are held to its bump table
            sites = {name: row[:7] for name, row in read_bumps(args.handoff_bumps, HANDOFF_BUMP_COLUMNS).items()}
            comparison.values("hand-off bumps", "sites (net, centre, pad)", "site", release_bumps, sites)
        else:
            comparison.row("hand-off bumps", "none in the build, not compared", "-", "-", "-")
    except CannotRun as error:
        comparison.print()
        print(f"view comparison cannot run: {error}")
        return 2

    comparison.print()
    for fault in comparison.faults:
        print(fault)
    if comparison.faults:
        count = len(comparison.faults)
        print(f"view comparison: FAIL, {count} difference{'s' if count > 1 else ''} from the release")
        return 1
    print("view comparison: PASS, no difference from the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
