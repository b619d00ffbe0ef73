"""Picture of a placed level, cells shaded by unit: layout_image.py DEF PNG LEF..."""
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

# Picture sizes in pixels
picture_width = 1000
tall_picture_height = 1400
margin = 16
title_size = 26
label_size = 40
minimum_label_size = 15
legend_size = 24

# Unit colors, in order of unit name so that both stages of a level agree
palette = [
    0x4E79A7, 0xF28E2B, 0x59A14F, 0xE15759, 0xB07AA1, 0x76B7B2,
    0xEDC948, 0x9C755F, 0x2F4B7C, 0xFF9DA7, 0x8CD17D, 0xD37295,
]
other_color = 0x7F7F5F
unknown_color = 0x202020
neutral_color = 0xC8C8C8
macro_fill = 0xF2F2F2
outline_color = 0x303030
text_color = 0x101010

# Cell sizes, classes and output pins
masters = {}
outputs = {}
for lef_file in lef_files:
    with open(lef_file) as stream:
        lef = stream.read()
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef, re.M | re.S):
        header = re.split(r"^\s*PIN\s", match.group(2), maxsplit=1, flags=re.M)[0]
        kind = re.search(r"\bCLASS\s+([^;]*);", header)
        size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", header)
        masters[match.group(1)] = (kind.group(1).split() if kind else ["CORE"], float(size.group(1)), float(size.group(2)))
        pins = re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.M | re.S)
        outputs[match.group(1)] = {pin.group(1) for pin in pins if re.search(r"\bDIRECTION\s+OUTPUT\b", pin.group(2))}

# Design, units and die
with open(def_file) as stream:
    text = stream.read()
design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
corners = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1))]
die = db.Box(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))


def section(name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


# Placed components
cells = {}
master_of = {}
macros = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section("COMPONENTS"), re.M):
    name, master, rest = match.groups()
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
    if master not in masters:
        sys.exit(f"layout_image.py: no LEF gives {master}, the master of {name}")
    if not place:
        continue
    kind, width, height = masters[master]
    if kind[-1] in ("SPACER", "WELLTAP") or kind[-1].startswith("ENDCAP") or master.startswith(("FILLER", "DECAP")):
        continue
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)), int(place.group(2))
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    name = name.replace("\\", "")
    if kind[0] == "BLOCK":
        macros.append((name, master, box))
    else:
        cells[name] = box
        master_of[name] = master


# Units from hierarchical names
def unit_of_name(name):
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    if "$" in name:
        return design
    return None


unit = {name: unit_of_name(name) for name in cells}
unit = {name: value for name, value in unit.items() if value}

# The flow names its own cells without hierarchy (clock tree, port and repair buffers)
anonymous = re.compile(r"_\d+_$")
neutral = {name for name in cells if "." not in name and "$" not in name and not anonymous.match(name)}

# Connectivity, with each net's driver where it is a cell
loads = collections.defaultdict(list)
drivers = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for statement in section("NETS").split(";"):
    head = statement.split("+", 1)[0]
    pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    pins = [(cell, pin) for cell, pin in pins if cell in cells]
    driver = next((cell for cell, pin in pins if pin in outputs[master_of[cell]]), None)
    if driver:
        for cell, pin in pins:
            if cell != driver:
                loads[driver].append(cell)
                drivers[cell].append(driver)

    # Nets of a few pins only, so that clock, reset and scan nets do not spread units
    members = sorted({cell for cell, pin in pins})
    if 1 < len(members) <= 16:
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)


def spread(voters, following):
    frontier = {other for name in unit for other in following[name] if other not in unit}
    while frontier:
        chosen = {}
        for name in sorted(frontier):
            votes = collections.Counter(unit[other] for other in voters[name] if other in unit)
            if votes:
                chosen[name] = min(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0]
        unit.update(chosen)
        frontier = {other for name in chosen for other in following[name] if other not in unit}


# Logic synthesis left most gates unnamed. A gate takes the unit of the registers that it drives,
# walking back from the named registers one gate at a time with a majority vote where loads differ.
# Gates that drive only macros or ports then take the unit of most of their neighbours.
spread(loads, drivers)
spread(neighbours, neighbours)

# Legend entries, largest unit first
counts = collections.Counter(unit[name] for name in cells if name not in neutral and name in unit)
ranked = sorted(counts, key=lambda name: (-counts[name], name))
shown = [name for name in ranked if counts[name] >= 0.005 * sum(counts.values())][:len(palette)]
color_of = dict(zip(sorted(shown), palette))
groups = collections.defaultdict(list)
for name, box in cells.items():
    if name in neutral:
        groups["neutral"].append(box)
    elif name not in unit:
        groups["unknown"].append(box)
    else:
        groups[unit[name] if unit[name] in color_of else "other"].append(box)
print(f"{design}: {len(cells):,} cells, {len(macros)} macros, {len(counts)} units, "
      f"{len(groups['unknown']):,} gates of no unit")

# Pixel scale. A tall level gets its legend on the right.
tall = die.width() < 0.6 * die.height()
if tall:
    scale = die.height() / (tall_picture_height - 3 * margin - title_size)
else:
    scale = die.width() / (picture_width - 2 * margin)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(design)
layers = {}
extent = db.Box(die)


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def text_width(string, size):
    return 0.8 * size * len(string)


def label(string, x, y, size, rotate=False, centered=False):
    global extent

    # Hershey strokes come out one pixel wide, so every label is laid down
    # a few times at sub-pixel offsets to make it legible when scaled down.
    for dx in (-0.6, 0.0, 0.6):
        for dy in (-0.6, 0.0, 0.6):
            note = db.Text(string, db.Trans(1 if rotate else 0, False, round(x + dx * scale), round(y + dy * scale)))
            note.size = round(size * scale)
            note.font = 2
            note.halign = db.Text.HAlignCenter if centered else db.Text.HAlignLeft
            note.valign = db.Text.VAlignBottom
            top.shapes(layer("text")).insert(note)

    # Estimated box, for the frame
    length = text_width(string, size) * scale
    start = -length / 2 if centered else 0
    box = db.DBox(start, -0.3 * size * scale, start + length, size * scale)
    extent += box.transformed(db.DCplxTrans(1, 90 if rotate else 0, False, x, y)).to_itype(1)


# Cells, unit by unit, so that small units stay visible on top
for key in ["neutral", "unknown", "other"] + list(reversed(shown)):
    for box in groups.get(key, []):
        top.shapes(layer(key)).insert(box)

# Die and macro outlines, under every label
top.shapes(layer("die")).insert(die)
for name, master, box in macros:
    top.shapes(layer("macro")).insert(box)
layer("leader")

# Title above the die
stage = {"place": "placed", "final": "final layout"}.get(os.path.splitext(os.path.basename(def_file))[0], "")
title = f"{design} {stage}, {die.width() / units:.1f} x {die.height() / units:.1f} um"
label(title, die.left, die.top + margin * scale, title_size)

# Legend of unit colors, in columns below the die or in one column beside a tall die
names = {design: f"{design} itself"}
entries = [(color_of[name], f"{names.get(name, name)}  {counts[name]:,}") for name in shown]
for key, color, string in (("other", other_color, "other units"), ("unknown", unknown_color, "no unit found"),
                           ("neutral", neutral_color, "buffers and clock tree")):
    if key in groups:
        entries.append((color, f"{string}  {len(groups[key]):,}"))
row = 1.6 * legend_size
column = max(text_width(string, 0.75 * legend_size) for _, string in entries) + 2 * legend_size
if tall:
    columns = 1
    origin = db.Point(round(die.right + 2 * margin * scale), round(die.top - legend_size * scale))
else:
    columns = max(1, min(3, int((picture_width - 2 * margin) // column)))
    origin = db.Point(die.left, round(die.bottom - (margin + legend_size) * scale))
rows = (len(entries) + columns - 1) // columns
swatches = {}
for index, (color, string) in enumerate(entries):
    x = origin.x + (index // rows) * column * scale
    y = origin.y - (index % rows) * row * scale
    key = f"swatch {index}"
    top.shapes(layer(key)).insert(db.Box(round(x), round(y), round(x + legend_size * scale), round(y + legend_size * scale)))
    swatches[key] = color
    label(string, x + 1.5 * legend_size * scale, y + 0.1 * legend_size * scale, 0.75 * legend_size)

# How units were found, and a scale bar
y = origin.y - rows * row * scale
for line in ("Cells that the flow named are drawn as buffers.", "Unnamed gates take the unit of the registers they drive."):
    label(line, origin.x, y, 0.7 * legend_size)
    y -= 0.9 * row * scale
y -= 0.3 * row * scale
bar = next(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length * units >= 120 * scale)
top.shapes(layer("bar")).insert(db.Box(origin.x, round(y), round(origin.x + bar * units), round(y + 0.4 * legend_size * scale)))
label(f"{bar} um", origin.x + bar * units + legend_size * scale, y, 0.8 * legend_size)
legend_bottom = y - legend_size * scale if tall else die.top


def split(name, count):
    parts = name.split(".")
    lines = []
    for index in range(count):
        take = parts[index * len(parts) // count:(index + 1) * len(parts) // count]
        if take:
            lines.append(".".join(take) + ("." if (index + 1) * len(parts) // count < len(parts) else ""))
    return lines


# Macro names, inside where they fit, else beside the die with a leader line
callout_y = legend_bottom
for name, master, box in sorted(macros, key=lambda macro: (-macro[2].center().y, macro[0])):
    along = box.height() > 1.5 * box.width()
    length = (box.height() if along else box.width()) / scale
    across = (box.width() if along else box.height()) / scale
    fits = []
    for count in (1, 2, 3):
        lines = split(name, count)
        size = min(label_size, 0.9 * length / max(text_width(line, 1) for line in lines), 0.8 * across / (1.2 * len(lines) + 0.9))
        fits.append((size, -count, lines))
    size, _, lines = max(fits)
    center = box.center()
    if size >= minimum_label_size:
        block = (1.2 * len(lines) + 0.9) * size
        baselines = [0.5 * block - (1 + 1.2 * index) * size for index in range(len(lines))]
        strings = [(line, offset, size) for line, offset in zip(lines, baselines)]
        strings.append((master, -0.5 * block, 0.5 * size))
        for string, offset, height in strings:
            if along:
                label(string, center.x - offset * scale, center.y, height, rotate=True, centered=True)
            else:
                label(string, center.x, center.y + offset * scale, height, centered=True)
        continue
    size = 0.75 * legend_size
    y = min(center.y, callout_y - 1.5 * row * scale)
    callout_y = y
    start = db.Point(box.right, center.y)
    bend = db.Point(round(die.right + margin * scale), center.y)
    end = db.Point(round(die.right + 1.8 * margin * scale), round(y))
    top.shapes(layer("leader")).insert(db.Path([start, bend, end], round(1.5 * scale)))
    label(name, end.x + 0.4 * margin * scale, y - 0.3 * size * scale, size)
    label(master, end.x + 0.4 * margin * scale, y - 1.6 * size * scale, 0.8 * size)

# Frame of the whole picture
frame = extent.enlarged(round(margin * scale), round(margin * scale))
width = round(frame.width() / scale)
height = round(frame.height() / scale)

# Layer colors: fill, frame, pattern (0 solid, 1 hollow) and line width
styles = {
    "neutral": (neutral_color, neutral_color, 0, 0),
    "other": (other_color, other_color, 0, 0),
    "unknown": (unknown_color, unknown_color, 0, 0),
    "die": (0, outline_color, 1, 2),
    "macro": (macro_fill, outline_color, 0, 3),
    "bar": (text_color, text_color, 0, 0),
    "leader": (outline_color, outline_color, 0, 0),
    "text": (text_color, text_color, 0, 0),
}
styles.update({key: (color, color, 0, 0) for key, color in (color_of | swatches).items()})

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for key, index in layers.items():
    fill, edge, pattern, line = styles[key]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = edge
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png_file, width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
