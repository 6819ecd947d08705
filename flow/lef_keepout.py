#!/usr/bin/env python3
"""Open the process monitor keep-out in the block's abstract"""

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]


def rectangles(def_path, layers):
    """Yield (layer, x0, y0, x1, y1) in database units for every wire, via and pin on the given layers"""
    section = None
    pin_shape = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            # A pin's shape is placed at its location
            if section == "PINS":
                if words[0] == "-":
                    pin_shape = None
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    pin_shape = (found.group(1), *map(int, found.groups()[1:]))
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin_shape and pin_shape[0] in layers:
                    layer, x0, y0, x1, y1 = pin_shape
                    x, y = map(int, placed.groups())
                    yield layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)
                continue
            # A route segment: layer, optional width, then points
            found = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(\d+)?(.*)", line)
            if not found or found.group(1) not in layers:
                continue
            layer = found.group(1)
            half = int(found.group(2)) // 2 if found.group(2) else 0
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", found.group(3))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is None:
                    previous = (x, y)
                    # A lone point carries a via: count a square of 0.2 um around it, larger than any cut with its enclosure
                    if len(points) == 1:
                        yield layer, x - 100, y - 100, x + 100, y + 100
                    continue
                yield (layer, min(previous[0], x) - half, min(previous[1], y) - half,
                       max(previous[0], x) + half, max(previous[1], y) + half)
                previous = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--keepout", required=True, help="x0 y0 x1 y1 in um, the blocked corner of the core")
    parser.add_argument("lef")
    args = parser.parse_args()
    keep = [float(value) for value in args.keepout.split()]

    # Read the die from the abstract
    text = open(args.lef).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    die_x, die_y = float(size.group(1)), float(size.group(2))

    # The opening runs from the keep-out to the die's north and east edges
    hole = (keep[0], keep[1], die_x, die_y)
    print(f"keepout: opening ({hole[0]:.3f}, {hole[1]:.3f}) to ({hole[2]:.3f}, {hole[3]:.3f}) on {SIGNAL_LAYERS[0]} "
          f"to {SIGNAL_LAYERS[-1]} and the implant layers", flush=True)

    # Stop if any shape of the block lies in the opening
    units = 1000
    hole_units = [round(value * units) for value in hole]
    inside = [shape for shape in rectangles(args.def_path, SIGNAL_LAYERS)
              if shape[1] < hole_units[2] and shape[3] > hole_units[0] and shape[2] < hole_units[3] and shape[4] > hole_units[1]]
    if inside:
        for shape in inside[:10]:
            print(f"keepout: FAIL {shape[0]} shape ({shape[1] / units}, {shape[2] / units}) to ({shape[3] / units}, {shape[4] / units})")
        print(f"keepout: FAIL {len(inside)} shapes of the block lie in the opening")
        return 1

    # Replace each whole-die obstruction below M8 by the four rectangles around the opening
    whole = f"RECT  0 0 {size.group(1)} {size.group(2)} ;"
    around = [f"RECT  0 0 {hole[0]:g} {die_y:g} ;", f"RECT  {hole[0]:g} 0 {die_x:g} {hole[1]:g} ;"]
    lines = text.split("\n")
    layer = None
    changed = 0
    in_obstruction = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        elif in_obstruction and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        elif in_obstruction and stripped == whole and layer not in ("M8", "M9"):
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = "\n".join(indent + rectangle for rectangle in around)
            changed += 1
    if changed == 0:
        print("keepout: FAIL no whole-die obstruction found in the abstract")
        return 1
    open(args.lef, "w").write("\n".join(lines))
    print(f"keepout: opened {changed} obstruction layers; the block has no shape in the opening", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
