#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
OUTPUTS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO", "GCLK"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def main():
    parser = argparse.ArgumentParser(description="take unused spare flops out of a netlist copy, joining their scan input to their scan output's loads")
    parser.add_argument("prefix")
    parser.add_argument("netlist", help="rewritten in place")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    cells = {}
    drivers = {}
    loads = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body) if net}
        cells[name] = (master, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def spare(name):
        return name.lstrip("\\").startswith(args.prefix)

    # a spare flop is unused while its data and reset come from spare ties and its output
    # reaches scan data pins alone, also through the repeaters of the shift path
    def scan_only(net, depth=0):
        for name, pin in loads.get(net, []):
            if pin == "SCD":
                continue
            master, pins, _ = cells[name]
            if depth > 20 or not REPEATER.match(master):
                return False
            if not all(scan_only(out, depth + 1) for pin, out in pins.items() if pin in OUTPUTS):
                return False
        return True

    flops = []
    refused = []
    for name, (master, pins, match) in cells.items():
        if not spare(name) or not master.startswith("sg13g2_sdf"):
            continue
        tied = all(spare(drivers.get(pins.get(pin), "")) for pin in ("D", "RESET_B"))
        if tied and "Q" in pins and "SCD" in pins and scan_only(pins["Q"]):
            flops.append(name)
        else:
            refused.append(name)
    if refused:
        sys.exit(f"spare flops in use, not taken out: {' '.join(refused[:10])}")

    # each pin that reads a spare's output reads the spare's scan input instead, or that of the
    # first spare ahead of it that stays
    taken = set(flops)
    bypass = {cells[name][1]["Q"]: cells[name][1]["SCD"] for name in flops}

    def source(net):
        while net in bypass:
            net = bypass[net]
        return net

    bodies = {}
    for name in flops:
        for reader, pin in loads.get(cells[name][1]["Q"], []):
            if reader in taken:
                continue
            match = cells[reader][2]
            body = bodies.get(reader, match.group(0))
            old = cells[name][1]["Q"]
            new = source(old)
            new = new + " " if new.startswith("\\") else new
            body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".{pin}({new})", body)
            if count != 1:
                sys.exit(f"could not rewire {reader}/{pin} from {old}")
            bodies[reader] = body
    spans = [(cells[name][2].start(), cells[name][2].end(), "") for name in flops]
    spans += [(cells[name][2].start(), cells[name][2].end(), body) for name, body in bodies.items()]
    pieces = []
    position = 0
    for start, end, body in sorted(spans):
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    with open(args.netlist, "w") as handle:
        handle.write("".join(pieces))
    print(f"{len(flops)} unused spare flops taken out of {args.netlist}")


if __name__ == "__main__":
    main()
