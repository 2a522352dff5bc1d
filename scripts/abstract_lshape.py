#!/usr/bin/env python3
"""Cut the notch out of every obstruction of the block's abstract, so that it shows the L-shape, and open
the chip's layers: the reserved Metal5 tracks and the whole of TopMetal2."""

import argparse
import math
import re
import sys


def subtract(rect, hole):
    """Rectangle minus a rectangle, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if y0 < hy0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
    if x0 < hx0:
        pieces.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        pieces.append((hx1, middle_y0, x1, middle_y1))
    return pieces


def between_tracks(rect, pitch):
    """A Metal5 obstruction split into strips that keep clear of every reserved track."""
    x0, y0, x1, y1 = rect
    clearance = 0.10 + 0.24
    strips = []
    track = math.floor(y0 / pitch)
    while track * pitch < y1:
        low = max(y0, track * pitch + clearance)
        high = min(y1, (track + 1) * pitch - clearance)
        if high > low:
            strips.append((x0, round(low, 3), x1, round(high, 3)))
        track += 1
    return strips


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--geometry", required=True, help="the floorplan's geometry.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    geometry = open(args.geometry).read()
    match = re.search(r"^set notch \{([\d. ]+)\}", geometry, re.M)
    if not match:
        sys.exit("no notch in " + args.geometry)
    notch = tuple(float(v) for v in match.group(1).split())
    match = re.search(r"^set metal5_reserved_pitch ([\d.]+)", geometry, re.M)
    if not match:
        sys.exit("no reserved Metal5 pitch in " + args.geometry)
    reserved_pitch = float(match.group(1))

    rect_line = re.compile(r"^(\s*)RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;\s*$")
    in_obs = False
    layer = None
    cut = 0
    lines = []
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"] and len(words) == 1:
            in_obs = False
        if in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == "TopMetal2":
                continue
        match = rect_line.match(line)
        if in_obs and match:
            if layer == "TopMetal2":
                continue
            rect = tuple(float(v) for v in match.groups()[1:])
            pieces = subtract(rect, notch)
            if pieces != [rect]:
                cut += 1
            if layer == "Metal5":
                pieces = [strip for piece in pieces for strip in between_tracks(piece, reserved_pitch)]
            for piece in pieces:
                lines.append("%sRECT %.3f %.3f %.3f %.3f ;\n" % ((match.group(1),) + piece))
            continue
        lines.append(line)

    if not cut:
        sys.exit("no obstruction covered the notch; the abstract was not written as expected")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print("%d obstructions cut around the notch %s" % (cut, notch))


if __name__ == "__main__":
    main()
