#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist into a report and a list of
lengths and inversions for the shift testbench (0 where a chain has no end).
"""

import re
import sys

CHAINS = 17
FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+")
DOMAINS = ["core_clk"] * 16 + ["ring_clk"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    cells = {}
    for kind, name, pins in INSTANCE.findall(body):
        if kind in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[name] = (kind, {pin: net.strip() for pin, net in PIN.findall(pins)})
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(source.strip(), []).append(target.strip())
    return cells, aliases


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST REPORT LENGTHS")
    netlist, report_path, lengths_path = sys.argv[1:]
    cells, aliases = read_netlist(netlist)

    scan_loads = {}
    buffer_loads = {}
    clock_drivers = {}
    flops = set()
    for name, (kind, pins) in cells.items():
        if FLOP.fullmatch(kind):
            flops.add(name)
            scan_loads.setdefault(pins.get("SCD"), []).append(name)
        elif BUFFER.fullmatch(kind):
            buffer_loads.setdefault(pins.get("A"), []).append((pins.get("X"), 0))
            clock_drivers[pins.get("X")] = pins.get("A")
        elif INVERTER.fullmatch(kind):
            buffer_loads.setdefault(pins.get("A"), []).append((pins.get("Y"), 1))
            clock_drivers[pins.get("Y")] = pins.get("A")
        elif CLOCK_GATE.fullmatch(kind):
            clock_drivers[pins.get("GCLK")] = pins.get("CLK")

    # clock port behind a flop, through buffers, inverters and clock gates
    def clock_root(flop):
        net = cells[flop][1].get("CLK")
        for _ in range(100):
            if net not in clock_drivers:
                return net
            net = clock_drivers[net]
        return None

    # scan loads and scan outputs behind a net, through buffers, inverters and assigns, with the inversion
    def reach(net):
        found_flops = []
        found_ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            found_flops += [(flop, inverted) for flop in scan_loads.get(current, [])]
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found_ports.append((int(match.group(1)), inverted))
            pending += [(load, inverted ^ inverting) for load, inverting in buffer_loads.get(current, [])]
            pending += [(alias, inverted) for alias in aliases.get(current, [])]
        return found_flops, found_ports

    faults = []
    on_chain = {}
    lengths = []
    lines = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        end = None
        inversion = 0
        while True:
            next_flops, ports = reach(net)
            if len(next_flops) + len(ports) != 1:
                where = members[-1] if members else net
                faults.append(f"chain {chain}: {len(next_flops)} scan inputs and outputs {ports} after {where}")
                break
            if ports:
                end, inverted = ports[0]
                inversion ^= inverted
                break
            flop, inverted = next_flops[0]
            inversion ^= inverted
            if flop in on_chain:
                faults.append(f"chain {chain}: {flop} already on chain {on_chain[flop]}")
                break
            on_chain[flop] = chain
            members.append(flop)
            net = cells[flop][1].get("Q")
        if end is not None and end != chain:
            faults.append(f"chain {chain}: ends at scan_out[{end}]")
        foreign = [flop for flop in members if clock_root(flop) != DOMAINS[chain]]
        if foreign:
            faults.append(f"chain {chain}: {len(foreign)} flops not on {DOMAINS[chain]}, "
                          f"first {foreign[0]} on {clock_root(foreign[0])}")
        length = len(members) if end == chain else 0
        lengths.append((length, inversion))
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        lines.append(f"{chain} {len(members)} {end if end is not None else '-'} {inversion} {first} {last}")

    missing = sorted(flops - set(on_chain))
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    with open(report_path, "w") as report:
        report.write("chain flops output inverted first last\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"scan flops {len(flops)}, on chains {len(on_chain)}\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
    with open(lengths_path, "w") as output:
        output.write("".join(f"{length} {inversion}\n" for length, inversion in lengths))

    print(f"scan flops {len(flops)}, on chains {len(on_chain)}, lengths {' '.join(str(length) for length, _ in lengths)}")
    for fault in faults:
        print(f"fault: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
