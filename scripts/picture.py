#!/usr/bin/env python3
# Layout pictures

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

from units import spread_units

UNITS = {
    "lane 0": "#2f6fd0",
    "lane 1": "#2e9e4f",
    "lane 2": "#c2185b",
    "ingress": "#e8780c",
    "egress": "#9b3fb8",
}
CLOCK_COLOUR = "#d62728"
OTHER_COLOUR = "#6e6e6e"
ROW_COLOUR = "#ececec"
TEXT_COLOUR = "#1a1a1a"
LEADER_COLOUR = "#8a8a8a"
UNCHANGED_COLOUR = "#c4c4c4"
MARKS = {"added": "#e01010", "resized": "#1f4fd0"}

PIN_GROUPS = [
    (re.compile(r"^(core|fab)_clk$"), "clocks", CLOCK_COLOUR),
    (re.compile(r"_rst_n$"), "resets", "#222222"),
    (re.compile(r"^in_"), "in_ ports", UNITS["ingress"]),
    (re.compile(r"^out_"), "out_ ports", UNITS["egress"]),
    (re.compile(r"^scan_"), "scan_ ports", "#0e8c8c"),
]

METALS = [
    ("M2", "#1f6fd0"), ("M3", "#d6393a"), ("M4", "#2e9e4f"),
    ("M5", "#e8960c"), ("M6", "#8e44c0"), ("M7", "#11a3b5"),
]

# Width of one character of the stroke font, in text heights
TEXT_ADVANCE = 0.76

# Nets wider than this are clocks, resets, scan enables or high-fanout selects, and say nothing about a unit
VOTE_FANOUT = 48

MACRO_ROLES = [
    (re.compile(r"u_history\.g_buffer\[(\d+)\]"), "history {0}"),
    (re.compile(r"u_products_(n\d)"), "products {0}"),
    (re.compile(r"u_stage(\d+)\.u_line"), "FFT line {0}"),
    (re.compile(r"u_reorder"), "reorder"),
    (re.compile(r"u_window_table"), "window table"),
    (re.compile(r"u_egress\.\w+\.u_(high|low)\."), "slots {0}"),
]

STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def colour(text):
    return int(text.lstrip("#"), 16)


def unit_of(name):
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane {lane[1]}"
    if name.startswith("u_ingress."):
        return "ingress"
    if name.startswith(("u_egress.", "u_egress_reset.")):
        return "egress"
    return None


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[3], re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match[3], re.M)
            if match[1] == "SITE":
                kind = "SITE"
            else:
                kind = kind[1] if kind else "CORE"
            if size:
                masters[match[2]] = (float(size[1]), float(size[2]), kind)
    return masters


def read_marked(path):
    marked = {"added": [], "removed": [], "resized": []}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in marked or len(fields) < 2:
                raise ValueError(f"{path}:{number} is not an added, removed or resized cell: {line.strip()[:80]}")
            marked[fields[0]].append(fields[1])
    return marked


def read_def(path, masters):
    design = {"components": {}, "pins": [], "nets": [], "rows": []}
    ended = set()
    section = None
    statement = ""
    collecting = False
    connections = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = 1.0 / int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif line.startswith("ROW "):
                    fields = line.split()
                    height = round(masters[fields[2]][1] / design["dbu"])
                    design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11]), height))
                elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                ended.add(section)
                section = None
                continue

            # Join each component or pin statement up to its semicolon
            if section in ("COMPONENTS", "PINS"):
                statement += line
                if ";" not in line:
                    continue
                text, statement = statement, ""
                head = STATEMENT.match(text)
                place = LOCATION.search(text)
                if section == "COMPONENTS" and head and place:
                    design["components"][head[1].replace("\\", "")] = (
                        head[2], int(place[1]), int(place[2]), place[3])
                elif section == "PINS" and head:
                    if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                        continue
                    if not place:
                        raise ValueError(f"pin without a location: {text.strip()[:80]}")
                    design["pins"].append((head[1], (int(place[1]), int(place[2]))))
                continue

            # Keep the connections of each net and skip its wiring
            if line.lstrip().startswith("- "):
                if collecting:
                    raise ValueError(f"net statement not closed before {line.strip()[:80]}")
                collecting = True
                connections = []
                fields = line.split(None, 2)
                line = fields[2] if len(fields) > 2 else ""
            if collecting:
                stop = re.search(r"\s\+\s|;", line)
                head = line[:stop.start()] if stop else line
                connections += [instance.replace("\\", "") for instance, _ in CONNECTION.findall(head) if instance != "PIN"]
                if stop:
                    design["nets"].append(connections)
                    collecting = False
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise ValueError(f"no {key} in {path}")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in ended:
            raise ValueError(f"{path} ends before the end of its {key}")
    return design


def is_logic(name, master, masters):
    return (masters[master][2] == "CORE" and not master.startswith(("FILLER", "TAPCELL", "DECAP"))
            and not name.startswith("PHY_"))


def assign_units(design, masters):
    unit = {}
    for name, (master, *_) in design["components"].items():
        kind = masters[master][2]
        if kind == "BLOCK":
            unit[name] = unit_of(name) or "other"
        elif not is_logic(name, master, masters):
            continue
        elif name.startswith("clkbuf_") or master.startswith("ICG"):
            unit[name] = "clock"
        elif name.startswith(("u_core_reset.", "u_fab_reset.")):
            unit[name] = "other"
        else:
            unit[name] = unit_of(name)
    named = collections.Counter(value for value in unit.values() if value)

    # Spread the units of the named cells and macros over their nets, one ring per pass
    nets = [net for net in design["nets"] if 1 < len(net) <= VOTE_FANOUT]
    passes = spread_units(unit, nets, UNITS)

    # Reach the rest through wide nets and from the reset synchronizers
    nets = [net for net in design["nets"] if len(net) > 1]
    spread_units(unit, nets, list(UNITS) + ["other"])
    unreached = [name for name, value in unit.items() if value is None]
    for name in unreached:
        unit[name] = "other"
    counts = collections.Counter(unit.values())
    print(f"picture: {sum(named.values())} cells and macros by name, spread over nets in {passes} passes")
    print("picture: " + ", ".join(f"{key} {counts[key]} ({named[key]} by name)" for key in list(UNITS) + ["clock", "other"])
          + f", {len(unreached)} reached by no net")
    return unit


def macro_label(name):
    for pattern, text in MACRO_ROLES:
        match = pattern.search(name)
        if match:
            return unit_of(name) or "", text.format(*match.groups())
    return unit_of(name) or "", name.split(".")[-2] if "." in name else name


def instance_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = (round(value / design["dbu"]) for value in masters[master][:2])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def tint(text, amount):
    value = colour(text)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(channel + (255 - channel) * amount) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Canvas:
    def __init__(self, layout, cell, pixel, text_size):
        self.layout = layout
        self.cell = cell
        self.pixel = pixel
        self.text_size = text_size
        self.styles = []
        self.next_number = 1000

    def layer(self, fill, frame=None, pattern=0, width=1, source=None):
        if source is None:
            source = (self.next_number, 0)
            self.next_number += 1
        self.styles.append((source, fill, fill if frame is None else frame, pattern, width))
        return self.layout.layer(*source)

    def text_layer(self, fill):
        # Give text layers a frame width of zero, which drops the dot that the view puts at each text origin
        return self.layer(fill, width=0)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def line(self, layer, points, width):
        self.cell.shapes(layer).insert(db.DPath([db.DPoint(*point) for point in points], width))

    def text(self, layer, string, x, y, size=None, rotate=False, halign=1):
        # Draw each label twice, most of a pixel apart, because the stroke font is one pixel wide
        for shift in (0.0, 0.8 * self.pixel):
            origin = (x, y + shift) if rotate else (x + shift, y)
            label = db.DText(string, db.DTrans(1 if rotate else 0, False, *origin))
            label.size = size or self.text_size
            label.halign = halign
            label.valign = 1
            self.cell.shapes(layer).insert(label)


def spread_labels(wanted, pitch, low, high):
    clusters = []
    for position in sorted(wanted):
        clusters.append([position, 1])
        while len(clusters) > 1:
            (total_a, count_a), (total_b, count_b) = clusters[-2], clusters[-1]
            end_a = total_a / count_a + (count_a - 1) * pitch / 2
            start_b = total_b / count_b - (count_b - 1) * pitch / 2
            if start_b - end_a >= pitch:
                break
            clusters[-2:] = [[total_a + total_b, count_a + count_b]]
    positions = []
    for total, count in clusters:
        start = total / count - (count - 1) * pitch / 2
        positions += [start + step * pitch for step in range(count)]
    shift = max(0.0, low - positions[0]) - max(0.0, positions[-1] - high)
    return [position + shift for position in positions]


def draw_rows(canvas, design):
    x0, y0, x1, y1 = design["die"]
    rows = canvas.layer(colour(ROW_COLOUR))
    region = db.Region()
    for x, y, width, height in design["rows"]:
        region.insert(db.Box(x, y, x + width, y + height))
    canvas.box(rows, region.merged())
    outline = canvas.layer(0xffffff, colour(TEXT_COLOUR), pattern=1, width=2)
    canvas.box(outline, db.Box(x0, y0, x1, y1))


def draw_macros(canvas, design, masters):
    fills = {key: canvas.layer(tint(value, 0.72), colour(value), width=2) for key, value in UNITS.items()}
    fills[None] = canvas.layer(tint(OTHER_COLOUR, 0.72), colour(OTHER_COLOUR), width=2)
    macros = sorted(name for name, (master, *_) in design["components"].items() if masters[master][2] == "BLOCK")
    for name in macros:
        canvas.box(fills[unit_of(name)], instance_box(design, masters, name))
    return macros


def label_macros(canvas, design, masters, macros):
    labels = canvas.text_layer(colour(TEXT_COLOUR))
    for name in macros:
        box = instance_box(design, masters, name)

        # Label tall macros upright, and leave the unit to the tint where the whole label would be too small
        unit, role = macro_label(name)
        outline = box.to_dtype(design["dbu"])
        upright = outline.height() > outline.width()
        length, thickness = (outline.height(), outline.width()) if upright else (outline.width(), outline.height())
        choices = []
        for lines in ([unit, role], [unit] + role.split(), role.split()):
            size = min(canvas.text_size, 0.92 * length / (TEXT_ADVANCE * max(map(len, lines))),
                       thickness / (1.3 * len(lines) + 0.4))
            choices.append((size, lines))
        size, lines = next((choice for choice in choices if choice[0] > 0.75 * canvas.text_size), max(choices))
        centre = outline.center()
        for line, text in enumerate(lines):
            offset = (line - (len(lines) - 1) / 2) * 1.3 * size
            if upright:
                canvas.text(labels, text, centre.x + offset, centre.y, size, rotate=True)
            else:
                canvas.text(labels, text, centre.x, centre.y - offset, size)


def draw_pins(canvas, design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value * dbu for value in design["die"])
    size = canvas.text_size
    tick = 2.0
    leader = canvas.layer(colour(LEADER_COLOUR))

    # Sort the pins by edge and bus
    group_layers = {}
    edges = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (x, y) in design["pins"]:
        group = next((entry for entry in PIN_GROUPS if entry[0].search(name)), None)
        if group is None:
            raise ValueError(f"pin {name} belongs to no group")
        if group[1] not in group_layers:
            group_layers[group[1]] = (canvas.layer(colour(group[2])), canvas.text_layer(colour(group[2])))
        x, y = x * dbu, y * dbu
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distance, key=distance.get)
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        along = y if edge in ("west", "east") else x
        edges[edge][bus[1] if bus else name].append((along, name, int(bus[2]) if bus else None, group[1]))

    # Draw ticks, a bracket over each dense bus, and one label for each bus or single pin
    extents = {}
    for edge, buses in edges.items():
        vertical = edge in ("west", "east")
        outward = -1 if edge in ("west", "south") else 1
        border = {"west": x0, "east": x1, "south": y0, "north": y1}[edge]

        def point(across, along):
            return (across, along) if vertical else (along, across)

        items = []
        bracket = tick + 0.8
        for base, pins in sorted(buses.items(), key=lambda entry: -len(entry[1])):
            shapes, texts = group_layers[pins[0][3]]
            pins.sort()
            for along, *_ in pins:
                canvas.line(shapes, [point(border, along), point(border + outward * tick, along)], 0.5)
            first, last = pins[0][0], pins[-1][0]
            if len(pins) > 1 and (last - first) / (len(pins) - 1) < 1.5:
                across = border + outward * bracket
                hook = across - outward * 0.8
                canvas.line(shapes, [point(hook, first), point(across, first), point(across, last), point(hook, last)], 0.4)
                indices = [pin[2] for pin in pins]
                items.append(((first + last) / 2, f"{base}[{max(indices)}:{min(indices)}]", texts, across))
                bracket += 1.5
            else:
                items += [(along, name, texts, border + outward * tick) for along, name, *_ in pins]

        # Spread the labels along the edge so that none overlap, with a leader to each
        column = border + outward * (bracket + 4.0)
        items.sort(key=lambda item: item[0])
        low, high = (y0, y1) if vertical else (x0, x1)
        placed = spread_labels([item[0] for item in items], 1.3 * size, low, high)
        for (wanted, string, texts, start), position in zip(items, placed):
            bend = column - outward * 1.5
            canvas.line(leader, [point(start, wanted), point(bend, position), point(column, position)], 0.25)
            x, y = point(column + outward * 0.7, position)
            canvas.text(texts, string, x, y, rotate=not vertical, halign=0 if outward > 0 else 2)
        extents[edge] = (placed[0] - size, placed[-1] + size)
    count = sum(len(pins) for buses in edges.values() for pins in buses.values())
    return count, extents


def draw_legend(canvas, entries, x, y):
    size = canvas.text_size
    pitch = 1.45 * size
    text = canvas.text_layer(colour(TEXT_COLOUR))
    note = canvas.text_layer(colour(LEADER_COLOUR))
    for kind, *values in entries:
        if kind == "heading":
            y -= 0.4 * pitch
            canvas.text(text, values[0], x, y, halign=0)
        elif kind == "swatch":
            fill, frame, string = values
            swatch = canvas.layer(fill, frame, width=2)
            canvas.box(swatch, db.DBox(x, y - 0.45 * size, x + 1.6 * size, y + 0.45 * size))
            canvas.text(text, string, x + 2.3 * size, y, halign=0)
        elif kind == "note":
            canvas.text(note, values[0], x, y, 0.85 * size, halign=0)
        y -= pitch
    return y + pitch - size


def legend_entries(design, cells):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value * dbu for value in design["die"])
    entries = [("heading", f"{design['name']}, {x1 - x0:.1f} x {y1 - y0:.1f} um")] + cells + [("heading", "pins")]
    for _, label, value in PIN_GROUPS:
        entries.append(("swatch", colour(value), colour(value), label))
    return entries


def frame(design, size, legend_chars):
    # Size the margins for the longest pin label and, on the east, the legend
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value * dbu for value in design["die"])
    side = 15 * TEXT_ADVANCE * size + 12
    east = max(side + 4 * size, TEXT_ADVANCE * size * legend_chars + 6)
    return db.DBox(x0 - side, y0 - side, x1 + east, y1 + side)


def scale(design, long_side, legend_chars):
    # Make text a hundredth of the long side, so that every size has the same layout (12 px at 1200 px)
    size = 2.5
    for _ in range(50):
        box = frame(design, size, legend_chars)
        size = max(box.width(), box.height()) / 100
    return box, max(box.width(), box.height()) / long_side, size


def render(layout, canvas, path, box, threads):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")

    # Use the stroke font scaled by the text size, since the default font keeps one pixel size at every zoom
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "")
    view.set_config("drawing-workers", str(threads))
    layout.update()
    view.show_layout(layout, False)
    view.min_hier_levels = 0
    view.max_hier_levels = 1

    # Show only the canvas layers, later ones over earlier ones
    view.clear_layers()
    for (number, datatype), fill, frame_colour, pattern, width in canvas.styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = pattern
        node.width = width
        node.line_style = 0
        view.insert_layer(view.end_layers(), node)
    width, height = round(box.width() / canvas.pixel), round(box.height() / canvas.pixel)
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
    print(f"picture: wrote {path}, {width} x {height} px")


def place_legend(canvas, design, entries, extents):
    # Start the legend at the die's top edge, or higher where it would reach into the east pin labels
    dbu = design["dbu"]
    size = canvas.text_size
    pitch = 1.45 * size
    top = design["die"][3] * dbu
    height = sum(1.4 * pitch if kind == "heading" else pitch for kind, *_ in entries) - pitch + size
    if "east" in extents and top - height < extents["east"][1]:
        side = 15 * TEXT_ADVANCE * size + 12
        top = min(extents["east"][1] + height + size, top + side - size)
    bottom = draw_legend(canvas, entries, design["die"][2] * dbu + 2 * size, top)
    if "east" in extents and bottom < extents["east"][1]:
        raise ValueError(f"the legend reaches down to {bottom:.0f} um, "
                         f"into the east pin labels, which reach up to {extents['east'][1]:.0f} um")


def cell_view(design, masters, view, groups, legend, path, box, pixel, size, threads):
    # Draw each group of cells in its colour, later groups over earlier ones
    layout = db.Layout()
    layout.dbu = design["dbu"]
    canvas = Canvas(layout, layout.create_cell(design["name"]), pixel, size)
    draw_rows(canvas, design)
    for fill, names in groups:
        layer = canvas.layer(colour(fill))
        for name in names:
            canvas.box(layer, instance_box(design, masters, name))
    macros = draw_macros(canvas, design, masters)
    label_macros(canvas, design, masters, macros)
    count, extents = draw_pins(canvas, design)
    place_legend(canvas, design, legend_entries(design, legend), extents)
    cells = sum(len(names) for _, names in groups)
    print(f"picture: {view} view with {cells} cells, {len(macros)} macros, {count} pins")
    render(layout, canvas, path, box, threads)


MACRO_LEGEND = [
    ("heading", "memory macros"),
    ("swatch", tint(UNITS["lane 0"], 0.72), colour(UNITS["lane 0"]), "tinted by unit"),
]

CELL_LEGEND = [
    ("heading", "standard cells by unit"),
    *[("swatch", colour(value), colour(value), key) for key, value in UNITS.items()],
    ("swatch", colour(CLOCK_COLOUR), colour(CLOCK_COLOUR), "clock buffers and gates"),
    ("swatch", colour(OTHER_COLOUR), colour(OTHER_COLOUR), "other (reset synchronizers)"),
    ("note", "registers by instance name,"),
    ("note", "other cells by the majority"),
    ("note", "unit of the cells on their nets"),
    *MACRO_LEGEND,
]


def eco_legend(marked, label=None):
    grey = colour(UNCHANGED_COLOUR)
    entries = [("heading", "standard cells"), ("swatch", grey, grey, "other cells")]
    count = {kind: f"{len(names)} cell" + ("s" if len(names) != 1 else "") for kind, names in marked.items()}
    for kind, fill in MARKS.items():
        if marked[kind]:
            text = f"{len(marked[kind])} {label}" if label else f"{count[kind]} {kind} by the ECO"
            entries.append(("swatch", colour(fill), colour(fill), text))
    if marked["removed"]:
        entries.append(("note", f"{count['removed']} removed, not drawn"))
    return entries + MACRO_LEGEND


def main():
    parser = argparse.ArgumentParser(description="Draw the placed, routed and ECO views of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--placed", help="PNG of the cells coloured by unit")
    parser.add_argument("--routed", help="PNG of the signal wires")
    parser.add_argument("--marked", help="cell list of the ECO, lines of added, removed or resized cells")
    parser.add_argument("--eco", help="PNG of the cells that the ECO added or resized")
    parser.add_argument("--mark-label", help="legend words for the marked cells, such as 'spare cells', in place of the ECO's")
    parser.add_argument("--size", type=int, default=1200, help="long side in pixels")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if not (args.placed or args.routed or args.eco):
        parser.error("name at least one of --placed, --routed and --eco")
    if bool(args.marked) != bool(args.eco):
        parser.error("--marked and --eco go together")
    for path in [args.def_file] + args.lef + ([args.marked] if args.marked else []):
        if not os.path.isfile(path):
            print(f"picture: no file {path}")
            return 1

    # Read the masters and the design
    start = time.time()
    masters = read_masters(args.lef)
    design = read_def(args.def_file, masters)
    missing = sorted({master for master, *_ in design["components"].values() if master not in masters})
    if missing:
        print(f"picture: no LEF for {len(missing)} masters, such as {missing[0]}")
        return 1
    print(f"picture: read {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets in {time.time() - start:.0f} s")

    # Check that the ECO list belongs to this DEF
    legends = [CELL_LEGEND]
    if args.marked:
        marked = read_marked(args.marked)
        shown = marked["added"] + marked["resized"]
        missing = [name for name in shown if name not in design["components"]]
        if not shown:
            print(f"picture: {args.marked} lists no added or resized cell")
            return 1
        if missing:
            print(f"picture: {len(missing)} of the {len(shown)} added or resized cells in {args.marked} "
                  f"are not in {args.def_file}, such as {missing[0]}")
            return 1
        legends.append(eco_legend(marked, args.mark_label))

    # Size the frame for the widest legend, so that every view has the same frame
    legend_chars = max(len(values[-1]) + 3 for legend in legends for _, *values in legend_entries(design, legend))
    box, pixel, size = scale(design, args.size, legend_chars)

    # Draw the placed view, cells coloured by unit
    if args.placed:
        unit = assign_units(design, masters)
        classes = {**UNITS, "clock": CLOCK_COLOUR, "other": OTHER_COLOUR}
        groups = {key: (value, []) for key, value in classes.items()}
        for name, value in unit.items():
            if masters[design["components"][name][0]][2] == "CORE":
                groups[value][1].append(name)
        legend = [entry for entry in CELL_LEGEND if not (entry[0] == "swatch" and entry[3] in UNITS and not groups[entry[3]][1])]
        cell_view(design, masters, "placed", list(groups.values()), legend, args.placed,
                  box, pixel, size, args.threads)

    # Draw the ECO view, the added and resized cells over the others in grey
    if args.eco:
        changed = set(shown)
        groups = [(UNCHANGED_COLOUR, [name for name, (master, *_) in design["components"].items()
                                      if name not in changed and is_logic(name, master, masters)])]
        groups += [(fill, marked[kind]) for kind, fill in MARKS.items()]
        cell_view(design, masters, "ECO", groups, eco_legend(marked, args.mark_label), args.eco, box, pixel, size, args.threads)

    # Draw the routed view from the wiring in the DEF
    if args.routed:
        start = time.time()
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        config.produce_special_routing = False
        config.produce_via_geometry = False
        config.produce_pins = False
        config.produce_labels = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_cell_outlines = False
        layout = db.Layout()
        layout.read(args.def_file, options)
        print(f"picture: read the wiring in {time.time() - start:.0f} s")

        # Drop the cell and via instances, which the view would draw as solid frames
        top = layout.cell(design["name"])
        top.clear_insts()
        layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()])

        canvas = Canvas(layout, top, pixel, size)
        draw_rows(canvas, design)
        macros = draw_macros(canvas, design, masters)
        wires = [("heading", "signal wires")]
        layers = {info.name: info for info in layout.layer_infos()}
        for name, value in METALS:
            if name not in layers:
                print(f"picture: no {name} wiring in {args.def_file}")
                return 1
            canvas.layer(colour(value), source=(layers[name].layer, layers[name].datatype))
            wires.append(("swatch", colour(value), colour(value), name))
        wires += [("note", "supply straps and vias"), ("note", "are not drawn")]
        label_macros(canvas, design, masters, macros)
        count, extents = draw_pins(canvas, design)
        place_legend(canvas, design, legend_entries(design, wires), extents)
        print(f"picture: routed view with {len(macros)} macros, {count} pins")
        render(layout, canvas, args.routed, box, args.threads)
    return 0


if __name__ == "__main__":
    sys.exit(main())
