#!/usr/bin/env python3
"""Full-scan check of one level against its chain report: exit 0 on a pass, 1 on a finding, 2 when it cannot run."""
import argparse
import gzip
import re
import sys
from collections import defaultdict

SUMMARY = re.compile(r"chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops on (\S+), "
                     r"first (\S+), last (\S+), ends in (inverter|buffer)")
LIBERTY_CELL = re.compile(r'\s*cell\s*\(\s*"?([^"()\s]+)"?\s*\)')
LIBERTY_STATE = re.compile(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
LIBERTY_CLOCK_GATE = re.compile(r"\s*clock_gating_integrated_cell\s*:")

# A statement runs to its semicolon; an escaped name (a backslash to the next white space) may hold one.
STATEMENT = re.compile(r"(?:[^;\\]|\\\S+\s)*;")
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(rf"\s*module\s+{NAME}\s*\(.*\)\s*", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire|supply0|supply1|assign)\b")
INSTANCE = re.compile(rf"\s*{NAME}\s+{NAME}\s*\((.*)\)\s*", re.S)


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise CannotRun(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def read_liberty(paths):
    """Each cell of the Liberty files: True if it holds state (an ff, latch or statetable group) and is no
    integrated clock gate (clock_gating_integrated_cell), else False."""
    cells = {}
    for path in paths:
        cell = None
        for line in read_text(path).splitlines():
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"state": False, "gate": False})
            elif cell and LIBERTY_STATE.match(line):
                cells[cell]["state"] = True
            elif cell and LIBERTY_CLOCK_GATE.match(line):
                cells[cell]["gate"] = True
        if cell is None:
            raise CannotRun(f"{path} defines no cell")
    return {cell: kind["state"] and not kind["gate"] for cell, kind in cells.items()}


def plain_name(name, path, line):
    """The chain report's name of a netlist instance. The report writes OpenDB's name with every backslash
    removed (restitch_plain in flow/scan/restitch.tcl, plain_name in flow/scan/stitch.tcl); the netlist writes
    that name as an escaped identifier, a backslash before the name and a space after it, which NAME leaves
    out. So the plain name is the escaped identifier without its leading backslash, and a simple identifier is
    itself. A name with a backslash of its own would lose it in the report and is not matched."""
    if name.startswith("\\"):
        name = name[1:]
    if "\\" in name:
        raise CannotRun(f"{path}:{line}: instance name {name} holds a backslash, which the chain report drops")
    return name


def read_netlist(path):
    """The one module of a flat netlist: its name and its instances, plain name -> (master, line, connected)."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module, instances, position, next_line = None, {}, 0, 1
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            break
        statement = match.group(0)[:-1]
        line = next_line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        next_line += match.group(0).count("\n")
        position = match.end()
        header = MODULE.fullmatch(statement)
        instance = INSTANCE.fullmatch(statement)
        if header and module is None:
            module = header.group(1).lstrip("\\")
        elif module is None or header:
            raise CannotRun(f"{path}:{line}: {'a second module' if module else 'no module header'}; "
                            "one flat module wanted")
        elif DECLARATION.match(statement):
            continue
        elif instance and (not instance.group(3).strip() or instance.group(3).lstrip().startswith(".")):
            master, name, pins = instance.groups()
            name = plain_name(name, path, line)
            if name in instances:
                raise CannotRun(f"{path}:{line}: instance {name} appears twice")
            instances[name] = (master.lstrip("\\"), line, bool(pins.strip()))
        else:
            raise CannotRun(f"{path}:{line}: statement not understood: {' '.join(statement.split())[:80]}")
    if module is None or text[position:].split() != ["endmodule"]:
        raise CannotRun(f"{path}:{next_line}: the module does not end in endmodule")
    return module, instances


def read_chains(stem):
    """The chain report STEM.txt (one summary line a chain) and STEM.order (chain position flop inverted):
    the chains' numbers, and the entries as (chain, position, flop)."""
    summary = {}
    for number, line in enumerate(read_text(stem + ".txt").splitlines(), 1):
        if not line.strip():
            continue
        match = SUMMARY.fullmatch(line.strip())
        if not match or match.group(1) in summary:
            raise CannotRun(f"{stem}.txt:{number}: line not understood or chain listed twice: {line}")
        summary[match.group(1)] = (int(match.group(4)), match.group(6), match.group(7))
    if not summary:
        raise CannotRun(f"{stem}.txt lists no chain")
    entries, listed = [], defaultdict(list)
    for number, line in enumerate(read_text(stem + ".order").splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if (len(words) != 4 or words[0] not in summary or not words[1].isdigit() or words[3] not in ("0", "1")
                or int(words[1]) != len(listed[words[0]]) + 1):
            raise CannotRun(f"{stem}.order:{number}: line not understood, or its chain is not in {stem}.txt "
                            f"or its position does not follow the chain's last: {line}")
        listed[words[0]].append(words[2])
        entries.append((int(words[0]), int(words[1]), words[2]))
    for chain, (flops, first, last) in summary.items():
        order = listed[chain]
        if not order or len(order) != flops or order[0] != first or order[-1] != last:
            raise CannotRun(f"chain {chain}: {stem}.txt gives {flops} flops from {first} to {last}, "
                            f"{stem}.order lists {len(order)}")
    return sorted(int(chain) for chain in summary), entries


def check_level(label, path, instances, liberty, chains, entries, chain_name=str):
    """Findings of one netlist against one chain report, and the count of its sequential cells."""
    sequential = {name: master for name, (master, _, _) in instances.items() if liberty.get(master)}
    places = defaultdict(list)
    for chain, position, flop in entries:
        places[flop].append(f"chain {chain_name(chain)} position {position}")
    findings = []
    for name, master in sorted(sequential.items()):
        if not places[name]:
            findings.append(f"{label}: {name} ({master}) stands in no chain")
        elif len(places[name]) > 1:
            findings.append(f"{label}: {name} ({master}) stands in {len(places[name])} places: "
                            + ", ".join(places[name]))
    for chain, position, flop in entries:
        if flop not in sequential:
            what = f"is {instances[flop][0]}, no sequential cell" if flop in instances else "is no cell"
            findings.append(f"{label}: chain {chain_name(chain)} position {position} names {flop}, which {what} "
                            f"in {path}")
    ones = sum(len(places[name]) == 1 for name in sequential)
    return findings, (f"{label}: {len(sequential)} sequential cells, {ones} of them in exactly one place of "
                      f"{len(chains)} chains, {len(entries)} chain entries")


def known_masters(path, instances, liberty, slots):
    """Every connected instance must be a cell of the Liberty files or a slot; unconnected ones (fillers, taps)
    hold nothing."""
    for name, (master, line, connected) in instances.items():
        if master not in liberty and connected and name not in slots:
            raise CannotRun(f"{path}:{line}: {name} is a {master}, which is in no Liberty file given; "
                            "a macro needs --slot INSTANCE=NETLIST")


def main():
    parser = argparse.ArgumentParser(description="Every sequential cell of a level's netlist in exactly one chain.")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files (.lib or .lib.gz)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--chains", required=True, help="the level's chain report, STEM of STEM.txt and STEM.order")
    parser.add_argument("--slot", action="append", default=[], metavar="INSTANCE=NETLIST",
                        help="a macro instance of the netlist and the netlist it carries")
    parser.add_argument("--slot-chains", help="the chain report of the slots' netlists, STEM as for --chains")
    args = parser.parse_args()

    try:
        slots = dict(slot.split("=", 1) for slot in args.slot if "=" in slot)
        if len(slots) != len(args.slot) or (slots and not args.slot_chains):
            raise CannotRun("each --slot must be INSTANCE=NETLIST, given once, and slots need --slot-chains")
        liberty = read_liberty(args.liberty)
        module, instances = read_netlist(args.netlist)
        known_masters(args.netlist, instances, liberty, slots)
        chains, entries = read_chains(args.chains)
        findings, summary = check_level(module, args.netlist, instances, liberty, chains, entries)
        summaries = [summary]
        if slots:
            slot_chains, slot_entries = read_chains(args.slot_chains)
            netlists = {}
            for name, path in sorted(slots.items()):
                if name not in instances:
                    raise CannotRun(f"slot {name}: no such instance in {args.netlist}")
                if path not in netlists:
                    netlists[path] = read_netlist(path)
                if netlists[path][0] != instances[name][0]:
                    raise CannotRun(f"slot {name} is a {instances[name][0]}, {path} holds {netlists[path][0]}")
                known_masters(path, netlists[path][1], liberty, {})
                # Cluster chain t * (tile chains) + c runs through chain c of the tile in slot g_tile[t], as
                # scripts/scan_table.py lays out the table; t is taken from the instance's name.
                index, count = re.findall(r"\[(\d+)\]", name), len(slot_chains)
                mapped = len(index) == 1 and slot_chains == list(range(count))
                first = int(index[0]) * count if mapped else None
                chain_name = (lambda chain, first=first: f"{chain} (cluster chain {first + chain})") if mapped else str
                slot_findings, summary = check_level(f"{module} slot {name}", path, netlists[path][1], liberty,
                                                     slot_chains, slot_entries, chain_name)
                findings += slot_findings
                summaries.append(summary + f" ({path}" + (f"; cluster chains {first}..{first + count - 1})"
                                                          if mapped else ")"))
    except CannotRun as error:
        print(f"full-scan check cannot run: {error}")
        return 2
    for line in findings + summaries:
        print(line)
    if findings:
        print(f"full-scan check FAIL: {len(findings)} finding{'s' if len(findings) > 1 else ''} in {args.netlist}"
              + (f" and its {len(slots)} slots" if slots else ""))
        return 1
    print(f"full-scan check PASS: every sequential cell of {args.netlist}"
          + (f" and its {len(slots)} slots" if slots else "") + " in exactly one chain")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a fault of the check itself must not read as a finding (exit 1)
        print(f"full-scan check cannot run: {type(error).__name__}: {error}")
        sys.exit(3)
