#!/usr/bin/env python3
"""Routed nets of the ECO's placed database whose met1 wires or lower vias cross a new cell."""

import argparse
import re
import sys
from collections import defaultdict

BIN = 20000


def fail(message):
    print(f"FAIL eco1_neighbours: {message}")
    sys.exit(1)


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"box line not read: {line.strip()}")
            boxes.append((fields[0],) + tuple(int(value) for value in fields[1:]))
    if not boxes:
        fail(f"{path} holds no cells")
    return boxes


def index_boxes(boxes):
    bins = defaultdict(list)
    for box in boxes:
        _, x0, y0, x1, y1 = box
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                bins[(bx, by)].append(box)
    return bins


def crosses(bins, x0, y0, x1, y1):
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            for _, c0, d0, c1, d1 in bins.get((bx, by), ()):
                if x0 < c1 and x1 > c0 and y0 < d1 and y1 > d0:
                    return True
    return False


# A point is ( x y ) or ( x y extension ), where * repeats the previous coordinate
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def net_shapes(wiring, half_width):
    """Rectangles on met1 and the vias that land on li1 or met1, as (x0, y0, x1, y1)."""
    shapes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", wiring):
        part = part.strip()
        if not part:
            continue
        fields = part.split(None, 1)
        layer = fields[0]
        rest = fields[1] if len(fields) > 1 else ""
        points = []
        last = (None, None)
        for match in POINT.finditer(rest):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if x is None or y is None:
                fail(f"point with * and no previous point: {part[:80]}")
            points.append((x, y))
            last = (x, y)
        if not points:
            continue
        tail = rest[rest.rfind(")") + 1:].split()
        via = tail[0] if tail and not tail[0].startswith("RECT") else ""
        if layer == "met1":
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                shapes.append((min(ax, bx) - half_width, min(ay, by) - half_width,
                               max(ax, bx) + half_width, max(ay, by) + half_width))
            if len(points) == 1 and "RECT" in rest:
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                if rect:
                    dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
                    x, y = points[0]
                    shapes.append((x + dx0, y + dy0, x + dx1, y + dy1))
        if via and layer in ("li1", "met1"):
            x, y = points[-1]
            shapes.append((x - half_width, y - half_width, x + half_width, y + half_width))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--boxes", required=True, help="name x0 y0 x1 y1 of each new cell, in DEF units")
    parser.add_argument("--skip", required=True, help="nets already given to the router, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bins = index_boxes(read_boxes(args.boxes))
    with open(args.skip) as handle:
        skip = {line.strip() for line in handle if line.strip()}

    units = None
    section = False
    current = None
    text = []
    found = []
    nets = 0
    with open(args.def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                section = True
                continue
            if section and stripped.startswith("END NETS"):
                break
            if not section:
                continue
            if stripped.startswith("- ") and current is None:
                current = stripped.split()[1]
                text = [stripped]
            elif current is not None:
                text.append(stripped)
            if current is not None and stripped.endswith(";"):
                nets += 1
                body = " ".join(text)
                if current not in skip and "+ ROUTED" in body and ("+ USE SIGNAL" in body or "+ USE CLOCK" in body):
                    wiring = body[body.find("+ ROUTED"):]
                    for shape in net_shapes(wiring, (units or 1000) * 7 // 100):
                        if crosses(bins, *shape):
                            found.append(current)
                            break
                current = None
    if units is None or not nets:
        fail(f"{args.def_path} has no units or no nets")
    with open(args.out, "w") as handle:
        for name in found:
            handle.write(name + "\n")
    print(f"eco1_neighbours: {len(found)} of {nets} nets cross a new cell")


if __name__ == "__main__":
    main()
