#!/usr/bin/env python3
"""Moves the readers of identification bits between their tie cells.

Each bit of a tie-driven identification word has a tie-high and a tie-low
cell, of which one is read. Where the patched netlist reads the other cell of
a bit than the base's final netlist does, the base's readers of that bit are
moved to the other cell. The script writes the moves as database edits and a
copy of the base netlist with the moves made, which the cone comparison then
takes as its base. Usage: id_ties.py --base FINAL.v --patched SYNTH.v
--netlist OUT.v --edits OUT.tcl [--report OUT.txt]
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
TIE = re.compile(r"^\\?(.*\.g_bit\[(\d+)\]\.)u_(high|low)$")


def plain(name):
    return name.strip().lstrip("\\")


def read(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (master, pins, match.span())
    loads = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return text, instances, loads


def bits(instances, loads):
    found = {}
    for name, (master, pins, _) in instances.items():
        match = TIE.match(name)
        if not match or not master.startswith("sg13g2_tie"):
            continue
        prefix, bit, kind = match.groups()
        net = next(iter(pins.values()), None)
        readers = [load for load in loads.get(net, []) if load[0] != name] if net else []
        found.setdefault(int(bit), {})[kind] = (name, net, readers)
    for bit, pair in found.items():
        if set(pair) != {"high", "low"}:
            raise SystemExit(f"identification bit {bit} lacks a cell of its pair")
        read_kinds = [kind for kind, (_, _, readers) in pair.items() if readers]
        if len(read_kinds) != 1:
            raise SystemExit(f"identification bit {bit}: {len(read_kinds)} cells of its pair are read")
    return found


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    text, base_instances, base_loads = read(args.base)
    _, patched_instances, patched_loads = read(args.patched)
    base_bits = bits(base_instances, base_loads)
    patched_bits = bits(patched_instances, patched_loads)
    if set(base_bits) != set(patched_bits):
        raise SystemExit("the netlists hold identification words of different widths")

    lines = ["set block [ord::get_db_block]"]
    report = []
    spans = []
    for bit in sorted(base_bits):
        pair = base_bits[bit]
        was = next(kind for kind, (_, _, readers) in pair.items() if readers)
        now = next(kind for kind, (_, _, readers) in patched_bits[bit].items() if readers)
        value = 1 if now == "high" else 0
        if was == now:
            report.append(f"bit {bit}: {value}, unchanged")
            continue
        old_name, old_net, readers = pair[was]
        new_name, new_net, _ = pair[now]
        if new_net is None:
            raise SystemExit(f"identification bit {bit}: {new_name} has no output net in the base")
        report.append(f"bit {bit}: {1 - value} to {value}, {len(readers)} readers from {old_name} to {new_name}")
        lines.append(f"# bit {bit}, from {was} to {now}")
        lines.append(f"set net [$block findNet {tcl_name(new_net)}]")
        lines.append('if {$net eq "NULL"} { set net [$block findNet ' + "{" + new_net + "}" + "] }")
        lines.append(f'if {{$net eq "NULL"}} {{ error "identification bit {bit}: no net {new_net}" }}')
        # both tie nets are held in the base, and the ECO stage lifts the hold for its edits
        lines.append("$net setDoNotTouch 0")
        for inst, pin in readers:
            lines.append(f"set iterm [[$block findInst {tcl_name(inst)}] findITerm {pin}]")
            lines.append("set old [$iterm getNet]")
            lines.append("$old setDoNotTouch 0")
            lines.append("$iterm disconnect")
            lines.append("$iterm connect $net")
            spans.append((base_instances[inst][2], pin, old_net, new_net))

    # the base netlist with the moves made, edited from its end so that the spans hold
    for (start, end), pin, old_net, new_net in sorted(spans, reverse=True):
        body = text[start:end]
        pattern = re.compile(r"(\." + pin + r"\s*\(\s*)(\\?" + re.escape(old_net) + r"\s?)(\s*\))")
        edited, count = pattern.subn(lambda match: match.group(1) + new_net + match.group(3), body, count=1)
        if count != 1:
            raise SystemExit(f"pin {pin} on {old_net} not found in the base netlist")
        text = text[:start] + edited + text[end:]

    with open(args.netlist, "w") as handle:
        handle.write(text)
    with open(args.edits, "w") as handle:
        handle.write("# written by scripts/id_ties.py: readers of identification bits moved to the other tie cell\n")
        handle.write("\n".join(lines) + "\n")
    summary = f"identification word: {len(base_bits)} bits, {sum('unchanged' not in line for line in report)} moved"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report + [summary]) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
