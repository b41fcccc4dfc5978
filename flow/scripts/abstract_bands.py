"""Open the reserved Metal5 bands in the obstructions of a block's LEF abstract."""

import argparse
import re
import sys
from decimal import Decimal

BAND_TRACKS = 27
PERIOD_TRACKS = 108
LAYER = "Metal5"


def metal5_pitch(tech_lef):
    text = open(tech_lef).read()
    match = re.search(r"^\s*LAYER\s+%s\b(.*?)^\s*END\s+%s\b" % (LAYER, LAYER), text, re.S | re.M)
    if not match:
        sys.exit("%s not in %s" % (LAYER, tech_lef))
    body = match.group(1)
    if not re.search(r"DIRECTION\s+HORIZONTAL", body):
        sys.exit("%s is not horizontal in %s" % (LAYER, tech_lef))
    pitch = re.search(r"PITCH\s+([\d.]+)", body)
    if not pitch:
        sys.exit("%s has no pitch in %s" % (LAYER, tech_lef))
    return Decimal(pitch.group(1).split()[0])


def bands(pitch, height):
    width = BAND_TRACKS * pitch
    period = PERIOD_TRACKS * pitch
    y = Decimal(0)
    while y < height:
        yield y, min(y + width, height)
        y += period


def outside_bands(rect, band_list):
    x1, y1, x2, y2 = rect
    pieces = [(y1, y2)]
    for low, high in band_list:
        kept = []
        for a, b in pieces:
            if b <= low or a >= high:
                kept.append((a, b))
                continue
            if a < low:
                kept.append((a, low))
            if b > high:
                kept.append((high, b))
        pieces = kept
    return [(x1, a, x2, b) for a, b in pieces if b > a]


def clipped(rect, outline):
    x1, y1, x2, y2 = rect
    width, height = outline
    box = (max(x1, Decimal(0)), max(y1, Decimal(0)), min(x2, width), min(y2, height))
    return box if box[2] > box[0] and box[3] > box[1] else None


def carve(lines, band_list, outline=None, open_layers=()):
    out = []
    section = None
    layer = None
    removed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "PIN"
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["END"] and section == "OBS" and len(words) == 1:
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if section == "OBS" and layer in open_layers:
                continue
        if section == "OBS" and layer in open_layers and words[:1] in (["RECT"], ["POLYGON"]):
            continue
        if section == "OBS" and outline is not None and words[:1] == ["RECT"]:
            numbers = [Decimal(w) for w in words[1:5]]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            box = clipped(rect, outline)
            if box is None:
                continue
            if box != rect:
                indent = line[:len(line) - len(line.lstrip())]
                line = "%sRECT %s %s %s %s ;\n" % ((indent,) + box)
                words = line.split()
        if layer == LAYER and words[:1] == ["POLYGON"]:
            sys.exit("polygon on %s: %s" % (LAYER, line.strip()))
        if layer == LAYER and words[:1] == ["RECT"]:
            numbers = [Decimal(w) for w in words[1:5]]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            pieces = outside_bands(rect, band_list)
            if section == "PIN":
                if pieces != [rect]:
                    sys.exit("pin on %s inside a reserved band: %s" % (LAYER, line.strip()))
            elif section == "OBS":
                indent = line[:len(line) - len(line.lstrip())]
                out.extend("%sRECT %s %s %s %s ;\n" % ((indent,) + piece) for piece in pieces)
                removed += 1
                continue
        out.append(line)
    return out, removed


def block(out, entries):
    """Adds obstruction rectangles to the OBS section of the carved abstract, one layer group each."""
    groups = {}
    for entry in entries:
        words = entry.split()
        if not words:
            continue
        if len(words) != 5:
            sys.exit("unreadable obstruction line: %s" % entry)
        groups.setdefault(words[0], []).append(tuple(Decimal(w) for w in words[1:5]))
    if not groups:
        return 0
    at = next((i for i, l in enumerate(out) if l.split() == ["OBS"]), None)
    if at is None:
        sys.exit("no OBS section to add obstructions to")
    added = []
    for layer, rects in groups.items():
        added.append("    LAYER %s ;\n" % layer)
        added.extend("      RECT %s %s %s %s ;\n" % rect for rect in rects)
    out[at + 1:at + 1] = added
    return sum(len(rects) for rects in groups.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech_lef")
    parser.add_argument("abstract")
    parser.add_argument("target")
    parser.add_argument("--clip", action="store_true", help="clip obstructions to the outline")
    parser.add_argument("--open", action="append", default=[], metavar="LAYER",
                        help="drop the obstructions of a layer that the block uses for pins alone")
    parser.add_argument("--block", metavar="FILE",
                        help="obstructions to add after opening, a line 'LAYER x1 y1 x2 y2' in um each")
    args = parser.parse_args()
    tech_lef, abstract, target = args.tech_lef, args.abstract, args.target
    lines = open(abstract).readlines()
    size = next((l for l in lines if l.split()[:1] == ["SIZE"]), None)
    origin = next((l for l in lines if l.split()[:1] == ["ORIGIN"]), None)
    if size is None:
        sys.exit("no SIZE in %s" % abstract)
    if origin is not None and [Decimal(w) for w in origin.split()[1:3]] != [0, 0]:
        sys.exit("the abstract's origin is not 0 0: %s" % origin.strip())
    width = Decimal(size.split()[1])
    height = Decimal(size.split()[3])
    band_list = list(bands(metal5_pitch(tech_lef), height))
    outline = (width, height) if args.clip else None
    out, carved = carve(lines, band_list, outline, args.open)
    if args.block:
        added = block(out, open(args.block).read().split("\n"))
        print("%d obstruction rectangles added from %s" % (added, args.block))
    open(target, "w").writelines(out)
    print("%d %s obstruction rectangles cut around %d bands" % (carved, LAYER, len(band_list)))


if __name__ == "__main__":
    main()
