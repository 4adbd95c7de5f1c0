#!/usr/bin/env python3
import argparse
import re

import eco_cones as cones


def stem(name):
    return re.sub(r"_\d+$", "", name)


def main():
    parser = argparse.ArgumentParser(description="logic masters whose function no spare cell of a netlist has")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    masters = cones.read_liberty(args.liberty)
    netlist = cones.read_netlist(args.netlist)
    spared = {stem(master_name) for name, (master_name, _) in netlist.instances.items()
              if name.startswith(args.spare_prefix) and masters[master_name].kind == "comb"}
    if not spared:
        raise SystemExit(f"{args.netlist} has no spare gate named {args.spare_prefix}*")
    missing = sorted(name for name, master in masters.items()
                     if master.kind == "comb" and master.outputs and master.inputs and stem(name) not in spared)
    print(" ".join(missing))


if __name__ == "__main__":
    main()
