"""Picture of a metal-only change: the wires of the nets that it rerouted and the spare cells that it took,
drawn over the block's outline and SRAMs from the changed layout's DEF.

Run with the kit's Python, which has the klayout module:
    python flow/eco_picture.py --def build/ldc-mask/final/ldc.def --nets build/ldc-mask/final/changed_nets.txt \
        --sram-lef LEF --png doc/ldc-mask_eco.png
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colors of the wires by layer, and of the outline, the SRAMs and the spares taken
LAYER_COLORS = {"M1": 0xC0C0C0, "M2": 0x4060FF, "M3": 0x00C0C0, "M4": 0x40C040, "M5": 0xE0C000,
                "M6": 0xFF8000, "M7": 0xFF3030}
OUTLINE, SRAM, SPARE = 0, 1, 2


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_changed(path):
    """Names of the new, changed and released nets, and the spares taken: those whose output (Y, or QN of a flop)
    is on one of them, since a spare left free keeps its output open"""
    nets, spares = [], set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"(\S+) (new|changed|released) \d+ pins?:(.*)$", text)
            if not match:
                if not re.match(r"\S+ removed$", text):
                    fail(f"cannot read this line of {path}: {text}")
                continue
            nets.append(match.group(1))
            for pin in match.group(3).replace("{", " ").replace("}", " ").split():
                instance, _, name = pin.rpartition("/")
                if instance.startswith("spare_") and name in ("Y", "QN"):
                    spares.add(instance)
    if not nets:
        fail(f"{path} lists no changed net")
    return nets, spares


def sram_size(path, master):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, nets, spares, master):
    """Die area, SRAM and spare places, and each changed net's wire segments as (layer, x0, y0, x1, y1) in DEF units"""
    wanted = set(nets)
    die, srams, spare_places, segments = None, [], {}, {}
    section = None
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("-"):
                fields = text.split()
                name, cell = fields[1], fields[2]
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if place and cell == master:
                    srams.append((int(place.group(1)), int(place.group(2))))
                elif place and name in spares:
                    spare_places[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = name if name in wanted else None
                    if current:
                        segments[current] = []
                    statement = ""
                    continue
                if current is None:
                    continue
                statement += " " + text
                if text.endswith(";"):
                    add_segments(statement, segments[current])
                    current = None
    if die is None:
        fail(f"{path} has no DIEAREA")
    missing = wanted - set(segments)
    if missing:
        fail(f"{len(missing)} changed nets are not in {path}, such as {sorted(missing)[0]}")
    missing = spares - set(spare_places)
    if missing:
        fail(f"{len(missing)} spares taken are not placed in {path}, such as {sorted(missing)[0]}")
    return units, die, srams, spare_places, segments


def add_segments(statement, out):
    """Wire segments of one net's ROUTED statements, with '*' taking the point before"""
    for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        fields = part.split()
        layer = fields[0]
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x, y = match.group(1), match.group(2)
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for first, second in zip(points, points[1:]):
            out.append((layer, first[0], first[1], second[0], second[1]))


def main():
    parser = argparse.ArgumentParser(description="draw the nets and spares of a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the ECO stage's changed_nets.txt")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeram7_256x256")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    nets, spares = read_changed(args.nets)
    units, die, srams, spare_places, segments = read_def(args.def_file, nets, spares, args.sram)
    sram_w, sram_h = sram_size(args.sram_lef, args.sram)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {OUTLINE: layout.layer(1, 0), SRAM: layout.layer(2, 0), SPARE: layout.layer(3, 0)}
    for number, name in enumerate(LAYER_COLORS):
        layers[name] = layout.layer(10 + number, 0)
    top.shapes(layers[OUTLINE]).insert(db.Box(die[0], die[1], die[2], die[3]))
    for x, y in srams:
        top.shapes(layers[SRAM]).insert(db.Box(x, y, x + int(sram_w * units), y + int(sram_h * units)))
    half = int(1.5 * units)
    for x, y in spare_places.values():
        top.shapes(layers[SPARE]).insert(db.Box(x - half, y - half, x + half, y + half))
    width = int(0.6 * units)
    count = 0
    for wires in segments.values():
        for layer, x0, y0, x1, y1 in wires:
            if layer not in layers:
                fail(f"a changed net is routed on {layer}, outside M1 to M7")
            top.shapes(layers[layer]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width))
            count += 1

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    colors = {OUTLINE: 0x909090, SRAM: 0x383850, SPARE: 0xFFFFFF}
    colors.update(LAYER_COLORS)
    keys = {(1, 0): OUTLINE, (2, 0): SRAM, (3, 0): SPARE}
    keys.update({(10 + number, 0): name for number, name in enumerate(LAYER_COLORS)})
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        key = keys.get((properties.source_layer, properties.source_datatype))
        if key is not None:
            properties.fill_color = colors[key]
            properties.frame_color = colors[key]
            # Solid fill, but only a frame for the outline
            properties.dither_pattern = 1 if key == OUTLINE else 0
            view.set_layer_properties(node, properties)
        node.next()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: {len(segments)} changed nets ({count} wire segments) and {len(spare_places)} spares taken, "
          f"drawn in {args.png}")


if __name__ == "__main__":
    main()
