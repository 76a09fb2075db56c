#!/usr/bin/env python3
"""Picture of the used spare cells and the wiring of the changed nets."""

import argparse
import os
import re
import sys
import tempfile
import time

import klayout.db as db

from picture import (MARKS, METALS, TEXT_ADVANCE, TEXT_COLOUR, UNCHANGED_COLOUR, Canvas, colour, draw_legend, draw_rows,
                     instance_box, read_def, read_masters, render, spread_labels, tint)
from spare_table import Layout, registers_reached, used_spares

WIRES = [("M1", "#8c5a2b")] + METALS + [("M8", "#6b8e23"), ("M9", "#b03060")]
VIA_COLOUR = "#1a1a1a"
FREE_COLOUR = tint(MARKS["added"], 0.7)
REGISTER_COLOUR = MARKS["resized"]
FAINT_FILL = tint(UNCHANGED_COLOUR, 0.6)
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def changed_nets(layout, used, listed):
    """The nets on the used spares' pins, clock, scan enable and scan input of spare flops aside, the tie nets of
    their groups, which lose loads, and the listed ones."""
    nets = set(listed)
    for name in used:
        if f"{layout.spares[name][0]}_tie" in layout.design["nets"]:
            nets.add(f"{layout.spares[name][0]}_tie")
        for pin, direction in layout.masters[layout.components[name][0]][2].items():
            net = layout.net_of.get((name, pin))
            if net and direction in ("INPUT", "OUTPUT") and pin not in ("CLK", "SE", "SI"):
                nets.add(net)
    return nets


def write_wiring(def_file, nets, path):
    """A copy of the DEF with the changed nets and none of the cells, pins or supply wiring, for the reader."""
    written, keep, section = set(), False, None
    with open(def_file) as source, open(path, "w") as copy:
        for line in source:
            if section is None:
                words = line.split()
                if words and words[0] in SECTIONS:
                    section = words[0]
                    if section == "NETS":
                        copy.write(f"NETS {len(nets)} ;\n")
                else:
                    copy.write(line)
                continue
            if line.startswith("END " + section):
                if section == "NETS":
                    copy.write(line)
                section = None
                continue
            if section == "NETS":
                head = re.match(r"^\s*-\s+(\S+)", line)
                if head:
                    keep = head[1].replace("\\", "") in nets
                    if keep:
                        written.add(head[1].replace("\\", ""))
                if keep:
                    copy.write(line)
    return nets - written


def read_wiring(path, lef_files, dbu):
    """{layer name: region} of the wires and vias in a DEF, in the picture's units."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cells()[0]
    top.flatten(True)
    scale = db.ICplxTrans(layout.dbu / dbu)
    wiring = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if re.fullmatch(r"[MV]\d", name or "") and not top.shapes(index).is_empty():
            wiring[name] = db.Region(top.shapes(index)).transformed(scale)
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the used spares")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--nets", help="file of further changed nets, one a line")
    parser.add_argument("--margin", type=float, default=15.0, help="margin around the used spares, in um")
    parser.add_argument("--size", type=int, default=1200, help="long side in pixels")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    for path in [args.def_file] + args.lef + ([args.nets] if args.nets else []):
        if not os.path.isfile(path):
            print(f"PICTURE FAIL: no file {path}")
            return 1

    # Find the used spares and the changed nets
    start = time.time()
    layout = Layout(args.def_file, args.lef)
    used = used_spares(layout)
    if not used:
        print(f"PICTURE FAIL: no used spare in {args.def_file}")
        return 1
    listed = []
    if args.nets:
        with open(args.nets) as listing:
            listed = [line.split()[0] for line in listing if line.split() and not line.startswith("#")]
    unknown = [net for net in listed if net not in layout.design["nets"]]
    if unknown:
        print(f"PICTURE FAIL: {len(unknown)} nets of {args.nets} are not in {args.def_file}, such as {unknown[0]}")
        return 1
    nets = changed_nets(layout, used, listed)
    reached = sorted({entry.split()[0] for name in used for entry in registers_reached(layout, used, name)})
    print(f"picture: {len(used)} used spares, {len(nets)} changed nets, {len(reached)} registers reached, "
          f"in {time.time() - start:.0f} s")

    # Read the wiring of the changed nets alone
    masters = read_masters(args.lef)
    design = read_def(args.def_file, masters)
    dbu = design["dbu"]
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "changed_nets.def")
        missing = write_wiring(args.def_file, nets, copy)
        if missing:
            print(f"PICTURE FAIL: no statement for {len(missing)} changed nets, such as {sorted(missing)[0]}")
            return 1
        wiring = read_wiring(copy, args.lef, dbu)
    if not wiring:
        print(f"PICTURE FAIL: the {len(nets)} changed nets have no wiring in {args.def_file}")
        return 1
    unknown = sorted(name for name in wiring if name.startswith("M") and name not in dict(WIRES))
    if unknown:
        print(f"PICTURE FAIL: no colour for {', '.join(unknown)}")
        return 1
    layers = ", ".join(f"{name} ({region.count()})" for name, region in sorted(wiring.items()))
    print(f"picture: wiring of the changed nets on {layers}, in {time.time() - start:.0f} s")

    # Crop to the used spares and the margin, within the die
    spares = db.Box()
    for name in used:
        spares += instance_box(design, masters, name)
    margin = round(args.margin / dbu)
    crop = (spares.enlarged(margin, margin) & db.Box(*design["die"])).to_dtype(dbu)
    order = sorted(used, key=lambda name: (layout.spares[name][0], name))
    key = [f"{number} {name}" for number, name in enumerate(order, 1)]
    size = max(crop.width(), crop.height()) / 80
    legend_width = TEXT_ADVANCE * size * (max(len(line) for line in key + ["register D pins reached"]) + 3) + 4 * size
    box = db.DBox(crop.left, crop.bottom, crop.right + legend_width, crop.top)
    pixel = max(box.width(), box.height()) / args.size

    # Draw the rows, the other cells faint, the free and used spares and the registers that they reach
    picture = db.Layout()
    picture.dbu = dbu
    canvas = Canvas(picture, picture.create_cell(design["name"]), pixel, size)
    draw_rows(canvas, design)
    window = crop.to_itype(dbu)
    shown = [name for name in design["components"] if instance_box(design, masters, name).overlaps(window)]
    others = [name for name in shown if name not in layout.spares and name not in reached]
    groups = [(FAINT_FILL, colour(UNCHANGED_COLOUR), others),
              (FREE_COLOUR, FREE_COLOUR, [name for name in shown if name in layout.spares and name not in used]),
              (colour(REGISTER_COLOUR), colour(REGISTER_COLOUR), reached),
              (colour(MARKS["added"]), colour(MARKS["added"]), order)]
    for fill, frame, names in groups:
        layer = canvas.layer(fill, frame)
        for name in names:
            canvas.box(layer, instance_box(design, masters, name))

    # Draw each metal in its colour and the vias over them, widened by their frames, since most wires are
    # narrower than a pixel
    entries = [("heading", f"{design['name']}, {len(used)} used spares"),
               ("swatch", colour(MARKS["added"]), colour(MARKS["added"]), "used spares, numbered"),
               ("swatch", FREE_COLOUR, FREE_COLOUR, "free spares"),
               ("swatch", colour(REGISTER_COLOUR), colour(REGISTER_COLOUR), "register D pins reached"),
               ("swatch", FAINT_FILL, colour(UNCHANGED_COLOUR), "other cells"),
               ("heading", f"wiring of {len(nets)} changed nets")]
    for name, value in WIRES:
        if name in wiring:
            canvas.box(canvas.layer(colour(value), width=3), wiring[name])
            entries.append(("swatch", colour(value), colour(value), name))
    vias = canvas.layer(colour(VIA_COLOUR), width=3)
    for name in sorted(name for name in wiring if name.startswith("V")):
        canvas.box(vias, wiring[name])
    entries.append(("swatch", colour(VIA_COLOUR), colour(VIA_COLOUR), "vias"))

    # Outline the used spares again over their wiring
    outline = canvas.layer(0xffffff, colour(MARKS["added"]), pattern=1, width=2)
    for name in order:
        canvas.box(outline, instance_box(design, masters, name))

    # Number the used spares above their cells, spread along each row
    labels = canvas.text_layer(colour(TEXT_COLOUR))
    leader = canvas.layer(colour(UNCHANGED_COLOUR))
    rows = {}
    for number, name in enumerate(order, 1):
        cell = instance_box(design, masters, name).to_dtype(dbu)
        rows.setdefault(cell.top, []).append((cell.center().x, number))
    for top, cells in rows.items():
        cells.sort()
        placed = spread_labels([x for x, _ in cells], 1.6 * size, crop.left + size, crop.right - size)
        for (x, number), position in zip(cells, placed):
            canvas.line(leader, [(x, top), (position, top + 1.2 * size)], 0.03)
            canvas.text(labels, str(number), position, top + 1.8 * size)
    entries += [("heading", "used spares")] + [("note", line) for line in key]
    canvas.box(canvas.layer(0xffffff), db.DBox(crop.right, box.bottom, box.right, box.top).to_itype(dbu))
    draw_legend(canvas, entries, crop.right + 2 * size, crop.top - size)
    print(f"picture: {len(shown)} cells in {crop.width():.1f} x {crop.height():.1f} um around the used spares")
    render(picture, canvas, args.out, box, args.threads)
    print(f"picture: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
