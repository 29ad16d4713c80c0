#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;|values\s*\(([^;]*)\)\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNIT = re.compile(r'time_unit\s*:\s*"1ps"')


class CannotRun(Exception):
    pass


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not TIME_UNIT.search(text):
        raise CannotRun(f"{path}: no time unit of 1ps")

    # timing tables by pin, related pin, timing type and table, and each pin's direction and capacitance
    tables = {}
    pins = {}
    area = None
    stack = []
    for match in GROUP.finditer(text):
        group, name, attribute, value, values = match.groups()
        if group:
            stack.append([group, name, {}])
            if group == "timing" and len(stack) > 1 and stack[-2][0] == "pin":
                stack[-2][2]["timings"] = stack[-2][2].get("timings", 0) + 1
                stack[-1][2]["index"] = stack[-2][2]["timings"]
        elif match.group(0) == "}":
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces at offset {match.start()}")
            stack.pop()
        elif attribute:
            if stack:
                stack[-1][2][attribute] = value
            if attribute == "area" and len(stack) == 2 and stack[-1][0] == "cell":
                area = float(value)
            if attribute in ("direction", "capacitance") and stack and stack[-1][0] == "pin":
                pins.setdefault(stack[-1][1], {})[attribute] = value
        elif values is not None and stack and stack[-1][0] in TABLES:
            pin = next((frame[1] for frame in reversed(stack) if frame[0] == "pin"), None)
            timing = next((frame[2] for frame in reversed(stack) if frame[0] == "timing"), None)
            if pin is None or timing is None:
                raise CannotRun(f"{path}: a table outside a pin's timing group at offset {match.start()}")
            key = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                   timing.get("index", 0), stack[-1][0])
            if key in tables:
                raise CannotRun(f"{path}: two tables for {format_key(key)}")
            tables[key] = [float(number) for number in NUMBER.findall(values)]
    if stack:
        raise CannotRun(f"{path}: {len(stack)} groups left open")
    if not tables:
        raise CannotRun(f"{path}: no timing table")
    return tables, pins, area


def format_key(key):
    pin, related, timing_type, index, table = key
    return f"{pin} from {related or '-'} {timing_type} (arc {index}) {table}"


def compare(release_path, path, tolerance, cone_pins, cone_tolerance):
    release_tables, release_pins, release_area = read_library(release_path)
    tables, pins, area = read_library(path)
    faults = []
    rows = []

    for pin in sorted(set(release_pins) | set(pins)):
        if release_pins.get(pin) != pins.get(pin):
            faults.append(f"pin {pin}: {pins.get(pin)}, the release has {release_pins.get(pin)}")
    for key in sorted(set(release_tables) - set(tables)):
        faults.append(f"{format_key(key)}: missing")
    for key in sorted(set(tables) - set(release_tables)):
        faults.append(f"{format_key(key)}: not in the release")

    for key in sorted(set(release_tables) & set(tables)):
        before = release_tables[key]
        after = tables[key]
        if len(before) != len(after):
            faults.append(f"{format_key(key)}: {len(after)} values, the release has {len(before)}")
            continue
        worst = max(abs(new - old) for old, new in zip(before, after))
        if worst == 0:
            continue
        limit = cone_tolerance if key[0] in cone_pins else tolerance
        rows.append((worst, key, limit))
        if worst > limit:
            faults.append(f"{format_key(key)}: differs by {worst:.2f} ps, more than {limit:g} ps")

    print(f"{path} against {release_path}: {len(tables)} tables, cell area {area} um2 (release {release_area})")
    for worst, key, limit in sorted(rows, key=lambda row: -row[0]):
        if worst > 0.5 or key[0] in cone_pins:
            print(f"  {worst:6.2f} ps  {format_key(key)}  (limit {limit:g} ps)")
    print(f"  {len(rows)} tables differ, {sum(1 for row in rows if row[0] > 0.5)} by more than 0.5 ps")
    for fault in faults:
        print(f"liberty: {fault}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Timing views of a block against those of an earlier release.")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("RELEASE_LIB", "LIB"))
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--cone-pin", action="append", default=[])
    parser.add_argument("--cone-tolerance-ps", type=float, default=0.0)
    arguments = parser.parse_args()

    faults = []
    try:
        for release_path, path in arguments.pair:
            faults += compare(release_path, path, arguments.tolerance_ps, set(arguments.cone_pin),
                              arguments.cone_tolerance_ps)
    except CannotRun as error:
        print(f"liberty comparison: cannot run: {error}")
        return 2
    if faults:
        print(f"liberty comparison: FAIL, {len(faults)} differences")
        return 1
    print("liberty comparison: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
