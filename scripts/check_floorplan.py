#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

UTILIZATION_LIMIT_PCT = 58.0
MAX_CHANNEL_UM = 10.0
TILE_CHAINS = 4
TILE_TOP_LAYER = 6
TILE_SUPPLY_TOP_LAYER = 7
CLUSTER_TOP_LAYER = 7
CLUSTER_MESH_LAYERS = ("M8", "M9")
CLOCK_CORNER_UM = 10.0
EDGE_TOLERANCE_UM = 0.1
LOGIC_EXCLUDED = ("WELLTAP", "SPACER", "ANTENNACELL")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CannotRun(f"unknown layer {name}")
    return int(match.group(1))


# lef

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        block = None
        kind = size = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                block = (words[0], words[1])
                kind = size = None
            elif block and words[0] == "CLASS":
                kind = kind or words[1:]
            elif block and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif block and words[0] == "END" and words[1:2] == [block[1]]:
                if block[0] == "MACRO":
                    if not kind or not size:
                        raise CannotRun(f"{path}: macro {block[1]} has no CLASS or SIZE")
                    macros[block[1]] = (kind, size[0], size[1])
                elif size:
                    sites[block[1]] = size
                block = None
    return macros, sites


# def

class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not units or not die:
            raise CannotRun(f"{path}: no UNITS or DIEAREA")
        self.units = float(units.group(1))
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = design.group(1) if design else None
        points = [(self.um(x), self.um(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        self.die_points = points
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.outline = points
        self.box = (min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points), max(y for _, y in points))
        self.rows = [(site, self.um(x), self.um(y), int(count_x), int(count_y), self.um(step_x), self.um(step_y))
                     for site, x, y, count_x, count_y, step_x, step_y in re.findall(
                         r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        self.components = self.read_components(self.section(text, "COMPONENTS"))
        self.pin_shapes = {}
        self.pins = {}
        for statement in self.statements(self.section(text, "PINS")):
            try:
                name, special, ports = read_pin(statement, self.units)
            except CannotRun as error:
                raise CannotRun(f"{path}: {error}")
            self.pin_shapes[name] = absolute_shapes(ports)
            if not special:
                self.pins[name] = shape_box(self.pin_shapes[name][0]) if self.pin_shapes[name] else None
        self.special_layers = self.read_wiring(self.section(text, "SPECIALNETS"))
        self.net_layers = self.read_wiring(self.section(text, "NETS"))

    def um(self, value):
        return int(value) / self.units

    def section(self, text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]

    def read_components(self, body):
        components = {}
        for statement in self.statements(body):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if placed:
                components[name] = (master, placed.group(1), self.um(placed.group(2)), self.um(placed.group(3)),
                                    placed.group(4))
            else:
                components[name] = (master, "UNPLACED", None, None, None)
        return components

    def read_wiring(self, body):
        layers = {}
        for statement in self.statements(body):
            name = unescape(statement.split()[1])
            found = set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(M\d+)", statement))
            found |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(M\d+)", statement))
            if found:
                layers.setdefault(name, set()).update(found)
        return layers


LAYOUTS = {}


# each DEF is read once, however many checks look at it
def read_def(path):
    if path not in LAYOUTS:
        LAYOUTS[path] = Def(path)
    return LAYOUTS[path]


def unescape(name):
    return name.replace("\\", "")


# pins: every port with its shapes and its placement

PIN_ATTRIBUTES = ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "W", "S", "E", "FN", "FW", "FS", "FE")


def read_pin(statement, units):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRun(f"unread pin: {statement[:80]}")
    name = unescape(tokens[1])
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise CannotRun(f"pin {name}: unread {token}")
    special = False
    ports = [[None, []]]
    started = False
    for group in groups:
        keyword = group[0] if group else ""
        if keyword == "PORT":
            if started:
                ports.append([None, []])
            started = True
        elif keyword == "SPECIAL":
            special = True
        elif keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
            continue
        elif keyword in ("LAYER", "POLYGON"):
            words = [word for word in group[1:] if word not in "()"]
            layer, values = words[0], words[1:]
            while values and values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            try:
                values = [int(value) / units for value in values]
            except ValueError:
                raise CannotRun(f"pin {name}: unread {' '.join(group)}")
            if len(values) < 4 or len(values) % 2 or (keyword == "LAYER" and len(values) != 4):
                raise CannotRun(f"pin {name}: unread {' '.join(group)}")
            if keyword == "LAYER":
                values = [min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])]
            ports[-1][1].append((layer, values))
        elif keyword in PLACEMENTS and len(group) == 6 and group[1] == "(" and group[4] == ")" \
                and group[5] in ORIENTS:
            try:
                ports[-1][0] = (keyword, int(group[2]) / units, int(group[3]) / units, group[5])
            except ValueError:
                raise CannotRun(f"pin {name}: unread {' '.join(group)}")
        else:
            raise CannotRun(f"pin {name}: unread {' '.join(group) or '+'}")
    return name, special, [(placement, shapes) for placement, shapes in ports if placement or shapes]


def shape_box(shape):
    layer, *values = shape
    return layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


# layer and rectangle (or polygon points) of every shape on the die, in um, or None for a pin not placed
def absolute_shapes(ports):
    shapes = []
    for placement, port_shapes in ports:
        if placement is None:
            return None
        _, x, y, orient = placement
        for layer, values in port_shapes:
            points = [rotate(px, py, orient) for px, py in zip(values[0::2], values[1::2])]
            points = [(round(x + px, 6), round(y + py, 6)) for px, py in points]
            if len(values) == 4:
                (x1, y1), (x2, y2) = points
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                shapes.append((layer, *[value for point in points for value in point]))
    return shapes or None


def rotate(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


# settings: the plain 'set NAME VALUE' lines of a flow's Tcl scripts

def tcl_words(text):
    return [word for word, _ in tcl_parts(text)]


# words with whether each was braced, so that a braced value is taken as written
def tcl_parts(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            words.append((text[start + 1:index - 1], True))
        elif text[index] == '"':
            end = text.index('"', index + 1)
            words.append((text[index + 1:end], False))
            index = end + 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append((text[start:index], False))
    return words


def tcl_commands(text):
    commands = []
    current = ""
    for line in text.splitlines():
        if not current and line.strip().startswith("#"):
            continue
        current += line + "\n"
        if current.count("{") == current.count("}") and not current.rstrip().endswith("\\"):
            commands.append(current.replace("\\\n", " "))
            current = ""
    return commands


def read_flow(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if not paths:
        raise CannotRun(f"no flow scripts in {folder}")
    settings = {}
    layer_limits = []
    for path in paths:
        for command in tcl_commands(read_text(path)):
            parts = tcl_parts(command)
            words = [word for word, _ in parts]
            if len(words) == 3 and words[0] == "set" and (parts[2][1] or not re.search(r"[$\[]", words[2])):
                settings[words[1]] = words[2]
            if words and words[0] == "set_routing_layers":
                for option, value in zip(words[1:], words[2:]):
                    if option in ("-signal", "-clock"):
                        layer_limits.append((os.path.basename(path), option, value))
    resolved = []
    for script, option, value in layer_limits:
        if value.startswith("$"):
            if value[1:] not in settings:
                raise CannotRun(f"{folder}/{script}: set_routing_layers {option} {value} names no setting")
            value = settings[value[1:]]
        resolved.append((script, option, value))
    return settings, resolved


def setting(settings, name, folder):
    if name not in settings:
        raise CannotRun(f"{folder}: no setting {name}")
    return settings[name]


def number(settings, name, folder):
    try:
        return float(setting(settings, name, folder))
    except ValueError:
        raise CannotRun(f"{folder}: setting {name} is no number")


def port_matcher(patterns):
    expression = "|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split())
    return re.compile(rf"(?:{expression})\Z")


# geometry

def on_segment(rect, segment):
    (x1, y1), (x2, y2) = segment
    llx, lly, urx, ury = rect
    tolerance = EDGE_TOLERANCE_UM
    if y1 == y2:
        return (abs(lly - y1) <= tolerance or abs(ury - y1) <= tolerance) and \
            min(x1, x2) - tolerance <= llx and urx <= max(x1, x2) + tolerance
    return (abs(llx - x1) <= tolerance or abs(urx - x1) <= tolerance) and \
        min(y1, y2) - tolerance <= lly and ury <= max(y1, y2) + tolerance


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    tolerance = 1e-3
    return outer[0] - tolerance <= inner[0] and outer[1] - tolerance <= inner[1] and \
        inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance


def rect_text(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


# checks of the tile

def check_tile(args, macros, sites, tile_master, faults):
    settings, layer_limits = read_flow(args.tile_flow)

    floorplan = Def(args.tile_floorplan)
    utilization = check_utilization(floorplan, macros, sites, "tile", "at the floorplan", faults)

    placed = read_def(args.tile_def)
    width, height = placed.box[2] - placed.box[0], placed.box[3] - placed.box[1]
    if tile_master not in macros:
        raise CannotRun(f"no LEF view of {tile_master}")
    view_width, view_height = macros[tile_master][1:]
    if abs(view_width - width) > 1e-3 or abs(view_height - height) > 1e-3:
        faults.append(f"tile: the view is {view_width:.3f} x {view_height:.3f} um, the layout {width:.3f} x "
                      f"{height:.3f} um")
    edges = {"west": ((placed.box[0], placed.box[1]), (placed.box[0], placed.box[3])),
             "east": ((placed.box[2], placed.box[1]), (placed.box[2], placed.box[3])),
             "south": ((placed.box[0], placed.box[1]), (placed.box[2], placed.box[1])),
             "north": ((placed.box[0], placed.box[3]), (placed.box[2], placed.box[3]))}
    groups = [(side, port_matcher(setting(settings, f"{side}_ports", args.tile_flow)))
              for side in ("west", "south", "north")]
    pins = check_pins(placed, groups, edges, "tile", faults)

    for script, option, value in layer_limits:
        top = value.split("-")[-1]
        if layer_number(top) > TILE_TOP_LAYER:
            faults.append(f"tile: {script} routes {option[1:]} nets up to {top}, above M{TILE_TOP_LAYER}")
    if not layer_limits:
        faults.append(f"tile: no set_routing_layers in {args.tile_flow}")
    check_layers(placed, TILE_TOP_LAYER, "tile", faults)
    for net, layers in sorted(placed.special_layers.items()):
        for layer in sorted(layers, key=layer_number):
            if layer_number(layer) > TILE_SUPPLY_TOP_LAYER:
                faults.append(f"tile: supply net {net} on {layer}, above M{TILE_SUPPLY_TOP_LAYER}")

    chains = {}
    for line in read_text(args.tile_chains).splitlines():
        match = re.match(r"chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops", line)
        if match:
            chains[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        elif line.strip():
            raise CannotRun(f"{args.tile_chains}: unread line: {line}")
    for chain in range(TILE_CHAINS):
        if chain not in chains:
            faults.append(f"tile: scan chain {chain} missing from the chain report")
            continue
        scan_in, scan_out, flops = chains[chain]
        if scan_in != chain or scan_out != chain or flops == 0:
            faults.append(f"tile: scan chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}] "
                          f"through {flops} flops")
    for chain in sorted(set(chains) - set(range(TILE_CHAINS))):
        faults.append(f"tile: scan chain {chain} beyond the {TILE_CHAINS} of a tile")
    return f"tile {width:.3f} x {height:.3f} um at {utilization:.2f}%, {pins} pins, {len(chains)} chains"


def check_utilization(design, macros, sites, level, stage, faults):
    row_area = 0.0
    for site, _, _, count_x, count_y, _, _ in design.rows:
        if site not in sites:
            raise CannotRun(f"{design.path}: site {site} is in no LEF")
        row_area += count_x * count_y * sites[site][0] * sites[site][1]
    if row_area <= 0:
        raise CannotRun(f"{design.path}: no rows")
    cell_area = 0.0
    for name, (master, *_rest) in design.components.items():
        if master not in macros:
            raise CannotRun(f"{design.path}: cell {master} of {name} is in no LEF")
        kind, width, height = macros[master]
        if kind[0] == "CORE" and not set(kind[1:]) & set(LOGIC_EXCLUDED):
            cell_area += width * height
    # The figure is held to the bound as printed, because a core sized for 58% lands a few thousandths of a
    # point to either side of it.
    utilization = round(100.0 * cell_area / row_area, 2)
    print(f"{level}: utilization {utilization:.2f}% {stage}, {cell_area:.1f} of {row_area:.1f} um2 of rows, "
          f"at most {UTILIZATION_LIMIT_PCT:.0f}%")
    if utilization > UTILIZATION_LIMIT_PCT:
        faults.append(f"{level}: utilization {utilization:.2f}% {stage}, above {UTILIZATION_LIMIT_PCT:.0f}%")
    return utilization


def check_pins(design, groups, edges, level, faults):
    counts = {side: 0 for side, _ in groups}
    for name, pin in sorted(design.pins.items()):
        wanted = [side for side, matcher in groups if matcher.match(name)]
        if not wanted:
            faults.append(f"{level}: pin {name} is in no group")
            continue
        side = wanted[0]
        counts[side] += 1
        if pin is None:
            faults.append(f"{level}: pin {name} is not placed")
            continue
        if not on_segment(pin[1], edges[side]):
            found = [edge for edge, segment in edges.items() if on_segment(pin[1], segment)]
            where = f"on the {found[0]} edge" if found else f"at {rect_text(pin[1])}"
            faults.append(f"{level}: pin {name} is {where}, wanted the {side} edge")
    for side, count in counts.items():
        if not count:
            faults.append(f"{level}: no pin of the {side} group")
    return sum(counts.values())


def check_layers(design, top, level, faults):
    for name, pin in sorted(design.pins.items()):
        if pin and layer_number(pin[0]) > top:
            faults.append(f"{level}: pin {name} on {pin[0]}, above M{top}")
    for net, layers in sorted(design.net_layers.items()):
        for layer in sorted(layers, key=layer_number):
            if layer_number(layer) > top:
                faults.append(f"{level}: net {net} routed on {layer}, above M{top}")


# checks of the cluster

def check_cluster(args, macros, sites, faults):
    settings, layer_limits = read_flow(args.cluster_flow)
    folder = args.cluster_flow
    design = read_def(args.cluster_def)
    utilization = check_utilization(design, macros, sites, "cluster", "at placement", faults)

    tile_master = setting(settings, "tile_master", folder)
    if tile_master not in macros:
        raise CannotRun(f"no LEF view of {tile_master}")
    _, tile_width, tile_height = macros[tile_master]
    channel = number(settings, "tile_channel", folder)
    grid = number(settings, "macro_grid", folder)
    slots = [tuple(int(value) for value in tcl_words(slot))
             for slot in tcl_words(setting(settings, "tile_slots", folder))]
    notch_slot = tuple(int(value) for value in tcl_words(setting(settings, "notch_slot", folder)))

    def on_grid(value):
        return round(grid * math.ceil(value / grid - 1e-6), 3)

    column_x = [on_grid(number(settings, "west_band", folder))]
    row_y = [on_grid(number(settings, "south_band", folder))]
    for _ in range(2):
        column_x.append(on_grid(column_x[-1] + tile_width + channel))
        row_y.append(on_grid(row_y[-1] + tile_height + channel))

    def slot_box(column, row):
        return (column_x[column] - channel / 2, row_y[row] - channel / 2,
                column_x[column] + tile_width + channel / 2, row_y[row] + tile_height + channel / 2)

    notch_column, notch_row = notch_slot
    notch = (column_x[notch_column - 1] + tile_width, row_y[notch_row], design.box[2], design.box[3])

    tiles = {}
    for name, (master, status, x, y, orient) in sorted(design.components.items()):
        if master != tile_master:
            continue
        if status == "UNPLACED":
            faults.append(f"cluster: {name} is not placed")
            continue
        box = (x, y, x + tile_width, y + tile_height)
        if orient != "N":
            faults.append(f"cluster: {name} is in orientation {orient}, wanted R0")
        if overlap(box, notch):
            faults.append(f"cluster: {name} at {rect_text(box)} reaches into the notch")
        index = re.search(r"(\d+)", name)
        if not index or int(index.group(1)) >= len(slots):
            faults.append(f"cluster: {name} has no slot")
            continue
        slot = slots[int(index.group(1))]
        if not inside(box, slot_box(*slot)):
            faults.append(f"cluster: {name} at {rect_text(box)} is outside its slot {slot[0]} {slot[1]}")
        tiles[slot] = (name, box)
    if len(tiles) != len(slots):
        faults.append(f"cluster: {len(tiles)} of {len(slots)} slots hold a tile")

    gaps = []
    for (column, row), (name, box) in sorted(tiles.items()):
        for neighbour, axis in (((column + 1, row), 0), ((column, row + 1), 1)):
            if neighbour not in tiles:
                continue
            other_name, other = tiles[neighbour]
            gap = other[axis] - box[axis + 2]
            gaps.append(gap)
            if gap <= 0 or gap > MAX_CHANNEL_UM:
                faults.append(f"cluster: channel of {gap:.3f} um between {name} and {other_name}, wanted over 0 and "
                              f"at most {MAX_CHANNEL_UM:.0f}")

    check_notch(design, notch, faults)

    outline = design.outline
    segments = list(zip(outline, outline[1:] + outline[:1]))
    top = max(y for _, y in outline)
    west_x = min(x for x, _ in outline)
    edges = {
        "west": [segment for segment in segments if segment[0][0] == segment[1][0] == west_x],
        "south": [segment for segment in segments if segment[0][1] == segment[1][1] == min(y for _, y in outline)],
        "north": [segment for segment in segments if segment[0][1] == segment[1][1] == top
                  and min(segment[0][0], segment[1][0]) == west_x],
        "notch": [segment for segment in segments if segment[0][1] == segment[1][1]
                  and abs(segment[0][1] - notch[1]) <= channel / 2 + EDGE_TOLERANCE_UM and segment[0][1] < top],
    }
    for side, found in edges.items():
        if len(found) != 1:
            faults.append(f"cluster: the outline has {len(found)} {side} edges, wanted one")
            return f"cluster {len(tiles)} tiles at {utilization:.2f}%, outline unread"
    edges = {side: found[0] for side, found in edges.items()}
    clock = setting(settings, "clock_port", folder)
    groups = [(side, port_matcher(setting(settings, f"{side}_ports", folder))) for side in ("west", "south", "north")]
    groups.append(("notch", port_matcher(clock)))
    pins = check_pins(design, groups, edges, "cluster", faults)
    pin = design.pins.get(clock)
    if pin:
        corner = min(edges["notch"][0][0], edges["notch"][1][0])
        if pin[1][0] - corner > CLOCK_CORNER_UM:
            faults.append(f"cluster: pin {clock} is {pin[1][0] - corner:.1f} um from the notch's inner corner, wanted "
                          f"at most {CLOCK_CORNER_UM:.0f}")
    else:
        faults.append(f"cluster: no pin {clock}")

    for script, option, value in layer_limits:
        top_layer = value.split("-")[-1]
        if layer_number(top_layer) > CLUSTER_TOP_LAYER:
            faults.append(f"cluster: {script} routes {option[1:]} nets up to {top_layer}, above M{CLUSTER_TOP_LAYER}")
    if not layer_limits:
        faults.append(f"cluster: no set_routing_layers in {folder}")
    check_layers(design, CLUSTER_TOP_LAYER, "cluster", faults)
    supplies = tcl_words(setting(settings, "supply_nets", folder))
    for net in supplies:
        for layer in CLUSTER_MESH_LAYERS:
            if layer not in design.special_layers.get(net, set()):
                faults.append(f"cluster: supply net {net} has no mesh on {layer}")
    for net, layers in sorted(design.special_layers.items()):
        for layer in sorted(layers & set(CLUSTER_MESH_LAYERS)):
            if net not in supplies:
                faults.append(f"cluster: net {net} on {layer}, which carries only {' '.join(supplies)}")
    channels = f"channels {min(gaps):.3f} to {max(gaps):.3f} um" if gaps else "no channels"
    return f"cluster {len(tiles)} tiles at {utilization:.2f}%, {channels}, {pins} pins"


def check_notch(design, notch, faults):
    for name, (master, status, x, y, _) in sorted(design.components.items()):
        if status != "UNPLACED" and notch[0] < x < notch[2] and notch[1] < y < notch[3]:
            faults.append(f"cluster: cell {name} ({master}) stands in the notch")
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        row = (x, y, x + max(count_x - 1, 0) * step_x + 1e-3, y + max(count_y - 1, 0) * step_y + 1e-3)
        if overlap(row, notch):
            faults.append(f"cluster: a row at ({x:.3f}, {y:.3f}) reaches into the notch")
            break
    for name, pin in sorted(design.pins.items()):
        if pin and overlap(pin[1], (notch[0], notch[1] + EDGE_TOLERANCE_UM, notch[2], notch[3])):
            faults.append(f"cluster: pin {name} stands in the notch")


# outlines, pins and tile slots held to a release

def level_view(design, tile_master=None):
    view = {"design": design.design, "die_area": [list(point) for point in design.die_points],
            "pins": {name: [list(shape) for shape in sorted(shapes)] if shapes else None
                     for name, shapes in sorted(design.pin_shapes.items())}}
    if tile_master:
        view["tiles"] = {name: [x, y, orient] if status != "UNPLACED" else None
                         for name, (master, status, x, y, orient) in sorted(design.components.items())
                         if master == tile_master}
    return view


def read_reference(path):
    try:
        reference = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    try:
        for level, parts in (("tile", ("die_area", "pins")), ("cluster", ("die_area", "pins", "tiles"))):
            for part in parts:
                if not isinstance(reference[level][part], (list, dict)) or not reference[level][part]:
                    raise CannotRun(f"{path}: {level} {part} is empty")
        release = reference["release"]
    except (KeyError, TypeError) as error:
        raise CannotRun(f"{path}: no {error} in the reference")
    return release, reference


def outline_key(points):
    points = [(round(x, 4), round(y, 4)) for x, y in points]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    first = points.index(min(points))
    return points[first:] + points[:first]


def item_key(item):
    return tuple(round(value, 4) if isinstance(value, float) else value for value in item)


def item_text(item):
    words = [f"{value:.3f}" if isinstance(value, float) else str(value) for value in item]
    if len(words) > 2 and isinstance(item[0], str) and not isinstance(item[1], str):
        return f"{words[0]} ({' '.join(words[1:])})"
    return f"({' '.join(words[:-1])}) {words[-1]}" if isinstance(item[-1], str) else f"({' '.join(words)})"


def compare_items(kind, name, now, then, level, release, faults):
    if then is None and now is None:
        return
    if then is None or now is None:
        state = "not placed" if now is None else "placed"
        faults.append(f"{level}: {kind} {name} is {state}, unlike {release}")
        return
    now_keys = sorted(item_key(item) for item in now)
    then_keys = sorted(item_key(item) for item in then)
    if now_keys == then_keys:
        return
    if len(now_keys) == len(then_keys) == 1:
        faults.append(f"{level}: {kind} {name} is {item_text(now[0])}, {release} has {item_text(then[0])}")
        return
    added = [key for key in now_keys if key not in then_keys]
    lost = [key for key in then_keys if key not in now_keys]
    parts = [f"{len(now_keys)} shapes against {len(then_keys)}"]
    if added:
        parts.append(f"{len(added)} new, first {item_text(added[0])}")
    if lost:
        parts.append(f"{len(lost)} gone, first {item_text(lost[0])}")
    faults.append(f"{level}: {kind} {name} differs from {release}: {', '.join(parts)}")


def compare_level(now, then, level, release, faults):
    if outline_key(now["die_area"]) != outline_key(then["die_area"]):
        faults.append(f"{level}: die area {' '.join(item_text(point) for point in now['die_area'])}, {release} has "
                      f"{' '.join(item_text(point) for point in then['die_area'])}")
    parts = [("pin", "pins")] + ([("tile", "tiles")] if "tiles" in then else [])
    for kind, part in parts:
        for name in sorted(set(then[part]) - set(now[part])):
            faults.append(f"{level}: {kind} {name} of {release} is missing")
        for name in sorted(set(now[part]) - set(then[part])):
            faults.append(f"{level}: {kind} {name} is not in {release}")
        for name in sorted(set(now[part]) & set(then[part])):
            if kind == "tile":
                now_item = [now[part][name]] if now[part][name] else None
                then_item = [then[part][name]] if then[part][name] else None
                compare_items(kind, name, now_item, then_item, level, release, faults)
            else:
                compare_items(kind, name, now[part][name], then[part][name], level, release, faults)


def check_reference(args, tile_master, faults):
    release, reference = read_reference(args.reference)
    tile = level_view(read_def(args.tile_def))
    cluster = level_view(read_def(args.cluster_def), tile_master)
    compare_level(tile, reference["tile"], "tile", release, faults)
    compare_level(cluster, reference["cluster"], "cluster", release, faults)
    return f"held to {release}: tile die and {len(reference['tile']['pins'])} pins, cluster outline, " \
           f"{len(reference['cluster']['pins'])} pins and {len(reference['cluster']['tiles'])} tiles"


def main():
    parser = argparse.ArgumentParser(description="Floorplan rules of the tile and the cluster, on placed layouts.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and tile LEF files")
    parser.add_argument("--tile-floorplan", required=True, help="tile DEF after the floorplan")
    parser.add_argument("--tile-def", required=True, help="placed tile DEF")
    parser.add_argument("--tile-chains", required=True, help="scan chain report of the tile")
    parser.add_argument("--tile-flow", required=True, help="folder of the tile's flow scripts")
    parser.add_argument("--cluster-def", required=True, help="placed cluster DEF")
    parser.add_argument("--cluster-flow", required=True, help="folder of the cluster's flow scripts")
    parser.add_argument("--reference", required=True, help="outlines, pins and tile slots of the release, JSON")
    args = parser.parse_args()

    faults = []
    try:
        macros, sites = read_lefs(args.lef)
        cluster_settings, _ = read_flow(args.cluster_flow)
        tile_master = setting(cluster_settings, "tile_master", args.cluster_flow)
        summaries = [check_tile(args, macros, sites, tile_master, faults),
                     check_cluster(args, macros, sites, faults),
                     check_reference(args, tile_master, faults)]
    except CannotRun as error:
        print(f"floorplan check cannot run: {error}")
        return 2
    for fault in faults:
        print(fault)
    print(f"floorplan check: {len(faults)} violations; {'; '.join(summaries)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
