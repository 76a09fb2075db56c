#!/usr/bin/env python3
"""Clock nets that reach both register clock pins and the clock tree."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import connections, read_def, read_lef  # noqa: E402
from scan_chains import function  # noqa: E402

ROOTS = ("core_clk", "fab_clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        print(f"CLOCK NETS FAIL: no file {args.def_file}")
        return 1

    print(f"clock nets: reading {args.def_file}")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components, nets = design["components"], design["nets"]
    net_of, driver_of = connections(design, masters)

    # Walk each clock from its port, through tree buffers, inverters and clock gates
    offenders, others, missing = [], [], []
    for root in ROOTS:
        if ("PIN", root) not in net_of:
            missing.append(root)
            continue
        todo, seen = [net_of["PIN", root]], set()
        leaves = trunks = 0
        reached = collections.Counter()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = collections.defaultdict(list)
            for instance, pin in nets[net][0]:
                if instance == "PIN" or (instance, pin) == driver_of.get(net):
                    continue
                master = components[instance][0]
                role = function(master)
                if masters[master][4] or (role in ("scan flop", "register") and pin == "CLK"):
                    sinks["register"].append(instance)
                elif role == "clock gate" and pin == "CLK":
                    sinks["gate"].append(instance)
                    todo.append(net_of.get((instance, "GCLK")))
                elif role in ("buffer", "inverter") and pin == "A":
                    sinks["buffer"].append(instance)
                    todo.append(net_of.get((instance, "Y")))
                else:
                    sinks["other"].append(f"{instance} {pin}")
            todo = [name for name in todo if name]
            for kind, names in sinks.items():
                reached[kind] += len(names)
            if sinks["register"] and (sinks["gate"] or sinks["buffer"]):
                offenders.append(f"{net} ({root}) reaches {len(sinks['register'])} register clock pins, such as "
                                 f"{sinks['register'][0]}, and {len(sinks['gate'])} clock gates and "
                                 f"{len(sinks['buffer'])} tree buffers, such as {(sinks['gate'] + sinks['buffer'])[0]}")
            elif sinks["register"]:
                leaves += 1
            elif sinks["gate"] or sinks["buffer"]:
                trunks += 1
            others += [f"{net} ({root}) reaches {name}" for name in sinks["other"]]
        print(f"clock nets: {root}, {len(seen)} nets: {leaves} leaf nets to {reached['register']} register clock pins, "
              f"{trunks} trunk nets to {reached['buffer']} tree buffers and inverters and {reached['gate']} clock gates")

    # Report nets that mix both, and pins that are neither
    for line in others:
        print(f"clock nets: note, {line}, neither a register nor the tree")
    for line in offenders:
        print(f"clock nets: {line}")
    if missing or offenders:
        print(f"CLOCK NETS FAIL: {len(offenders)} clock nets reach both register clock pins and the clock tree"
              + "".join(f", no port {root}" for root in missing))
        return 1
    print("CLOCK NETS PASS: no clock net reaches both a register clock pin and a clock gate or tree buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
