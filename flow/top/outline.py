#!/usr/bin/env python3
"""L outline of the sce_top abstract"""

import argparse
import sys

BLOCK_HEADERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


class LefError(Exception):
    pass


def statements(lines):
    """Yield (first line, last line, tokens) for each statement of a LEF file."""
    buffer = []
    first = 0
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not buffer:
            first = number
        buffer.extend(words)
        if buffer[0] in BLOCK_HEADERS and ";" not in buffer:
            yield first, number, buffer
            buffer = []
            continue
        while ";" in buffer:
            end = buffer.index(";")
            yield first, number, buffer[:end]
            buffer = buffer[end + 1:]
            first = number
    if buffer:
        raise LefError(f"unterminated statement at line {first + 1}: {' '.join(buffer)}")


def read_macro(lines):
    """Parse the one macro: size, shapes of pins and obstructions, place of OBS."""
    macro = {"name": None, "size": None, "units": 1000, "shapes": [], "obs": None, "end": None}
    state = "top"
    pin = None
    layer = None
    for first, last, words in statements(lines):
        keyword = words[0]
        where = f"line {first + 1}"
        if state == "top":
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                macro["units"] = int(words[2])
            elif keyword == "MACRO":
                if macro["name"] is not None:
                    raise LefError(f"{where}: a second macro, {words[1]}")
                macro["name"] = words[1]
                state = "macro"
        elif state == "macro":
            if keyword == "SIZE":
                macro["size"] = (to_dbu(words[1], macro), to_dbu(words[3], macro))
            elif keyword == "ORIGIN" and any(float(value) != 0 for value in words[1:3]):
                raise LefError(f"{where}: origin {words[1]} {words[2]} is not supported")
            elif keyword == "PIN":
                pin = words[1]
                state = "pin"
            elif keyword == "OBS":
                macro["obs"] = [first, None]
                layer = None
                state = "obs"
            elif keyword == "END":
                if words[1:] != [macro["name"]]:
                    raise LefError(f"{where}: unexpected {' '.join(words)}")
                macro["end"] = first
                state = "after"
        elif state == "pin":
            if keyword == "PORT":
                layer = None
                state = "port"
            elif keyword == "END":
                state = "macro"
        elif state in ("port", "obs"):
            owner = pin if state == "port" else None
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{where}: {keyword} before any LAYER")
                values = words[1:]
                if "ITERATE" in values:
                    raise LefError(f"{where}: cannot read an ITERATE shape")
                if values[0] == "MASK":
                    values = values[2:]
                points = [to_dbu(value, macro) for value in values]
                macro["shapes"].append((owner, layer, keyword, points, first))
            elif keyword in ("WIDTH", "CLASS"):
                pass
            elif keyword == "END":
                if state == "obs":
                    macro["obs"][1] = last
                    state = "macro"
                else:
                    state = "pin"
            else:
                raise LefError(f"{where}: cannot read {' '.join(words)}")
    if macro["name"] is None or macro["end"] is None or macro["size"] is None:
        raise LefError("no complete MACRO with a SIZE")
    return macro


def to_dbu(value, macro):
    return round(float(value) * macro["units"])


def to_microns(value, macro):
    return f"{value / macro['units']:.6f}".rstrip("0").rstrip(".")


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0) * max(height, 0)


def intersect(box, other):
    result = (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def shape_box(kind, points):
    if kind == "RECT":
        return (min(points[0], points[2]), min(points[1], points[3]),
                max(points[0], points[2]), max(points[1], points[3]))
    xs = points[0::2]
    ys = points[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def polygon_in_box(points, box):
    """Area of a rectilinear polygon's part inside a box, by its vertical edges."""
    vertices = list(zip(points[0::2], points[1::2]))
    area = 0
    for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
        if x0 != x1:
            continue
        low, high = max(min(y0, y1), box[1]), min(max(y0, y1), box[3])
        if low >= high:
            continue
        width = min(max(x0, box[0]), box[2]) - box[0]
        area += (width if y1 > y0 else -width) * (high - low)
    return abs(area)


def l_parts(macro, notch):
    """The L as two boxes: the full-height west column and the strip east of it."""
    width, height = macro["size"]
    return [(0, 0, notch[0], height), (notch[0], 0, width, notch[1])]


def l_polygon(macro, notch):
    width, height = macro["size"]
    return [0, 0, width, 0, width, notch[1], notch[0], notch[1], notch[0], height, 0, height]


def notch_dbu(values, macro):
    notch = tuple(to_dbu(value, macro) for value in values)
    if notch[2:] != macro["size"]:
        raise LefError(f"notch corner {values[2]} {values[3]} is not the macro's size "
                       f"{to_microns(macro['size'][0], macro)} by {to_microns(macro['size'][1], macro)}")
    return notch


def clip(arguments):
    with open(arguments.lef) as file:
        lines = file.read().splitlines()
    macro = read_macro(lines)
    notch = notch_dbu(arguments.notch, macro)
    parts = l_parts(macro, notch)

    # Clip each obstruction to the L
    layers = {}
    kept = 0
    for owner, layer, kind, points, line in macro["shapes"]:
        if owner is not None:
            continue
        if kind != "RECT":
            raise LefError(f"line {line + 1}: cannot clip a {kind}")
        for part in parts:
            piece = intersect(shape_box(kind, points), part)
            if piece:
                layers.setdefault(layer, []).append(piece)
                kept += 1
    print(f"outline: {kept} obstruction rectangles on {len(layers)} layers after clipping to the L")

    # Write the outline after the clipped obstructions
    # A reader whose technology LEF has no OVERLAP layer (the kit's is
    # commented out) drops every OBS shape from that layer on, so the outline
    # goes last and only the outline is lost there.
    block = ["  OBS"]
    for layer, boxes in layers.items():
        block.append(f"    LAYER {layer} ;")
        for box in boxes:
            block.append("      RECT " + " ".join(to_microns(value, macro) for value in box) + " ;")
    block.append("    LAYER OVERLAP ;")
    block.append("      POLYGON " + " ".join(to_microns(value, macro) for value in l_polygon(macro, notch)) + " ;")
    block.append("  END")
    if macro["obs"]:
        start, end = macro["obs"]
        lines[start:end + 1] = block
    else:
        lines[macro["end"]:macro["end"]] = block
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"outline: wrote {arguments.output}")


def check(arguments):
    with open(arguments.lef) as file:
        macro = read_macro(file.read().splitlines())
    notch = notch_dbu(arguments.notch, macro)
    print(f"outline: checking {macro['name']} in {arguments.lef} against the notch "
          f"{' '.join(str(value) for value in arguments.notch)}")
    faults = []

    # Find shapes inside the notch
    outlines = []
    for owner, layer, kind, points, line in macro["shapes"]:
        if layer == "OVERLAP":
            outlines.append((kind, points, line))
            continue
        if kind == "RECT":
            inside = overlap_area(shape_box(kind, points), notch)
        else:
            inside = polygon_in_box(points, notch)
        if inside > 0:
            what = f"pin {owner}" if owner else "obstruction"
            faults.append(f"line {line + 1}: {what} on {layer} lies in the notch")

    # Compare the OVERLAP shapes with the L
    width, height = macro["size"]
    l_area = width * height - (width - notch[0]) * (height - notch[1])
    if not outlines:
        faults.append("no OVERLAP shape")
    elif len(outlines) == 1 and outlines[0][0] == "POLYGON":
        kind, points, line = outlines[0]
        if not same_cycle(points, l_polygon(macro, notch)):
            faults.append(f"line {line + 1}: the OVERLAP polygon is not the L")
    else:
        boxes = []
        for kind, points, line in outlines:
            box = shape_box(kind, points)
            if kind != "RECT" or not any(intersect(box, part) == box for part in
                                         [(0, 0, notch[0], height), (0, 0, width, notch[1])]):
                faults.append(f"line {line + 1}: OVERLAP {kind} reaches outside the L")
            boxes.append(box)
        if union_area(boxes) != l_area:
            faults.append("the OVERLAP rectangles and the L differ in area")

    for fault in faults:
        print(f"outline: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"outline: PASS {len(macro['shapes'])} shapes, none but the OVERLAP outline in the notch")


def same_cycle(points, expected):
    vertices = list(zip(points[0::2], points[1::2]))
    if len(vertices) > 1 and vertices[0] == vertices[-1]:
        vertices.pop()
    target = list(zip(expected[0::2], expected[1::2]))
    if len(vertices) != len(target):
        return False
    for order in (vertices, vertices[::-1]):
        for shift in range(len(order)):
            if order[shift:] + order[:shift] == target:
                return True
    return False


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="Clip the sce_top abstract to its L outline, or check it")
    commands = parser.add_subparsers(dest="command", required=True)
    clip_parser = commands.add_parser("clip", help="clip obstructions to the L and add the OVERLAP outline")
    clip_parser.add_argument("lef")
    clip_parser.add_argument("output")
    check_parser = commands.add_parser("check", help="fail on anything but the outline in the notch")
    check_parser.add_argument("lef")
    for command in (clip_parser, check_parser):
        command.add_argument("--notch", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                             help="notch box in um, its upper right corner on the die's")
    arguments = parser.parse_args()
    try:
        {"clip": clip, "check": check}[arguments.command](arguments)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"outline: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
