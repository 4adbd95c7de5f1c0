#!/usr/bin/env python3
"""Compares two LEF abstracts of one block: size, pins and obstructions.

The size, every pin's direction, use and port shapes by layer, and the
obstructions must be equal, or the script exits 1. Antenna figures are
listed where they differ, since they follow the wiring inside the block.
Usage: compare_abstracts.py REFERENCE.lef NEW.lef
"""
import sys


def read(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (words[1], words[3])
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": set(), "antenna": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obstructions"
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
                section = None
            elif key == "END" and len(words) == 1 and section == "obstructions":
                section = None
            elif section == "pin" and key == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and key == "USE":
                pin["use"] = words[1]
            elif section == "pin" and key.startswith("ANTENNA"):
                pin["antenna"].add(" ".join(words))
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and section == "pin":
                pin["shapes"].add((layer, *map(float, words[1:5])))
            elif key == "RECT" and section == "obstructions":
                macro["obstructions"].add((layer, *map(float, words[1:5])))
    return macro


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    reference, new = read(sys.argv[1]), read(sys.argv[2])
    faults = []

    if reference["size"] != new["size"]:
        faults.append(f"size {' x '.join(new['size'])} against {' x '.join(reference['size'])}")
    print(f"size: {' x '.join(new['size'])} um")

    missing = sorted(set(reference["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(reference["pins"]))
    if missing:
        faults.append(f"{len(missing)} pins missing: {' '.join(missing[:8])}")
    if added:
        faults.append(f"{len(added)} pins added: {' '.join(added[:8])}")
    changed = []
    antenna = 0
    for name in sorted(set(reference["pins"]) & set(new["pins"])):
        old, now = reference["pins"][name], new["pins"][name]
        for field in ("direction", "use", "shapes"):
            if old[field] != now[field]:
                changed.append(f"{name} ({field})")
        antenna += old["antenna"] != now["antenna"]
    if changed:
        faults.append(f"{len(changed)} pins changed: {' '.join(changed[:8])}")
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    layers = sorted({shape[0] for pin in new["pins"].values() for shape in pin["shapes"]})
    print(f"pins: {len(new['pins'])} with {shapes} shapes on {', '.join(layers)}")

    if reference["obstructions"] != new["obstructions"]:
        faults.append("obstructions differ")
    blocked = sorted({shape[0] for shape in new["obstructions"]})
    print(f"obstructions: {len(new['obstructions'])} shapes on {', '.join(blocked)}")
    print(f"antenna figures differ on {antenna} pins")

    for fault in faults:
        print(f"fail: {fault}")
    print("fail" if faults else "pass: size, pins and obstructions as in the reference")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
