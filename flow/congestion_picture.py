"""Global-route congestion picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

OUTLINE, SRAM, KEEPOUT, TEXT = "outline", "sram", "keepout", "text"
BASE_COLORS = {OUTLINE: 0xB0B0B0, SRAM: 0x3C4C78, KEEPOUT: 0x60C0FF, TEXT: 0xE0E0E0}
SWAPPED_ORIENTATIONS = ("E", "W", "FE", "FW")

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:( \S+)*$")
COMMENT = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)$")
BOUNDS = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")


def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    entries = []
    expected = VIOLATION
    entry = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = expected.match(text)
            if not match:
                fail(f"{path} line {number} cannot be read: {text[:120]}")
            if expected is VIOLATION:
                entry = {"direction": match.group(1)}
                expected = SOURCES
            elif expected is SOURCES:
                expected = COMMENT
            elif expected is COMMENT:
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
                expected = BOUNDS
            else:
                entry["box"] = tuple(float(value) for value in match.groups())
                entries.append(entry)
                expected = VIOLATION
    if expected is not VIOLATION:
        fail(f"{path} ends inside an entry")
    return entries


def sram_size(path, master):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, master):
    units, die, srams, keepouts = None, None, [], []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)][:4]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("BLOCKAGES"):
                section = "blockages"
            elif text.startswith(("SPECIALNETS", "NETS")):
                # Skip the wiring, which is most of the file and holds nothing drawn here
                break
            elif text.startswith("END "):
                section = None
            elif section:
                statement = text if text.startswith("-") else statement + " " + text
                if not statement.endswith(";"):
                    continue
                if section == "components":
                    fields = statement.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if place and fields[2] == master:
                        srams.append((int(place.group(1)), int(place.group(2)), place.group(3)))
                elif statement.startswith("- PLACEMENT"):
                    for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                        keepouts.append([int(value) for value in corners])
                statement = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or no DIEAREA")
    if not srams:
        fail(f"{path} places no {master}")
    return units, die, srams, keepouts


def level_color(level, levels):
    # Fade from yellow at one track over to red at the top of the scale
    green = round(0xFF * (levels - level) / (levels - 1))
    return 0xFF0000 | (green << 8)


def main():
    parser = argparse.ArgumentParser(description="draw the global router's congestion over the block's floorplan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeram7_256x256")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--levels", type=int, default=8, help="overflow drawn fully red")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if args.levels < 2:
        fail("--levels must be 2 or more")

    entries = read_report(args.report)
    print(f"congestion_picture: read {len(entries)} entries from {args.report}")
    units, die, srams, keepouts = read_def(args.def_file, args.sram)
    sram_width, sram_height = sram_size(args.sram_lef, args.sram)

    # Add up the overflow of every entry on one gcell
    gcells = {}
    for entry in entries:
        box = tuple(round(value * units) for value in entry["box"])
        gcells[box] = gcells.get(box, 0) + entry["overflow"]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(BASE_COLORS)}
    colors = dict(BASE_COLORS)
    for level in range(1, args.levels + 1):
        layers[level] = layout.layer(100 + level, 0)
        colors[level] = level_color(level, args.levels)

    # Draw die, SRAMs and keep-out
    top.shapes(layers[OUTLINE]).insert(db.Box(*die))
    for x, y, orientation in srams:
        width, height = sram_width, sram_height
        if orientation in SWAPPED_ORIENTATIONS:
            width, height = height, width
        top.shapes(layers[SRAM]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    for corners in keepouts:
        top.shapes(layers[KEEPOUT]).insert(db.Box(*corners))

    # Draw hot gcells
    hot = db.Region()
    for box, overflow in gcells.items():
        shape = db.Box(*box)
        hot.insert(shape)
        top.shapes(layers[min(max(overflow, 1), args.levels)]).insert(shape)
    hot.merge()
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    share = 100.0 * hot.area() / die_area

    # Write title and legend above the die
    generator = db.TextGenerator.default_generator()
    die_width = (die[2] - die[0]) / units
    size = die_width / 45
    top_edge = die[3] / units
    legend_y = top_edge + size
    title_y = legend_y + 2.2 * size
    if args.title:
        title = generator.text(args.title, layout.dbu, size * 1.2).moved(die[0], round(title_y * units))
        top.shapes(layers[TEXT]).insert(title)
    label = generator.text("overflow tracks per gcell:", layout.dbu, size)
    label.move(die[0], round(legend_y * units))
    top.shapes(layers[TEXT]).insert(label)
    x = label.bbox().right / units + size
    for level in range(1, args.levels + 1):
        swatch = db.Box(round(x * units), round(legend_y * units), round((x + size) * units),
                        round((legend_y + size) * units))
        top.shapes(layers[level]).insert(swatch)
        name = f"{level}+" if level == args.levels else str(level)
        number = generator.text(name, layout.dbu, size).moved(round((x + 1.3 * size) * units), round(legend_y * units))
        top.shapes(layers[TEXT]).insert(number)
        x = number.bbox().right / units + size
    if not gcells:
        note = generator.text("no overflow reported", layout.dbu, size)
        note.move(round(x * units + size * units), round(legend_y * units))
        top.shapes(layers[TEXT]).insert(note)

    # Render to PNG
    view = lay.LayoutView()
    view.set_config("background-color", "#101014")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    keys = {(layout.get_info(index).layer, 0): name for name, index in layers.items()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        key = keys.get((properties.source_layer, properties.source_datatype))
        if key is not None:
            properties.fill_color = colors[key]
            properties.frame_color = 0x8090C0 if key == SRAM else colors[key]
            # Solid fill except the outline (frame only) and the keep-out (hatched)
            properties.dither_pattern = {OUTLINE: 1, KEEPOUT: 5}.get(key, 0)
            view.set_layer_properties(node, properties)
        node.next()
    view.zoom_fit()
    extent = top.bbox()
    height = round(args.width * extent.height() / extent.width())
    view.save_image(args.png, args.width, height)

    if not gcells:
        print(f"congestion_picture: {args.report} reports no overflow, so no hot spots are drawn")
    horizontal = sum(1 for entry in entries if entry["direction"] == "Horizontal")
    total = sum(entry["overflow"] for entry in entries)
    worst = max(gcells.values(), default=0)
    print(f"congestion_picture: {args.title or args.report}: {len(entries)} entries "
          f"({horizontal} horizontal, {len(entries) - horizontal} vertical), {total} overflow tracks, "
          f"worst gcell {worst}, {share:.2f}% of the die covered, drawn in {args.png}")


if __name__ == "__main__":
    main()
