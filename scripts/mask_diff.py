#!/usr/bin/env python3
"""Masks that a metal change remakes, from a layer by layer comparison of two GDS files."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MAP_LINE = re.compile(r"^([\w.]+) : (\d+)/(\d+)$")
MAX_THREADS = 4


class MaskError(Exception):
    pass


def layer_names(platform):
    """{(layer, datatype): name} of the kit's layer map, and the layer descriptions for the layers it leaves out."""
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(lyt):
        raise MaskError(f"no technology file {lyt}")
    technology = db.Technology()
    technology.load(lyt)

    # Hold each object of the chain, since klayout frees a temporary's parts
    options = technology.load_layout_options
    config = options.lefdef_config
    named = {}
    for line in config.layer_map.to_string().splitlines():
        if not line.strip():
            continue
        match = MAP_LINE.match(line.strip())
        if not match:
            raise MaskError(f"layer map line not understood in {lyt}: {line.strip()}")
        named[int(match[2]), int(match[3])] = match[1]
    if not named:
        raise MaskError(f"no layer map in {lyt}")

    # Describe the base layers that only the layer properties name
    described = {}
    lyp = os.path.join(platform, "KLayout", technology.layer_properties_file)
    try:
        properties = ElementTree.parse(lyp)
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer properties {lyp}: {error}")
    for node in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", node.findtext("source", ""))
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", node.findtext("name", "").strip())
        if source and name:
            described[int(source[1]), int(source[2])] = name
    return named, described


def read_gds(path):
    if not os.path.isfile(path):
        raise MaskError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        raise MaskError(f"{path} has no top cell")
    if len(tops) > 1:
        raise MaskError(f"{path} has {len(tops)} top cells: {', '.join(sorted(cell.name for cell in tops)[:6])}")
    return layout, tops[0]


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in indexes:
            raise MaskError(f"layer {key[0]}/{key[1]} is held twice")
        indexes[key] = index
    return indexes


def flat_counts(layout, top, indexes):
    """{(layer, datatype): (shapes, texts)} of the flattened top cell, from the placements of each cell."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.size()
    counts = {}
    for key, layer in indexes.items():
        shapes = texts = 0
        for index, count in placements.items():
            held = layout.cell(index).shapes(layer)
            if held.size():
                own_texts = sum(1 for _ in held.each(db.Shapes.STexts))
                shapes += count * (held.size() - own_texts)
                texts += count * own_texts
        if shapes or texts:
            counts[key] = (shapes, texts)
    return counts


class Suspects:
    """Layers that a cell by cell comparison cannot show to be equal, with the cells matched by name. A difference
    in the top cell gives a window to compare in, one in a placed cell asks for the whole layer."""

    def __init__(self, old, new, top_name):
        self.layouts = {"old": old, "new": new}
        self.top_name = top_name
        self.whole, self.bounds, self.labels = set(), set(), set()
        self.windows = collections.defaultdict(list)
        self.below_cache = {}
        self.layer = None
        self.in_top = False

    def geometry(self):
        return self.whole | self.bounds | set(self.windows)

    def below(self, side, index):
        """Layers with shapes in a cell or under it."""
        if (side, index) not in self.below_cache:
            layout = self.layouts[side]
            cell = layout.cell(index)
            self.below_cache[side, index] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                                             for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
        return self.below_cache[side, index]

    def begin_cell(self, old_cell, new_cell):
        self.in_top = (old_cell or new_cell).name == self.top_name

    def begin_layer(self, info, *_):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, _):
        if self.in_top:
            self.windows[self.layer].append(shape.bbox())
        else:
            self.whole.add(self.layer)

    def text(self, *_):
        self.labels.add(self.layer)

    def bound(self, *_):
        self.bounds.add(self.layer)

    def instance(self, side, instance):
        layers = self.below(side, instance.cell_index)
        self.labels |= layers
        if self.in_top:
            for key in layers:
                self.windows[key].append(instance.bbox(self.layouts[side]))
        else:
            self.whole |= layers

    def cell_only(self, side, cell):
        self.whole |= self.below(side, cell.cell_index())
        self.labels |= self.below(side, cell.cell_index())

    def layer_only(self, info):
        self.whole.add((info.layer, info.datatype))
        self.labels.add((info.layer, info.datatype))

    def compare(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell += self.begin_cell
        diff.on_begin_layer += self.begin_layer
        for kind in ("polygon", "box", "path", "edge", "edge_pair"):
            for side in ("a", "b"):
                event = getattr(diff, f"on_{kind}_in_{side}_only")
                event += self.shape
        diff.on_per_layer_bbox_differs += self.bound
        diff.on_text_in_a_only += self.text
        diff.on_text_in_b_only += self.text
        diff.on_layer_in_a_only += self.layer_only
        diff.on_layer_in_b_only += self.layer_only
        diff.on_cell_in_a_only += lambda cell: self.cell_only("old", cell)
        diff.on_cell_in_b_only += lambda cell: self.cell_only("new", cell)
        diff.on_instance_in_a_only += lambda instance, _: self.instance("old", instance)
        diff.on_instance_in_b_only += lambda instance, _: self.instance("new", instance)

        # Ask for verbose mode, since the detailed events come only in it
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
        return diff.compare(self.layouts["old"], self.layouts["new"], flags)


def xor_area(files, key, suspects, store):
    """Area of the XOR of the merged shapes of one layer, in um2, and how it was taken. Outside the windows
    of a top cell difference both files hold the same shapes, so the XOR is taken inside them alone."""
    window = None
    if key not in suspects.whole and suspects.windows.get(key):
        window = db.Region()
        for box in suspects.windows[key]:
            window.insert(box)
        window.merge()
    regions = []
    for layout, top, indexes in files:
        layer = indexes.get(key)
        if layer is None:
            regions.append(db.Region())
        elif window is None:
            regions.append(db.Region(top.begin_shapes_rec(layer), store))
        else:
            regions.append(db.Region(db.RecursiveShapeIterator(layout, top, layer, window, False)) & window)
    area = (regions[0] ^ regions[1]).area() * files[0][0].dbu ** 2
    return area, "whole layer" if window is None else f"{window.count()} windows"


def flat_texts(layout, top, layer):
    found = collections.Counter()
    if layer is None:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[text.string, str(text.trans)] += 1
        shapes.next()
    return found


def compare(args):
    start = time.time()
    named, described = layer_names(args.platform)
    print(f"masks: {len(named)} layers in the kit's layer map")

    # Read both files
    for path in (args.old, args.new):
        if not os.path.isfile(path):
            raise MaskError(f"no file {path}")
    files = {}
    for side, path in (("old", args.old), ("new", args.new)):
        layout, top = read_gds(path)
        indexes = layer_indexes(layout)
        files[side] = (layout, top, indexes)
        print(f"masks: read {path}, top cell {top.name}, {layout.cells()} cells, {len(indexes)} layers "
              f"in {time.time() - start:.0f} s")
    (old, old_top, old_indexes), (new, new_top, new_indexes) = files["old"], files["new"]
    if abs(old.dbu - new.dbu) > 1e-12:
        raise MaskError(f"database units differ: {old.dbu:g} um in {args.old}, {new.dbu:g} um in {args.new}")
    if old_top.name != new_top.name:
        print(f"masks: top cells differ ({old_top.name}, {new_top.name}), so every layer is compared whole")

    # Count the flattened shapes and labels of each layer
    old_counts = flat_counts(old, old_top, old_indexes)
    new_counts = flat_counts(new, new_top, new_indexes)
    keys = sorted(set(old_counts) | set(new_counts))
    one_sided = [f"{named[key]} ({key[0]}/{key[1]}) only in {args.old if key in old_counts else args.new}"
                 for key in keys if key in named and (key in old_counts) != (key in new_counts)]
    if one_sided:
        raise MaskError("layers of the layer map missing from one file: " + "; ".join(one_sided))
    print(f"masks: {len(keys)} layers with shapes or labels, counted in {time.time() - start:.0f} s")

    # Find the layers that may differ, cell by cell
    suspects = Suspects(old, new, old_top.name)
    if args.whole or old_top.name != new_top.name:
        suspects.whole, suspects.labels = set(keys), set(keys)
    elif not suspects.compare() and not (suspects.geometry() or suspects.labels):
        print("masks: the cell comparison found a difference on no layer, so every layer is compared whole")
        suspects.whole, suspects.labels = set(keys), set(keys)
    print(f"masks: cell comparison in {time.time() - start:.0f} s, {len(suspects.geometry() & set(keys))} layers "
          f"to compare flat")

    # Measure the XOR of the merged geometry of each suspect layer, and compare its labels
    store = db.DeepShapeStore()
    store.threads = args.threads
    areas, texts_differ = {}, set()
    for key in keys:
        areas[key] = 0.0
        if key in suspects.geometry():
            areas[key], method = xor_area((files["old"], files["new"]), key, suspects, store)
            print(f"masks: {key[0]}/{key[1]} XOR {areas[key]:.6f} um2 over the {method}, {time.time() - start:.0f} s")
        if key in suspects.labels:
            if flat_texts(old, old_top, old_indexes.get(key)) != flat_texts(new, new_top, new_indexes.get(key)):
                texts_differ.add(key)

    # Write the table and the lists
    def name(key):
        return named.get(key) or described.get(key) or "-"

    def label(key):
        return f"{name(key)} ({key[0]}/{key[1]})"

    rows = [("# layer", "shapes old", "shapes new", "texts old", "texts new", "XOR (um2)", "state", "name")]
    changed, labelled, shared = [], [], []
    for key in keys:
        shapes_old, texts_old = old_counts.get(key, (0, 0))
        shapes_new, texts_new = new_counts.get(key, (0, 0))
        if areas[key] > 0:
            state = "changed"
            changed.append(label(key))
        elif key in texts_differ:
            state = "labels"
            labelled.append(label(key))
        else:
            state = "same"
            shared.append(label(key))
        rows.append((f"{key[0]}/{key[1]}", str(shapes_old), str(shapes_new), str(texts_old), str(texts_new),
                     f"{areas[key]:.6f}" if areas[key] else "0", state, name(key)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [f"# Masks of {args.new} against {args.old}, flattened top cells {new_top.name} and {old_top.name}"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["", f"changed masks ({len(changed)}): {', '.join(changed) or 'none'}",
              f"label changes, no mask ({len(labelled)}): {', '.join(labelled) or 'none'}",
              f"shared masks ({len(shared)}): {', '.join(shared) or 'none'}"]
    print("\n".join(lines))
    print(f"masks: {len(changed)} changed, {len(shared)} shared, in {time.time() - start:.0f} s")
    return lines


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the release that the change starts from")
    parser.add_argument("--new", required=True, help="GDS of the changed release")
    parser.add_argument("--out", help="mask list to write")
    parser.add_argument("--platform", default=platform, help="kit platform folder with the layer map")
    parser.add_argument("--whole", action="store_true", help="compare every layer whole, without the cell comparison")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"threads of the XOR, at most {MAX_THREADS}")
    args = parser.parse_args()
    if not 1 <= args.threads <= MAX_THREADS:
        parser.error(f"--threads takes 1 to {MAX_THREADS}")

    try:
        lines = compare(args)
    except (MaskError, RuntimeError) as error:
        print(f"MASK LIST FAIL: {error}")
        return 1
    if args.out:
        with open(args.out, "w") as listing:
            listing.write("\n".join(lines) + "\n")
        print(f"masks: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
