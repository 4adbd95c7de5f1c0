#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |[\w$.\[\]]+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(
        description="netlist copy without the unused spare flops, whose outputs reach only scan data pins")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--flop", action="append", default=["sg13g2_sdfrbpq_1"], help="master of the spare flops")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    readers = defaultdict(list)
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match, master, name.strip().lstrip("\\"), pins))
        for pin, net in pins.items():
            readers[net].append((master, pin, pins))

    # scan data pins, also behind the hold buffers of the shift path
    def scan_only(net, depth=0):
        for master, pin, pins in readers[net]:
            if pin in ("Q", "SCD") or (pin == "X" and pins.get("X") == net):
                continue
            if depth > 20 or pin != "A" or not BUFFER.fullmatch(master) or not scan_only(pins["X"], depth + 1):
                return False
        return True

    dropped = []
    for match, master, name, pins in instances:
        if master not in args.flop or not name.startswith(args.prefix):
            continue
        output = pins.get("Q")
        if not output or not scan_only(output):
            continue
        if re.search(r"\bassign\s+[^;]*" + re.escape(output) + r"(?![\w\[])", text):
            continue
        dropped.append((match, output))

    # the scan data pins that read a dropped flop read a constant instead
    pieces = []
    position = 0
    for match, _ in sorted(dropped, key=lambda item: item[0].start()):
        pieces.append(text[position:match.start()])
        position = match.end()
    pieces.append(text[position:])
    text = "".join(pieces)
    ties = "".join(f" assign {output} = 1'b0;\n" for _, output in dropped)
    end = text.rindex("endmodule")
    text = text[:end] + ties + text[end:]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{len(dropped)} unused spare flops left out of {args.target}")


if __name__ == "__main__":
    main()
