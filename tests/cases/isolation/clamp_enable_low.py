#!/usr/bin/env python3
"""Bad input for the isolation simulation: one tile's clamp enable tied low in a copy of the cluster netlist.

The clamps of tile T are AND2 cells g_tile[T].u_clamp.g_clamp[*].u_iso whose B input is the pass net,
u_power_ctrl.clamp_pass[T] = ~(clamp_local[T] & ~scan_en), buffered. This script follows every B net of
tile T's clamps back through buffers to the one gate that makes the pass net, checks that this gate's
buffered output reaches tile T's clamps and nothing else, and ties the gate's input from the clamp enable
register u_power_ctrl.clamp_local[T] (its Q or QN, through buffers and inverters) to the level of an enable
stuck at 0. The pass net is then 1 whatever scan_en is, as with mutant 93 of the cluster's draw
(clamp_local[0] stuck at 0 in 'clamp_local[tile] & ~scan_en'): the tile's clamps never close.

Usage: clamp_enable_low.py NETLIST OUTPUT [--tile T]; exit 0 with one line naming the change, 2 when the
netlist does not have the expected shape.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"INVx")
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


class Shape(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tile", type=int, default=0)
    args = parser.parse_args()
    tile = args.tile

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        cells = {}
        drivers = {}
        loads = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = dict(PIN.findall(body))
            cells[name] = (master, pins, match.start(3), match.end(3))
            for pin, net in pins.items():
                if not net or net.startswith(("1'", "{")):
                    continue
                if pin in OUTPUT_PINS:
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))

        clamp_name = re.compile(rf"g_tile\[{tile}\]\.u_clamp\.g_clamp\[\d+\]\.u_iso$")
        clamps = sorted(name for name in cells if clamp_name.search(name))
        if not clamps:
            raise Shape(f"no clamp cell of tile {tile}")

        # the gate behind each clamp's pass input, through buffers
        def through_buffers(net):
            path = []
            while True:
                found = drivers.get(net, [])
                if len(found) != 1:
                    raise Shape(f"net {net} has {len(found)} drivers")
                name, pin = found[0]
                master = cells[name][0]
                if not BUFFER.match(master):
                    return name, net, path
                path.append(name)
                net = cells[name][1].get("A")
                if net is None:
                    raise Shape(f"buffer {name} has no input A")

        roots = {}
        buffers = set()
        for clamp in clamps:
            pass_net = cells[clamp][1].get("B")
            if pass_net is None or pass_net.startswith("1'"):
                raise Shape(f"clamp {clamp} has pass input {pass_net}")
            root, root_net, path = through_buffers(pass_net)
            roots.setdefault(root, root_net)
            buffers.update(path)
        if len(roots) != 1:
            raise Shape(f"tile {tile}'s clamps take their pass input from {len(roots)} gates: {sorted(roots)}")
        (gate, gate_net), = roots.items()
        gate_master, gate_pins, body_start, body_end = cells[gate]
        if FLOP.match(gate_master):
            raise Shape(f"tile {tile}'s pass net comes straight from the flop {gate}")

        # the gate's output, through its buffers, reaches tile T's clamps alone
        reached = set()
        pending = [gate_net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if BUFFER.match(cells[name][0]):
                    pending.append(cells[name][1]["Y"])
                elif name in clamps and pin == "B":
                    reached.add(name)
                else:
                    raise Shape(f"the pass gate {gate} also reaches {cells[name][0]} {name}.{pin}")
        if reached != set(clamps):
            raise Shape(f"the pass gate {gate} reaches {len(reached)} of tile {tile}'s {len(clamps)} clamps")

        # the gate's input from the clamp enable register, and the level of an enable stuck at 0
        enable_name = re.compile(rf"(^|\.)u_power_ctrl\.clamp_local\[{tile}\](\$\S*)?$")
        found = []
        for pin, net in gate_pins.items():
            if pin in OUTPUT_PINS or net.startswith("1'"):
                continue
            inverted = False
            source = net
            while True:
                driven = drivers.get(source, [])
                if len(driven) != 1:
                    break
                name, out_pin = driven[0]
                master = cells[name][0]
                if BUFFER.match(master):
                    source = cells[name][1].get("A", "")
                elif INVERTER.match(master):
                    inverted = not inverted
                    source = cells[name][1].get("A", "")
                else:
                    if FLOP.match(master) and enable_name.search(name):
                        level = (out_pin == "QN") != inverted
                        found.append((pin, net, name, out_pin, int(level)))
                    break
        if len(found) != 1:
            raise Shape(f"the pass gate {gate_master} {gate} has {len(found)} inputs from "
                        f"u_power_ctrl.clamp_local[{tile}]")
        pin, net, flop, out_pin, level = found[0]

        body = text[body_start:body_end]
        connection = re.compile(rf"\.{pin}\(\s*{re.escape(net)}\s*\)")
        if len(connection.findall(body)) != 1:
            raise Shape(f"pin {pin} of {gate} is not connected once to {net}")
        body = connection.sub(f".{pin}(1'b{level})", body)
        with open(args.output, "w") as handle:
            handle.write(text[:body_start])
            handle.write(body)
            handle.write(text[body_end:])
    except (OSError, Shape) as error:
        print(f"clamp enable low: cannot plant: {error}")
        return 2

    print(f"clamp enable low: tile {tile}: pin {pin} of {gate_master} {gate} (net {net}, {out_pin} of {flop}) "
          f"tied to 1'b{level}, so its output {gate_net} passes tile {tile}'s {len(clamps)} clamps through "
          f"{len(buffers)} buffers whatever scan_en is")
    return 0


if __name__ == "__main__":
    sys.exit(main())
