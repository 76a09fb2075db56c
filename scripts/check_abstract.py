#!/usr/bin/env python3
"""Reserved M7 tracks of the abstract."""

import argparse
import bisect
import math
import re
import sys

LAYER = "M7"
RULE_NAMES = ("rule_m7_origin", "rule_m7_pitch", "rule_m7_width", "rule_m7_group", "rule_m7_reserved_index")
SHOWN = 20


class Unreadable(Exception):
    pass


def tokens(path):
    """The words of a LEF file, with quoted strings kept whole and comments dropped."""
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    words = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text)
    return [word for word in words if not word.startswith("#")]


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not a number")


def read_rules(path):
    """The reserved-track rule as the rule builder wrote it."""
    values = {}
    try:
        with open(path) as rules:
            for line in rules:
                match = re.match(r"\s*set\s+(rule_m7_\w+)\s+(\S+)\s*$", line)
                if match:
                    values[match[1]] = number(match[2], f"{path}: {match[1]}")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    missing = [name for name in RULE_NAMES if name not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return values


def read_layer(path):
    """Direction, pitch, width and spacing rules of the layer in the technology LEF."""
    words = tokens(path)
    start = next((at for at in range(len(words) - 2)
                  if words[at] == "LAYER" and words[at + 1] == LAYER and words[at + 2] != ";"), None)
    if start is None:
        raise Unreadable(f"{path}: no LAYER {LAYER}")
    end = next((at for at in range(start, len(words) - 1) if words[at] == "END" and words[at + 1] == LAYER), None)
    if end is None:
        raise Unreadable(f"{path}: LAYER {LAYER} has no END")

    # Split the layer's body into statements
    layer = {"spacing": [], "table": None}
    statement = []
    for word in words[start + 2:end]:
        if word != ";":
            statement.append(word)
            continue
        where = f"{path}: {LAYER} {' '.join(statement[:3])}"
        if statement[0] == "DIRECTION":
            layer["direction"] = statement[1]
        elif statement[0] in ("PITCH", "WIDTH"):
            layer[statement[0].lower()] = number(statement[1], where)
        elif statement[0] == "SPACING" and len(statement) == 2:
            layer["spacing"].append(number(statement[1], where))
        elif statement[0] == "SPACINGTABLE":
            if statement[1] != "PARALLELRUNLENGTH":
                raise Unreadable(f"{where}: only PARALLELRUNLENGTH tables are read")
            rows = " ".join(statement[2:]).split("WIDTH")
            lengths = [number(word, where) for word in rows[0].split()]
            table = []
            for row in rows[1:]:
                values = [number(word, where) for word in row.split()]
                if len(values) != len(lengths) + 1:
                    raise Unreadable(f"{where}: a row of {len(values) - 1} spacings for {len(lengths)} run lengths")
                table.append((values[0], values[1:]))
            layer["table"] = (lengths, table)
        statement = []
    for key in ("direction", "pitch", "width"):
        if key not in layer:
            raise Unreadable(f"{path}: {LAYER} has no {key.upper()}")
    if not layer["spacing"] and not layer["table"]:
        raise Unreadable(f"{path}: {LAYER} has no spacing rule")
    return layer


def spacing(layer, width, run_length):
    """Minimum spacing between two shapes, the wider of them this wide, side by side over this run length."""
    values = list(layer["spacing"])
    if layer["table"]:
        lengths, rows = layer["table"]
        column = max(at for at, length in enumerate(lengths) if at == 0 or run_length > length)
        row = max(at for at, (row_width, _) in enumerate(rows) if at == 0 or width > row_width)
        values.append(rows[row][1][column])
    return max(values)


def read_abstract(path):
    """Outline and M7 shapes of the one macro in an abstract LEF."""
    words = tokens(path)
    units = None
    macros = []
    stack = []
    layer = None
    at = 0

    def statement():
        nonlocal at
        end = at
        while end < len(words) and words[end] != ";":
            end += 1
        if end == len(words):
            raise Unreadable(f"{path}: '{words[at]}' statement has no ';'")
        found = words[at:end]
        at = end + 1
        return found

    while at < len(words):
        word = words[at]
        top = stack[-1][0] if stack else None
        if word == "END":
            if top in ("PORT", "OBS"):
                stack.pop()
                layer = None
                at += 1
            elif top in ("MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS") and at + 1 < len(words) and words[at + 1] == stack[-1][1]:
                stack.pop()
                at += 2
            elif top is None and at + 1 < len(words) and words[at + 1] == "LIBRARY":
                break
            else:
                raise Unreadable(f"{path}: unexpected END {words[at + 1] if at + 1 < len(words) else ''} in {top}")
        elif word in ("MACRO", "PIN") and at + 1 < len(words):
            if word == "MACRO":
                macros.append({"name": words[at + 1], "size": None, "origin": (0.0, 0.0), "shapes": [], "pins": 0})
            stack.append((word, words[at + 1]))
            at += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            stack.append((word, word))
            at += 1
        elif word in ("PORT", "OBS") and top in ("PIN", "MACRO"):
            stack.append((word, None))
            layer = None
            at += 1
        else:
            found = statement()
            where = f"{path}: {' '.join(found[:6])}"
            if top == "UNITS" and found[:2] == ["DATABASE", "MICRONS"]:
                units = number(found[2], where)
            elif top == "MACRO" and found[0] == "SIZE":
                if len(found) != 4 or found[2] != "BY":
                    raise Unreadable(f"{where}: SIZE is not 'SIZE width BY height'")
                macros[-1]["size"] = (number(found[1], where), number(found[3], where))
            elif top == "MACRO" and found[0] == "ORIGIN":
                macros[-1]["origin"] = (number(found[1], where), number(found[2], where))
            elif top in ("PORT", "OBS") and found[0] == "LAYER":
                layer = {"name": found[1], "rule_width": None, "spacing": None}
                for key, option in (("rule_width", "DESIGNRULEWIDTH"), ("spacing", "SPACING")):
                    if option in found:
                        layer[key] = number(found[found.index(option) + 1], where)
            elif top in ("PORT", "OBS") and found[0] == "RECT":
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER")
                if layer["name"] == LAYER:
                    corners = [number(word, where) for word in found[-4:]]
                    macros[-1]["shapes"].append((corners, layer, top == "PORT"))
            elif top in ("PORT", "OBS") and found[0] in ("POLYGON", "PATH", "VIA", "ITERATE"):
                if found[0] == "VIA" or (layer and layer["name"] == LAYER):
                    raise Unreadable(f"{where}: {found[0]} shapes are not read")
    if stack:
        raise Unreadable(f"{path}: {' '.join(word for word in stack[-1] if word)} has no END")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if units is None:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    if macro["size"] is None:
        raise Unreadable(f"{path}: {macro['name']} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        raise Unreadable(f"{path}: {macro['name']} has ORIGIN {macro['origin']}, only 0 0 is read")
    macro["units"] = units
    return macro


def uncovered(footprint, boxes):
    """The first point of a footprint that no box covers, or None."""
    left, bottom, right, top = footprint
    cuts = sorted({left, right} | {edge for box in boxes for edge in (box[0], box[2]) if left < edge < right})
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= low and box[2] >= high)
        reach = bottom
        for start, stop in spans:
            if start > reach:
                break
            reach = max(reach, stop)
        if reach < top:
            return low, reach
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--rules", required=True, help="rules.tcl written by the rule builder")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    options = parser.parse_args()

    # Read the rule, the layer and the abstract
    print(f"abstract: reading {options.lef}")
    try:
        rules = read_rules(options.rules)
        layer = read_layer(options.tech_lef)
        macro = read_abstract(options.lef)
    except Unreadable as error:
        print(f"ABSTRACT FAIL: cannot read {error}")
        return 1
    if layer["direction"] != "VERTICAL":
        print(f"ABSTRACT FAIL: {LAYER} is {layer['direction']} in {options.tech_lef}, only vertical tracks are checked")
        return 1
    stale = [key for key in ("pitch", "width") if not math.isclose(layer[key], rules[f"rule_m7_{key}"])]
    if stale:
        print(f"ABSTRACT FAIL: {LAYER} {' and '.join(stale)} of {options.rules} differ from {options.tech_lef}, rebuild the rules")
        return 1

    # Work in database units
    dbu = macro["units"]

    def scale(value):
        return round(value * dbu)

    def microns(value):
        return value / dbu

    width, height = map(scale, macro["size"])
    origin, pitch, wire = (scale(rules[f"rule_m7_{key}"]) for key in ("origin", "pitch", "width"))
    group, reserved_index = int(rules["rule_m7_group"]), int(rules["rule_m7_reserved_index"])
    half = wire // 2
    shapes = []
    for corners, shape_layer, is_pin in macro["shapes"]:
        left, bottom, right, top = map(scale, corners)
        left, right = sorted((left, right))
        bottom, top = sorted((bottom, top))
        rule_width = scale(shape_layer["rule_width"]) if shape_layer["rule_width"] is not None else min(right - left, top - bottom)
        shapes.append((left, bottom, right, top, rule_width, shape_layer["spacing"], is_pin))
    pins = sum(shape[6] for shape in shapes)
    print(f"abstract: {macro['name']}, {microns(width)} x {microns(height)} um, "
          f"{len(shapes) - pins} {LAYER} obstructions, {pins} {LAYER} pin shapes")
    print(f"abstract: {LAYER} tracks from {rules['rule_m7_origin']} um at {rules['rule_m7_pitch']} um, "
          f"track {reserved_index} of every {group} reserved ({options.rules})")

    # Find the spacing that each shape needs from a minimum-width wire along the block's height
    clearance = []
    for left, bottom, right, top, rule_width, own_spacing, _ in shapes:
        if own_spacing is not None:
            needed = scale(own_spacing)
        else:
            needed = scale(spacing(layer, microns(max(rule_width, wire)), microns(min(top, height) - max(bottom, 0))))
        clearance.append(needed)
    widest = max(clearance, default=0)

    # List the tracks over the block
    first = math.ceil(-origin / pitch)
    last = math.floor((width - origin) / pitch)
    centres = [origin + index * pitch for index in range(first, last + 1)]
    reserved = [index for index in range(first, last + 1) if index % group == reserved_index]
    usable = [index for index in range(first, last + 1) if index % group != reserved_index]
    print(f"abstract: {len(centres)} {LAYER} tracks over the block, {len(reserved)} reserved, {len(usable)} usable")
    if not reserved or not usable:
        print(f"ABSTRACT FAIL: {len(reserved)} reserved and {len(usable)} usable tracks, the rule does not fit the outline")
        return 1

    # Sort the shapes by their west edge for the search
    order = sorted(range(len(shapes)), key=lambda at: shapes[at][0])
    lefts = [shapes[at][0] for at in order]
    reach = max((shape[2] - shape[0] for shape in shapes), default=0)

    def near(low, high):
        start = bisect.bisect_left(lefts, low - reach)
        stop = bisect.bisect_right(lefts, high)
        return [order[at] for at in range(start, stop) if shapes[order[at]][2] > low]

    # Keep every reserved track clear of metal, and a minimum-width wire on it legal
    misses = 0
    blocked = 0
    for index in reserved:
        centre = origin + index * pitch
        for at in near(centre - half - widest, centre + half + widest):
            left, bottom, right, top, rule_width, _, is_pin = shapes[at]
            if top <= 0 or bottom >= height:
                continue
            gap = max(left - (centre + half), (centre - half) - right)
            if gap >= clearance[at]:
                continue
            blocked += 1
            misses += 1
            if misses <= SHOWN:
                kind = "pin" if is_pin else "obstruction"
                problem = "covered by" if gap < 0 else f"{microns(gap):.3f} um from"
                print(f"abstract: reserved track {index} at x {microns(centre):.3f} um {problem} the {kind} "
                      f"{microns(left):.3f} {microns(bottom):.3f} {microns(right):.3f} {microns(top):.3f}, "
                      f"which needs {microns(clearance[at]):.3f} um")
            break

    # Check that every usable track is covered over the whole height
    open_tracks = 0
    for index in usable:
        centre = origin + index * pitch
        footprint = (max(centre - half, 0), 0, min(centre + half, width), height)
        boxes = [shapes[at][:4] for at in near(footprint[0], footprint[2])]
        hole = uncovered(footprint, boxes)
        if hole is None:
            continue
        open_tracks += 1
        misses += 1
        if misses <= SHOWN:
            print(f"abstract: usable track {index} at x {microns(centre):.3f} um is open at y {microns(hole[1]):.3f} um")

    # Summarize
    if misses > SHOWN:
        print(f"abstract: {misses - SHOWN} more misses not shown")
    free = len(reserved) - blocked
    covered = len(usable) - open_tracks
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"ABSTRACT {verdict}: {free} of {len(reserved)} reserved {LAYER} tracks free, "
          f"{covered} of {len(usable)} usable tracks covered")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
