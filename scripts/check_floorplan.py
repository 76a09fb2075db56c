#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import collections
import glob
import os
import re
import sys

# Targets of the specification
UTILIZATION = 0.52
ASPECT = 1.5
CHANNEL_UM = 14.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PIN_SIDES = [
    (r"in_.*|core_clk", {"west"}),
    (r"out_.*|fab_clk|fab_rst_n", {"east"}),
    (r"scan_.*", {"north", "south"}),
]
CHAINS = {chain: "core_clk" for chain in range(7)} | {7: "fab_clk"}
UTILIZATION_CEILING = 0.70
MACRO_PINS_BEHIND = 0.6


class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failed += not passed


def read_lef(paths):
    """{macro: (width, height, {pin: direction}, {pin: [boxes]}, is_block)} in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, {}, collections.defaultdict(list), False]
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name][4] = True
                elif words[0] == "SIZE":
                    masters[name][0], masters[name][1] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name][2][pin] = words[1]
                elif words[0] == "RECT" and pin:
                    masters[name][3][pin].append(tuple(map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside, words = False, []
    with open(path) as defs:
        for line in defs:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            words += line.split()
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    with open(path) as defs:
        for line in defs:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = list(map(float, re.findall(r"-?\d+", line)))
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for words in statements(path, "COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design["components"][name] = (master, float(words[at + 2]), float(words[at + 3]), words[at + 5])
        else:
            design["components"][name] = (master, None, None, None)
    for words in statements(path, "PINS"):
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        place = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        location = (float(words[place + 2]), float(words[place + 3])) if place else None
        design["pins"][name] = (use, layers, location)
        design.setdefault("directions", {})[name] = direction
    for words in statements(path, "NETS"):
        name = words[1].replace("\\", "")
        pins, at = [], 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
            at += 4
        routed = [words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW")]
        design["nets"][name] = (pins, routed)
    return design


def placed_box(design, masters, name):
    """The instance's box in microns."""
    master, x, y, orientation = design["components"][name]
    width, height = masters[master][:2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlap(low, high, other_low, other_high):
    return min(high, other_high) - max(low, other_low) > 1e-6


def connections(design, masters):
    """Each pin's net, and each net's driver: an input port or a cell's output pin."""
    net_of, driver_of = {}, {}
    for net, (pins, _) in design["nets"].items():
        for instance, pin in pins:
            net_of[instance, pin] = net
            if instance == "PIN":
                if design["directions"].get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
            elif masters.get(design["components"][instance][0], [0, 0, {}])[2].get(pin) == "OUTPUT":
                driver_of[net] = (instance, pin)
    return net_of, driver_of


def clock_path(design, net_of, driver_of, instance, pin="CLK"):
    """The clock port that reaches a pin through buffers, inverters and clock gates, and the cells on the way."""
    net, path = net_of.get((instance, pin)), []
    while net and len(path) < 64:
        source, source_pin = driver_of.get(net, (None, None))
        if source == "PIN":
            return source_pin, path
        if source is None:
            return None, path
        path.append(source)
        master = design["components"][source][0]
        net = net_of.get((source, "CLK")) if master.startswith("ICG") else net_of.get((source, "A"))
    return None, path


def scan_chain(design, net_of, chain, scan_flops, chained):
    """The flops of one chain in shift order, and whether it reaches its scan output."""

    def following(net, depth=0):
        """The next flop of the chain, through buffers and inverters, or "end" at its scan output."""
        pins = design["nets"][net][0]
        if ("PIN", f"scan_out[{chain}]") in pins:
            return "end"
        for instance, pin in pins:
            if pin == "SI" and instance in scan_flops and instance not in chained:
                return instance
        for instance, pin in pins:
            if depth < 8 and pin == "A" and design["components"][instance][0].startswith(("BUF", "INV", "CKINV")) and (instance, "Y") in net_of:
                reached = following(net_of[instance, "Y"], depth + 1)
                if reached:
                    return reached
        return None

    net, flops = net_of.get(("PIN", f"scan_in[{chain}]")), []
    while net:
        reached = following(net)
        if reached == "end":
            return flops, True
        if reached is None:
            break
        flops.append(reached)
        chained.add(reached)
        net = net_of.get((reached, "QN"))
    return flops, False


def write_macros(path, design, masters):
    """The macros' places and orientations, a line each, in the DEF's units."""
    with open(path, "w") as table:
        table.write(f"# Macro places and orientations, written by scripts/check_floorplan.py --write-macros\n"
                    f"# from the placed layout; the floorplan check holds the layout to them\ndbu {design['dbu']:g}\n")
        for name, (master, x, y, orientation) in sorted(design["components"].items()):
            if masters.get(master, [0, 0, {}, {}, False])[4]:
                table.write(f"{name} {master} {x:g} {y:g} {orientation}\n")
    print(f"check: macro places written to {path}")


def read_macros(path):
    """A table of write_macros, as read_def gives its macros."""
    design = {"components": {}}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "dbu":
                design["dbu"] = float(words[1])
            else:
                design["components"][words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    parser.add_argument("--macros-from", help="DEF of an earlier release, or a table that --write-macros wrote, "
                        "whose macro places and orientations must stay")
    parser.add_argument("--write-macros", help="write the macro places and orientations of --def as a table, and check nothing")
    options = parser.parse_args()

    print(f"check: reading {options.def_file}")
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    dbu = design["dbu"]
    if options.write_macros:
        write_macros(options.write_macros, design, masters)
        return 0
    found = Findings()

    # Utilization and outline
    rows = design["rows"]
    row_height = min(height for width, height, _, _, block in masters.values() if not block and width > 0 and height > 0)
    core = (min(x for x, _, _, _ in rows) / dbu, min(y for _, y, _, _ in rows) / dbu,
            max(x + count * step for x, _, count, step in rows) / dbu, max(y for _, y, _, _ in rows) / dbu + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    found.check("outline", abs(aspect - ASPECT) <= 0.02 * ASPECT,
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, height to width {aspect:.3f} (target {ASPECT})")
    unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
    found.check("views", not unknown, f"{len(unknown)} masters without LEF" + (f": {', '.join(unknown[:5])}" if unknown else ""))
    area = {"cells": 0.0, "macros": 0.0}
    for master, *_ in design["components"].values():
        if master in masters and not master.startswith("FILLER"):
            width, height, _, _, block = masters[master]
            area["macros" if block else "cells"] += width * height
    placed = (area["cells"] + area["macros"]) / core_area
    found.check("utilization", UTILIZATION <= placed <= UTILIZATION_CEILING,
                f"{100 * placed:.1f}% of the core in cells and macros, fill aside (from {100 * UTILIZATION:.0f}% to {100 * UTILIZATION_CEILING:.0f}%)")
    with open(os.path.join(options.flow, "floorplan.tcl")) as script:
        text = script.read()
    settings = {name: float(value) for name, value in re.findall(r"^set (utilization|aspect) ([\d.]+)", text, re.M)}
    found.check("floorplan settings", settings.get("utilization") == UTILIZATION and settings.get("aspect") == ASPECT,
                f"utilization {settings.get('utilization')}, aspect {settings.get('aspect')} in the floorplan script")

    # Macro orientation, and pins facing the logic that they serve
    macros = {name: placed_box(design, masters, name) for name, (master, *_) in design["components"].items()
              if masters.get(master, [0, 0, {}, {}, False])[4]}
    votes = collections.defaultdict(list)
    for pins, _ in design["nets"].values():
        for macro in [instance for instance, _ in pins if instance in macros]:
            xs = [placed_box(design, masters, instance)[0] for instance, _ in pins
                  if instance != "PIN" and instance not in macros and design["components"][instance][1] is not None]
            if xs:
                votes[macro].append(sum(xs) / len(xs))
    wrong = []
    for name, box in sorted(macros.items()):
        master, _, _, orientation = design["components"][name]
        if orientation not in MACRO_ORIENTATIONS:
            wrong.append(f"{name} is {orientation}")
            continue
        rects = [rect for pin_rects in masters[master][3].values() for rect in pin_rects]
        pins_west = sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects)) < masters[master][0] / 2
        facing_west = pins_west == (orientation == "N")
        middle = (box[0] + box[2]) / 2
        behind = sum((x > middle) if facing_west else (x < middle) for x in votes[name])
        if behind > MACRO_PINS_BEHIND * len(votes[name]):
            wrong.append(f"{name} faces {'west' if facing_west else 'east'}, but the logic of {behind} of its {len(votes[name])} pins lies behind it")
    found.check("macro orientation", not wrong and macros, f"{len(macros)} macros, R0 or MY, pins facing their logic" + (": " + "; ".join(wrong[:4]) if wrong else ""))

    # Macro places of an earlier release that shares the outline, or of the block's own table
    if options.macros_from:
        print(f"check: reading {options.macros_from}")
        earlier = read_macros(options.macros_from) if options.macros_from.endswith(".txt") else read_def(options.macros_from)
        kept = {name: component for name, component in earlier["components"].items()
                if masters.get(component[0], [0, 0, {}, {}, False])[4]}
        moved = [f"{name} at {design['components'][name][1:]} against {kept[name][1:]}" if name in kept else f"{name} is new"
                 for name in sorted(macros) if design["components"][name] != kept.get(name)]
        moved += [f"{name} is gone" for name in sorted(set(kept) - set(macros))]
        found.check("macro places", kept and not moved and earlier["dbu"] == dbu,
                    f"{len(kept)} macros at the places and orientations of {os.path.basename(options.macros_from)}" + (": " + "; ".join(moved[:4]) if moved else ""))

    # Keep-outs: no row and no cell under a macro
    with open(os.path.join(options.flow, "macros.tcl")) as script:
        text = script.read()
    halo = {name: float(value) for name, value in re.findall(r"^set (halo_x|halo_y|channel) ([\d.]+)", text, re.M)}
    halo_x, halo_y = halo.get("halo_x", 0.0), halo.get("halo_y", 0.0)
    row_boxes = [(x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + row_height) for x, y, count, step in rows]
    under = [name for name, box in macros.items() if any(
        overlap(box[0] - halo_x, box[2] + halo_x, row[0], row[2]) and overlap(box[1] - halo_y, box[3] + halo_y, row[1], row[3])
        for row in row_boxes)]
    found.check("keep-outs", not under, f"no row within {halo_x} x {halo_y} um of a macro" + (f": {', '.join(sorted(under)[:4])}" if under else ""))

    # Channels: a gap beside a macro is closed or at least 14 um, or holds no rows
    narrow = []
    edges = {"west": core[0], "east": core[2], "south": core[1], "north": core[3]}
    for name, box in sorted(macros.items()):
        for side in ("west", "east", "south", "north"):
            across = side in ("west", "east")
            low, high = (box[1], box[3]) if across else (box[0], box[2])
            if side in ("west", "south"):
                far = box[0] if across else box[1]
                near = max([edges[side]] + [(other[2] if across else other[3]) for other_name, other in macros.items() if other_name != name
                                            and overlap(low, high, *((other[1], other[3]) if across else (other[0], other[2])))
                                            and (other[2] if across else other[3]) <= far + 1e-6])
                gap = (near, far)
            else:
                far = box[2] if across else box[3]
                near = min([edges[side]] + [(other[0] if across else other[1]) for other_name, other in macros.items() if other_name != name
                                            and overlap(low, high, *((other[1], other[3]) if across else (other[0], other[2])))
                                            and (other[0] if across else other[1]) >= far - 1e-6])
                gap = (far, near)
            width = gap[1] - gap[0]
            if width <= 0.01 or width >= CHANNEL_UM:
                continue
            region = (gap[0], low, gap[1], high) if across else (low, gap[0], high, gap[1])
            if any(overlap(region[0], region[2], row[0], row[2]) and overlap(region[1], region[3], row[1], row[3]) for row in row_boxes):
                narrow.append(f"{name} {side} {width:.2f} um")
    found.check("channels", not narrow, f"gaps with rows beside macros at least {CHANNEL_UM} um" + (": " + "; ".join(narrow[:4]) if narrow else ""))
    found.check("channel setting", halo.get("channel", 0) >= CHANNEL_UM, f"the macro script keeps channels of {halo.get('channel')} um")

    # Pin sides and layers
    die = [value / dbu for value in design["die"]]
    misplaced, high_pins, supply = [], [], []
    for name, (use, layers, location) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            if set(layers) - SUPPLY_LAYERS:
                supply.append(f"{name} on {' '.join(sorted(set(layers) - SUPPLY_LAYERS))}")
            continue
        if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers if re.fullmatch(r"M\d+", layer)):
            high_pins.append(name)
        if location is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = location[0] / dbu, location[1] / dbu
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        bus = re.sub(r"\[\d+\]$", "", name)
        for pattern, sides in PIN_SIDES:
            if re.fullmatch(pattern, bus) and side not in sides:
                misplaced.append(f"{name} on the {side} edge, not {' or '.join(sorted(sides))}")
    found.check("pin sides", not misplaced, f"{sum(use == 'SIGNAL' for use, _, _ in design['pins'].values())} signal pins" + (": " + "; ".join(misplaced[:4]) if misplaced else ""))
    found.check("supply pins", not supply, "supply pins on M8 and M9 only" + (": " + "; ".join(supply) if supply else ""))

    # Routing layers: signals on M1 to M7
    routed_high = sorted(name for name, (_, routed) in design["nets"].items()
                         if any(re.fullmatch(r"M\d+", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER for layer in routed))
    limits = []
    for path in sorted(glob.glob(os.path.join(options.flow, "*.tcl"))):
        with open(path) as script:
            for number, line in enumerate(script, 1):
                for option, low, high in re.findall(r"(-signal|-ver_layers|-hor_layers|-max_routing_layer)\s+M(\d+)(?:-M(\d+))?", line):
                    if int(high or low) > TOP_SIGNAL_LAYER:
                        limits.append(f"{os.path.basename(path)}:{number} {option} up to M{high or low}")
    found.check("routing layers", not (routed_high or high_pins or limits),
                f"signal pins, wires and the flow's layer settings within M1 to M{TOP_SIGNAL_LAYER}"
                + (": " + "; ".join((limits + high_pins + routed_high)[:4]) if routed_high or high_pins or limits else ""))

    # Scan chains: from scan_in[k] through SI and QN to scan_out[k]
    net_of, driver_of = connections(design, masters)
    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
    registers = {name for name, (master, *_) in design["components"].items() if master.startswith(("DFF", "SDF"))}
    chained, broken = set(), []
    for chain, clock in CHAINS.items():
        flops, ended = scan_chain(design, net_of, chain, scan_flops, chained)
        if not ended:
            broken.append(f"chain {chain} stops after {len(flops)} flops")
        elif not flops:
            broken.append(f"chain {chain} has no flops")
        if flops:
            clocks = collections.Counter(clock_path(design, net_of, driver_of, flop)[0] for flop in flops)
            if set(clocks) != {clock}:
                broken.append(f"chain {chain} has flops on {dict(clocks)}, not {clock} alone")
            if re.search(r"(^|\.)stage1(\[\d+\])?(\$.*)?$", flops[-1]):
                broken.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        print(f"      chain {chain}: {len(flops)} flops on {clock}")
    unchained = sorted(scan_flops - chained)
    plain = sorted(registers - scan_flops)
    odd = [name for name in plain if not re.search(r"(^|\.)stage[12](\[\d+\])?\$", name)]
    found.check("scan chains", not broken and not unchained, f"{len(CHAINS)} chains hold {len(chained)} of {len(scan_flops)} scan flops"
                + (": " + "; ".join(broken[:4] + [f"{len(unchained)} scan flops in no chain"] * bool(unchained)) if broken or unchained else ""))
    found.check("non-scan registers", not odd, f"{len(plain)} registers without scan, all synchronizer stages"
                + (": " + ", ".join(odd[:4]) if odd else ""))

    if found.failed:
        print(f"check: {found.failed} failed")
        sys.exit(1)
    print("check: all passed")


if __name__ == "__main__":
    main()
