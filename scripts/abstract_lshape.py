#!/usr/bin/env python3
"""Cut the notch out of every obstruction of the block's abstract, so that it shows the L-shape."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--geometry", required=True, help="the floorplan's geometry.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    match = re.search(r"^set notch \{([\d. ]+)\}", open(args.geometry).read(), re.M)
    if not match:
        sys.exit("no notch in " + args.geometry)
    notch = tuple(float(v) for v in match.group(1).split())

    rect_line = re.compile(r"^(\s*)RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;\s*$")
    in_obs = False
    cut = 0
    lines = []
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"] and len(words) == 1:
            in_obs = False
        match = rect_line.match(line)
        if in_obs and match:
            rect = tuple(float(v) for v in match.groups()[1:])
            pieces = subtract(rect, notch)
            if pieces != [rect]:
                cut += 1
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
