#!/usr/bin/env python3
"""Spare table and spare coverage of a routed layout."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHAINS, clock_path, connections, placed_box, read_def, read_lef, scan_chain  # noqa: E402
from scan_chains import function  # noqa: E402

# Cells of a group by kind, with a second flop over egress
GROUP = {"inv": 2, "buf": 1, "nand2": 2, "nor2": 2, "xor2": 1, "aoi21": 1, "oai21": 1, "ao22": 1, "flop": 1, "tielo": 1}
SPARE = re.compile(rf"^(spare_\d+_\d+)_({'|'.join(GROUP)})(\d+)$")

# Coverage reach, and depth of the west and east edge bands
REACH_UM = 25.0
EDGE_UM = 15.0
WORST = 5


class Layout:
    """A routed DEF with its connections, spare cells and scan chains."""

    def __init__(self, def_file, lef_files):
        self.masters = read_lef(lef_files)
        self.design = read_def(def_file)
        self.components = self.design["components"]
        self.dbu = self.design["dbu"]
        self.net_of, self.driver_of = connections(self.design, self.masters)
        self.spares = {name: match.groups() for name in self.components if (match := SPARE.match(name))}
        self.strays = sorted(name for name in self.components if name.startswith("spare_") and name not in self.spares)

    def role(self, name):
        return function(self.components[name][0])

    def centre(self, name):
        x0, y0, x1, y1 = placed_box(self.design, self.masters, name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def source(self, instance, pin):
        """The port behind a pin through buffers, inverters and clock gates, the gates passed, the inversions
        and any other cell on the way."""
        port, path = clock_path(self.design, self.net_of, self.driver_of, instance, pin)
        roles = [self.role(name) for name in path]
        gates = [name for name, role in zip(path, roles) if role == "clock gate"]
        logic = [name for name, role in zip(path, roles) if role not in ("buffer", "inverter", "clock gate")]
        return port, gates, roles.count("inverter"), logic

    def clock(self, instance):
        """Where a register's clock comes from: the port, through which clock gate, or what breaks the path."""
        port, gates, inversions, logic = self.source(instance, "CLK")
        if logic:
            return f"logic {logic[0]}"
        if port is None:
            return "no port"
        text = port + "".join(f" via {gate}" for gate in gates)
        return text + " inverted" if inversions % 2 else text

    def chains(self):
        """Chain and place of every scan flop, counted from scan_in, the chain lengths and the chains that
        miss their scan output."""
        scan_flops = {name for name, (master, *_) in self.components.items() if function(master) == "scan flop"}
        places, lengths, broken, chained = {}, {}, [], set()
        for chain in CHAINS:
            flops, ended = scan_chain(self.design, self.net_of, chain, scan_flops, chained)
            lengths[chain] = len(flops)
            if not ended:
                broken.append(chain)
            for position, name in enumerate(flops, 1):
                places[name] = (chain, position)
        return places, lengths, broken

    def core_edges(self):
        """West and east edges of the rows, in um."""
        rows = self.design["rows"]
        return (min(x for x, *_ in rows) / self.dbu, max(x + count * step for x, _, count, step in rows) / self.dbu)


def read_tiles(path):
    """{tile: (box in um, kind, spare flop clock nets)} from the spare tile list."""
    tiles = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and not words[0].startswith("#"):
                tiles[words[0]] = (tuple(map(float, words[1:5])), words[5], words[6].split(","))
    return tiles


def tile_order(tile):
    """Column and row of a tile name, for sorting."""
    return tuple(int(number) for number in tile.split("_")[1:])


def family(master):
    """The function of a master without its drive and flavour, such as NAND2."""
    match = re.match(r"^([A-Z]+\d*)x\d", master)
    return match[1] if match else master


def scan_only(layout, net, depth=0):
    """Whether a flop output reaches nothing but scan inputs and scan outputs, through buffers and inverters."""
    for instance, pin in layout.design["nets"][net][0]:
        if instance == "PIN":
            if not pin.startswith("scan_out"):
                return False
        elif pin == "SI" or layout.driver_of.get(net) == (instance, pin):
            continue
        elif layout.role(instance) in ("buffer", "inverter") and depth < 8 and (instance, "Y") in layout.net_of:
            if not scan_only(layout, layout.net_of[instance, "Y"], depth + 1):
                return False
        else:
            return False
    return True


def used_spares(layout):
    """{spare: reasons} of the spares that a change has taken: an input off the group's tie net, or an output
    that drives something. A flop counts its D pin and what its output reaches besides the scan chain, a TIELO
    the pins it ties outside its group."""
    nets = layout.design["nets"]
    used = {}
    for name, (tile, kind, _) in layout.spares.items():
        tie, reasons = f"{tile}_tie", []
        for pin, direction in sorted(layout.masters[layout.components[name][0]][2].items()):
            net = layout.net_of.get((name, pin))
            if kind == "tielo" and direction == "OUTPUT":
                outside = [f"{instance} {load}" for instance, load in nets.get(net, ([], []))[0]
                           if instance != name and layout.spares.get(instance, ("",))[0] != tile]
                if net != tie or outside:
                    reasons.append(f"{pin} ties {', '.join(outside) or net}")
            elif direction == "INPUT" and (kind != "flop" or pin == "D") and net != tie:
                reasons.append(f"{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and net and kind == "flop" and not scan_only(layout, net):
                reasons.append(f"{pin} drives {net} beyond the scan chain")
            elif direction == "OUTPUT" and net and kind != "flop" and len(nets[net][0]) > 1:
                reasons.append(f"{pin} drives {net}")
        if reasons:
            used[name] = reasons
    return used


def spare_function(layout, name):
    """What a used spare computes, from the nets on its pins, a tied input as 0."""
    tile, kind, _ = layout.spares[name]
    master = layout.components[name][0]
    pins = layout.masters[master][2]
    tie = f"{tile}_tie"

    def net(pin):
        value = layout.net_of.get((name, pin), "open")
        return "0" if value == tie and kind != "tielo" else value

    outputs = [pin for pin, direction in sorted(pins.items()) if direction == "OUTPUT"]
    if kind == "tielo":
        return " ".join(f"{net(pin)} = 0" for pin in outputs)
    if kind == "flop":
        return f"{net('QN')} = SDFH(D {net('D')}) on {layout.clock(name)}, inverted"
    inputs = [net(pin) for pin, direction in sorted(pins.items()) if direction == "INPUT"]
    return " ".join(f"{net(pin)} = {family(master)}({', '.join(inputs)})" for pin in outputs)


def registers_reached(layout, used, name, through=()):
    """The register D pins that a used spare drives, directly or through further used gates, at most two in all."""
    reached = []
    nets = layout.design["nets"]
    pins = layout.masters[layout.components[name][0]][2]
    for pin in sorted(pin for pin, direction in pins.items() if direction == "OUTPUT"):
        net = layout.net_of.get((name, pin))
        for instance, load in nets.get(net, ([], []))[0] if net else []:
            if instance in ("PIN", name):
                continue
            spare = layout.spares.get(instance)
            if spare and instance not in used:
                continue
            if layout.role(instance) in ("scan flop", "register"):
                if load == "D":
                    reached.append(f"{instance} D" + "".join(f" through {gate}" for gate in through))
            elif spare and spare[1] not in ("flop", "tielo") and not through:
                reached += registers_reached(layout, used, instance, (instance,))
    return sorted(set(reached))


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def percentile(values, share):
    """Nearest-rank percentile of sorted values."""
    return values[max(0, math.ceil(share * len(values)) - 1)]


def spread(counts):
    values = sorted(counts)
    return (f"min {values[0]}, 10th percentile {percentile(values, 0.1)}, median {percentile(values, 0.5)}, "
            f"mean {sum(values) / len(values):.1f}, {values.count(0)} with none")


def coverage(layout, registers, spares):
    """For each register, the spares of each class within reach, counted from a grid of buckets."""
    buckets = collections.defaultdict(list)
    for name, kind in spares:
        x, y = layout.centre(name)
        buckets[int(x // REACH_UM), int(y // REACH_UM)].append((x, y, kind))
    counts = {}
    for name in registers:
        x, y = layout.centre(name)
        column, row = int(x // REACH_UM), int(y // REACH_UM)
        found = collections.Counter()
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for spare_x, spare_y, kind in buckets.get((other_column, other_row), []):
                    if math.hypot(spare_x - x, spare_y - y) <= REACH_UM:
                        found[kind] += 1
        counts[name] = found
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True, help="spare table")
    parser.add_argument("--marked", help="list of the spare cells for the layout picture")
    args = parser.parse_args()

    print(f"spare table: reading {args.def_file}")
    layout = Layout(args.def_file, args.lef)
    spares = layout.spares
    if not spares:
        print(f"spare table: no spare cells in {args.def_file}")
        return 1
    places, lengths, broken = layout.chains()
    used = used_spares(layout)

    # Write a row for each spare, by tile and instance, and its use once a change has taken any
    rows = [("# tile", "kind", "instance", "x (um)", "y (um)", "clock net", "clock", "chain", "position")]
    if used:
        rows[0] += ("use",)
    clocks = collections.Counter()
    for name in sorted(spares, key=lambda name: (tile_order(spares[name][0]), name)):
        tile, kind, _ = spares[name]
        master, x, y, _ = layout.components[name]
        place = (f"{x / layout.dbu:.3f}", f"{y / layout.dbu:.3f}") if x is not None else ("unplaced", "-")
        if kind == "flop":
            clock = layout.clock(name)
            clocks[clock] += 1
            chain, position = places.get(name, ("none", "-"))
            rows.append((tile, kind, name, *place, layout.net_of.get((name, "CLK"), "none"), clock, str(chain), str(position)))
        else:
            rows.append((tile, kind, name, *place, "-", "-", "-", "-"))
        if used:
            rows[-1] += ("used" if name in used else "free",)
    lines = aligned(rows)

    # Describe each used spare
    section = []
    if used:
        section.append(f"# Used spares ({len(used)}): the nets on their pins, their function and the register D pins "
                       "that they reach through at most two used spares")
        for name in sorted(used, key=lambda name: (tile_order(spares[name][0]), name)):
            master, x, y, _ = layout.components[name]
            pins = sorted(layout.masters[master][2].items())
            reached = registers_reached(layout, used, name)
            connected = ", ".join(f"{pin} {layout.net_of.get((name, pin), 'open')}" for pin, direction in pins
                                  if direction in ("INPUT", "OUTPUT"))
            section += [f"used {name}, {spares[name][1]} at ({x / layout.dbu:.3f}, {y / layout.dbu:.3f})",
                        f"  pins       {connected}",
                        f"  function   {spare_function(layout, name)}",
                        f"  registers  {', '.join(reached) or 'none'}"]

    # Count the spares around every register, spare flops aside
    registers = [name for name, (master, x, *_) in layout.components.items()
                 if layout.role(name) in ("scan flop", "register") and name not in spares and x is not None]
    classes = [(name, "flop" if kind == "flop" else "gate") for name, (_, kind, _) in spares.items()
               if kind != "tielo" and layout.components[name][1] is not None and name not in used]
    fab_flops = [(name, "fab flop") for name, kind in classes if kind == "flop" and layout.clock(name) == "fab_clk"]
    counts = coverage(layout, registers, classes + fab_flops)
    west, east = layout.core_edges()
    edge = [name for name in registers if min(layout.centre(name)[0] - west, east - layout.centre(name)[0]) <= EDGE_UM]
    fab = [name for name in registers if layout.clock(name) == "fab_clk"]
    summary = [f"{len(spares)} spare cells in {len({tile for tile, *_ in spares.values()})} groups: "
               + ", ".join(f"{count} {kind}" for kind, count in sorted(collections.Counter(kind for _, kind, _ in spares.values()).items())),
               "spare flop clocks: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())),
               "scan chain lengths: " + " ".join(str(lengths[chain]) for chain in CHAINS)
               + (f", chains {' '.join(map(str, broken))} miss their scan output" if broken else "")]
    if used:
        kinds = collections.Counter(spares[name][1] for name in used)
        summary.append(f"used spares: {len(used)}, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    summary.append(f"coverage: spare flops and gates (TIELO aside) within {REACH_UM:g} um of each register, "
                   "centre to centre, spare flops not counted as registers"
                   + (f", the {len(used)} used spares not counted" if used else ""))
    for label, group, kind in [("all", registers, "flop"), ("all", registers, "gate"),
                               (f"west and east {EDGE_UM:g} um", edge, "flop"), (f"west and east {EDGE_UM:g} um", edge, "gate"),
                               ("fab_clk", fab, "fab flop")]:
        values = [counts[name][kind] for name in group]
        if not values:
            summary.append(f"  {label} registers: none")
            continue
        worst = sorted(group, key=lambda name: (counts[name][kind], name))[:WORST]
        summary.append(f"  {label} registers ({len(group)}), {kind}s: {spread(values)}")
        summary.append("    fewest: " + ", ".join(f"{name} {counts[name][kind]} at ({layout.centre(name)[0]:.1f}, "
                                                  f"{layout.centre(name)[1]:.1f})" for name in worst))

    with open(args.out, "w") as table:
        table.write(f"# Spare cells of {args.def_file}, place is the lower left corner\n")
        table.write("\n".join(lines) + "\n\n")
        if section:
            table.write("\n".join(section) + "\n\n")
        table.write("".join(f"# {line}\n" for line in summary))
    print(f"spare table: wrote {len(spares)} rows to {args.out}")
    for line in section:
        print(f"spare table: {line}")
    for line in summary:
        print(f"spare table: {line}")

    # List the spares for the picture
    if args.marked:
        with open(args.marked, "w") as listing:
            listing.write("".join(f"added {name}\n" for name in sorted(spares)))
        print(f"spare table: wrote {args.marked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
