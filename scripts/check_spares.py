#!/usr/bin/env python3
"""Spare cell check of a routed layout."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHAINS, Findings  # noqa: E402
from spare_table import GROUP, Layout, read_tiles, scan_only, tile_order, used_spares  # noqa: E402

FAMILIES = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "xor2": "XOR2", "aoi21": "AOI21",
            "oai21": "OAI21", "ao22": "AO22", "flop": "SDFH", "tielo": "TIELO"}
CHAIN_SPREAD = 0.02
FAB_FLOPS = 9
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def listed(faults, limit=4):
    return (": " + "; ".join(faults[:limit]) + (f" and {len(faults) - limit} more" if len(faults) > limit else "")) if faults else ""


def distance(point, box):
    """From a point to the nearest edge of a box, 0 inside it."""
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def read_changes(path):
    """[(register, cell, master, pin, old net, new net)] of a metal-only stage's change report, name escapes
    taken out as the DEF reader takes them out, and the lines that do not have the report's seven columns."""
    rows, malformed = [], []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.replace("\\", "").split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7:
                malformed.append(f"line {number} has {len(words)} columns, not 7")
                continue
            register, cell, master, _, pin, old, new = words
            rows.append((register, cell, master, pin, old, new))
    return rows, malformed


def connected(layout, name):
    """Faults of a spare that a change reports as used: inputs still all on the tie, or no output driving a net."""
    tile, kind, _ = layout.spares[name]
    nets = layout.design["nets"]
    pins = layout.masters[layout.components[name][0]][2]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT" and (kind != "flop" or pin == "D")]
    outputs = [layout.net_of.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT"]
    faults = []
    if kind != "tielo" and all(layout.net_of.get((name, pin)) == f"{tile}_tie" for pin in inputs):
        faults.append(f"{name} has every input on {tile}_tie")
    if kind == "flop":
        driving = [net for net in outputs if net and not scan_only(layout, net)]
    else:
        driving = [net for net in outputs if net and len(nets[net][0]) > 1]
    if not driving:
        faults.append(f"{name} drives no net")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--tiles", required=True, help="spare tile list of the placement stage")
    parser.add_argument("--changes", help="change report of the metal-only stage, whose spares are in use")
    args = parser.parse_args()
    for path in [args.def_file, args.tiles] + ([args.changes] if args.changes else []):
        if not os.path.isfile(path):
            print(f"SPARES FAIL: no file {path}")
            return 1

    print(f"spares: reading {args.def_file}")
    layout = Layout(args.def_file, args.lef)
    tiles = read_tiles(args.tiles)
    spares = layout.spares
    net_of, driver_of, nets = layout.net_of, layout.driver_of, layout.design["nets"]
    found = Findings()
    print(f"spares: {len(spares)} spare cells, {len(tiles)} tiles in {args.tiles}")

    # Check the change report's connections, and take its spares out of the free spares' checks
    reported = set()
    if args.changes:
        rows, wrong = read_changes(args.changes)
        for register, cell, master, pin, _, new in rows:
            if cell not in layout.components:
                wrong.append(f"{cell} of {register} is not in the layout")
            elif layout.components[cell][0] != master:
                wrong.append(f"{cell} is {layout.components[cell][0]}, not {master}")
            elif net_of.get((cell, pin)) != new:
                wrong.append(f"{cell} {pin} on {net_of.get((cell, pin), 'no net')}, not {new}")
            if cell in spares:
                reported.add(cell)
        found.check("changes", rows and not wrong, f"{len(rows)} pins of {args.changes} on their new nets" + listed(wrong))
        print(f"spares: {len(reported)} spares in use by the change: {' '.join(sorted(reported))}")
        wrong = [fault for name in sorted(reported) for fault in connected(layout, name)]
        wrong += [f"{name} is in use ({', '.join(reasons)}) but not in the report"
                  for name, reasons in sorted(used_spares(layout).items()) if name not in reported]
        found.check("used spares", reported and not wrong, f"{len(reported)} reported spares with an input off the tie and "
                    "an output driving a net, no other spare in use" + listed(wrong))
    free = {name: spare for name, spare in spares.items() if name not in reported}

    # Check names against the tile list
    outside = sorted(name for name, (tile, *_) in spares.items() if tile not in tiles)
    found.check("names", spares and not outside and not layout.strays,
                f"{len(spares)} spare cells named spare_<column>_<row>_<kind><index> in listed tiles"
                + listed([f"{name} has no listed tile" for name in outside] + [f"{name} has no spare kind" for name in layout.strays]))

    # Count kinds in each group
    groups = collections.defaultdict(collections.Counter)
    for tile, kind, _ in spares.values():
        groups[tile][kind] += 1
    wrong = []
    for tile in sorted(tiles, key=tile_order):
        plan = dict(GROUP, flop=2) if tiles[tile][1] == "egress" else GROUP
        wrong += [f"{tile} has {groups[tile][kind]} {kind}, not {count}" for kind, count in plan.items() if groups[tile][kind] != count]
    found.check("groups", not wrong, f"{len(tiles)} groups of " + ", ".join(f"{count} {kind}" for kind, count in GROUP.items())
                + ", 2 flops over egress" + listed(wrong))

    # Check masters
    wrong = [f"{name} is {layout.components[name][0]}" for name, (_, kind, _) in sorted(spares.items())
             if not re.fullmatch(rf"{FAMILIES[kind]}x\d+f?_ASAP7_75t_(R|L|SL)", layout.components[name][0])]
    found.check("masters", not wrong, "every spare of its kind's function, no xp size" + listed(wrong))

    # Check ties
    wrong = []
    for name, (tile, kind, _) in sorted(free.items()):
        tie = f"{tile}_tie"
        if kind == "tielo":
            if net_of.get((name, "L")) != tie:
                wrong.append(f"{name} L drives {net_of.get((name, 'L'), 'no net')}, not {tie}")
            continue
        pins = ["D"] if kind == "flop" else [pin for pin, direction in layout.masters[layout.components[name][0]][2].items() if direction == "INPUT"]
        wrong += [f"{name} {pin} on {net_of.get((name, pin), 'no net')}, not {tie}" for pin in pins if net_of.get((name, pin)) != tie]
    for tile in sorted(tiles, key=tile_order):
        tie = f"{tile}_tie"
        if tie not in nets:
            wrong.append(f"no net {tie}")
            continue
        if driver_of.get(tie) != (f"{tile}_tielo0", "L"):
            wrong.append(f"{tie} is driven by {' '.join(driver_of.get(tie, ('nothing',)))}")
        wrong += [f"{tie} reaches {instance} {pin}" for instance, pin in nets[tie][0] if spares.get(instance, ("",))[0] != tile]
    found.check("ties", not wrong, f"every {'free ' if reported else ''}spare gate input and flop D on its group's tie net, "
                "driven by the group's TIELO" + listed(wrong))

    # Check open outputs
    wrong = []
    for name, (tile, kind, _) in sorted(free.items()):
        if kind in ("flop", "tielo"):
            continue
        for pin, direction in layout.masters[layout.components[name][0]][2].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and net and len(nets[net][0]) > 1:
                wrong.append(f"{name} {pin} drives {net} with {len(nets[net][0]) - 1} other pins")
    found.check("open outputs", not wrong, f"every {'free ' if reported else ''}spare gate output on no net or a net of its own"
                + listed(wrong))

    # Trace flop clocks
    # A tile that names a gated net asks for a flop below the clock gate that drives that net, since the
    # tree builder renames the nets under it.
    wrong, domains = [], collections.Counter()
    flops = sorted(name for name, (_, kind, _) in spares.items() if kind == "flop")
    for name in flops:
        tile, _, index = spares[name]
        if tile not in tiles:
            continue
        _, tile_kind, clocks = tiles[tile]
        if tile_kind == "egress" and clocks != ["core_clk", "fab_clk"]:
            wrong.append(f"egress tile {tile} asks for {','.join(clocks)}, not core_clk,fab_clk")
            continue
        if int(index) >= len(clocks):
            wrong.append(f"{name} has no clock in the tile list")
            continue
        port, gates, inversions, logic = layout.source(name, "CLK")
        asked = clocks[int(index)]
        if asked in ("core_clk", "fab_clk"):
            expected = (asked, [])
        else:
            gate = driver_of.get(asked, ("none", ""))[0]
            if gate == "none" or layout.role(gate) != "clock gate":
                wrong.append(f"{name}: {asked} is not driven by a clock gate")
                continue
            # Only a lane's enable gate serves: a register group's gate opens only when that group loads
            if ".u_lane.u_clock_gate." not in gate:
                wrong.append(f"{name}: {asked} comes from {gate}, which is not a lane enable gate")
                continue
            expected = (layout.source(gate, "CLK")[0], [gate])
        if logic or inversions % 2 or (port, gates) != expected:
            wrong.append(f"{name} clocked from {layout.clock(name)}, not {expected[0]}" + "".join(f" via {gate}" for gate in expected[1]))
        domains[layout.clock(name)] += 1
    found.check("flop clocks", flops and not wrong, f"{len(flops)} spare flops on the clocks that their tiles ask for ("
                + ", ".join(f"{count} {clock}" for clock, count in sorted(domains.items())) + ")" + listed(wrong))

    # Trace scan enables
    wrong = []
    for name in flops:
        port, _, inversions, logic = layout.source(name, "SE")
        if port != "scan_en" or inversions % 2 or logic:
            wrong.append(f"{name} SE from {logic[0] if logic else port}" + (" inverted" if inversions % 2 else ""))
    found.check("scan enable", not wrong, "every spare flop's SE on scan_en through buffers" + listed(wrong))

    # Check chains and their balance
    places, lengths, broken = layout.chains()
    wrong = [f"chain {chain} misses scan_out[{chain}]" for chain in broken]
    for name in flops:
        if name not in places:
            wrong.append(f"{name} is in no chain")
        elif layout.source(name, "CLK")[0] != CHAINS[places[name][0]]:
            wrong.append(f"{name} on {layout.clock(name)} is in chain {places[name][0]} of {CHAINS[places[name][0]]}")
    found.check("scan chains", not wrong, f"every spare flop in a chain of its clock, lengths {' '.join(str(lengths[chain]) for chain in CHAINS)}"
                + listed(wrong))
    core = [lengths[chain] for chain, clock in CHAINS.items() if clock == "core_clk"]
    found.check("chain balance", min(core) > 0 and max(core) <= (1 + CHAIN_SPREAD) * min(core),
                f"core_clk chains from {min(core)} to {max(core)} flops (at most {100 * CHAIN_SPREAD:g}% apart)")

    # Count fab_clk flops
    fab = domains["fab_clk"]
    found.check("fab_clk flops", fab >= FAB_FLOPS, f"{fab} spare flops on fab_clk (at least {FAB_FLOPS})")

    # Report counts and share
    kinds = collections.Counter(kind for _, kind, _ in spares.values())
    cells = sum(1 for master, *_ in layout.components.values() if not layout.masters[master][4] and not PHYSICAL.match(master))
    print("spares: " + ", ".join(f"{kinds[kind]} {kind}" for kind in GROUP) + f", {len(spares)} in all")
    print(f"spares: {len(spares)} of {cells} standard cells, {100 * len(spares) / cells:.2f}% "
          "(fill, decap and tap cells aside, ties and clock and hold buffers counted)")
    away = [distance(layout.centre(name), tiles[tile][0]) for name, (tile, *_) in spares.items() if tile in tiles]
    away = [value for value in away if value > 0]
    print(f"spares: {len(away)} spare cells stand outside their tile's box" + (f", up to {max(away):.1f} um away" if away else ""))

    if found.failed:
        print(f"SPARES FAIL: {found.failed} checks failed")
        return 1
    print(f"SPARES PASS: {len(tiles)} groups, {len(spares)} spare cells, {len(flops)} spare flops, {fab} on fab_clk"
          + (f", {len(reported)} in use as {args.changes} reports" if args.changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
