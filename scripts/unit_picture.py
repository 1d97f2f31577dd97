#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import name_pattern, read_def  # noqa: E402
from port_reach import DEFAULT_SETTINGS, CannotRun, load_settings, read_masters  # noqa: E402
from unit_regions import PHYSICAL, read_plan  # noqa: E402

COLOURS = [
    0x4E79A7, 0xF28E2B, 0x59A14F, 0xE15759, 0xB07AA1,
    0x76B7B2, 0xEDC948, 0x9C755F, 0xFF9DA7, 0x1F3A93,
    0x8CD17D, 0xD37295,
]
OTHER_COLOUR = 0xD4D4D4
MACRO_COLOUR = 0x9A9A9A
MACRO_FRAME = 0x505050
TEXT_COLOUR = 0x202020
MACRO_ROLE = re.compile(r"u_(log|data|tag)(\d+)\.u_macro$")
ROLE_LETTER = {"log": "L", "data": "D", "tag": "T"}
# KLayout's stroke font, which scales with the text size and centres on the text's origin.
STROKE_FONT = "2"
TEXT_WIDTH = 0.85  # advance of one character of that font, in text heights


def darker(colour, factor=0.6):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (int(channel * factor) for channel in channels)
    return (red << 16) | (green << 8) | blue


# DESIGN
def read_design(path, masters):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF {path}")
    try:
        design = read_def(path)
    except (OSError, UnicodeDecodeError, IndexError) as error:
        raise CannotRun(f"{path} cannot be read as DEF: {error}")
    declared = design.get("declared", {}).get("COMPONENTS")
    if not design["components"] or declared != len(design["components"]):
        raise CannotRun(f"{path} declares {declared} components and {len(design['components'])} were read")
    if "die" not in design:
        raise CannotRun(f"{path} has no DIEAREA")
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - 200))
        if b"END DESIGN" not in stream.read():
            raise CannotRun(f"{path} does not end with END DESIGN")

    cells = []
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']} ({name})")
        if PHYSICAL.search(component["master"]):
            continue
        if component["at"] is None:
            raise CannotRun(f"{name} has no place")
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / design["units"] for value in component["at"])
        box = (x, y, x + width, y + height)
        if master["class"] == "BLOCK":
            macros.append((name, box))
        else:
            cells.append((name, box))
    die = tuple(value / design["units"] for value in design["die"])
    return die, cells, macros


def macro_role(name):
    match = MACRO_ROLE.search(name.replace("\\", ""))
    if not match:
        raise CannotRun(f"macro {name} is none of the log, data and tag macros")
    return ROLE_LETTER[match.group(1)] + match.group(2)


def sort_cells(cells, plan):
    """Cells by unit, the first unit whose pattern matches, as the unit region check takes them."""
    matchers = [(unit, [(pattern, name_pattern(pattern)) for pattern in patterns]) for unit, patterns, _ in plan]
    by_unit = {unit: [] for unit, _, _ in plan}
    other = []
    used = set()
    for name, box in cells:
        plain = name.replace("\\", "")
        owner = None
        for unit, patterns in matchers:
            for pattern, regex in patterns:
                if regex.fullmatch(name) or regex.fullmatch(plain):
                    used.add((unit, pattern))
                    owner = owner or unit
        if owner:
            by_unit[owner].append(box)
        else:
            other.append(box)

    unmatched = [f"{unit} {pattern}" for unit, patterns, _ in plan
                 for pattern in patterns if (unit, pattern) not in used]
    if unmatched:
        raise CannotRun("unit patterns match no cell: " + ", ".join(unmatched))
    return by_unit, other


# DRAWING
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("units")
        self.styles = []

    def layer(self, fill, frame, width=1, hollow=False):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame, width, hollow))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def text(self, layer, string, x, y, size, align=db.HAlign.HAlignCenter):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.halign = align
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", STROKE_FONT)
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame_colour, line_width, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame_colour
            node.width = line_width
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        height = round(width * frame.height() / frame.width())
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
        return height


def draw(die, plan, by_unit, other, macros, path, width):
    if len(plan) > len(COLOURS):
        raise CannotRun(f"{len(plan)} units and only {len(COLOURS)} colours")
    picture = Picture()
    die_width = die[2] - die[0]
    label_size = die_width / 75
    margin = die_width / 50

    # Layers, drawn in this order
    other_layer = picture.layer(OTHER_COLOUR, OTHER_COLOUR)
    cell_layers = {unit: picture.layer(colour, colour) for (unit, _, _), colour in zip(plan, COLOURS)}
    macro_layer = picture.layer(MACRO_COLOUR, MACRO_FRAME, 2)
    region_layers = {unit: picture.layer(darker(colour), darker(colour), 3, True)
                     for (unit, _, _), colour in zip(plan, COLOURS)}
    die_layer = picture.layer(0x000000, 0x000000, 1, True)
    plate_layer = picture.layer(0xFFFFFF, 0x808080)
    # KLayout marks each text origin with a dot in the layer's frame colour, and the text itself takes
    # the view's text colour. Each text layer has the frame colour of what lies under its texts, which
    # hides the dot.
    text_layer = picture.layer(0xFFFFFF, 0xFFFFFF)
    macro_text_layer = picture.layer(MACRO_COLOUR, MACRO_COLOUR)

    # Cells and macros
    picture.box(die_layer, die)
    for box in other:
        picture.box(other_layer, box)
    for unit, boxes in by_unit.items():
        for box in boxes:
            picture.box(cell_layers[unit], box)
    for name, box in macros:
        picture.box(macro_layer, box)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        picture.text(macro_text_layer, macro_role(name), x, y, 2 * label_size)

    # Regions and their names
    # The name shrinks to fit a narrow box, and a white plate under it keeps it legible over the cells.
    for unit, _, boxes in plan:
        for box in boxes:
            picture.box(region_layers[unit], box)
        largest = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        size = min(label_size, 0.85 * (largest[2] - largest[0]) / (TEXT_WIDTH * len(unit) + 0.5))
        half_width = (TEXT_WIDTH * len(unit) + 0.5) * size / 2
        x, y = (largest[0] + largest[2]) / 2, (largest[1] + largest[3]) / 2
        picture.box(plate_layer, (x - half_width, y - 0.8 * size, x + half_width, y + 0.8 * size))
        picture.text(text_layer, unit, x, y, size)

    # Legend
    entries = [(f"{unit} ({len(by_unit[unit]):,})", [cell_layers[unit], region_layers[unit]]) for unit, _, _ in plan]
    entries.append((f"other cells ({len(other):,})", [other_layer]))
    entries.append((f"macros ({len(macros)})", [macro_layer]))
    swatch_width, swatch_height = 2 * label_size, 1.4 * label_size
    entry_width = swatch_width + label_size * (TEXT_WIDTH * max(len(label) for label, _ in entries) + 2)
    columns = max(1, int(die_width // entry_width))
    column_width = die_width / columns
    row_height = 2.2 * label_size
    top = die[1] - margin
    for index, (label, layers) in enumerate(entries):
        row, column = divmod(index, columns)
        x = die[0] + column * column_width
        y = top - (row + 0.5) * row_height
        for layer in layers:
            picture.box(layer, (x, y - swatch_height / 2, x + swatch_width, y + swatch_height / 2))
        picture.text(text_layer, label, x + swatch_width + label_size / 2, y, label_size, db.HAlign.HAlignLeft)
    rows = -(-len(entries) // columns)

    frame = db.DBox(die[0] - margin, top - rows * row_height - margin / 2, die[2] + margin, die[3] + margin)
    return picture.save(path, frame, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", help="Tcl settings, later files override earlier ones")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()
    try:
        settings = load_settings(args.settings or [DEFAULT_SETTINGS])
        plan, _ = read_plan(settings)
        die, cells, macros = read_design(args.def_file, read_masters(settings))
        by_unit, other = sort_cells(cells, plan)
        height = draw(die, plan, by_unit, other, macros, args.out, args.width)
    except (CannotRun, ValueError) as error:
        print(f"unit picture: FAIL cannot run: {error}")
        return 1
    for unit, boxes in by_unit.items():
        print(f"{unit:18s} {len(boxes):7d} cells")
    print(f"{'other cells':18s} {len(other):7d} cells")
    print(f"{'macros':18s} {len(macros):7d} " + " ".join(sorted(macro_role(name) for name, _ in macros)))
    print(f"unit picture: {args.out}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
